# release 1.4, attempt A2 (runs/l1_power_record.rst): size and threshold
# recovery on the paths with slack, after the setup repair and ahead of the
# hold repair. At the typical corner an RVT cell draws less internal power
# than its LVT twin (all flops RVT: 0.29 mW less on release 1.1's layout, all
# cells: 1.04 mW), so RVT joins the cells that repair may use; SLVT stays
# barred, as it is budgeted to the delete loop. The recovery keeps 30 ps of
# setup slack on the placement's parasitics: from the clock stage to the final
# one the flow's worst setup slack at SS moved by -4 ps in the baseline and by
# +15 ps in release 1.0, and the routed repair wants room.
source [file join [file dirname [info script]] lp_a1.tcl]

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* *_ASAP7_75t_SL}
set power_recovery_pct 100
set power_recovery_margin 30

# release 1.4, attempt A1 (runs/l1_power_record.rst): the clock tree's cells.
# Release 1.1's tree is 672 BUFx12 cells drawing 4.30 mW of its 17.48 mW of
# logic power, 2.05 mW of it inside the buffers; the same tree of BUFx4f
# cells gives 1.33 mW less at the typical corner. The buffers that drive the
# registers' clusters, 629 of the 672, become BUFx4f; the trunk and the root
# keep BUFx12, since a tree of small cells alone came to 406 ps of insertion
# against the limit of 350 (lp_a1_tree.tcl).
source [file join [file dirname [info script]] lp_base.tcl]

set clock_leaf_buffer BUFx4f_ASAP7_75t_L

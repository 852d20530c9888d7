source [file join [file dirname [info script]] setup.tcl]

load_stage 2_scan_swap

# taps; row pieces too short for a tap beside a macro are dropped
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# supplies
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# core grid, with the block's pins on the M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.8
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.8
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# via arrays above M6 at the default pitch break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# sram grid: their supply pins are M4 bars across the whole macro; the grid's
# halo stays inside the rows' halo so that the last rail beside a macro still
# meets a core strap
set grid_halo [expr {$macro_halo / 2}]
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.9
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# the grid also leaves pin shapes where rails and straps meet the die edge;
# only the M9 straps are the block's supply pins
foreach net [list $power_net $ground_net] {
  foreach bterm [[[block] findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set straps {}
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getName] eq "M9"} {
          lappend straps [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $bpin
      if {[llength $straps] > 0} {
        set bpin [odb::dbBPin_create $bterm]
        foreach strap $straps {
          odb::dbBox_create $bpin {*}$strap
        }
        $bpin setPlacementStatus FIRM
      }
    }
  }
}
check_supplies

set taps 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    incr taps
  }
}
write_report 3_pdn.rpt "tap cells $taps"
save_stage 3_pdn

source [file join [file dirname [info script]] setup.tcl]

load_stage 5_scan_stitch

# timing-driven placement, from the places the chains were stitched on
global_placement -incremental -timing_driven -density $place_density -skip_io
estimate_parasitics -placement

# ports and electrical limits; scan_en gets its buffer tree here
buffer_ports
repair_design
set scan_enable_loads [llength [[[[block] findBTerm $scan_enable_port] getNet] getITerms]]
if {$scan_enable_loads > $scan_enable_max_fanout} {
  flow_error "$scan_enable_port drives $scan_enable_loads pins directly, more than $scan_enable_max_fanout"
}

# setup at the slow corner; hold waits for the clock tree
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $repair_setup_margin

# spare cells for metal-only ecos: a kit at each point of a grid over the rows
# outside the macros, inputs on the kit's own tie cell and outputs open. They
# come after the chains are stitched and are kept from every later repair.
if {[llength $spare_kit]} {
  set core [[block] getCoreArea]
  set keepouts {}
  foreach inst [[block] getInsts] {
    if {[is_macro $inst]} {
      set box [$inst getBBox]
      set halo [dbu [expr {$macro_halo + $spare_macro_clearance}]]
      lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }

  # a kit inside a PE's fence joins the PE's group, or legalization moves it out
  set fences {}
  foreach region [[block] getRegions] {
    foreach group [$region getGroups] {
      foreach box [$region getBoundaries] {
        lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
      }
    }
  }
  proc spare_keepout {x y} {
    foreach box $::keepouts {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        return $box
      }
    }
    return {}
  }

  # a grid point over a macro moves to the nearest free point beside it
  set pitch [dbu $spare_pitch]
  set points {}
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax] - [dbu 4]} {incr x $pitch} {
      set box [spare_keepout $x $y]
      if {$box eq ""} {
        lappend points [list $x $y]
        continue
      }
      lassign $box x0 y0 x1 y1
      set gap [dbu 0.5]
      set best {}
      foreach candidate [list [list [expr {$x0 - $gap - [dbu 4]}] $y] [list [expr {$x1 + $gap}] $y] \
          [list $x [expr {$y0 - $gap}]] [list $x [expr {$y1 + $gap}]]] {
        lassign $candidate cx cy
        if {$cx < [$core xMin] || $cx > [$core xMax] - [dbu 4] || $cy < [$core yMin] || $cy > [$core yMax]
            || [spare_keepout $cx $cy] ne ""} {
          continue
        }
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $cx $cy]
        }
      }
      if {$best ne "" && [lindex $best 0] < $pitch / 2} {
        lappend points [lrange $best 1 2]
      }
    }
  }

  # one more kit amid the registers of each named unit, which the grid may miss
  foreach unit $spare_units {
    set xs {}
    set ys {}
    foreach inst [[block] getInsts] {
      if {[string match $unit.* [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      flow_error "no cell of $unit for its spare kit"
    }
    lappend points [list [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]] \
      [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]]
  }

  # and one amid each PE whose registers are nearest to none of those points,
  # so that every PE's region holds a kit: a point belongs to the PE or unit of
  # its nearest register
  if {$spare_fill_pes} {
    set registers {}
    foreach inst [[block] getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        set pe ""
        regexp $pe_name_pattern [$inst getName] -> pe
        lappend registers [list $x $y $pe]
        if {$pe ne ""} {
          dict lappend pe_registers $pe [list $x $y]
        }
      }
    }
    set covered {}
    foreach point $points {
      lassign $point px py
      set best {}
      foreach register $registers {
        lassign $register x y pe
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $pe]
        }
      }
      dict set covered [lindex $best 1] 1
    }
    foreach pe [lsort -integer [dict keys $pe_registers]] {
      if {[dict exists $covered $pe]} {
        continue
      }
      set xs {}
      set ys {}
      foreach location [dict get $pe_registers $pe] {
        lappend xs [lindex $location 0]
        lappend ys [lindex $location 1]
      }
      lappend points [list [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]] \
        [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]]
      puts "spare kit amid PE $pe, which the grid leaves without one"
    }
  }

  set kit_index 0
  set spare_count 0
  foreach point $points {
    lassign $point x y
    set masters $spare_kit
    if {$spare_flop ne "" && $kit_index % $spare_flop_every == 0} {
      lappend masters $spare_flop
    }
    set tie [odb::dbInst_create [block] [[ord::get_db] findMaster $spare_tie] spare_${kit_index}_tie]
    set tie_net [odb::dbNet_create [block] spare_${kit_index}_low]
    foreach term [$tie getITerms] {
      if {[$term isOutputSignal]} {
        $term connect $tie_net
      }
    }
    set kit [list $tie]
    foreach master $masters {
      set kind [string tolower [regsub {x[0-9p]+_ASAP7.*$} $master {}]]
      set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] spare_${kit_index}_$kind]
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
          $term connect $tie_net
        }
      }
      lappend kit $inst
      incr spare_count
    }
    set offset 0
    foreach inst $kit {
      $inst setLocation [expr {$x + $offset}] $y
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      incr offset [[$inst getMaster] getWidth]
    }
    foreach fence $fences {
      lassign $fence x0 y0 x1 y1 group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        foreach inst $kit {
          $group addInst $inst
        }
        break
      }
    }
    $tie_net setDoNotTouch 1
    incr kit_index
  }
  puts "spare cells: $spare_count in $kit_index kits, each on its own tie cell"
}
detailed_placement
check_placement

# checks that stop the flow
global_connect
check_timing_setup
check_macros
check_supplies

# figures
estimate_parasitics -placement
set worst [worst_slack -max]
set total [total_negative_slack -max]
with_output_to_variable area {
  report_design_area
}
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 5 -format end
}
write_report 6_place.rpt [join [list \
  [format "setup at SS: WNS %.1f ps, TNS %.1f ps" $worst $total] \
  [string trim $area] \
  "instances [llength [[block] getInsts]]" \
  "scan_en direct loads $scan_enable_loads" \
  $paths] \n]

save_stage 6_place

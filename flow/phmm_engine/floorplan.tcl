source [file join [file dirname [info script]] setup.tcl]

read_libraries
read_verilog $netlist_file
link_design $design
read_constraints
check_timing_setup

# outline from the netlist's area
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  if {[is_macro $inst]} {
    set macro_area [expr {$macro_area + [master_area [$inst getMaster]]}]
  } else {
    set cell_area [expr {$cell_area + [master_area [$inst getMaster]]}]
  }
}
# the aspect ratio is kept exact, and the utilization follows from the height
# on the row grid: the outline is tiled at the level above, while the
# utilization is a starting figure
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set die_height [snap [expr {sqrt($core_area / $aspect_ratio)}] $outline_y_step]
set die_width [expr {round($aspect_ratio * $die_height * 1000) / 1000.0}]
if {[llength $frozen_outline] == 2} {
  lassign $frozen_outline die_width die_height
}
if {abs($die_width / $die_height / $aspect_ratio - 1) > $aspect_tolerance} {
  flow_error [format "outline %.3f x %.3f um is %.4f:1, not %s:1" $die_width $die_height \
    [expr {$die_width / $die_height}] $aspect_ratio]
}
foreach {size step} [list $die_width $outline_x_step $die_height $outline_y_step] {
  if {abs($size / $step - round($size / $step)) > 1e-6} {
    flow_error "outline side $size um is off the $step um grid"
  }
}

# the rows stop one row short of the south and north edges, so that no rail
# lies on the die's edge where its vias would be dropped
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_margin_y $die_width [expr {$die_height - $core_margin_y}]] -site $site
set row_height [microns [[[lindex [[block] getRows] 0] getSite] getHeight]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# macros by role
proc find_macros {role} {
  lassign [dict get $::macro_roles $role] master pattern count
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    flow_error "role $role: expected $count $master matching $pattern, found [llength $found]"
  }
  set insts {}
  foreach name [lsort -dictionary $found] {
    lappend insts [[block] findInst $name]
  }
  return $insts
}

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  set halo [dbu $::macro_halo]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

set read_buffers [find_macros read_buffer]
set boundary [find_macros boundary]

# pairs from the east edge westward: the western column is mirrored so that
# both columns face the shared channel
set east_edge $die_width
set channels {}
set south_band_top 0.0
foreach pair {bank_1 bank_0 input} columns [list \
    [list [lindex $boundary 2] [lindex $boundary 3]] \
    [list [lindex $boundary 0] [lindex $boundary 1]] \
    [list $read_buffers [concat [find_macros haplotype] [find_macros cost_table]]]] {
  lassign $columns west_column east_column
  set width [microns [[[lindex $east_column 0] getMaster] getWidth]]
  set east_x [snap [expr {$east_edge - $width}] $macro_x_step down]
  set west_x [snap [expr {$east_x - $channel_width - $width}] $macro_x_step down]
  set tops {}
  foreach column [list $west_column $east_column] x [list $west_x $east_x] orient {MY R0} {
    set y 0.0
    foreach inst $column {
      place_fixed $inst $x $y $orient
      set y [expr {$y + [microns [[$inst getMaster] getHeight]] + $macro_stack_gap}]
    }
    lappend tops [expr {$y - $macro_stack_gap}]
  }
  lappend channels [list $pair [expr {$west_x + $width}] $east_x [tcl::mathfunc::max {*}$tops]]
  set south_band_top [tcl::mathfunc::max $south_band_top {*}$tops]
  set east_edge [expr {$west_x - 2 * $macro_halo}]
}
set turn_east [expr {$east_edge + $macro_halo}]
set south_band_top [snap [expr {$south_band_top + $south_band_margin}] $row_height up]
if {$turn_east - $interface_width < $turn_min_width} {
  flow_error "no room west of the macros: [format %.1f $turn_east] um for a $interface_width um interface strip and the array's turn"
}
check_macros

# soft blockages over the channels' mouths
foreach channel $channels {
  lassign $channel pair west east top
  create_blockage -soft -region [list $west [expr {$top - $mouth_depth}] $east $south_band_top]
}

# array folded in a U: upper row westward, down and up the turn west of the
# macros, lower row eastward
set pe_insts [dict create]
foreach inst [[block] getInsts] {
  set index [pe_index $inst]
  if {$index >= 0} {
    dict lappend pe_insts $index $inst
  }
}
set pe_count [dict size $pe_insts]
if {$pe_count == 0} {
  flow_error "no instance matches the processing element pattern $pe_name_pattern"
}

# synthesis keeps the names of registers only, so a gate joins the element
# whose registers alone it feeds; the walk back from each element's pins stops
# at registers, clock gates, macros and ports
set owners [dict create]
dict for {index insts} $pe_insts {
  set pending {}
  foreach inst $insts {
    lappend pending {*}[$inst getITerms]
  }
  set seen [dict create]
  for {set i 0} {$i < [llength $pending]} {incr i} {
    set iterm [lindex $pending $i]
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set gate [$driver getInst]
      set name [$gate getName]
      if {[dict exists $seen $name] || [pe_index $gate] >= 0 || [is_macro $gate] || [$gate findITerm CLK] ne "NULL"} {
        continue
      }
      dict set seen $name 1
      dict lappend owners $name $index
      lappend pending {*}[$gate getITerms]
    }
  }
}
set shared 0
dict for {name indices} $owners {
  if {[llength $indices] == 1} {
    dict lappend pe_insts [lindex $indices 0] [[block] findInst $name]
  } else {
    incr shared
  }
}

# the path of the U through the array's area
set middle [snap [expr {($south_band_top + $die_height) / 2}] $row_height]
set turn_middle [expr {($interface_width + $turn_east) / 2}]
set segments [list \
  [list 0 $middle $die_width $die_height west] \
  [list 0 $south_band_top $turn_east $middle south] \
  [list $interface_width 0 $turn_middle $south_band_top south] \
  [list $turn_middle 0 $turn_east $south_band_top north] \
  [list $turn_east $south_band_top $die_width $middle east]]
set array_area 0.0
foreach segment $segments {
  lassign $segment x1 y1 x2 y2
  set array_area [expr {$array_area + ($x2 - $x1) * ($y2 - $y1)}]
}

# equal shares of the array's area along the U
set share [expr {$array_area / $pe_count}]
set pe 0
set need $share
set boxes [dict create]
foreach segment $segments {
  lassign $segment x1 y1 x2 y2 direction
  if {$direction in {west east}} {
    set length [expr {$x2 - $x1}]
    set across [expr {$y2 - $y1}]
  } else {
    set length [expr {$y2 - $y1}]
    set across [expr {$x2 - $x1}]
  }
  set position 0.0
  while {$length - $position > 1e-6 && $pe < $pe_count} {
    set step [expr {min($length - $position, $need / $across)}]
    set from $position
    set to [expr {$position + $step}]
    switch $direction {
      west {set box [list [expr {$x2 - $to}] $y1 [expr {$x2 - $from}] $y2]}
      east {set box [list [expr {$x1 + $from}] $y1 [expr {$x1 + $to}] $y2]}
      south {set box [list $x1 [expr {$y2 - $to}] $x2 [expr {$y2 - $from}]]}
      north {set box [list $x1 [expr {$y1 + $from}] $x2 [expr {$y1 + $to}]]}
    }
    dict lappend boxes $pe $box
    set position $to
    set need [expr {$need - $step * $across}]
    if {$need < 1e-3} {
      incr pe
      set need $share
    }
  }
}

set region_lines {}
set pe_cell_area 0.0
dict for {index insts} $pe_insts {
  foreach inst $insts {
    set pe_cell_area [expr {$pe_cell_area + [master_area [$inst getMaster]]}]
  }
  set region [odb::dbRegion_create [block] pe_$index]
  $region setRegionType INCLUSIVE
  foreach box [dict get $boxes $index] {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    lappend region_lines [format "pe_%-3d %8.2f %8.2f %8.2f %8.2f" $index $x1 $y1 $x2 $y2]
  }
  set group [odb::dbGroup_create $region pe_$index]
  foreach inst $insts {
    $group addInst $inst
  }
}

# pins
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}
if {$pin_placement eq ""} {
  set_io_pin_constraint -pin_names [port_names $west_ports] -region left:0.5-$south_band_top
  set_io_pin_constraint -pin_names [port_names $south_ports] -region bottom:0.5-[expr {$turn_east - 0.5}]
  set_io_pin_constraint -pin_names [port_names $corner_ports] \
    -region top:[expr {$die_width - $corner_pin_span}]-[expr {$die_width - 0.5}]
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
} else {
  source $pin_placement
  foreach term [[block] getBTerms] {
    foreach pin [$term getBPins] {
      $pin setPlacementStatus PLACED
    }
  }
}

set utilization [expr {100 * ($cell_area + $macro_area) / ($die_width * $die_height)}]
write_report 1_floorplan.rpt [join [list \
  [format "die %.3f x %.3f um, %.4f:1" $die_width $die_height [expr {$die_width / $die_height}]] \
  [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area] \
  [format "utilization %.1f %%" $utilization] \
  [format "south band top %.2f um, turn %.2f to %.2f um, rows split at %.2f um" \
    $south_band_top $interface_width $turn_east $middle] \
  "processing elements $pe_count, [format %.0f $share] um2 each" \
  [format "array cells %.1f um2 over %.1f um2, density %.1f %%, gates fed by several elements %d" \
    $pe_cell_area $array_area [expr {100 * $pe_cell_area / $array_area}] $shared] \
  {*}$region_lines] \n]

save_stage 1_floorplan

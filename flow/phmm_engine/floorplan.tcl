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

# pairs from the east edge westward: the western column is mirrored so that
# both columns face the shared channel
set found_macros [dict create]
foreach role [dict keys $macro_roles] {
  dict set found_macros $role [find_macros $role]
}
set east_edge $die_width
set channels {}
set south_band_top 0.0
foreach {pair west_roles east_roles} $macro_pairs {
  set columns {}
  foreach roles [list $west_roles $east_roles] {
    lappend columns [lmap role_index $roles {lindex [dict get $found_macros [lindex $role_index 0]] [lindex $role_index 1]}]
  }
  lassign $columns west_column east_column
  set width [microns [[[lindex $east_column 0] getMaster] getWidth]]
  # a pair without a western column is one upright column facing a channel
  # of rows to its west
  set west_width 0.0
  if {[llength $west_column]} {
    set west_width [microns [[[lindex $west_column 0] getMaster] getWidth]]
  }
  set east_x [snap [expr {$east_edge - $width}] $macro_x_step down]
  # a pinned pair keeps its place, and the rows between it and the pair to
  # its east form a channel of the given name
  if {[dict exists $pinned_pairs $pair]} {
    lassign [dict get $pinned_pairs $pair] pinned_x gap
    if {$pinned_x > $east_x + 1e-6} {
      flow_error "pair $pair pinned at x $pinned_x, east of the room that ends at [format %.3f $east_x]"
    }
    set east_x $pinned_x
    lappend channels [list $gap [expr {$east_x + $width}] [expr {$east_edge + 2 * $macro_halo}] $south_band_top]
  }
  set width_of_channel $channel_width
  if {[dict exists $pair_channel_widths $pair]} {
    set width_of_channel [dict get $pair_channel_widths $pair]
  }
  set west_x [snap [expr {$east_x - $width_of_channel - $west_width}] $macro_x_step down]
  set tops {}
  foreach column [list $west_column $east_column] x [list $west_x $east_x] orient {MY R0} {
    set y 0.0
    foreach inst $column {
      place_fixed $inst $x $y $orient
      set y [expr {$y + [microns [[$inst getMaster] getHeight]] + $macro_stack_gap}]
    }
    lappend tops [expr {$y - $macro_stack_gap}]
  }
  lappend channels [list $pair [expr {$west_x + $west_width}] $east_x [tcl::mathfunc::max {*}$tops]]
  set south_band_top [tcl::mathfunc::max $south_band_top {*}$tops]
  set east_edge [expr {[llength $west_column] ? $west_x - 2 * $macro_halo : $west_x}]
}
set turn_east [expr {$east_edge + $macro_halo}]
set south_band_top [snap [expr {$south_band_top + $south_band_margin}] $row_height up]
if {$turn_east - $interface_width < $turn_min_width} {
  flow_error "no room west of the macros: [format %.1f $turn_east] um for a $interface_width um interface strip and the array's turn"
}
check_macros

# soft blockages over the channels' mouths, but for a channel that the array
# shares, whose mouth the array's region fills
foreach channel $channels {
  lassign $channel pair west east top
  if {$pair in $array_channels} {
    continue
  }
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
# at registers, clock gates, macros and ports, and at any gate that the
# command prefix skip accepts
proc fan_in_gates {insts {skip {}}} {
  set pending {}
  foreach inst $insts {
    lappend pending {*}[$inst getITerms]
  }
  set seen [dict create]
  set gates {}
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
      if {[llength $skip] && [{*}$skip $gate]} {
        continue
      }
      lappend gates $gate
      lappend pending {*}[$gate getITerms]
    }
  }
  return $gates
}

set owners [dict create]
dict for {index insts} $pe_insts {
  foreach gate [fan_in_gates $insts] {
    dict lappend owners [$gate getName] $index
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

# units that take PE N-1's results in the same cycle join its group: their
# instances and the gates that feed them alone, found by the same walk back,
# which also stops at the PEs' own gates and at gates that feed them
proc owned_elsewhere {gate} {
  if {[dict exists $::owners [$gate getName]]} {
    return 1
  }
  foreach output [$gate getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal] && [dict exists $::owners [[$load getInst] getName]]} {
        return 1
      }
    }
  }
  return 0
}

set end_unit_cells 0
if {[llength $array_end_units] > 0} {
  set last [expr {$pe_count - 1}]
  set unit_insts {}
  foreach inst [[block] getInsts] {
    foreach unit $array_end_units {
      if {[string match "$unit.*" [$inst getName]] && ![is_macro $inst]} {
        lappend unit_insts $inst
        break
      }
    }
  }
  if {[llength $unit_insts] == 0} {
    flow_error "array_end_units $array_end_units names no instance"
  }
  set unit_cells [concat $unit_insts [fan_in_gates $unit_insts owned_elsewhere]]
  dict lappend pe_insts $last {*}$unit_cells
  set end_unit_cells [llength $unit_cells]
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

# an array that shares channels of the south band takes the rows of each
# such channel above array_channel_floor, between the halos, and leaves the
# rows below to the pair's own cells beside its macros' pins. The lower row
# runs east across each shared channel as one tall piece, and the chain ends
# down the easternmost shared channel, so that PE N-1 sits beside the boundary
# banks' pins. The lower row stops at that channel, and the upper row starts
# with the full height of the band east of it, so that PE 0 keeps the corner
# where the clock enters.
if {[llength $array_channels] > 0} {
  set shared_channels {}
  foreach channel $channels {
    lassign $channel pair west east top
    if {$pair in $array_channels} {
      lappend shared_channels [list [expr {$west + $macro_halo}] [expr {$east - $macro_halo}]]
    }
  }
  if {[llength $shared_channels] != [llength $array_channels]} {
    flow_error "array_channels names $array_channels, but the pairs are [lmap c $channels {lindex $c 0}]"
  }
  set shared_channels [lsort -real -index 0 $shared_channels]
  lassign [lindex $shared_channels end] last_west last_east
  set floor [snap $array_channel_floor $row_height up]
  # a street of array_street_rows rows between the upper and lower rows, from
  # the turn to the last shared channel, is left outside the fences for the
  # clock tree's buffers, which may not stand inside a fence; a soft blockage
  # keeps other cells out of it until the tree is built
  set street_low $middle
  set street_high $middle
  if {$array_street_rows > 0} {
    set street_low [expr {$middle - $row_height * ($array_street_rows / 2)}]
    set street_high [expr {$street_low + $row_height * $array_street_rows}]
    create_blockage -soft -region [list $turn_east $street_low $last_east $street_high]
  }
  set segments [list \
    [list $last_east $south_band_top $die_width $die_height west] \
    [list 0 $street_high $last_east $die_height west] \
    [list 0 $south_band_top $turn_east $street_high south] \
    [list $interface_width 0 $turn_middle $south_band_top south] \
    [list $turn_middle 0 $turn_east $south_band_top north]]
  set x $turn_east
  foreach channel [lrange $shared_channels 0 end-1] {
    lassign $channel west east
    lappend segments [list $x $south_band_top $west $street_low east] [list $west $floor $east $street_low east]
    set x $east
  }
  lappend segments [list $x $south_band_top $last_east $street_low east] \
    [list $last_west $floor $last_east $south_band_top south]
}
set array_area 0.0
foreach segment $segments {
  lassign $segment x1 y1 x2 y2
  set array_area [expr {$array_area + ($x2 - $x1) * ($y2 - $y1)}]
}

# equal shares of the array's area along the U, or shares in proportion to
# each group's cells where units join PE N-1's group
set share [expr {$array_area / $pe_count}]
set shares [lrepeat $pe_count $share]
if {[llength $array_end_units] > 0} {
  set group_areas {}
  for {set index 0} {$index < $pe_count} {incr index} {
    set area 0.0
    foreach inst [dict get $pe_insts $index] {
      set area [expr {$area + [master_area [$inst getMaster]]}]
    }
    lappend group_areas $area
  }
  set total [tcl::mathop::+ {*}$group_areas]
  set shares [lmap area $group_areas {expr {$array_area * $area / $total}}]
}
set pe 0
set need [lindex $shares 0]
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
      set need [lindex $shares $pe]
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

# the banks' wrappers and the registers that feed their macros stand in a
# fence of their own below the floor of the named channel, so that their
# gated clock trees stay short
set wrapper_lines {}
if {$wrapper_channel ne ""} {
  set found [lsearch -index 0 -inline $channels $wrapper_channel]
  if {$found eq ""} {
    flow_error "wrapper_channel $wrapper_channel is none of the channels [lmap c $channels {lindex $c 0}]"
  }
  lassign $found pair west east
  set box [list [expr {$west + $macro_halo}] $core_margin_y [expr {$east - $macro_halo}] [snap $array_channel_floor $row_height up]]
  set members {}
  set member_area 0.0
  foreach inst [[block] getInsts] {
    if {[is_macro $inst]} {
      continue
    }
    foreach pattern $wrapper_units {
      if {[string match $pattern [$inst getName]]} {
        lappend members $inst
        set member_area [expr {$member_area + [master_area [$inst getMaster]]}]
        break
      }
    }
  }
  if {[llength $members] == 0} {
    flow_error "wrapper_units $wrapper_units names no instance"
  }
  set region [odb::dbRegion_create [block] wrappers]
  $region setRegionType INCLUSIVE
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  set group [odb::dbGroup_create $region wrappers]
  foreach inst $members {
    $group addInst $inst
  }
  lappend wrapper_lines [format "wrappers %.2f %.2f %.2f %.2f, %d cells, %.1f um2, %.1f %%" $x1 $y1 $x2 $y2 \
    [llength $members] $member_area [expr {100 * $member_area / (($x2 - $x1) * ($y2 - $y1))}]]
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

set end_unit_lines {}
if {[llength $array_end_units] > 0} {
  lappend end_unit_lines "cells of [join $array_end_units {, }] in PE [expr {$pe_count - 1}]'s group: $end_unit_cells; shares by cell area"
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
  {*}$end_unit_lines {*}$wrapper_lines {*}$region_lines] \n]

save_stage 1_floorplan

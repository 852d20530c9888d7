source [file join [file dirname [info script]] setup_closing.tcl]

load_closing_stage 6_place 0
estimate_parasitics -placement

# the srams leave the clock net while the tree is built, because the tree
# builder would give them a tree of their own that runs far ahead of the
# registers, and each is hung on the register tree afterwards
set srams {}
foreach inst [[block] getInsts] {
  if {[is_macro $inst]} {
    set pin [$inst findITerm $sram_clock_pin]
    if {[[$pin getNet] getName] ne $clock_port} {
      flow_error "[$inst getName] is clocked by [[$pin getNet] getName], not $clock_port"
    }
    $pin disconnect
    lappend srams $inst
  }
}

# tree
set tree_buffers [expr {[llength $clock_buffer_list] ? $clock_buffer_list : [list $clock_buffer]}]
set root_buffer [expr {$clock_root_buffer ne "" ? $clock_root_buffer : $clock_buffer}]
set leaf_option [expr {$clock_leaf_buffer ne "" ? [list -sink_clustering_buffer $clock_leaf_buffer] : {}}]
if {$clock_max_sink_slew ne ""} {
  lappend leaf_option -max_sink_slew $clock_max_sink_slew
}
clock_tree_synthesis -buf_list $tree_buffers -root_buf $root_buffer -max_skew $clock_max_skew \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter {*}$leaf_option
set tree_buffers [lsort -unique [concat $tree_buffers $clock_leaf_buffer $clock_leaf_sizes]]

# slew repair of the clusters: each buffer of the tree whose loads see too
# slow an edge takes the next size, which also brings its late registers
# earlier; buffers off the tree are left to the repair
if {$clock_leaf_slew_limit ne ""} {
  set resized 0
  for {set round 0} {$round < [llength $clock_leaf_sizes]} {incr round} {
    estimate_parasitics -placement
    set changed 0
    foreach inst [[block] getInsts] {
      set master [[$inst getMaster] getName]
      set size [lsearch -exact $clock_leaf_sizes $master]
      if {$size < 0 || $size == [llength $clock_leaf_sizes] - 1 || ![string match clkbuf_* [$inst getName]]} {
        continue
      }
      set worst 0
      foreach pin [get_pins -of_objects [get_nets [[[$inst findITerm Y] getNet] getName]] -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
          set worst $slew
        }
      }
      if {$worst > $clock_leaf_slew_limit} {
        replace_cell [get_cells [$inst getName]] [lindex $clock_leaf_sizes [expr {$size + 1}]]
        incr changed
      }
    }
    puts "clock slew repair round $round: $changed cluster buffers a size up"
    incr resized $changed
    if {$changed == 0} {
      break
    }
  }
  puts "clock slew repair: $resized resizes"
}

# srams onto the register tree, each driven by a copy of the nearest leaf
# buffer of the ungated tree that shares its input net
proc ungated {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni [concat $::tree_buffers $::root_buffer]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

set leaves {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ni $tree_buffers || ![ungated [[$inst findITerm A] getNet]]} {
    continue
  }
  foreach sink [[[$inst findITerm Y] getNet] getITerms] {
    if {[[$sink getMTerm] getName] eq "CLK" && [string match SDFH* [[[$sink getInst] getMaster] getName]]} {
      lappend leaves $inst
      break
    }
  }
}

set index 0
foreach sram $srams {
  set pin [$sram findITerm $sram_clock_pin]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best {}
  foreach leaf $leaves {
    lassign [[$leaf findITerm Y] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  set leaf [lindex $best 1]
  set buffer [odb::dbInst_create [block] [$leaf getMaster] sram_clock_buffer_$index]
  set net [odb::dbNet_create [block] sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set box [$leaf getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts [format "%s on the tree beside %s, %.1f um away" [$sram getName] [$leaf getName] [microns [lindex $best 0]]]
  incr index
}
global_connect
detailed_placement

# port budgets now follow the tree
set ::clock_tree_built 1
read_closing_constraints
estimate_parasitics -placement
puts [clock_figures]
puts [slack_figures]

# repair
repair_timing -setup -setup_margin $setup_margin
if {$power_recovery_pct > 0} {
  repair_timing -recover_power $power_recovery_pct -setup_margin $power_recovery_margin
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

# figures
estimate_parasitics -placement
set clock_report [clock_figures]
set slack_report [slack_figures]
with_output_to_variable area {
  report_design_area
}
with_output_to_variable setup_paths {
  report_checks -path_delay max -scenes slow -group_path_count 5 -format end
}
with_output_to_variable hold_paths {
  report_checks -path_delay min -group_path_count 5 -format end
}
write_report 7_clock.rpt [join [list $slack_report [string trim $area] \
  [instance_counts] $clock_report $setup_paths $hold_paths] \n]

save_stage 7_clock

source [file join [file dirname [info script]] setup_closing.tcl]

# the released final database, copied in as 0_release, and the plan of the
# changed registers' cones from flow/lib/eco_cones.py
load_closing_stage 0_release 1
source [setting ECO_PLAN [file join $build_dir eco_plan.tcl]]

set tie_low TIELOx1_ASAP7_75t_L
set tie_high TIEHIx1_ASAP7_75t_L

proc odb_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[block] findInst [odb_name $name]]
  if {$inst eq "NULL"} {
    set inst [[block] findInst $name]
  }
  if {$inst eq "NULL"} {
    flow_error "instance $name not found"
  }
  return $inst
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc output_net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] [eco_net_name]]
    $iterm connect $net
  }
  return $net
}

proc eco_net_name {} {
  return "eco1_net_[incr ::eco_net_count]"
}

proc is_buffer_master {master} {
  return [regexp {^(BUF|HB)} [$master getName]]
}

# a cell by its master and place, a net by the names of its pins
proc cell_state {inst} {
  return [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
}

proc net_terminals {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]:[[$iterm getMTerm] getName]"
  }
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

set eco_net_count 0

# state of the released layout
remove_fillers
set cells_before [dict create]
foreach inst [[block] getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set terminals_before [dict create]
foreach net [[block] getNets] {
  if {![$net isSpecial]} {
    dict set terminals_before [$net getName] [net_terminals $net]
  }
}
global_route -start_incremental

# new cells, each output on a net of its own
set new_insts [dict create]
set new_handles [dict create]
set new_nets [dict create]
set added_registers {}
foreach cell $eco_cells {
  lassign $cell name master outputs is_register
  set master_object [[ord::get_db] findMaster $master]
  if {$master_object eq "NULL"} {
    flow_error "master $master not found"
  }
  set inst [odb::dbInst_create [block] $master_object [odb_name $name]]
  if {$inst eq "NULL"} {
    flow_error "cannot create $name"
  }
  dict set new_insts $name $inst
  dict set new_handles $inst $name
  foreach pin $outputs {
    set net [odb::dbNet_create [block] [eco_net_name]]
    [$inst findITerm $pin] connect $net
    dict set new_nets "$name $pin" $net
  }
  if {$is_register} {
    lappend added_registers $name
  }
}

# an input port is read behind its input buffer, as the released logic reads it
proc port_load_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    flow_error "port $name not found"
  }
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [is_buffer_master [[[lindex $loads 0] getInst] getMaster]]} {
    set buffer [[lindex $loads 0] getInst]
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
  }
  return $net
}

set tie_count 0
proc source_net {source} {
  lassign $source kind first second
  switch $kind {
    new {
      return [dict get $::new_nets "$first $second"]
    }
    driver {
      return [output_net_of [find_inst $first] $second]
    }
    port {
      return [port_load_net $first]
    }
    const {
      set master [expr {$first ? $::tie_high : $::tie_low}]
      set tie [odb::dbInst_create [block] [[ord::get_db] findMaster $master] "eco1_tie_[incr ::tie_count]"]
      set net [odb::dbNet_create [block] [eco_net_name]]
      [$tie findITerm [expr {$first ? "H" : "L"}]] connect $net
      dict set ::new_insts [$tie getName] $tie
      dict set ::new_handles $tie [$tie getName]
      return $net
    }
  }
  flow_error "unknown source $source"
}

# inputs of the new cells, and the data inputs of the changed registers
set old_data_nets {}
foreach connection $eco_connections {
  lassign $connection name pin source
  if {[dict exists $new_insts $name]} {
    set inst [dict get $new_insts $name]
  } else {
    set inst [find_inst $name]
  }
  set iterm [$inst findITerm $pin]
  set net [source_net $source]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend old_data_nets $old
  }
  $iterm connect $net
}

# gates left driving nothing go, back through their cones
set removed {}
set destroyed [dict create]
set queue $old_data_nets
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $destroyed $net] || [load_count $net] > 0} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    dict set destroyed $net 1
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set name [$inst getName]
  if {[dict exists $new_handles $inst] || [[$inst getMaster] getType] eq "BLOCK" || [regexp {^(SDF|ICG|TAP)} [[$inst getMaster] getName]]} {
    continue
  }
  set dead 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] > 0} {
      set dead 0
    }
  }
  if {!$dead} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set input_net [$iterm getNet]
    if {$input_net ne "NULL" && [$iterm isInputSignal] && ![$input_net isSpecial]} {
      lappend inputs $input_net
    }
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  lappend removed $name
  odb::dbInst_destroy $inst
  foreach output $outputs {
    dict set destroyed $output 1
    odb::dbNet_destroy $output
  }
  lappend queue {*}$inputs
}

# new cells start at the mean of what they connect to, so that cells fed only
# by new cells follow those after a few rounds
set placed_centers [dict create]
for {set round 0} {$round < 8} {incr round} {
  dict for {name inst} $new_insts {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [load_count $net] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $new_handles $other_inst]} {
          set other_name [dict get $new_handles $other_inst]
          if {[dict exists $placed_centers $other_name]} {
            lappend points [dict get $placed_centers $other_name]
          }
        } elseif {[$other_inst isPlaced]} {
          lappend points [center $other_inst]
        }
      }
    }
    if {[llength $points] > 0} {
      set x 0
      set y 0
      foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
      }
      dict set placed_centers $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
  }
}
dict for {name inst} $new_insts {
  if {![dict exists $placed_centers $name]} {
    flow_error "$name connects to nothing placed"
  }
  lassign [dict get $placed_centers $name] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# every released cell is locked, so legalization moves only the new ones
set locked {}
foreach inst [[block] getInsts] {
  if {![dict exists $new_handles $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# each new flop takes the clock leaf and scan enable of the nearest register
# that shares its clock in the new netlist
set clock_lines {}
foreach register $added_registers {
  set inst [dict get $new_insts $register]
  set best {}
  set best_distance 1e18
  foreach peer [dict get $eco_clock_peers $register] {
    set peer_inst [find_inst $peer]
    set peer_distance [distance [center $inst] [center $peer_inst]]
    if {$peer_distance < $best_distance} {
      set best $peer_inst
      set best_distance $peer_distance
    }
  }
  set clock_net [[$best findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock_net
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  lappend clock_lines [format "%s: clock %s, beside %s at %.1f um" $register [$clock_net getName] [$best getName] [microns $best_distance]]
}

# chains as stitched, from each scan input through buffers and the repair's
# inverter pairs to the scan inputs of the flops
proc scan_input_on {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [scan_input_on [$output getNet]]
          if {$found ne "NULL"} {
            return $found
          }
        }
      }
    }
  }
  return NULL
}

proc trace_chain {chain} {
  set net [[[block] findBTerm ${::scan_in_port}\[$chain\]] getNet]
  set flops {}
  while {1} {
    set scan_input [scan_input_on $net]
    if {$scan_input eq "NULL"} {
      break
    }
    set inst [$scan_input getInst]
    if {[llength $flops] > 20000} {
      flow_error "chain $chain does not end"
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  return $flops
}

set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend chains [trace_chain $chain]
}
set lengths_before [lmap flops $chains {llength $flops}]

# each new flop joins the shortest chain, at the link it lengthens least,
# never after the chain's last flop
set scan_lines {}
set scan_links {}
foreach register [lsort $added_registers] {
  set inst [dict get $new_insts $register]
  set here [center $inst]
  set shortest [tcl::mathfunc::min {*}[lmap flops $chains {llength $flops}]]
  set best_cost 1e18
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set flops [lindex $chains $chain]
    if {[llength $flops] != $shortest} {
      continue
    }
    for {set index 0} {$index < [llength $flops]} {incr index} {
      set next [center [lindex $flops $index]]
      if {$index == 0} {
        set cost [distance $here $next]
      } else {
        set previous [center [lindex $flops [expr {$index - 1}]]]
        set cost [expr {[distance $previous $here] + [distance $here $next] - [distance $previous $next]}]
      }
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $chain $index]
      }
    }
  }
  lassign $best chain index
  set flops [lindex $chains $chain]
  set follower [[lindex $flops $index] findITerm SI]
  set link_net [$follower getNet]
  $follower disconnect
  [$inst findITerm SI] connect $link_net
  $follower connect [[$inst findITerm QN] getNet]
  lset chains $chain [linsert $flops $index $inst]
  lappend scan_links $inst [lindex $flops $index]
  lappend scan_lines [format "%s: chain %d before %s, %.1f um more wire" $register $chain \
    [[lindex $flops $index] getName] [microns $best_cost]]
}
set lengths_after {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set traced [llength [trace_chain $chain]]
  if {$traced != [llength [lindex $chains $chain]]} {
    flow_error "chain $chain traces $traced flops after stitching, [llength [lindex $chains $chain]] expected"
  }
  lappend lengths_after $traced
}

# a new scan link with too little hold gets buffers in front of its pin,
# because the shift clock's skew between neighbours can exceed a bare link's
# delay. The links are judged on placement estimates first and on the routed
# and extracted layout after routing, where one link read 27 ps worse than
# its estimate, so that the post-route repair finds nothing left to mend.
proc hold_slack {pin} {
  set worst 1e30
  foreach end [find_timing_paths -path_delay min -to [get_pins $pin] -endpoint_path_count 1 -scenes [scenes]] {
    set worst [expr {min($worst, [get_property $end slack])}]
  }
  return $worst
}

proc setup_slack {pin} {
  set worst 1e30
  foreach end [find_timing_paths -path_delay max -to [get_pins $pin] -endpoint_path_count 1 -scenes [scenes]] {
    set worst [expr {min($worst, [get_property $end slack])}]
  }
  return $worst
}

# slew, capacitance and fanout are repaired on the nets that the eco touched,
# with every released cell and every other net held, because a gate of the
# released design now drives many new loads
proc touched_nets {} {
  set touched [dict create]
  foreach net [[block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::terminals_before $name] || [dict get $::terminals_before $name] ne [net_terminals $net]} {
      dict set touched $name $net
    }
  }
  return $touched
}

set locked {}
foreach inst [[block] getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
estimate_parasitics -placement
set touched [touched_nets]
set held {}
foreach inst [[block] getInsts] {
  if {[dict exists $cells_before [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [[block] getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
with_output_to_variable repair_log {
  repair_design
}
foreach object $held {
  $object setDoNotTouch 0
}
set repair_lines [regexp -all -inline -line {^.*(Inserted|Resized|RSZ-0039|RSZ-0040|RSZ-0041|RSZ-0043|buffers|resized).*$} $repair_log]

proc buffer_short_links {links reading} {
  foreach link $links {
    set pin "[$link getName]/SI"
    set before [hold_slack $pin]
    for {set depth 0} {$depth < $::eco_pin_buffer_depth} {incr depth} {
      if {[hold_slack $pin] >= $::hold_margin || [setup_slack $pin] < $::setup_margin} {
        break
      }
      set load [$link findITerm SI]
      set driver [driver_of [$load getNet]]
      lassign [$driver getAvgXY] found x y
      incr ::hold_buffers
      insert_buffer -buffer_cell $::eco_hold_buffer -load_pins [get_pins $pin] -location [list [microns $x] [microns $y]] \
        -buffer_name eco1_hold_$::hold_buffers -net_name eco1_hold_net_$::hold_buffers
      set buffer [[driver_of [$load getNet]] getInst]
      dict set ::new_handles $buffer [$buffer getName]
    }
    if {$before < $::hold_margin} {
      lappend ::hold_lines [format "%s: hold %.1f ps, %.1f ps after %d buffers, on %s" $pin $before [hold_slack $pin] $depth $reading]
    }
  }
}

set hold_lines {}
set hold_buffers 0
buffer_short_links $scan_links "placement estimates"

# the repair's cells and the hold buffers are legalized beside the other new
# cells, with the released ones still locked
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# no released cell may have moved or changed its master
set disturbed {}
dict for {name state} $cells_before {
  set inst [[block] findInst $name]
  if {$inst ne "NULL" && [cell_state $inst] ne $state} {
    lappend disturbed $name
  }
}
if {[llength $disturbed] > 0} {
  flow_error "[llength $disturbed] released cells moved or changed master, such as [lrange $disturbed 0 4]"
}

# every net whose pins changed is routed again
set touched [touched_nets]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# routing of the touched nets, and again around whatever the router leaves
proc route_touched {} {
  set route_file [file join $::report_dir 8_functional_eco_drc.rpt]
  set drc_file [file join $::report_dir 8_functional_eco_drc_check.rpt]
  for {set round 1} {1} {incr round} {
    detailed_route -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::route_top_layer -output_drc $route_file
    drt::check_drc -output_file $drc_file
    set violations 0
    set violation_nets {}
    foreach file [list $route_file $drc_file] {
      if {[file exists $file]} {
        set channel [open $file]
        set text [read $channel]
        close $channel
        incr violations [regexp -all {violation type} $text]
        foreach {match nets} [regexp -all -inline {srcs:([^\n]*)} $text] {
          foreach source $nets {
            if {[string match net:* $source]} {
              lappend violation_nets [string range $source 4 end]
            }
          }
        }
      }
    }
    if {$violations == 0 || $round == $::eco_route_rounds} {
      break
    }
    foreach name [lsort -unique $violation_nets] {
      set net [[block] findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  set wiring_faults [check_wiring]
  if {$violations > 0 || $wiring_faults > 0} {
    flow_error "the eco leaves $violations router violations and $wiring_faults wiring faults after $round routes"
  }
  incr ::routes $round
}

proc terminals_now {} {
  set terminals [dict create]
  foreach net [[block] getNets] {
    if {![$net isSpecial]} {
      dict set terminals [$net getName] [net_terminals $net]
    }
  }
  return $terminals
}

proc refill_and_route {} {
  filler_placement [concat $::decap_cells $::filler_cells]
  global_connect
  check_placement -verbose -report_file [file join $::report_dir 8_functional_eco_placement.rpt]
  route_touched
}

set routes 0
refill_and_route

# links still short of hold once routed and extracted get their buffers,
# and only the nets that these change are routed again
set router_spef [file join $build_dir 8_functional_eco.router.spef]
for {set pass 1} {$pass <= 2} {incr pass} {
  extract_corners $router_spef
  set short {}
  foreach link $scan_links {
    if {[hold_slack "[$link getName]/SI"] < $hold_margin} {
      lappend short $link
    }
  }
  if {[llength $short] == 0} {
    break
  }
  set before_pass [terminals_now]
  remove_fillers
  global_route -start_incremental
  set placed [dict create]
  foreach inst [[block] getInsts] {
    dict set placed $inst 1
  }
  buffer_short_links $short "the routed layout"
  set locked {}
  foreach inst [[block] getInsts] {
    if {[dict exists $placed $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach net [[block] getNets] {
    if {![$net isSpecial] && (![dict exists $before_pass [$net getName]] || [dict get $before_pass [$net getName]] ne [net_terminals $net])} {
      dict set touched [$net getName] $net
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  refill_and_route
}

# figures
set added_by_repair {}
foreach inst [[block] getInsts] {
  if {![dict exists $cells_before [$inst getName]] && ![dict exists $new_handles $inst]
      && ![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    lappend added_by_repair [$inst getName]
  }
}
with_output_to_variable area {
  report_design_area
}
set report [list \
  "cells added [expr {[dict size $new_handles] + [llength $added_by_repair]}]: [dict size $new_insts] of the plan, of which [llength $added_registers] scan flops and $tie_count tie cells, and $hold_buffers hold buffers on scan links" \
  "cells removed [llength $removed], resized 0, moved 0" \
  "nets routed again [dict size $touched]" \
  "router violations 0 after $routes routes" "wiring faults 0" "placement legal" \
  "chain lengths before $lengths_before" "chain lengths after $lengths_after" \
  [string trim $area] [instance_counts] \
  "" "removed cells" {*}[lsort $removed] \
  "" "clocks of the new flops" {*}$clock_lines \
  "" "scan links of the new flops" {*}$scan_lines \
  "" "scan links short of hold, on placement estimates" {*}$hold_lines \
  "" "repair of the touched nets" {*}$repair_lines]
write_report 8_functional_eco.rpt [join $report \n]

save_stage 8_route

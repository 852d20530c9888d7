source [file join [file dirname [info script]] setup_closing.tcl]

load_closing_stage 8_route 1 [stage_file 8_route spef]
set_routing_layers -signal $route_signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $route_signal_layers $global_route_adjustment

proc missed_endpoints {delay} {
  set floor [expr {$delay eq "min" ? $::eco_hold_floor : 0}]
  set pins {}
  foreach end [find_timing_paths -path_delay $delay -slack_max $floor -group_path_count 100000 -endpoint_path_count 1] {
    if {[get_property $end slack] < $floor} {
      lappend pins [get_full_name [get_property $end endpoint]]
    }
  }
  return [lsort -unique $pins]
}

proc pin_slack {pin delay} {
  set worst 1e30
  foreach end [find_timing_paths -path_delay $delay -to [get_pins $pin] -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $end slack])}]
  }
  return $worst
}

# each violation of a router's report as its nets and its box in microns
proc router_violations {file} {
  set violations {}
  if {![file exists $file]} {
    return $violations
  }
  set channel [open $file]
  set nets {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set nets [lmap source $sources {
        if {![string match net:* $source]} {
          continue
        }
        string range $source 4 end
      }]
    } elseif {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line -> x1 y1 x2 y2]} {
      lappend violations [list $nets [list $x1 $y1 $x2 $y2]]
      set nets {}
    }
  }
  close $channel
  return $violations
}

# the nets of the violations, and every net with wire within reach of one,
# lose their wires
proc clear_around {violations} {
  set names {}
  set areas {}
  foreach violation $violations {
    lassign $violation nets box
    lappend names {*}$nets
    lassign $box x1 y1 x2 y2
    lappend areas [lmap {value sign} [list $x1 -1 $y1 -1 $x2 1 $y2 1] {
      dbu [expr {$value + $sign * $::eco_reroute_reach}]
    }]
  }
  set cleared 0
  foreach net [signal_nets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set hit [expr {[$net getName] in $names}]
    set box [$wire getBBox]
    foreach area $areas {
      lassign $area x1 y1 x2 y2
      if {[$box xMin] <= $x2 && [$box xMax] >= $x1 && [$box yMin] <= $y2 && [$box yMax] >= $y1} {
        set hit 1
      }
    }
    if {$hit} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  return $cleared
}

proc eco_figures {} {
  set figures [dict create]
  foreach scene [scenes] {
    dict set figures "$scene setup WNS (ps)" [format %.1f [worst_slack -max -scene $scene]]
    dict set figures "$scene hold WNS (ps)" [format %.1f [worst_slack -min -scene $scene]]
  }
  dict set figures "setup TNS (ps)" [format %.1f [total_negative_slack -max]]
  dict set figures "hold TNS (ps)" [format %.1f [total_negative_slack -min]]
  dict set figures "setup misses" [llength [missed_endpoints max]]
  dict set figures "hold misses" [llength [missed_endpoints min]]
  dict set figures "slew misses" [sta::max_slew_violation_count]
  dict set figures "capacitance misses" [sta::max_capacitance_violation_count]
  dict set figures "fanout misses" [sta::max_fanout_violation_count]
  if {$::eco_clock_slew_limit ne ""} {
    dict set figures "clock slew misses" [llength [clock_slew_pins]]
  }
  return $figures
}

# register clock pins over eco_clock_slew_limit (ps) at the slow corner
proc clock_slew_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $::eco_clock_slew_limit} {
      lappend pins $pin
    }
  }
  return $pins
}

proc miss_count {figures} {
  set count 0
  foreach kind {setup hold slew capacitance fanout {clock slew}} {
    if {[dict exists $figures "$kind misses"]} {
      incr count [dict get $figures "$kind misses"]
    }
  }
  return $count
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_terminals {net} {
  set names [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}

proc signal_nets {} {
  return [lmap net [[block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set net
  }]
}

# misses on the parasitics of the routed stage
set before [eco_figures]
set missed_ends {}
foreach {delay kind} {max setup min hold} {
  foreach pin [missed_endpoints $delay] {
    lappend missed_ends [list $kind $delay $pin [format %.1f [pin_slack $pin $delay]]]
  }
}
with_output_to_variable limits {
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
}

# with nothing to mend, the route stage's files are copied as they are
if {[miss_count $before] == 0} {
  set lines [list [format "%-26s %10s" figure routed]]
  dict for {name value} $before {
    lappend lines [format "%-26s %10s" $name $value]
  }
  lappend lines "" "no misses: the database is passed through unchanged"
  write_report 9_eco.rpt [join $lines \n]
  # the copies keep the route stage's dates, which make would take as out of date
  foreach extension {odb def v} {
    file copy -force [stage_file 8_route $extension] [stage_file 9_eco $extension]
    file mtime [stage_file 9_eco $extension] [clock seconds]
  }
  exit
}

# the router's own extraction reads more capacitance than the stage's
# parasitics, so the eco is judged against the routed design as it reads it
set router_spef [file join $build_dir 9_eco.router.spef]
extract_corners $router_spef
set routed [eco_figures]
set router_slacks [lmap end $missed_ends {
  lassign $end kind delay pin
  format %.1f [pin_slack $pin $delay]
}]
read_corner_parasitics [stage_file 8_route spef]

# state ahead of the repair
remove_fillers
set cells_before [dict create]
foreach inst [[block] getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set terminals_before [dict create]
foreach net [signal_nets] {
  dict set terminals_before [$net getName] [net_terminals $net]
}

# repair
global_route -start_incremental
repair_design
if {[dict get $before "setup misses"] > 0} {
  repair_timing -setup -setup_margin $setup_margin
}
if {[dict get $before "hold misses"] > 0} {
  repair_timing -hold -hold_margin $hold_margin
}

# ends that repair leaves short of hold get buffers in front of their pins, up
# to the hold margin and as long as setup keeps its own. Each buffer is put
# beside the driver, because the rows in front of the srams' pins are packed
# with hold buffers already, and one placed there found no way into its pins.
set hold_buffers 0
foreach pin [missed_endpoints min] {
  for {set depth 0} {$depth < $eco_pin_buffer_depth} {incr depth} {
    if {[pin_slack $pin min] >= $hold_margin || [pin_slack $pin max] < $setup_margin} {
      break
    }
    set load [sta::sta_to_db_pin [get_pins $pin]]
    set driver [driver_of [$load getNet]]
    if {$driver eq "NULL"} {
      set driver $load
    }
    lassign [$driver getAvgXY] found x y
    insert_buffer -buffer_cell $eco_hold_buffer -load_pins [get_pins $pin] -location [list [microns $x] [microns $y]] \
      -buffer_name eco_hold_$hold_buffers -net_name eco_hold_$hold_buffers
    incr hold_buffers
  }
}

# a clock leaf whose registers' pins see more than eco_clock_slew_limit goes
# up a size, since the placement's parasitics that sized it can read less
# than the routed net
set clock_resizes 0
if {$eco_clock_slew_limit ne ""} {
  for {set round 0} {$round < [llength $clock_leaf_sizes]} {incr round} {
    set leaves [dict create]
    foreach pin [clock_slew_pins] {
      set driver [driver_of [[sta::sta_to_db_pin $pin] getNet]]
      if {$driver ne "NULL"} {
        dict set leaves [[$driver getInst] getName] [$driver getInst]
      }
    }
    set changed 0
    dict for {name inst} $leaves {
      set size [lsearch -exact $clock_leaf_sizes [[$inst getMaster] getName]]
      if {$size >= 0 && $size < [llength $clock_leaf_sizes] - 1} {
        replace_cell [get_cells $name] [lindex $clock_leaf_sizes [expr {$size + 1}]]
        incr changed
      }
    }
    incr clock_resizes $changed
    if {$changed == 0} {
      break
    }
  }
}

# the unchanged cells are locked, so that legalization moves only new and
# resized ones
set locked {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# changes
set added {}
set resized {}
set moved {}
set changed_insts {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend added $name
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $name
  } elseif {[dict get $cells_before $name] ne [cell_state $inst]} {
    lappend moved $name
  } else {
    continue
  }
  lappend changed_insts $inst
}
set removed [expr {[dict size $cells_before] + [llength $added] - [llength [[block] getInsts]]}]

# every net whose pins changed or moved is routed again
set touched [dict create]
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [signal_nets] {
  set name [$net getName]
  if {![dict exists $terminals_before $name] || [dict get $terminals_before $name] ne [net_terminals $net]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# the rows are filled again before routing, as in the route stage
filler_placement [concat $decap_cells $filler_cells]
global_connect
check_placement

# routing, again around whatever it leaves
set route_file [file join $report_dir 9_eco_drc.rpt]
set drc_file [file join $report_dir 9_eco_drc_check.rpt]
set cleared 0
for {set round 1} {1} {incr round} {
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -output_drc $route_file
  drt::check_drc -output_file $drc_file
  set violations [concat [router_violations $route_file] [router_violations $drc_file]]
  if {[llength $violations] == 0 || $round == $eco_route_rounds} {
    break
  }
  incr cleared [clear_around $violations]
}
set drc_count [llength [router_violations $drc_file]]
set wiring_faults "not checked"
if {[info commands check_wiring] ne {}} {
  set wiring_faults [check_wiring]
}
if {[llength $violations] > 0 || ($wiring_faults ne "not checked" && $wiring_faults > 0)} {
  flow_error "the eco leaves [llength $violations] router violations and $wiring_faults wiring faults after $round routes"
}
with_output_to_variable area {
  report_design_area
}

# figures
extract_corners $router_spef
set after [eco_figures]
set lines [list [format "%-26s %10s %10s %10s" figure routed router eco]]
dict for {name value} $before {
  lappend lines [format "%-26s %10s %10s %10s" $name $value [dict get $routed $name] [dict get $after $name]]
}
lappend lines "" [format "%-6s %-44s %10s %10s %10s" check "end that missed" routed router eco]
foreach end $missed_ends router_slack $router_slacks {
  lassign $end kind delay pin stage_slack
  lappend lines [format "%-6s %-44s %10s %10s %10.1f" $kind $pin $stage_slack $router_slack [pin_slack $pin $delay]]
}
lappend lines "" "The routed column reads the route stage's parasitics, the router and eco columns the router's" \
  "own extraction before and after the eco."
lappend lines "" \
  "cells added [llength $added], of which $hold_buffers hold buffers at pins" \
  "cells resized [llength $resized], moved [llength $moved], removed $removed" \
  "nets routed again [dict size $touched], and $cleared more around router violations in $round routes" \
  "router violations $drc_count" "wiring faults $wiring_faults" "placement legal" \
  [string trim $area] [instance_counts]
if {$eco_clock_slew_limit ne ""} {
  lappend lines "clock leaves a size up for their pins' slew $clock_resizes"
}
if {[string trim $limits] ne ""} {
  lappend lines "" "limits missed on the routed database" [string trim $limits]
}
if {[miss_count $after] > 0} {
  with_output_to_variable left {
    report_check_types -violators -digits 1
  }
  lappend lines "" "misses left" [string trim $left]
}
write_report 9_eco.rpt [join $lines \n]

save_stage 9_eco

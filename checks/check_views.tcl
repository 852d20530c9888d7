proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "ERROR: $name is not set"
    exit 1
  }
  return $default
}

set session [setting VIEW_CHECK_SESSION]
set corner [setting VIEW_CORNER]
set out_dir [setting VIEW_CHECK_DIR]
set views_dir [setting VIEWS_DIR]
set platform_dir [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set tolerance [setting VIEW_CHECK_TOLERANCE_PS 3]
# port and whether the path starts (in) or ends (out) there: stream input to register, register to
# score output, and an AXI4-Lite input and output, which run on the divided clock
set paths [setting VIEW_CHECK_PATHS {s_axis_tdata[0] in m_score_data[0] out s_axil_wdata[0] in s_axil_rdata[0] out}]
source [file join $out_dir settings.tcl]

set items_file [file join $out_dir $corner.$session.items]
set items_channel [open $items_file w]
proc item {name passed text} {
  set line "[expr {$passed ? {pass} : {FAIL}}] $name: $text"
  puts $::items_channel $line
  flush $::items_channel
  puts $line
}

proc plural {count word} {
  return "$count $word[expr {$count == 1 ? {} : {s}}]"
}

proc first_of {values {count 3}} {
  set shown [lrange $values 0 [expr {$count - 1}]]
  return [join $shown ", "][expr {[llength $values] > $count ? " and [expr {[llength $values] - $count}] more" : ""}]
}

# the figures of one path, from the timer's own report
proc path_figures {args} {
  # the body runs in the frame of with_output_to_variable, so it is given whole
  with_output_to_variable text [list report_checks {*}$args -digits 3 -format full]
  set figures [dict create edges {} text $text]
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]?\s*(.*?)\s*$} $line -> delay time description]} {
      switch -regexp -- $description {
        {^clock \S+ \((rise|fall) edge\)} { dict lappend figures edges $time }
        {^clock uncertainty} { dict set figures uncertainty $delay }
        {^clock reconvergence pessimism} { dict set figures crpr $delay }
        {^input external delay} { dict set figures input_time $time }
        {^output external delay} { dict set figures output_time $time }
      }
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
      dict set figures slack $slack
    }
  }
  if {![dict exists $figures slack] || [llength [dict get $figures edges]] != 2} {
    return {}
  }
  foreach key {uncertainty crpr} {
    if {![dict exists $figures $key]} {
      dict set figures $key 0
    }
  }
  return $figures
}

proc read_lefs {} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach lef [glob $::platform_dir/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef] {
    read_lef $lef
  }
  foreach master $::view_macro_masters {
    read_lef $::platform_dir/lef/$master.lef
  }
}

# reads an SDC and returns the error that stopped it, or nothing
proc read_sdc_checked {file args} {
  set result [with_output_to_variable messages [list read_sdc {*}$args $file]]
  puts -nonewline $messages
  set errors [regexp -all -line -inline {^.*ERROR.*$} $messages]
  if {$errors ne {}} {
    return [string trim [lindex $errors 0]]
  }
  if {[string match "Error*" $result]} {
    return $result
  }
  return {}
}

# each SDC as written must read at the corner, each into a mode of its own, as a chip top reads the
# constraints of several modes. The modes are named from the first: reading a named mode after
# constraints went into the default one deletes that mode, which can crash the timer.
if {$session eq "read"} {
  read_lefs
  foreach liberty $view_libraries($corner) {
    read_liberty $liberty
  }
  read_verilog $view_netlist
  link_design $view_design
  set problems {}
  foreach {mode file} [list func $view_block_sdc shift $view_shift_sdc] {
    if {![file exists $file]} {
      lappend problems "[file tail $file] is missing"
      continue
    }
    set read_error [read_sdc_checked $file -mode $mode]
    if {$read_error ne {}} {
      lappend problems "[file tail $file]: $read_error"
    }
  }
  set corner_tag [expr {$corner eq "slow" ? "SS" : "FF"}]
  item sdc_read_$corner [expr {$problems eq {}}] [expr {$problems eq {} ?
    "[file tail $view_block_sdc] and [file tail $view_shift_sdc] read at $corner_tag, each as a mode of its own, without an error" :
    "at $corner_tag: [join $problems {; }]"}]
  close $items_channel
  exit 0
}

if {$session eq "block"} {
  read_lefs
  foreach liberty $view_libraries($corner) {
    read_liberty $liberty
  }
  read_verilog $view_netlist
  link_design $view_design

  # the block is timed with the functional SDC less any Liberty library name, which would tie it to
  # one corner; the read session judges the SDC as written
  set sdc_name [file tail $view_block_sdc]
  set channel [open $view_block_sdc]
  set text [read $channel]
  close $channel
  set timed_sdc $view_block_sdc
  set sdc_note {}
  if {[regsub -all -line {\s-library\s+\S+} $text {} stripped] > 0} {
    set timed_sdc [file join $out_dir $corner.block.sdc]
    set channel [open $timed_sdc w]
    puts -nonewline $channel $stripped
    close $channel
    set sdc_note " less its library names"
  }
  set timing_error [read_sdc_checked $timed_sdc]
  if {$timing_error eq {}} {
    read_spef [file join $views_dir $view_design.$corner.spef]
  }

  set figures [dict create]
  dict set figures sdc $sdc_name$sdc_note
  if {$timing_error eq {}} {
    dict set figures period [get_property [get_clocks $view_clock_port] period]
    foreach {port side} $paths {
      foreach check {max min} {
        dict set figures path $port $check [path_figures [expr {$side eq "in" ? "-from" : "-to"}] [get_ports $port] -path_delay $check]
      }
      dict set figures path $port side $side
    }
  }
  set channel [open [file join $out_dir block_$corner.tcl] w]
  puts $channel [list set block_figures $figures]
  close $channel

  close $items_channel
  exit 0
}

# ---- the top: one instance of the block from its LEF and the corner's Liberty view

set lef_file [file join $views_dir $view_design.lef]
set liberty_file [file join $views_dir $view_design.$corner.lib]
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $lef_file
if {[info exists view_driver_library($corner)]} {
  read_liberty $view_driver_library($corner)
}
read_liberty $liberty_file

set db [ord::get_db]
set master [$db findMaster $view_design]
set units [[$db getTech] getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::units}]
}
set width [um [$master getWidth]]
set height [um [$master getHeight]]

# LEF pins: {name {direction use {layer x0 y0 x1 y1} ...}}
set lef_pins [dict create]
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  dict set lef_pins [$mterm getName] [list [string tolower [$mterm getIoType]] [$mterm getSigType] $shapes]
}
set netlist_ports [dict create]
foreach entry $view_port_bits {
  dict set netlist_ports {*}$entry
}

# the outline, the pins of every port on their edge and layer, and the supply; judged in the first
# session only, since the LEF is one file for both corners
if {$corner eq "slow"} {
  lassign $view_outline expected_width expected_height
  item outline [expr {abs($width - $expected_width) < 5e-4 && abs($height - $expected_height) < 5e-4}] \
    [format "LEF SIZE %g x %g um, frozen outline %g x %g um" $width $height $expected_width $expected_height]

  set epsilon 5e-4
  set problems {}
  set counts [dict create west 0 south 0 northeast 0]
  dict for {port direction} $netlist_ports {
    set sides {}
    foreach {side patterns} [list west $view_west_ports south $view_south_ports northeast $view_corner_ports] {
      foreach pattern $patterns {
        if {[string match $pattern $port]} {
          lappend sides $side
          break
        }
      }
    }
    if {[llength $sides] != 1} {
      lappend problems "$port has [llength $sides] side rules in setup.tcl"
      continue
    }
    set side [lindex $sides 0]
    if {![dict exists $lef_pins $port]} {
      lappend problems "$port is not a LEF pin"
      continue
    }
    lassign [dict get $lef_pins $port] lef_direction use shapes
    if {$use ne "SIGNAL"} {
      lappend problems "$port is a $use pin"
    }
    if {$lef_direction ne $direction} {
      lappend problems "$port is $lef_direction in the LEF and $direction in the netlist"
    }
    if {$shapes eq {}} {
      lappend problems "$port has no shape"
    }
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      switch $side {
        west {
          set layer_wanted $view_horizontal_layer
          set placed [expr {abs($x0) < $epsilon}]
          set where "west edge"
        }
        south {
          set layer_wanted $view_vertical_layer
          set placed [expr {abs($y0) < $epsilon}]
          set where "south edge"
        }
        northeast {
          set layer_wanted $view_vertical_layer
          set placed [expr {abs($y1 - $height) < $epsilon && $x0 >= $width - $view_corner_pin_span - $epsilon}]
          set where "north edge within $view_corner_pin_span um of the east end"
        }
      }
      set inside [expr {$x0 >= -$epsilon && $y0 >= -$epsilon && $x1 <= $width + $epsilon && $y1 <= $height + $epsilon}]
      if {!$placed || !$inside} {
        lappend problems [format "%s at (%g, %g) is not on the %s" $port $x0 $y0 $where]
        break
      }
      if {$layer ne $layer_wanted} {
        lappend problems "$port is on $layer, not $layer_wanted"
        break
      }
    }
    dict incr counts $side
  }
  dict for {pin entry} $lef_pins {
    if {[lindex $entry 1] eq "SIGNAL" && ![dict exists $netlist_ports $pin]} {
      lappend problems "the LEF pin $pin is no port of the netlist"
    }
  }
  item pins [expr {$problems eq {}}] [expr {$problems eq {} ?
    "every one of the [dict size $netlist_ports] ports is a LEF pin on its edge and layer: [dict get $counts west] west on $view_horizontal_layer, [dict get $counts south] south on $view_vertical_layer, [dict get $counts northeast] at the northeast corner on $view_vertical_layer" :
    "[plural [llength $problems] problem]: [first_of $problems 4]"}]

  set problems {}
  set straps {}
  foreach {net use} [list $view_power_net POWER $view_ground_net GROUND] {
    if {![dict exists $lef_pins $net]} {
      lappend problems "no LEF pin $net"
      continue
    }
    lassign [dict get $lef_pins $net] lef_direction lef_use shapes
    if {$lef_use ne $use} {
      lappend problems "$net is a $lef_use pin, not $use"
    }
    set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
    if {$layers ne {M9}} {
      lappend problems "$net is on [join $layers {, }], not M9 alone"
    }
    lappend straps "[llength $shapes] $net"
  }
  item supply [expr {$problems eq {}}] [expr {$problems eq {} ? "[join $straps { and }] straps on M9" : [join $problems "; "]}]
}

# the Liberty view: its pins against the LEF's, the clock pin and the arcs of every port
set cell [lindex [get_lib_cells -quiet */$view_design] 0]
set tag [expr {$corner eq "slow" ? "SS" : "FF"}]
if {$cell eq {}} {
  item names_$corner 0 "$liberty_file holds no cell $view_design"
  item arcs_$corner 0 "$liberty_file holds no cell $view_design"
} else {
  set lib_ports [dict create]
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        dict set lib_ports [$member name] [get_property $member direction]
      }
      $members finish
    } else {
      dict set lib_ports [$port name] [get_property $port direction]
      set lib_port_object([$port name]) $port
    }
  }
  $iterator finish

  set problems {}
  set agree 0
  dict for {pin entry} $lef_pins {
    lassign $entry lef_direction use
    if {$use ne "SIGNAL"} {
      continue
    }
    if {![dict exists $lib_ports $pin]} {
      lappend problems "the LEF pin $pin is not in the Liberty view"
    } elseif {[dict get $lib_ports $pin] ne $lef_direction} {
      lappend problems "$pin is [dict get $lib_ports $pin] in the Liberty view and $lef_direction in the LEF"
    } else {
      incr agree
    }
  }
  dict for {pin direction} $lib_ports {
    if {![dict exists $lef_pins $pin]} {
      lappend problems "the Liberty pin $pin is not in the LEF"
    }
  }
  item names_$corner [expr {$problems eq {}}] [expr {$problems eq {} ?
    "the $tag view and the LEF agree on the names and directions of all $agree signal pins" :
    "[plural [llength $problems] disagreement] of the $tag view with the LEF: [first_of $problems]"}]

  # arcs by port: roles of the arcs whose related pin is the clock
  set roles [dict create]
  foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    if {$from ne "NULL" && [$from name] eq $view_clock_port} {
      dict lappend roles [[$arc_set to] name] [$arc_set role]
    }
  }
  set problems {}
  if {![info exists lib_port_object($view_clock_port)] || ![get_property $lib_port_object($view_clock_port) is_clock]} {
    lappend problems "$view_clock_port is not a clock pin"
  }
  set synchronous 0
  set clocked 0
  set exempt {}
  dict for {port direction} $netlist_ports {
    if {$port eq $view_clock_port || ![dict exists $lib_ports $port]} {
      continue
    }
    set port_roles [expr {[dict exists $roles $port] ? [dict get $roles $port] : {}}]
    set setup [expr {"setup" in $port_roles}]
    set hold [expr {"hold" in $port_roles}]
    set bare [regsub {\[\d+\]$} $port {}]
    if {$direction eq "output"} {
      if {$port in $view_constant_outputs} {
        lappend exempt $port
      } elseif {"Reg Clk to Q" ni $port_roles} {
        lappend problems "output $port has no clock-to-output arc"
      } else {
        incr clocked
      }
    } elseif {$port in $view_asynchronous_ports} {
      # bounded by set_max_delay, which the model turns into a setup arc, and false for hold
      if {!$setup} {
        lappend problems "asynchronous input $port has no setup arc from its set_max_delay"
      }
      if {$hold} {
        lappend problems "asynchronous input $port has a hold arc, though the SDC makes its hold false"
      }
    } elseif {$port in $view_constant_ports || $bare in $view_constant_ports || $port in $view_unread_inputs} {
      lappend exempt $port
    } elseif {!$setup || !$hold} {
      lappend problems "input $port has [expr {$setup ? {no hold arc} : $hold ? {no setup arc} : {neither setup nor hold arc}}]"
    } else {
      incr synchronous
    }
  }
  item arcs_$corner [expr {$problems eq {}}] [expr {$problems eq {} ?
    "in the $tag view $view_clock_port is a clock pin; $synchronous synchronous inputs have setup and hold arcs, $clocked outputs clock-to-output arcs; [join $view_asynchronous_ports { and }] (asynchronous, set_max_delay and hold false in the SDC) have a setup arc and no hold arc; [llength $exempt] ports without arcs as the SDC or sign-off allows: [first_of $exempt 4]" :
    "[plural [llength $problems] problem] in the $tag view: [first_of $problems]"}]
}

# ---- the same paths at the top, with the block's boundary constraints

set block_file [file join $out_dir block_$corner.tcl]
set block_figures {}
if {[file exists $block_file]} {
  source $block_file
}
set linked [expr {![catch {
  read_verilog $view_top_netlist
  link_design $view_top
} link_error]}]
if {!$linked} {
  item timing_$corner 0 "the top does not link with the views: [lindex [split $link_error \n] 0]"
} elseif {![dict exists $block_figures period]} {
  item timing_$corner 0 "no figures of the block's own timing in $block_file: its SDC did not read or its session did not finish"
} else {
  set period [dict get $block_figures period]
  create_clock -name $view_clock_port -period $period [get_ports $view_clock_port]
  set_propagated_clock [get_clocks $view_clock_port]
  if {$view_driving_cell ne {}} {
    lassign $view_driving_cell driver driver_pin
    set_driving_cell -lib_cell $driver -pin $driver_pin [all_inputs]
  }
  set_load $view_output_load [all_outputs]
  # the block's global derates, as a top applies its own: the view's delay arcs are written without them
  dict for {side value} $view_derates {
    set_timing_derate -$side $value
  }

  # the block's external delays count from a register's clock arrival inside the block; at the top they
  # count from the clock at the block's pin, so they take that arrival in. The block's credit for the
  # reconvergence of that register's clock with the capturing one has no place at the top and is left out.
  set problems {}
  foreach {port side} $paths {
    if {[dict exists $block_figures path $port max] && [dict get $block_figures path $port max] ne {}} {
      set_clock_uncertainty -setup [expr {-[dict get $block_figures path $port max uncertainty]}] [get_clocks $view_clock_port]
      set_clock_uncertainty -hold [dict get $block_figures path $port min uncertainty] [get_clocks $view_clock_port]
      break
    }
  }
  foreach {port side} $paths {
    set top_port [get_ports $port]
    foreach check {max min} {
      set figures [expr {[dict exists $block_figures path $port $check] ? [dict get $block_figures path $port $check] : {}}]
      if {$figures eq {}} {
        lappend problems "the block has no $check path through $port"
        continue
      }
      lassign [dict get $figures edges] launch capture
      if {$side eq "in"} {
        set_input_delay -clock $view_clock_port -$check [expr {[dict get $figures input_time] - $launch}] $top_port
      } else {
        set required [expr {[dict get $figures output_time] - [dict get $figures crpr]}]
        set_output_delay -clock $view_clock_port -$check [expr {$capture + [dict get $figures uncertainty] - $required}] $top_port
      }
      # the divided clock's ports: its setup edge is a number of the clock's periods away
      if {$check eq "max"} {
        set cycles [expr {round(($capture - $launch) / $period)}]
        if {$cycles != 1} {
          set direction [expr {$side eq "in" ? "-from" : "-to"}]
          set_multicycle_path -setup $cycles $direction $top_port
          set_multicycle_path -hold [expr {$cycles - 1}] $direction $top_port
        }
      }
    }
  }

  set lines {}
  set worst 0
  foreach {port side} $paths {
    foreach check {max min} {
      set block [expr {[dict exists $block_figures path $port $check] ? [dict get $block_figures path $port $check] : {}}]
      if {$block eq {}} {
        continue
      }
      set top [path_figures [expr {$side eq "in" ? "-from" : "-to"}] [get_ports $port] -path_delay $check]
      set name [expr {$check eq "max" ? "setup" : "hold"}]
      if {$top eq {}} {
        lappend problems "no $name path through $port at the top"
        continue
      }
      set expected [expr {[dict get $block slack] - abs([dict get $block crpr])}]
      set difference [expr {[dict get $top slack] - $expected}]
      set worst [expr {max($worst, abs($difference))}]
      set line [format "%s %s %.2f at the top, %.2f in the block%s: %+.2f ps" $port $name [dict get $top slack] \
        [dict get $block slack] [expr {[dict get $block crpr] != 0 ? [format " less %.2f of reconvergence credit" [expr {abs([dict get $block crpr])}]] : ""}] \
        $difference]
      lappend lines $line
      if {abs($difference) > $tolerance} {
        lappend problems $line
      }
    }
  }
  set report [open [file join $out_dir timing_$corner.rpt] w]
  puts $report "paths through the ports at $tag, top (Liberty view) against the block (netlist, SPEF, [dict get $block_figures sdc])"
  puts $report "The top clocks the block's pin with the block's period, uncertainty, driving cell, load and global"
  puts $report "derate. Each external delay takes in the clock arrival at the block's reference register, and the"
  puts $report "AXI4-Lite ports get the divided clock's cycles as a multicycle path. The block's credit for the"
  puts $report "reconvergence of the reference register's clock with the capturing one is left out of its slack."
  puts $report [join $lines \n]
  close $report
  item timing_$corner [expr {$problems eq {} && $lines ne {}}] [expr {$problems eq {} ?
    "[llength $lines] path checks at $tag agree within $tolerance ps, at most [format %.2f $worst] ps apart: [join $lines {; }]" :
    "[plural [llength $problems] {path check}] at $tag differ by more than $tolerance ps: [join $problems {; }]"}]
}

close $items_channel
exit 0

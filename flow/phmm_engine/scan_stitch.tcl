source [file join [file dirname [info script]] setup.tcl]

load_stage 4_global_place

# scan flops along a hilbert curve over the die, which keeps each chain compact
set die [[block] getDieArea]
set size 1024
set ordered {}
foreach inst [[block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    flow_error "[$inst getName] is not placed"
  }
  set box [$inst getBBox]
  set x [expr {int(($size - 1) * double(([$box xMin] + [$box xMax]) / 2 - [$die xMin]) / [$die dx])}]
  set y [expr {int(($size - 1) * double(([$box yMin] + [$box yMax]) / 2 - [$die yMin]) / [$die dy])}]
  lappend ordered [list [hilbert_index $size $x $y] $inst]
}
set ordered [lsort -integer -index 0 $ordered]
set flop_count [llength $ordered]

# eight chains of consecutive stretches, balanced to one register
set scan_enable [port_net $scan_enable_port]
set base [expr {$flop_count / $scan_chain_count}]
set extra [expr {$flop_count % $scan_chain_count}]
set start 0
set lines {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra)}]
  set flops {}
  foreach item [lrange $ordered $start [expr {$start + $length - 1}]] {
    lappend flops [lindex $item 1]
  }
  incr start $length

  # a chain must not end on a synchronizer's first stage
  set last [expr {[llength $flops] - 1}]
  for {set i $last} {$i >= 0} {incr i -1} {
    set inst [lindex $flops $i]
    set d_net [[$inst findITerm D] getNet]
    if {![string match $synchronizer_pattern [$inst getName]] && ($d_net eq "NULL" || ![fed_by_port $d_net])} {
      break
    }
  }
  if {$i < 0} {
    flow_error "chain $chain has no flop that may end it"
  }
  if {$i != $last} {
    set flops [concat [lrange $flops 0 [expr {$i - 1}]] [lrange $flops [expr {$i + 1}] end] [list [lindex $flops $i]]]
  }

  set net [port_net ${scan_in_port}\[$chain\]]
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $net
    if {[[$inst findITerm SE] getNet] ne $scan_enable} {
      flow_error "[$inst getName] SE is not on $scan_enable_port"
    }
    set net [output_net $inst QN]
  }

  # scan_out is tied off by the netlist; its port buffer is kept when there
  # is one, and the tie behind it goes
  set out_net [port_net ${scan_out_port}\[$chain\]]
  set driver [driver_of $out_net]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set input [$driver getInst]
    set a [$input findITerm A]
    set old [$a getNet]
    $a disconnect
    $a connect $net
    if {$old ne "NULL" && [driver_of $old] ne "NULL" && [llength [$old getITerms]] == 1} {
      remove_dead [[driver_of $old] getInst]
    }
  } else {
    if {$driver ne "NULL"} {
      set old_inst [$driver getInst]
      $driver disconnect
      remove_dead $old_inst
    }
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $scan_buffer_cell] scan_out_buffer_$chain]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    set box [[lindex $flops end] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
  }
  lappend lines [format "chain %d: %d flops, %s .. %s" $chain [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

write_report 5_scan_stitch.rpt [join [list "scan flops $flop_count" {*}$lines] \n]
save_stage 5_scan_stitch

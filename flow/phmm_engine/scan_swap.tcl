source [file join [file dirname [info script]] setup.tcl]

load_stage 1_floorplan

# every plain flop becomes a scan flop of the same drive; the scan flops have
# only QN, as the plain ones do, so function is kept while scan_en is low
set scan_enable [[[block] findBTerm $scan_enable_port] getNet]
set swapped 0
set left {}
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF[A-Z]*x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> base flavor]} {
    continue
  }
  if {![dict exists $scan_flop_map $base]} {
    lappend left "[$inst getName] ($master)"
    continue
  }
  set scan_master [[ord::get_db] findMaster [dict get $scan_flop_map $base]$flavor]
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create [block] $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}
if {[llength $left] > 0} {
  flow_error "[llength $left] flops have no scan twin, such as [lrange $left 0 4]"
}

write_report 2_scan_swap.rpt "scan flops swapped $swapped"
save_stage 2_scan_swap

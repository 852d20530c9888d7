source [file join [file dirname [info script]] setup.tcl]

# the released database with the patch's connections; only the patch nets lose their wires
set start_def [setting ECO_START_DEF ""]
set plan_dir [setting ECO_PLAN_DIR ""]
read_lefs
read_def $start_def

set before [dict create]
foreach inst [[block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

source [file join $plan_dir plan.tcl]

set channel [open [file join $plan_dir nets.txt]]
set patch_nets [split [string trim [read $channel]] \n]
close $channel
foreach name $patch_nets {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    flow_error "patch net $name is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# the patch moves, adds and removes nothing
set changed {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend changed $name
  }
}
if {[llength $changed] > 0 || [llength [[block] getInsts]] != [dict size $before]} {
  flow_error "the patch changed cells: [lrange $changed 0 9]"
}

# the netlist for the proof leaves out the cells without logic, as the final netlist does
set physical {}
foreach master [lsort -unique [lmap inst [[block] getInsts] {[$inst getMaster] getName}]] {
  if {[string match DECAP* $master] || [string match FILLER* $master] || $master eq $tap_cell} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical [file join $plan_dir planned.v]
write_def [file join $plan_dir patched.def]
puts "patch applied: [llength $patch_nets] nets left unrouted, no cell changed"

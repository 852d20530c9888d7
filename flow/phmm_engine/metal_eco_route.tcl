source [file join [file dirname [info script]] setup.tcl]

# a scratch session routes the patch nets alone: every other net is made
# special with its shapes as special wires, because the router otherwise
# moves neighbours and clock trunks whatever their wire type
set plan_dir [setting ECO_PLAN_DIR ""]
set top_layer [setting ECO_TOP_LAYER M4]
read_lefs
read_def [file join $plan_dir patched.def]

set channel [open [file join $plan_dir nets.txt]]
set patch_nets [split [string trim [read $channel]] \n]
close $channel

set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held 0
foreach net [[block] getNets] {
  if {[$net isSpecial] || [lsearch -exact $patch_nets [$net getName]] >= 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "held $held nets as special wiring, routing [llength $patch_nets]"

# the patch routes from M2, where the cells' pins are reached, up to the
# highest layer that it may change
set_routing_layers -signal M2-$top_layer
global_route -guide_file [file join $plan_dir scratch.guide]
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer \
  -output_drc [file join $plan_dir scratch_drc.rpt]
set violations 0
set drc_file [file join $plan_dir scratch_drc.rpt]
if {[file exists $drc_file]} {
  set channel [open $drc_file]
  set violations [regexp -all {violation type} [read $channel]]
  close $channel
}
if {$violations > 0} {
  flow_error "the patch nets leave $violations router violations"
}
write_def [file join $plan_dir scratch.def]

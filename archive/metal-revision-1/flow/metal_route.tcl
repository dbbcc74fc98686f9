source flow/common.tcl
source flow/metal_settings.tcl
set metal_dir $::env(METAL_DIR)
read_libraries
read_def $metal_dir/edit.def
set block [ord::get_db_block]

# HELD NETS
# The router rips up and moves neighbouring wires even when they are marked fixed. Every net other than
# the changed ones is therefore made special, with its wires and vias copied shape by shape into special
# wiring, so that the router sees them as fixed obstructions and routes the changed nets alone. Their
# wiring is taken back into the revision's DEF afterwards, and the held nets keep the parent's wiring.
set changed [split [string trim [read [open $metal_dir/changed_nets.txt]]] "\n"]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $changed} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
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
puts "metal route: $held nets held, [llength $changed] to route"

# ROUTE
# M6 and M7 carry the supply straps and the top's reserved tracks, and stay as they are, with V5 and
# V6. The changed nets route on M2 to M5.
set_routing_layers -signal M2-$metal_top_layer
global_route -congestion_report_file $metal_dir/congestion.rpt
detailed_route -bottom_routing_layer M1 -top_routing_layer $metal_top_layer -output_drc $metal_dir/route_drc.rpt -verbose 1
write_def $metal_dir/route.def

source flow/common.tcl
set eco_dir build/eco
file mkdir $eco_dir
set sdc_file eco/func.sdc
open_checkpoint final {slow fast}
set_wire_parasitics
set_wire_rc -clock -layer M5
read_built_constraints $build_dir/final/${design_top}_CORNER.spef
set block [ord::get_db_block]
set db [ord::get_db]

# START STATE
# Every cell is locked, so that legalisation moves only the cells that this change adds or moves, and
# every cell but the moved output buffers is kept from repair. Left free, repair sizes cells all over
# the core to mend a few tau paths. Repair works to zero margin, so that cells with slack to spare
# are left as they are.
set eco_setup_margin 0
set eco_hold_margin 0
remove_fillers
set start_status {}
set start_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  if {![$master isBlock] && [$master getName] ne $tap_master} {
    dict set start_cells [$inst getName] [list [$master getName] [$inst getLocation]]
    $inst setDoNotTouch 1
  }
  $inst setPlacementStatus LOCKED
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  $net setDoNotTouch 1
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { [$term getInst] setDoNotTouch 1 }
  }
}
global_route -start_incremental

# TAU PINS
# The bus moves to the east half of the north edge, west to east in bit order with the framing bits
# at its middle, on the layer and grid of the other north pins.
set die [$block getDieArea]
set core [$block getCoreArea]
set layer [[ord::get_db_tech] findLayer $north_pin_layer]
set pitch [microns [$layer getPitch]]
set width [microns [$layer getWidth]]
set depth [expr {4 * $width}]
set origin [microns [lindex [[$block findTrackGrid $layer] getGridPatternX 0] 0]]
set middle [expr {([microns [$core xMin]] + [microns [$core xMax]]) / 2}]
set from [expr {$middle + 4}]
set to [expr {[microns [$core xMax]] - 4}]
set tau_pins {}
for {set bit 0} {$bit < 64} {incr bit} { lappend tau_pins "tau_data\[$bit\]" }
lappend tau_pins tau_valid tau_first tau_error
for {set bit 64} {$bit < 128} {incr bit} { lappend tau_pins "tau_data\[$bit\]" }
set step [expr {($to - $from) / ([llength $tau_pins] - 1)}]
set pin_y [expr {[microns [$die yMax]] - $depth / 2}]
set pin_x {}
set index 0
foreach name $tau_pins {
  set along [expr {$origin + round(($from + $index * $step - $origin) / $pitch) * $pitch}]
  place_pin -pin_name $name -layer $north_pin_layer -location [list $along $pin_y] -pin_size [list $width $depth]
  dict set pin_x $name $along
  incr index
}

# OUTPUT BUFFERS
# Each port's own buffer moves under its new pin, in the top row, and the nets on both of its sides
# lose their wires. Legalisation then finds the nearest free site.
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set buffer_y [expr {[microns [$core yMax]] - $row_height}]
set moved {}
foreach name $tau_pins {
  set net [[$block findBTerm $name] getNet]
  set driver ""
  foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver [$term getInst] } }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { error "$name has no output buffer" }
  $driver setPlacementStatus PLACED
  $driver setDoNotTouch 0
  $driver setLocation [dbu [dict get $pin_x $name]] [dbu $buffer_y]
  lappend moved $driver
  foreach term [$driver getITerms] {
    set side [$term getNet]
    if {$side eq "NULL" || [$side isSpecial]} continue
    set wire [$side getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
puts "eco: [llength $tau_pins] tau pins on the north edge, [llength $moved] output buffers moved"

# REPAIR
# Only the moved nets can fail. Cells that repair adds are placed and free to move, and the moved
# buffers may be resized.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} { $inst setPlacementStatus [dict get $start_status $name] }
}
check_placement -verbose

# ROUTE
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt
detailed_route -output_drc $eco_dir/drc.rpt -verbose 1
tee -variable check_messages [list detailed_route -check_only -output_drc $eco_dir/drc_check.rpt]
if {![regexp {Number of violations = (\d+)} $check_messages -> violations]} { error "the router's check gave no count" }
filler_placement $fill_cells
global_connect
check_placement -verbose

# CHANGE COUNT
# The limit is 3% of the standard cells added, resized or moved, with the clock tree, macros and
# flops untouched. Taps and fill are left out.
set added 0
set resized 0
set moved_count 0
set standard 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_master || [$master getName] in $fill_cells} continue
  incr standard
  set name [$inst getName]
  if {![dict exists $start_cells $name]} { incr added; continue }
  lassign [dict get $start_cells $name] start_master start_location
  if {$start_master ne [$master getName]} { incr resized } elseif {$start_location ne [$inst getLocation]} { incr moved_count }
}
set report [open $eco_dir/eco.txt w]
puts $report [format "cells %d, added %d, resized %d, moved %d, share %.4f" $standard $added $resized $moved_count \
  [expr {double($added + $resized + $moved_count) / $standard}]]
puts $report "router violations $violations"
close $report
puts [read [open $eco_dir/eco.txt]]

# RESULT
write_spare_report $eco_dir/spares.rpt eco
write_db $eco_dir/$design_top.odb
write_def $eco_dir/$design_top.def
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $eco_dir/$design_top.v
write_verilog -include_pwr_gnd $eco_dir/${design_top}_physical.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow typical fast} { write_spef $eco_dir/${design_top}_$corner.spef }
read_built_constraints $eco_dir/${design_top}_CORNER.spef
report_stage_timing $eco_dir

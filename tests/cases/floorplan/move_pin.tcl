source flow/settings.tcl

# Moves tau_valid from the east edge to the middle of the south edge, a placed design that the
# floorplan check must reject.
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(IN_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set pin [lindex [[$block findBTerm tau_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [[ord::get_db_tech] findLayer M5]
set width [$layer getWidth]
set depth [expr {[$box xMax] - [$box xMin]}]
set x [expr {([$die xMin] + [$die xMax]) / 2 + 40 * [$layer getPitch]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {$x - $width / 2}] [$die yMin] [expr {$x + $width / 2}] [expr {[$die yMin] + $depth}]
write_def $::env(OUT_DEF)

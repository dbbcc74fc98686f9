source flow/common.tcl

set stage $::env(CHECK_STAGE)
open_checkpoint $stage
set block [ord::get_db_block]
set faults {}

# MACROS
# Placed and fixed, inside the core, on the manufacturing grid and clear of each other.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is [$inst getPlacementStatus], not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { lappend faults "$name is off the manufacturing grid" }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {![llength $macros]} { lappend faults "no macros found" }

# SUPPLIES
set open_pins 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set kind [[$term getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} { incr open_pins }
  }
}
if {$open_pins} { lappend faults "$open_pins supply pins are on no supply net" }
# Cells are on their rails only once they are legalised. Before that the grid alone is checked, macros and taps included.
set grid_check [expr {$stage eq "place" ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch { tee -variable grid_messages -quiet [list check_power_grid -net $net {*}$grid_check] } message]} {
    lappend faults "$net grid: $message"
  } elseif {![string match "*All shapes on net $net are connected*" $grid_messages]} {
    lappend faults "$net grid: [string trim $grid_messages]"
  }
}

foreach fault $faults { puts "FAULT $stage: $fault" }
puts "layout $stage: [llength $macros] macros, [expr {[llength $faults] ? "FAIL" : "pass"}]"
exit [expr {[llength $faults] > 0}]

source flow/common.tcl

# Writes a copy of a checkpoint that the layout check must reject: one LUT macro moved onto its
# neighbour, and one tap cell taken off VDD.
open_checkpoint $::env(IN_STAGE)
set block [ord::get_db_block]
set luts [instances_of $lut_master]
lassign [[lindex $luts 1] getLocation] x y
[lindex $luts 0] setPlacementStatus PLACED
[lindex $luts 0] setLocation [expr {$x + 1}] [expr {$y + 1}]
[lindex $luts 0] setPlacementStatus FIRM
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    [$inst findITerm VDD] disconnect
    break
  }
}
file mkdir $build_dir/$::env(OUT_STAGE)
write_db $build_dir/$::env(OUT_STAGE)/$design_top.odb

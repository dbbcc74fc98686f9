source flow/common.tcl
set stage $::env(REPORT_STAGE)
open_checkpoint $stage {slow fast}
set_wire_parasitics
set ::clock_tree_built 1
read_sdc $sdc_file
set_wire_rc -clock -layer M5

# Wires by placement or global routes, or the extracted SPEF of each corner.
set parasitics $::env(REPORT_PARASITICS)
if {$parasitics in {placement global_routing}} {
  estimate_parasitics -$parasitics
} else {
  foreach corner {slow fast} { read_spef -corner $corner [string map [list CORNER $corner] $parasitics] }
}
report_stage_timing $build_dir/$stage

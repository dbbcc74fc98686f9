source flow/common.tcl
set stage $::env(REPORT_STAGE)
open_checkpoint $stage {slow fast}
set_wire_parasitics
set_wire_rc -clock -layer M5
read_built_constraints $::env(REPORT_PARASITICS)
report_stage_timing $build_dir/$stage

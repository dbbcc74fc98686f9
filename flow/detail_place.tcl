source flow/common.tcl
open_stage spares

# REPAIR
buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup

# LEGALISE
detailed_placement
improve_placement
check_placement -verbose

# REPORTS
set reports $build_dir/place
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format end > $reports/setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -format end > $reports/hold_ends.rpt
report_worst_slack -max > $reports/summary.rpt
report_tns >> $reports/summary.rpt
report_worst_slack -min >> $reports/summary.rpt
report_design_area >> $reports/summary.rpt

# Standard cells as the requirements count them, without taps and fill.
set cells 0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_master || [$master getType] eq "CORE_SPACER"} continue
  incr cells
  if {[$master isSequential]} { incr flops }
}
set summary [open $reports/summary.rpt a]
puts $summary "standard cells $cells, sequential $flops"
close $summary
check_setup -verbose > $reports/check_setup.rpt

save_stage place

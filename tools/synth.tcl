source flow/settings.tcl
set out_dir $env(SYNTH_DIR)
file mkdir $out_dir

set_thread_count $env(THREADS)

# LIBRARIES
# The flow's list: the slow corner in LVT and RVT, macro views last because the first file sets the units.
foreach lib $liberty_files { read_liberty $lib }
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }

# CELL CHOICE
# The flow's list bars DFFHQx4, which has no scan twin, so flops map to DFFHQN. Scan flops come in
# only by the scan swap after the floorplan.
set_dont_use [concat $dont_use_cells {SDF*}]

# REGISTERS
# Keep every register of the RTL under its own name and polarity, so the scan swap,
# the crossing checks and the equivalence proof see the RTL's flops.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
set sources {}
set list_file [open $env(RTL_LIST)]
foreach line [split [read $list_file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} continue
  lappend sources $line
}
close $list_file
read_rtl -top $design_top {*}$sources
link_design $design_top

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates that the RTL instantiates stay, enabled or not.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }

synthesize -effort $env(SYNTH_EFFORT) -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/$design_top.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 -format end > $out_dir/paths.rpt

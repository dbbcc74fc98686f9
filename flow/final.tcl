source flow/common.tcl
open_checkpoint port_hold_eco {slow fast}
set_wire_parasitics
set final $build_dir/final
file mkdir $final

# DATABASE
# Written ahead of extraction, which drops the router's patches from the database it works on.
write_db $final/$design_top.odb
write_def $final/$design_top.def

# SPARE CELLS
# The report that a later change in the metal layers starts from.
write_spare_report $final/spares.rpt final

# NETLISTS
# The logical netlist leaves out taps and fill, for simulation and equivalence. The physical one keeps
# every cell and the supplies, for layout against schematic.
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $final/$design_top.v
write_verilog -include_pwr_gnd $final/${design_top}_physical.v

# PARASITICS
# The kit has one set of extraction rules, so the corners share one extraction. Each corner still
# gets its file under its own name.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow typical fast} { write_spef $final/${design_top}_$corner.spef }
read_built_constraints $final/${design_top}_CORNER.spef
report_stage_timing $final

# INPUT PORT HOLD
# The worst hold slack at FF of each input port's paths in function mode, which must reach the
# block's own target.
set report [open $final/ports.rpt w]
puts $report "# Worst hold slack at FF of each input port's paths, function mode, extracted wires (ps)"
set short {}
foreach port [input_ports] {
  set paths [find_timing_paths -from $port -path_delay min -scenes fast -group_path_count 1]
  if {![llength $paths]} continue
  set slack [get_property [lindex $paths 0] slack]
  puts $report [format "%-18s %8.1f" [get_full_name $port] $slack]
  if {$slack < $port_hold_signoff_target} { lappend short [get_full_name $port] }
}
close $report
if {[llength $short]} { error "input ports under $port_hold_signoff_target ps of hold at FF: $short" }

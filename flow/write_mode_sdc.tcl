source flow/common.tcl
set mode $::env(VIEW_MODE)
set views $::env(VIEW_DIR)
file mkdir $views

# The base revision's views come from the final database, and the late change's from its own.
set database_dir [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "$build_dir/final"}]
read_libraries
read_db $database_dir/$design_top.odb
set_wire_parasitics

# The mode's constraints as the built tree resolves them at SS, with the mean-arrival reference pin
# and the port budgets widened to the top's reference.
set ::clock_tree_built 1
read_spef $database_dir/${design_top}_slow.spef
read_sdc [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : "constraints/$mode.sdc"}]
write_sdc $views/${design_top}_$mode.sdc

source flow/common.tcl
set mode $::env(VIEW_MODE)
set views $::env(VIEW_DIR)
file mkdir $views
read_libraries
read_db $build_dir/final/$design_top.odb
set_wire_parasitics

# The mode's constraints as the built tree resolves them at SS, with the mean-arrival reference pin
# and the port budgets widened to the top's reference.
set ::clock_tree_built 1
read_spef $build_dir/final/${design_top}_slow.spef
read_sdc constraints/$mode.sdc
write_sdc $views/${design_top}_$mode.sdc

source flow/common.tcl
set mode $::env(VIEW_MODE)
set views $::env(VIEW_DIR)
file mkdir $views
read_libraries
read_db $build_dir/final/$design_top.odb
set_wire_parasitics

# The mode's constraints as the built tree resolves them, with the mean-arrival reference pin.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc $views/${design_top}_$mode.sdc

source flow/common.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
file mkdir $views

# The base revision's views come from the final database, and the late change's from its own.
set database_dir [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "$build_dir/final"}]

# One corner alone is loaded, so the model gets that corner's clock-to-output and checks.
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib [corner_liberty $corner] { read_liberty $lib }
read_db $database_dir/$design_top.odb
set_wire_parasitics
set ::clock_tree_built 1

# The model is written from the functional constraints without the driving cells, which would
# otherwise count a port driver into every arc.
set constraints $views/func_no_driver.sdc
set source_file [open [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : $sdc_file}]]
set target [open $constraints w]
foreach line [split [read $source_file] \n] {
  if {![string match set_driving_cell* $line]} { puts $target $line }
}
close $source_file
close $target
# The constraints widen the port budgets at SS alone, and take the corner's role from the variable
# that sign-off sets. They measure the tree as they are read, so the wires are read before and after.
set role [dict get {SS slow TT typical FF fast} $corner]
set ::env(SIGNOFF_ROLE) $role
read_spef $database_dir/${design_top}_$role.spef
read_sdc $constraints
read_spef $database_dir/${design_top}_$role.spef
write_timing_model -library_name ${design_top}_$corner $views/${design_top}_$corner.lib

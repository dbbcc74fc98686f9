source flow/common.tcl
set views $::env(VIEW_DIR)
file mkdir $views

# The base revision's views come from the final database, and the late change's from its own.
set database_dir [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "$build_dir/final"}]
read_libraries
read_db $database_dir/$design_top.odb

# LEF ABSTRACT
# The reserved M7 bands are obstructions in the database, to keep the block's own metal out. The
# top routes its link buses there, so they are removed in this session and the abstract leaves them open.
set m7 [[ord::get_db_tech] findLayer M7]
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $m7} { odb::dbObstruction_destroy $obstruction }
}
write_abstract_lef $views/$design_top.lef

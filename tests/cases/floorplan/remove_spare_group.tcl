source flow/settings.tcl

# Removes spare group r2c3 with its tie nets, a placed design that the floorplan check must reject.
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(IN_DEF)

set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_r2c3_* [$inst getName]]} { odb::dbInst_destroy $inst; incr removed }
}
foreach net [$block getNets] {
  if {[string match spare_r2c3_* [$net getName]]} { odb::dbNet_destroy $net }
}
if {!$removed} { error "no spare group r2c3 to remove" }
write_def $::env(OUT_DEF)

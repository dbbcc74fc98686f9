source flow/settings.tcl

# Writes a copy of a routed design with every fourth logic cell taken out, which leaves the routed
# utilisation below its band, so the floorplan check must reject it.
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(IN_DEF)
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$master isSequential]} continue
  if {[incr count] % 4 == 0} { odb::dbInst_destroy $inst }
}
write_def $::env(OUT_DEF)

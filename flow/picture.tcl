source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)

# The supply straps would cover the cells, and the batch picture cannot hide layers, so they are dropped here.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  }
}
save_image -width 640 $::env(PICTURE)

source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Only the rerouted nets and the cells on them are drawn, with the macros for orientation. Every
# other cell and wire, the supply straps and the blockages are dropped from this picture.
set rerouted [split [string trim [read [open $::env(PICTURE_NETS)]]] "\n"]
set keep {}
foreach name $rerouted {
  foreach term [[$block findNet $name] getITerms] { dict set keep [[$term getInst] getName] 1 }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![dict exists $keep [$inst getName]]} { odb::dbInst_destroy $inst }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  } elseif {[$net getName] ni $rerouted && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }
foreach obstruction [$block getObstructions] { odb::dbObstruction_destroy $obstruction }
save_image -area $::env(PICTURE_AREA) -width 900 $::env(PICTURE)

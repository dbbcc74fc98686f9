source flow/settings.tcl

proc read_libraries {} {
  global tech_lef cell_lefs liberty_files
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  foreach lib $liberty_files { read_liberty $lib }
}

proc set_cell_choices {} {
  global dont_use_cells
  set_dont_use $dont_use_cells
}

proc set_wire_parasitics {} {
  global platform_dir signal_layers clock_layers
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Each stage starts from the checkpoint of the one before.
proc open_checkpoint {stage} {
  global build_dir design_top
  read_libraries
  read_db $build_dir/$stage/$design_top.odb
  set_cell_choices
}

proc open_stage {stage} {
  global sdc_file
  open_checkpoint $stage
  read_sdc $sdc_file
  set_wire_parasitics
}

# New cells of a stage join the supplies before the checkpoint is written.
proc save_stage {stage} {
  global build_dir design_top
  global_connect
  file mkdir $build_dir/$stage
  write_db $build_dir/$stage/$design_top.odb
  write_def $build_dir/$stage/$design_top.def
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Instances of a master, in dictionary order of their names.
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [list [$inst getName] $inst] }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

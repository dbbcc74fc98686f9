source flow/settings.tcl

# Up to placement the slow corner alone is timed. From the clock tree on, each corner of the list
# gets its own Liberty, so repair sees setup and hold at both.
proc read_libraries {{corners {}}} {
  global tech_lef cell_lefs liberty_files corner_files
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  if {![llength $corners]} {
    foreach lib $liberty_files { read_liberty $lib }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [dict get $corner_files $corner] { read_liberty -corner $corner $lib }
  }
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

# Wires by placement or global routes, or the extracted SPEF of each corner.
proc read_wires {parasitics} {
  if {$parasitics in {placement global_routing}} {
    estimate_parasitics -$parasitics
  } else {
    foreach corner {slow fast} { read_spef -corner $corner [string map [list CORNER $corner] $parasitics] }
  }
}

# Once the tree is built, the constraints measure its mean arrival as they are read, so the wires
# come first. A load that the constraints set is timed only once the wires are read again.
proc read_built_constraints {parasitics} {
  global sdc_file
  set ::clock_tree_built 1
  read_wires $parasitics
  read_sdc $sdc_file
  read_wires $parasitics
}

# Each stage starts from the checkpoint of the one before.
proc open_checkpoint {stage {corners {}}} {
  global build_dir design_top
  read_libraries $corners
  read_db $build_dir/$stage/$design_top.odb
  set_cell_choices
}

proc open_stage {stage {corners {}}} {
  global sdc_file
  open_checkpoint $stage $corners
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

# Slacks by corner, area and cell counts of a stage, with its worst paths.
proc report_stage_timing {reports} {
  global tap_master
  file mkdir $reports
  set summary [open $reports/summary.rpt w]
  foreach corner [lmap scene [sta::scenes] { $scene name }] {
    set scene [sta::find_scene $corner]
    puts $summary [format "%s setup wns %.2f tns %.2f hold wns %.2f tns %.2f" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    report_checks -path_delay max -scenes $corner -group_path_count 20 -format end > $reports/setup_ends_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 20 -format end > $reports/hold_ends_$corner.rpt
  }
  report_checks -path_delay max -scenes [lindex [sta::scenes] 0] -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
    > $reports/setup_paths.rpt
  set cells 0
  set area 0.0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_master || [$master getType] eq "CORE_SPACER"} continue
    incr cells
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  tee -variable design_area -quiet report_design_area
  puts $summary [format "standard cells %d, %.1f um2, SLVT %d" $cells $area $slvt]
  puts $summary [string trim $design_area]
  close $summary
}

# Scan enable is left free in repair sessions, and the scan input arcs timed, so that hold on the chains
# is repaired too. Sign-off holds each mode by its own case analysis. Setup on the scan paths is left out,
# because they have ten times the core period in shift mode, and so is the scan input of chain 0 into the
# register domain, which only shift mode times, on a common edge. These exceptions stay in the session.
proc time_scan_paths {} {
  unset_case_analysis [get_ports scan_en]
  unset_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
  set_false_path -setup -to [get_pins */SI]
  set_false_path -setup -to [get_ports {scan_out[*]}]
  set_false_path -from [get_ports {scan_in[*]}] -to [all_registers -clock reg_clk]
}

# SPARE CELLS
# Macro keep-outs are the placement blockages. A channel is the gap between two keep-outs that face
# each other across less than 30 um over a common height. Each is {kind llx lly urx ury} in um.
proc spare_keepouts {} {
  set boxes {}
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
  set keepouts [lmap box $boxes { list keepout {*}$box }]
  foreach a $boxes {
    foreach b $boxes {
      lassign $a allx ally aurx aury
      lassign $b bllx blly burx bury
      set low [expr {max($ally, $blly)}]
      set high [expr {min($aury, $bury)}]
      if {$bllx > $aurx && $bllx - $aurx < 30.0 && $high > $low} { lappend keepouts [list channel $aurx $low $bllx $high] }
    }
  }
  return $keepouts
}

# Spare groups by name, each {centre_x centre_y instances}, from the instances named spare_<group>_<cell>.
proc spare_groups {} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_(r\d+c\d+)_} [$inst getName] -> group]} continue
    dict lappend groups $group $inst
  }
  set result {}
  foreach group [lsort -dictionary [dict keys $groups]] {
    set members [dict get $groups $group]
    set xs {}; set ys {}
    foreach inst $members {
      set box [$inst getBBox]
      lappend xs [microns [$box xMin]] [microns [$box xMax]]
      lappend ys [microns [$box yMin]] [microns [$box yMax]]
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    dict set result $group [list $x $y $members]
  }
  return $result
}

# The report that the next change's scripts read: groups with their centres, every spare cell with its
# master, place and orientation, counts by type, and how far the design's flops lie from a group.
proc write_spare_report {file stage} {
  global design_top
  set groups [spare_groups]
  set channels [lmap box [spare_keepouts] { if {[lindex $box 0] ne "channel"} continue; lrange $box 1 end }]
  set out [open $file w]
  puts $out "# Spare cells of $design_top after the $stage stage, written by the flow at each build."
  puts $out "# group NAME X Y CELLS: centre of the group in um and its cell count"
  puts $out "# cell GROUP INSTANCE MASTER X Y ORIENT: lower-left corner in um"
  set types {}
  set cells 0
  dict for {group entry} $groups {
    lassign $entry x y members
    puts $out [format "group %s %.3f %.3f %d" $group $x $y [llength $members]]
  }
  dict for {group entry} $groups {
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [lindex $entry 2]] {
      lassign [$inst getLocation] x y
      set master [[$inst getMaster] getName]
      puts $out [format "cell %s %s %s %.3f %.3f %s" $group [$inst getName] $master [microns $x] [microns $y] [$inst getOrient]]
      dict incr types $master
      incr cells
    }
  }
  foreach master [lsort [dict keys $types]] { puts $out "type $master [dict get $types $master]" }
  # Distance from each flop of the design to the centre of the nearest group.
  set farthest 0.0
  set farthest_name ""
  set outside 0.0
  set flops 0
  set in_channel 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set fx [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set fy [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set nearest 1e9
    dict for {group entry} $groups {
      set d [expr {hypot($fx - [lindex $entry 0], $fy - [lindex $entry 1])}]
      if {$d < $nearest} { set nearest $d }
    }
    incr flops
    set channel 0
    foreach box $channels {
      lassign $box llx lly urx ury
      if {$fx > $llx && $fx < $urx && $fy > $lly && $fy < $ury} { set channel 1 }
    }
    if {$channel} { incr in_channel } elseif {$nearest > $outside} { set outside $nearest }
    if {$nearest > $farthest} { set farthest $nearest; set farthest_name [$inst getName] }
  }
  puts $out [format "total groups %d cells %d" [dict size $groups] $cells]
  puts $out [format "coverage flops %d farthest %.1f um (%s), outside the LUT channel %.1f um, %d flops in the channel" \
    $flops $farthest $farthest_name $outside $in_channel]
  close $out
}

# INPUT PORTS
# Input ports other than clocks, whose paths the port hold target covers.
proc input_ports {} {
  set ports {}
  foreach port [get_ports -filter "direction == input"] {
    if {[llength [get_clocks -quiet [get_full_name $port]]]} continue
    lappend ports $port
  }
  return $ports
}

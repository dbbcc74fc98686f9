source flow/common.tcl
source flow/metal_settings.tcl
set metal_dir $::env(METAL_DIR)
set sdc_file $::env(METAL_SDC)
read_libraries {slow fast}
read_def $metal_dir/$design_top.def
set_cell_choices
set_wire_parasitics
set block [ord::get_db_block]

# CHECKS
check_placement -verbose
tee -variable check_messages [list detailed_route -check_only -output_drc $metal_dir/drc_check.rpt]
if {![regexp {Number of violations = (\d+)} $check_messages -> violations]} { error "the router's check gave no count" }
set antennas [check_antennas -report_file $metal_dir/antenna.rpt]
set report [open $metal_dir/route.txt w]
puts $report "router violations $violations"
puts $report "antenna violations $antennas"
close $report
if {$violations > 0} { error "$violations routing violations after the metal change" }

# SPARE CELLS
# Each spare with its use, and the cells that the change freed. A freed cell counts as free only
# where its inputs are tied.
set used {}
foreach line [split [string trim [read [open $metal_dir/spares_used.txt]]] "\n"] {
  dict set used [lindex $line 0] [lrange $line 3 end]
}
set out [open $metal_dir/spares.rpt w]
puts $out "# Spare cells of $design_top in metal revision 1, written by the flow at each build."
puts $out "# cell GROUP INSTANCE MASTER X Y ORIENT STATE: lower-left corner in um, free or used for"
set free 0
dict for {group entry} [spare_groups] {
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [lindex $entry 2]] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} continue
    lassign [$inst getLocation] x y
    set tied 1
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] in {POWER GROUND} || [[$term getMTerm] getName] eq "CLK"} continue
      set net [$term getNet]
      if {[$term isOutputSignal] ? $net ne "NULL" : ($net eq "NULL" || ![string match spare_*_low* [$net getName]])} { set tied 0 }
    }
    if {[dict exists $used $name]} {
      if {$tied} { error "$name is listed as used but is still tied" }
      set state "used: [dict get $used $name]"
    } elseif {$tied} {
      set state free
      incr free
    } else {
      error "$name is neither free nor listed as used"
    }
    puts $out [format "cell %s %s %s %.3f %.3f %s %s" $group $name $master [microns $x] [microns $y] [$inst getOrient] $state]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]] || [$master getType] ne "CORE"} continue
  set open 1
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { set open 0 }
  }
  if {!$open || [$master getName] eq $tap_master || [$master getName] in $fill_cells || [string match TIE* [$master getName]]} continue
  lassign [$inst getLocation] x y
  puts $out [format "freed %s %s %.3f %.3f output open, inputs still on their nets: not free" \
    [$inst getName] [$master getName] [microns $x] [microns $y]]
}
puts $out [format "total used %d free %d" [dict size $used] $free]
close $out

# DATABASE
write_db $metal_dir/$design_top.odb

# NETLISTS
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $metal_dir/$design_top.v
write_verilog -include_pwr_gnd $metal_dir/${design_top}_physical.v

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow typical fast} { write_spef $metal_dir/${design_top}_$corner.spef }
read_built_constraints $metal_dir/${design_top}_CORNER.spef
report_stage_timing $metal_dir

# PATCH PATHS
# The worst setup at SS and hold at FF of the paths through each used spare's output.
set out [open $metal_dir/patch_timing.rpt w]
puts $out "# Worst slack through each used spare, function mode, extracted wires (ps)"
puts $out [format "%-20s %-22s %10s %10s" spare pin "setup SS" "hold FF"]
foreach name [lsort [dict keys $used]] {
  foreach term [[$block findInst $name] getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    set pin [get_pins $name/[[$term getMTerm] getName]]
    set slacks {}
    foreach {delay scene} {max slow min fast} {
      set paths [find_timing_paths -through $pin -path_delay $delay -scenes $scene -group_path_count 1]
      if {![llength $paths]} { error "no timed path through [get_full_name $pin]" }
      lappend slacks [get_property [lindex $paths 0] slack]
    }
    puts $out [format "%-20s %-22s %10.1f %10.1f" $name [get_full_name $pin] {*}$slacks]
  }
}
close $out

source flow/common.tcl
# ECO ON THE ROUTED DATABASE
# Every input port path that the measure found under the target at FF, in function or shift mode, gets
# delay buffers in front of its endpoint, one for each 8 ps short. Every other cell is locked, the
# split nets lose their wires, and the router completes them.
set stage_dir $build_dir/port_hold_eco
open_checkpoint route {slow fast}
set_wire_parasitics
set block [ord::get_db_block]

set short {}
foreach mode {func shift} {
  set file [open $stage_dir/${mode}_endpoints.txt]
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string match #* $line]} continue
    lassign $line endpoint slack port
    if {![dict exists $short $endpoint] || $slack < [dict get $short $endpoint]} { dict set short $endpoint $slack }
  }
  close $file
}

remove_fillers
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
global_route -start_incremental

set added 0
set touched {}
dict for {endpoint slack} $short {
  set count [expr {int(ceil(($port_hold_eco_target - $slack) / double($port_hold_buffer_delay)))}]
  set pin [get_pins $endpoint]
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  set iterm [$inst findITerm [string range $endpoint [expr {[string last / $endpoint] + 1}] end]]
  if {$inst eq "NULL" || $iterm eq "NULL"} { error "port hold eco: no pin $endpoint" }
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set net [$iterm getNet]
    lappend touched $net
    insert_buffer -load_pins $pin -buffer_cell $port_hold_buffer -buffer_name port_hold_eco_$added \
      -net_name port_hold_eco_net_$added -location [list [microns $x] [microns $y]]
    incr added
  }
}
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "port hold eco: [dict size $short] endpoints, $added buffers"

detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} { $inst setPlacementStatus [dict get $start_status $name] }
}
check_placement -verbose

global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
tee -variable check_messages [list detailed_route -check_only -output_drc $stage_dir/drc_check.rpt]
if {![regexp {Number of violations = (\d+)} $check_messages -> violations]} { error "the router's check gave no count" }
filler_placement $fill_cells
global_connect
check_placement -verbose

set report [open $stage_dir/eco.txt w]
puts $report "endpoints [dict size $short] buffers $added router violations $violations"
close $report
save_stage port_hold_eco

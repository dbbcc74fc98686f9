source flow/common.tcl
open_checkpoint cts {slow fast}
set_wire_parasitics
set_wire_rc -clock -layer M5
read_built_constraints placement
time_scan_paths
estimate_parasitics -placement
set block [ord::get_db_block]
set reports $build_dir/port_hold
file mkdir $reports

# INPUT PORT HOLD
# Each input port's paths whose hold slack at FF is under the target get a delay buffer in front of
# their endpoint, one a round, until every path meets the target. A buffer in front of the endpoint
# delays only the paths into that register; the port paths have hundreds of picoseconds of setup slack.
set fast [sta::find_scene fast]
set ports {}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {[llength [get_clocks -quiet $name]]} continue
  lappend ports $port
}

proc port_slack {port} {
  set paths [find_timing_paths -from $port -path_delay min -scenes fast -group_path_count 1]
  if {![llength $paths]} { return "" }
  return [get_property [lindex $paths 0] slack]
}

set before {}
foreach port $ports { dict set before [get_full_name $port] [port_slack $port] }

set added 0
for {set round 1} {$round <= $port_hold_rounds} {incr round} {
  set endpoints {}
  foreach port $ports {
    foreach path [find_timing_paths -from $port -path_delay min -scenes fast -group_path_count 200 -endpoint_path_count 1] {
      if {[get_property $path slack] >= $port_hold_target} continue
      dict set endpoints [get_full_name [get_property $path endpoint]] 1
    }
  }
  if {![dict size $endpoints]} break
  foreach pin_name [dict keys $endpoints] {
    set pin [get_pins $pin_name]
    set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
    lassign [$inst getLocation] x y
    insert_buffer -load_pins $pin -buffer_cell $port_hold_buffer -buffer_name port_hold_$added \
      -net_name port_hold_net_$added -location [list [microns $x] [microns $y]]
    incr added
  }

  # Each round is judged on a legal placement, since legalising can cost a port a few tenths of a ps.
  detailed_placement
  estimate_parasitics -placement
  puts "port hold: round $round, [dict size $endpoints] endpoints under $port_hold_target ps, $added buffers so far"
}

# LEGALITY
check_placement -verbose

# REPORT
# Worst hold slack at FF of each input port before and after, on placement estimates.
set report [open $reports/ports.rpt w]
puts $report "# Input port hold slack at FF on placement estimates (ps): port, before, after. Target $port_hold_target ps."
set worst ""
set short {}
foreach port $ports {
  set name [get_full_name $port]
  set after [port_slack $port]
  set first [dict get $before $name]
  puts $report [format "%-18s %8s %8s" $name [expr {$first eq "" ? "-" : [format %.1f $first]}] [expr {$after eq "" ? "-" : [format %.1f $after]}]]
  if {$after eq ""} continue
  if {$worst eq "" || $after < [lindex $worst 1]} { set worst [list $name $after] }
  if {$after < $port_hold_target} { lappend short $name }
}
close $report
puts [format "port hold: %d buffers, worst input port %s at %.1f ps, %d ports under the target" $added {*}$worst [llength $short]]
set summary [open $reports/summary.rpt w]
puts $summary [format "buffers %d worst %s %.1f under_target %d" $added {*}$worst [llength $short]]
puts $summary [format "setup wns slow %.1f hold wns fast %.1f" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
  [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
close $summary
if {[llength $short]} { error "[llength $short] input ports under $port_hold_target ps of hold at FF: $short" }

save_stage port_hold

source flow/common.tcl
open_checkpoint place {slow fast}
set_wire_parasitics
read_sdc $sdc_file

set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um. The tree is routed on M5 and above, with 19 ohm/um.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked far from the registers that
# drive them. Their clock pins are taken off the clock net here and hung on the register tree below.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst findITerm $macro_clock_pin] disconnect
  lappend macros $inst
}
puts "clock tree: [llength $macros] macro clock pins taken off the tree"

# TREES
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_skew_bound \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# The tree builder may leave a clock of a few registers without a tree, and sign-off wants a buffer
# between every clock port and its registers.
foreach port_name {clk reg_clk} {
  set net [[$block findBTerm $port_name] getNet]
  set registers 0
  foreach term [$net getITerms] { if {[[[$term getInst] getMaster] isSequential]} { incr registers } }
  if {$registers > 1} {
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $clock_root_buffer \
      -buffer_name ${port_name}_root -net_name ${port_name}_rooted
  }
}
estimate_parasitics -placement
set ::clock_tree_built 1

# Arrival of the rising core clock at a pin at a corner, midway between early and late as the port
# delays count it.
proc arrival {pin scene} {
  tee -variable text -quiet [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return [expr {($early + $late) / 2}] }
  return ""
}

# A net is a free branch of the core tree when buffers alone lie between it and the clock port.
proc free_branch {net} {
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver [$term getInst] } }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
}

# MACRO TAPS
# Each macro clock pin gets a buffer of its own beside it, named apart from its net so that parasitics
# files can tell the two apart, fed from a free branch of the core tree, so
# that the pin sees the set lead ahead of the mean of the registers that drive the macro. Tapping early
# gives the macro inputs their hold time without hold buffers, and the buffer keeps the macro's large clock
# pin off the registers' branches. A branch is tapped where it reaches a buffer of the tree, whose input
# arrival is known.
set branches {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match BUF* [$master getName]]} continue
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL" || ![free_branch $net]} continue
  set time [arrival [get_pins [$inst getName]/A] slow]
  if {$time eq ""} continue
  lassign [$inst getLocation] x y
  lappend branches [list $net $time [microns $x] [microns $y]]
}

# Branches in order of how near the arrivals that the sizes of tap buffer can give come to the
# target, and then of distance, within reach.
proc rank_branches {target x y} {
  global branches macro_wire_delay macro_tap_reach macro_buffer_delays
  lassign $macro_buffer_delays fastest slowest
  set ranked {}
  foreach branch $branches {
    lassign $branch net time branch_x branch_y
    set distance [expr {abs($branch_x - $x) + abs($branch_y - $y)}]
    if {$distance > $macro_tap_reach} continue
    set early [expr {$time + $fastest + $macro_wire_delay * $distance}]
    set late [expr {$time + $slowest + $macro_wire_delay * $distance}]
    set miss [expr {max(0.0, $early - $target, $target - $late)}]
    lappend ranked [list [expr {$miss + 0.01 * $distance}] $net]
  }
  return [lmap entry [lsort -real -index 0 $ranked] { lindex $entry 1 }]
}

set buffer_master [$db findMaster [lindex $macro_clock_buffers end]]
set taps {}
set index 0
foreach inst $macros {
  set name [$inst getName]
  set drivers {}
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [[$term getMTerm] getName] eq $macro_clock_pin} continue
    foreach start [get_fanin -to [get_pins $name/[[$term getMTerm] getName]] -startpoints_only] {
      if {[get_property $start is_register_clock]} { dict set drivers [get_full_name $start] $start }
    }
  }
  set pin [$inst findITerm $macro_clock_pin]
  lassign [$pin getAvgXY] found pin_x pin_y
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
  set tap_net [odb::dbNet_create $block macro_clock_$index]
  $tap_net setSigType CLOCK
  [$buffer findITerm Y] connect $tap_net
  $pin connect $tap_net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  lappend taps [list $inst $buffer [dict values $drivers] [microns $pin_x] [microns $pin_y]]
  incr index
}
detailed_placement

# Mean arrival of the registers that drive a macro, and how far its clock pin runs ahead of them.
proc driver_mean {tap} {
  set times [lmap start [lindex $tap 2] { arrival $start slow }]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc measured_lead {tap {driver_mean ""}} {
  global macro_clock_pin
  if {$driver_mean eq ""} { set driver_mean [driver_mean $tap] }
  expr {$driver_mean - [arrival [get_pins [[lindex $tap 0] getName]/$macro_clock_pin] slow]}
}

# The first few branches of each ranking are tried with each size of tap buffer, and the pair whose
# measured lead comes nearest to the set lead is kept. A second round takes up the macros that later
# taps have moved.
proc tap_macro {tap} {
  global db macro_clock_lead macro_tap_tries macro_clock_buffers
  lassign $tap inst buffer drivers x y
  set driver_mean [driver_mean $tap]
  set input [$buffer findITerm A]
  set best ""
  foreach net [lrange [rank_branches [expr {$driver_mean - $macro_clock_lead}] $x $y] 0 $macro_tap_tries-1] {
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $net
    foreach master $macro_clock_buffers {
      $buffer swapMaster [$db findMaster $master]
      estimate_parasitics -placement
      set miss [expr {abs([measured_lead $tap $driver_mean] - $macro_clock_lead)}]
      if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $net $master] }
      if {$miss < 3} break
    }
    if {[lindex $best 0] < 3} break
  }
  $input disconnect
  $input connect [lindex $best 1]
  $buffer swapMaster [$db findMaster [lindex $best 2]]
}

foreach tap $taps { tap_macro $tap }
estimate_parasitics -placement
foreach tap $taps {
  if {abs([measured_lead $tap] - $macro_clock_lead) > 6} { tap_macro $tap }
}
estimate_parasitics -placement

# ROOT DELAY
# The top reads our ports against a clock 350 ps after the pin, so each tree is lifted by a chain of
# buffers at its root until its mean arrival at SS comes near the target. One buffer adds about 20 ps,
# so each buffer of the chain is then sized in turn to come nearer. The register port tree is small
# and needs the longer chain.
proc lift_tree {port_name} {
  global block db clock_mean_target clock_delay_step clock_delay_buffer clock_delay_sizes clock_delay_limit
  set clock_port [$block findBTerm $port_name]
  set pin_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
  set root_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set root_y [expr {[microns [[$block getCoreArea] yMin]] + 2.0}]
  set mean [mean_clock_arrival $port_name slow]
  set delays {}
  while {$mean < $clock_mean_target - $clock_delay_step / 2 && [llength $delays] < $clock_delay_limit} {
    set index [llength $delays]
    lappend delays [insert_buffer -net [get_nets [[$clock_port getNet] getName]] -buffer_cell $clock_delay_buffer \
      -buffer_name ${port_name}_delay_$index -net_name ${port_name}_delayed_$index -location [list $root_x $root_y]]
    estimate_parasitics -placement
    set mean [mean_clock_arrival $port_name slow]
  }
  foreach delay $delays {
    set best ""
    foreach master $clock_delay_sizes {
      $delay swapMaster [$db findMaster $master]
      estimate_parasitics -placement
      set miss [expr {abs([mean_clock_arrival $port_name slow] - $clock_mean_target)}]
      if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $master] }
    }
    $delay swapMaster [$db findMaster [lindex $best 1]]
  }
  estimate_parasitics -placement
  set mean [mean_clock_arrival $port_name slow]
  puts [format "clock tree: %s, %d delay buffers at the root, mean arrival %.1f ps at SS" $port_name [llength $delays] $mean]
}

lift_tree clk
lift_tree reg_clk

set report [open $build_dir/cts/macro_taps.rpt w]
foreach tap $taps {
  lassign $tap inst buffer
  puts $report [format "%-36s %-18s from %-24s lead %.1f ps at SS" [$inst getName] [[$buffer getMaster] getName] \
    [[[$buffer findITerm A] getNet] getName] [measured_lead $tap]]
}
close $report

# TIMING AFTER THE TREE
# Port delays now count from the mean arrival of the built tree.
read_sdc $sdc_file
set_wire_rc -clock -layer M5

time_scan_paths
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# LEGALISE
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_cts -out_file $build_dir/cts/cts.rpt
save_stage cts

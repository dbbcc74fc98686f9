source flow/common.tcl
open_checkpoint global

set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK DOMAINS
# A flop's domain is the port that its clock comes from, through buffers, inverters and clock gates.
proc clock_port {net} {
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni {clk reg_clk}} { error "[$inst getName] is clocked from '$port'" }
  dict lappend domains $port $inst
}
set register_flops [expr {[dict exists $domains reg_clk] ? [dict get $domains reg_clk] : {}}]
set core_flops [dict get $domains clk]

# SYNCHRONISER FIRST STAGES
# A flop whose D comes from a flop of the other domain, or from a reset synchroniser flop that
# clears asynchronously, through buffers and inverters at most. No chain may end on one.
proc data_source {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return $inst }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set first_stages {}
foreach inst [concat $register_flops $core_flops] {
  set source [data_source [[$inst findITerm D] getNet]]
  if {$source eq ""} continue
  set master [$source getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  set own [clock_port [[$inst findITerm CLK] getNet]]
  set cleared [expr {[$source findITerm RESETN] ne "NULL" || [$source findITerm SETN] ne "NULL"}]
  if {$cleared || [clock_port [[$source findITerm CLK] getNet]] ne $own} { dict set first_stages [$inst getName] 1 }
}

# The last flop of an order that is no synchroniser first stage moves to its end.
proc end_off_first_stage {order} {
  global first_stages
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![dict exists $first_stages [[lindex $order $index] getName]]} break
  }
  if {$index < 0} { error "scan: every flop of an order is a synchroniser first stage" }
  return [concat [lreplace $order $index $index] [list [lindex $order $index]]]
}

# CHAIN ORDER
# Core flops are cut into horizontal strips of equal length from south to north, chain 0 at the south
# beside the register port. Each strip is walked as a serpentine of four sub-rows.
proc serpentine {flops rows} {
  set by_y [lsort -integer -index 2 [lmap inst $flops { list $inst {*}[centre $inst] }]]
  set per_row [expr {([llength $by_y] + $rows - 1) / $rows}]
  set order {}
  for {set row 0} {$row < $rows} {incr row} {
    set members [lrange $by_y [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]]
    set direction [expr {$row % 2 ? "-decreasing" : "-increasing"}]
    foreach entry [lsort -integer $direction -index 1 $members] { lappend order [lindex $entry 0] }
  }
  return $order
}

set total [expr {[llength $register_flops] + [llength $core_flops]}]
set sizes {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend sizes [expr {$total / $scan_chain_count + ($chain < $total % $scan_chain_count)}]
}
set head_core [expr {[lindex $sizes 0] - [llength $register_flops]}]
if {$head_core < 1} { error "[llength $register_flops] register-domain flops do not fit in chain 0" }

set by_y [lmap entry [lsort -integer -index 2 [lmap inst $core_flops { list $inst {*}[centre $inst] }]] { lindex $entry 0 }]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set count [expr {$chain == 0 ? $head_core : [lindex $sizes $chain]}]
  set strip [serpentine [lrange $by_y $start [expr {$start + $count - 1}]] 4]
  incr start $count
  lappend chains [end_off_first_stage $strip]
}
# The last register-domain flop feeds the lockup latch, so it may not be a first stage either.
set register_order [end_off_first_stage [serpentine $register_flops 1]]

# STITCH
proc output_net {inst pin} {
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $term connect $net
  }
  return $net
}

proc place_beside {inst neighbour} {
  lassign [$neighbour getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# In func and capture mode scan_en is held low, so the gate holds the scan output low and no path
# reaches the port there. The buffers that drove the tied-low output go, with their tie cells. A buffer
# of its own drives the port, because port buffering leaves out outputs that case analysis holds still.
proc drive_scan_out {chain tail} {
  global db scan_out_gate scan_out_buffer
  set block [ord::get_db_block]
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach term [$port_net getITerms] {
    if {![$term isOutputSignal]} continue
    set driver [$term getInst]
    $term disconnect
    if {[string match BUF* [[$driver getMaster] getName]]} {
      set old [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      remove_idle_ties $old
    }
  }
  set gate [odb::dbInst_create $block [$db findMaster $scan_out_gate] scan_out_gate_$chain]
  [$gate findITerm A] connect [output_net $tail QN]
  [$gate findITerm B] connect [$block findNet scan_en]
  set gated [odb::dbNet_create $block scan_out_gated_$chain]
  [$gate findITerm Y] connect $gated
  place_beside $gate $tail
  set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] scan_out_buffer_$chain]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $port_net
  place_beside $buffer $tail
}

proc remove_idle_ties {net} {
  if {$net eq "NULL"} return
  set loads 0
  set ties {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      if {[string match TIE* [[[$term getInst] getMaster] getName]]} { lappend ties [$term getInst] }
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties { odb::dbInst_destroy $tie }
    odb::dbNet_destroy $net
  }
}

set lockup ""
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$chain == 0 && [llength $register_order]} {
    # Register-domain flops head chain 0. A latch open while reg_clk is low holds their last bit
    # for half a cycle, so the core flop behind it captures it on the next common edge.
    foreach inst $register_order {
      [$inst findITerm SI] connect $previous_net
      set previous_net [output_net $inst QN]
    }
    set tail [lindex $register_order end]
    set lockup [odb::dbInst_create $block [$db findMaster $lockup_master] scan_lockup]
    [$lockup findITerm D] connect $previous_net
    [$lockup findITerm CLK] connect [[$tail findITerm CLK] getNet]
    set previous_net [odb::dbNet_create $block scan_lockup_q]
    [$lockup findITerm Q] connect $previous_net
    place_beside $lockup $tail
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $previous_net
    set previous_net [output_net $inst QN]
  }
  drive_scan_out $chain [lindex $flops end]
}

# REPORT
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set length [llength [lindex $chains $chain]]
  if {$chain == 0} { incr length [llength $register_order] }
  lappend lengths $length
}
set mean [expr {double($total) / $scan_chain_count}]
set spread [expr {([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / $mean}]
puts "scan stitch: $scan_chain_count chains of $lengths flops, spread [format %.3f $spread],\
  [llength $register_order] register-domain flops ahead of [expr {$lockup eq "" ? "no latch" : [$lockup getName]}],\
  [dict size $first_stages] synchroniser first stages"
if {$spread > $scan_balance} { error "chain lengths spread by [format %.3f $spread] of the mean" }

file mkdir $build_dir/stitch
set report [open $build_dir/stitch/chains.txt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set members [lindex $chains $chain]
  if {$chain == 0} { set members [concat $register_order [expr {$lockup eq "" ? {} : [list $lockup]}] $members] }
  puts $report "chain $chain [llength $members] [lmap inst $members { $inst getName }]"
}
close $report

save_stage stitch

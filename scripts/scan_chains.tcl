source [file join [file dirname [info script]] netlist.tcl]

set netlist_file [lindex $argv 0]
set chain_file [lindex $argv 1]
set order_file [lindex $argv 2]
set chain_count 12

read_netlist $netlist_file

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

# A net reaches the port through buffers and inverters only.
proc driven_from_port {net port} {
  while {$net ne $port} {
    lassign [driver_of $net] inst pin
    if {$inst eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [master_of $inst]]} { return 0 }
    set net [net_of $inst A]
  }
  return 1
}

# The scan output port behind a net, through buffers and inverters, as {port inversions}.
proc port_behind {net} {
  set inversions 0
  while {![string match {scan_out\[*} $net]} {
    set next ""
    foreach load [loads_of $net] {
      lassign $load inst pin
      if {[regexp {^(BUF|HB|INV|CKINV)} [master_of $inst]] && $pin eq "A"} { set next $inst }
    }
    if {$next eq "" || [llength [loads_of $net]] != 1} { return "" }
    if {[string match *INV* [master_of $next]]} { incr inversions }
    set net [net_of $next Y]
  }
  return [list $net $inversions]
}

# SCAN LOADS OF A NET
# Repair may put buffers and inverters between a scan output and the next SI, so the search runs
# through them and counts the inversions. Each scan pin reached is listed as {inst pin inversions}.
proc scan_loads {net inversions} {
  set found {}
  foreach load [loads_of $net] {
    lassign $load inst pin
    set master [master_of $inst]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list $inst $pin $inversions]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend found [list $inst $pin $inversions]
    } elseif {[string match AND2* $master] && $pin eq "A" && [port_behind [net_of $inst Y]] ne ""} {
      lappend found [list $inst $pin $inversions]
    } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
      lappend found {*}[scan_loads [net_of $inst Y] $inversions]
    } elseif {[regexp {^(INV|CKINV)} $master] && $pin eq "A"} {
      lappend found {*}[scan_loads [net_of $inst Y] [expr {$inversions + 1}]]
    }
  }
  return $found
}

# CHAINS
set results {}
set orders {}
set on_chain [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net "scan_in\[$chain\]"
  set order {}
  set flops 0
  set latches 0
  set inversions 0
  set end ""
  while {$end eq ""} {
    set next [scan_loads $net $inversions]
    if {[llength $next] == 0} {
      fail "chain $chain is cut at net $net after $flops flops"
      break
    }
    if {[llength $next] > 1} {
      fail "chain $chain forks at net $net to [lmap entry $next {lindex $entry 0}]"
      break
    }
    lassign [lindex $next 0] inst pin inversions
    if {[dict exists $on_chain $inst]} {
      fail "chain $chain reaches $inst again, which is on chain [dict get $on_chain $inst]"
      break
    }
    dict set on_chain $inst $chain
    set master [master_of $inst]
    if {[string match SDFH* $master]} {
      incr flops
      incr inversions
      lappend order $inst
      set net [net_of $inst QN]
      if {![driven_from_port [net_of $inst SE] scan_en]} { fail "chain $chain: SE of $inst is not on scan_en" }
    } elseif {[string match DLL* $master]} {
      incr latches
      lappend order $inst
      set net [net_of $inst Q]
    } else {
      lassign [port_behind [net_of $inst Y]] end buffered_inversions
      incr inversions $buffered_inversions
      if {$end ne "scan_out\[$chain\]"} { fail "chain $chain ends on $end" }
      if {![driven_from_port [net_of $inst B] scan_en]} { fail "chain $chain: output gate $inst is not gated by scan_en" }
    }
  }
  lappend results [list $chain $flops [expr {$inversions % 2}] $latches]
  lappend orders $order
  puts [format "chain %2d  %5d flops  %d latches  %s" $chain $flops $latches \
    [expr {$inversions % 2 ? "inverting" : "non-inverting"}]]
}

# COVERAGE
set scan_flops 0
dict for {inst master} $masters {
  if {[string match SDFH* $master]} { incr scan_flops }
}
set chained 0
dict for {inst chain} $on_chain {
  if {[string match SDFH* [master_of $inst]]} { incr chained }
}
if {$chained != $scan_flops} { fail "$chained of $scan_flops scan flops are on the chains" }

# TABLES
set output [open $chain_file w]
puts $output "# chain flops inverting latches, from $netlist_file by scripts/scan_chains.tcl"
foreach entry $results { puts $output $entry }
close $output

if {$order_file ne ""} {
  set output [open $order_file w]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set position 0
    foreach inst [lindex $orders $chain] { puts $output [list $chain [incr position] $inst] }
  }
  close $output
}

set verdict [expr {[llength $failures] ? "FAIL" : "pass"}]
puts "scan_chains: $verdict, $chained of $scan_flops scan flops on $chain_count chains"
exit [expr {$verdict ne "pass"}]

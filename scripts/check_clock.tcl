source flow/common.tcl

# TARGETS
set insertion_limit 350.0               ;# ps at SS, latest sink
set skew_limit 80.0                     ;# ps at SS, over every sink
set mean_band {320.0 350.0}             ;# ps at SS, mean over the core registers
set port_limit 30.0                     ;# ps between a port register and the mean
set lead_band {0.0 40.0}                ;# ps that a macro clock pin may lead its drivers

set failures {}
proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL $text"
}

set stage $::env(CHECK_STAGE)
open_checkpoint $stage {slow fast}
set_wire_parasitics
set_wire_rc -clock -layer M5
read_built_constraints $::env(CHECK_PARASITICS)
set block [ord::get_db_block]

# Arrival of the rising edge of a clock at a pin, midway between early and late.
proc arrival {pin clock scene} {
  tee -variable text -quiet [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return [expr {($early + $late) / 2}] }
  return ""
}

# SINKS
# Registers and latches, macro clock pins and clock gates of each clock. An unclocked sink fails.
set sinks {}
foreach clock {clk reg_clk} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [$pin instance]
    set kind [expr {[get_property $cell is_macro] ? "macro" : [string match ICG* [get_property $cell ref_name]] ? "gate" : "register"}]
    dict lappend sinks $clock [list $pin $kind]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    dict lappend sinks clk [list [get_pins [$inst getName]/CLK] gate]
  } elseif {[$master isBlock]} {
    dict lappend sinks clk [list [get_pins [$inst getName]/$macro_clock_pin] macro]
  }
}

set times {}
foreach clock {clk reg_clk} {
  foreach entry [dict get $sinks $clock] {
    lassign $entry pin kind
    foreach corner {slow fast} {
      set time [arrival $pin $clock $corner]
      if {$time eq ""} { fail "$clock reaches [get_full_name $pin] with no arrival at $corner"; continue }
      dict set times $clock $corner [get_full_name $pin] [list $time $kind]
    }
  }
}

proc stats {values} {
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# CORE TREE AT SS
# Clock gates are inner nodes of the tree, ahead of their own registers, so they are reported apart and
# left out of insertion and skew. The mean is taken over registers alone, as the port delays count it.
set core [dict get $times clk slow]
set ends [lmap {pin entry} $core { if {[lindex $entry 1] eq "gate"} continue; lindex $entry 0 }]
lassign [stats $ends] earliest latest
set registers [lmap {pin entry} $core { if {[lindex $entry 1] ne "register"} continue; lindex $entry 0 }]
set mean [lindex [stats $registers] 2]
set skew [expr {$latest - $earliest}]
if {$latest > $insertion_limit} { fail [format "insertion delay %.1f ps at SS" $latest] }
if {$skew > $skew_limit} { fail [format "skew %.1f ps at SS over %d sinks" $skew [llength $ends]] }
lassign $mean_band low high
if {$mean < $low || $mean > $high} { fail [format "mean arrival %.1f ps at SS" $mean] }
set fast_registers [lmap {pin entry} [dict get $times clk fast] { if {[lindex $entry 1] ne "register"} continue; lindex $entry 0 }]
set fast_mean [lindex [stats $fast_registers] 2]

# PORT REGISTERS
time_scan_paths
# Registers that a data port reaches or that reach a port, scan paths included. Clocks, resets and
# the test controls are no data ports.
set port_registers {}
foreach port [all_inputs] {
  if {[get_full_name $port] in {clk reg_clk rst_n reg_rst_n scan_en test_mode}} continue
  foreach pin [get_fanout -from $port -endpoints_only -trace_arcs all] {
    if {[get_property $pin is_port]} continue
    foreach clock_pin [get_pins -quiet -of_objects [$pin instance] -filter "is_register_clock == 1"] {
      dict set port_registers [get_full_name $clock_pin] 1
    }
  }
}
foreach port [all_outputs] {
  foreach pin [get_fanin -to $port -startpoints_only -trace_arcs all] {
    if {![get_property $pin is_port] && [get_property $pin is_register_clock]} { dict set port_registers [get_full_name $pin] 1 }
  }
}
set worst_port 0.0
set worst_port_name ""
set port_count 0
foreach name [dict keys $port_registers] {
  if {![dict exists $core $name]} continue
  incr port_count
  set off [expr {abs([lindex [dict get $core $name] 0] - $mean)}]
  if {$off > $worst_port} { set worst_port $off; set worst_port_name $name }
  if {$off > $port_limit} { fail [format "port register %s at %.1f ps, %.1f ps from the mean" $name [lindex [dict get $core $name] 0] $off] }
}
if {!$port_count} { fail "no port registers found on the core clock" }

# MACRO LEADS
set leads {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set drivers {}
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [[$term getMTerm] getName] eq $macro_clock_pin} continue
    foreach start [get_fanin -to [get_pins $name/[[$term getMTerm] getName]] -startpoints_only] {
      if {[get_property $start is_register_clock]} { dict set drivers [get_full_name $start] 1 }
    }
  }
  set driver_times [lmap driver [dict keys $drivers] { lindex [dict get $core $driver] 0 }]
  set pin_name [get_full_name [get_pins $name/$macro_clock_pin]]
  if {![llength $driver_times] || ![dict exists $core $pin_name]} { fail "macro $name has no clocked drivers or clock pin"; continue }
  set lead [expr {[lindex [stats $driver_times] 2] - [lindex [dict get $core $pin_name] 0]}]
  lappend leads $lead
  lassign $lead_band low high
  if {$lead < $low || $lead > $high} { fail [format "macro %s leads its drivers by %.1f ps" $name $lead] }
}
if {![llength $leads]} { fail "no macro clock pins found" }

# REGISTER PORT TREE
set register_times [lmap {pin entry} [dict get $times reg_clk slow] { lindex $entry 0 }]
lassign [stats $register_times] register_earliest register_latest register_mean
lassign $mean_band low high
if {$register_mean < $low || $register_mean > $high} { fail [format "register clock mean arrival %.1f ps at SS" $register_mean] }
if {$register_latest > $insertion_limit} { fail [format "register clock insertion delay %.1f ps at SS" $register_latest] }

# REPORT
set gate_times [lmap {pin entry} $core { if {[lindex $entry 1] ne "gate"} continue; lindex $entry 0 }]
set report [open $build_dir/$stage/clock.rpt w]
puts $report [format "core clock at SS: %d sinks, arrival %.1f to %.1f ps, skew %.1f ps, mean over %d registers %.1f ps" \
  [llength $ends] $earliest $latest $skew [llength $registers] $mean]
puts $report [format "core clock at FF: mean over %d registers %.1f ps" [llength $fast_registers] $fast_mean]
puts $report [format "port registers: %d, farthest %.1f ps from the mean (%s)" $port_count $worst_port $worst_port_name]
puts $report [format "macro clock pins: %d, leads %s ps" [llength $leads] [join [lmap lead $leads { format %.1f $lead }] ", "]]
if {[llength $gate_times]} {
  puts $report [format "clock gates: %d, arrival %.1f to %.1f ps" [llength $gate_times] {*}[lrange [stats $gate_times] 0 1]]
}
puts $report [format "register clock at SS: %d sinks, arrival %.1f to %.1f ps, mean %.1f ps" \
  [llength $register_times] $register_earliest $register_latest $register_mean]
close $report
puts [read [open $build_dir/$stage/clock.rpt]]

puts [format "check_clock %s: %s, insertion %.1f, skew %.1f, mean SS %.1f FF %.1f, port registers %.1f, %d faults" \
  $stage [expr {[llength $failures] ? "FAIL" : "pass"}] $latest $skew $mean $fast_mean $worst_port [llength $failures]]
exit [expr {[llength $failures] > 0}]

source flow/common.tcl

set mode_sdc $::env(MODE_SDC)
set stage $::env(CHECK_STAGE)
open_checkpoint $stage
set_wire_parasitics

# OBJECTS THAT MATCH NOTHING
tee -variable sdc_messages -quiet [list read_sdc $mode_sdc]
set faults {}
foreach line [split $sdc_messages \n] {
  if {[regexp {^\[(WARNING|ERROR) STA-} $line]} { lappend faults $line }
}

# UNCONSTRAINED ENDPOINTS
estimate_parasitics -placement
tee -variable setup_messages -quiet {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}

# check_setup lists an endpoint whose only path comes from an asynchronous input under set_max_delay,
# because no clock launches that path. Such an endpoint is timed, and counts as constrained.
proc timed_by_max_delay {name} {
  set pins [get_pins -quiet $name]
  if {![llength $pins]} { set pins [get_ports -quiet $name] }
  if {![llength $pins]} { return 0 }
  tee -variable report -quiet [list report_checks -to $pins -format end]
  return [regexp {max_delay/setup group path delay|max_delay/setup group asynchronous} $report]
}

set listing 0
set excused 0
foreach line [split $setup_messages \n] {
  if {[string match Warning:* $line]} {
    set heading $line
    set listing [string match "*unconstrained endpoint*" $line]
    if {!$listing} { lappend faults $line }
    continue
  }
  if {[string match "  *" $line]} {
    set name [string trim $line]
    if {$listing && [timed_by_max_delay $name]} { incr excused; continue }
    lappend faults "$heading $name"
  }
}
if {$excused} { puts "constraints $mode_sdc: $excused endpoints timed by set_max_delay alone" }

# RESETS
# In function mode a reset pin may reach a data pin only at the first stage of a synchroniser, so that
# the control flops take both edges of the reset on a clock edge.
# The register port's acknowledge flop and the flop that gates its next take read the port's core-up
# flops, which rst_n clears at once, because the port must stop acknowledging before the core takes
# its reset. No other flop is excused.
set reset_reach_allowed {rst_n {u_port.ack_q* u_port.core_seen_up_q*}}
if {[string match *func.sdc $mode_sdc]} {
  # Paths through a clear pin to the flop's output are off by default.
  set sta_preset_clear_arcs_enabled 1
  foreach port {rst_n reg_rst_n} {
    tee -variable report -quiet [list report_checks -from [get_ports $port] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1 -format end]
    set first_stages 0
    foreach line [split $report \n] {
      if {![regexp {^(\S+)/D\s} $line -> flop]} continue
      if {[string match *.meta_q* $flop]} { incr first_stages; continue }
      # The synchroniser's own flops clear with the pin.
      if {[llength [get_pins -quiet [list $flop/RESETN]]]} continue
      set allowed 0
      if {[dict exists $reset_reach_allowed $port]} {
        foreach pattern [dict get $reset_reach_allowed $port] { if {[string match $pattern $flop]} { set allowed 1 } }
      }
      if {$allowed} continue
      lappend faults "$port reaches the data pin of $flop past its synchroniser"
    }
    if {$first_stages != 1} { lappend faults "$port reaches $first_stages synchroniser first stages, not 1" }
  }
}

foreach fault $faults { puts "FAULT $mode_sdc: $fault" }
puts "constraints $mode_sdc on $stage: [expr {[llength $faults] ? "FAIL, [llength $faults] lines" : "pass"}]"
exit [expr {[llength $faults] > 0}]

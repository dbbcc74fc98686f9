# Pin directions come from the names of the kit's output pins.
set output_pins {Y QN Q GCLK CON SN H L rd_out}

# READ
proc read_netlist {path} {
  global statements masters pin_nets outputs loads statement_of output_pins
  set channel [open $path]
  set statements [split [read $channel] ";"]
  close $channel
  set masters [dict create]
  set pin_nets [dict create]
  set outputs [dict create]
  set loads [dict create]
  set statement_of [dict create]
  set index 0
  foreach statement $statements {
    if {[regexp {^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$} $statement -> master inst body]
        && $master ni {module wire input output inout assign}} {
      dict set masters $inst $master
      dict set statement_of $inst $index
      foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $body] {
        if {$net eq ""} continue
        dict set pin_nets $inst $pin $net
        if {$pin in $output_pins} {
          dict set outputs $net [list $inst $pin]
        } else {
          dict lappend loads $net [list $inst $pin]
        }
      }
    }
    incr index
  }
  if {![dict size $masters]} { error "no instances read from $path" }
}

proc master_of {inst} { return [dict get $::masters $inst] }

proc net_of {inst pin} {
  if {[dict exists $::pin_nets $inst $pin]} { return [dict get $::pin_nets $inst $pin] }
  return ""
}

proc driver_of {net} {
  if {[dict exists $::outputs $net]} { return [dict get $::outputs $net] }
  return ""
}

proc loads_of {net} {
  if {[dict exists $::loads $net]} { return [dict get $::loads $net] }
  return {}
}

# EDITS
# Edits change the statement text only, so read the result again before tracing it.
proc reconnect {inst pin net} {
  global statements statement_of
  set index [dict get $statement_of $inst]
  set statement [lindex $statements $index]
  set replacement [string map {\\ \\\\ & \\&} ".$pin\($net \)"]
  if {![regsub "\\.$pin\\s*\\(\[^()\]*\\)" $statement $replacement statement]} {
    error "$inst has no pin $pin"
  }
  lset statements $index $statement
}

# Wires go behind the module header, ahead of their first use, and cells at the end.
proc add_wire {name} {
  global statements
  lset statements 1 "\n  wire $name;[lindex $statements 1]"
}

proc add_cell {text} {
  global statements
  set statements [linsert $statements end-1 "\n  $text"]
}

proc write_netlist {path} {
  set channel [open $path w]
  puts -nonewline $channel [join $::statements ";"]
  close $channel
}

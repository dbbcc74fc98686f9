source [file join [file dirname [info script]] .. .. .. scripts netlist.tcl]
lassign $argv netlist_file out_file flop_name
if {$flop_name eq ""} { set flop_name u_rx.running_q }

# The copy loses the synchronous reset of one control flop. The frame counter's running flag holds
# itself, so without its reset it stays unknown and the whole pipeline behind it follows.
read_netlist $netlist_file
set flop ""
dict for {inst master} $masters {
  if {[string first "\\$flop_name\$" $inst] == 0 && [regexp {^(DFFHQN|SDFH)} $master]} { set flop $inst }
}
if {$flop eq ""} { error "no flop $flop_name in $netlist_file" }

# RESET NETS
# A net belongs to the reset when it depends only on the reset pins, test_mode, the flops of the reset
# synchronisers (those that clear asynchronously and the two behind each) and ties. Each gets the
# value that it has in function mode once the resets are released, when every such flop holds 1.
proc gate_value {master values} {
  if {![regexp {^([A-Z]+?)(\d*)x} $master -> kind size]} { error "no function for $master" }
  set inputs [dict values $values]
  switch -regexp -- $kind {
    {^(BUF|HB)$} { return [dict get $values A] }
    {^(INV|CKINV|CKINVDC)$} { return [expr {![dict get $values A]}] }
    {^AND$} { return [expr {[lsearch $inputs 0] < 0}] }
    {^NAND$} { return [expr {[lsearch $inputs 0] >= 0}] }
    {^OR$} { return [expr {[lsearch $inputs 1] >= 0}] }
    {^NOR$} { return [expr {[lsearch $inputs 1] < 0}] }
    {^XOR$} { return [expr {[dict get $values A] ^ [dict get $values B]}] }
    {^XNOR$} { return [expr {!([dict get $values A] ^ [dict get $values B])}] }
    {^(AO|AOI)$} {
      set value [expr {([dict get $values A1] && [dict get $values A2]) || [dict get $values B]}]
      if {$size ne "21"} { error "no function for $master" }
      return [expr {$kind eq "AOI" ? !$value : $value}]
    }
    {^(OA|OAI)$} {
      set value [expr {([dict get $values A1] || [dict get $values A2]) && [dict get $values B]}]
      if {$size ne "21"} { error "no function for $master" }
      return [expr {$kind eq "OAI" ? !$value : $value}]
    }
  }
  error "no function for $master"
}

set reset_value [dict create rst_n 1 reg_rst_n 1 test_mode 0]
dict for {inst master} $masters {
  if {[string match DFFASRHQN* $master]} { dict set reset_value [net_of $inst QN] 0 }
  if {[string match {\\u_reset_*} $inst] && [regexp {^(DFFHQN|SDFH)} $master]} { dict set reset_value [net_of $inst QN] 0 }
  if {[string match TIEHI* $master]} { dict set reset_value [net_of $inst H] 1 }
  if {[string match TIELO* $master]} { dict set reset_value [net_of $inst L] 0 }
}
set pending [dict keys $reset_value]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach load [loads_of $net] {
    set gate [lindex $load 0]
    set master [master_of $gate]
    if {[regexp {^(DFF|SDF|DLL|DHL|ICG|fakeram|TIE)} $master]} continue
    set values [dict create]
    set output ""
    dict for {pin pin_net} [dict get $pin_nets $gate] {
      if {$pin in $output_pins} {
        set output $pin_net
      } elseif {[dict exists $reset_value $pin_net]} {
        dict set values $pin [dict get $reset_value $pin_net]
      } else {
        set values ""
        break
      }
    }
    if {$values eq "" || $output eq "" || [dict exists $reset_value $output]} continue
    dict set reset_value $output [gate_value $master $values]
    lappend pending $output
  }
}

# CUT
# Reset nets met in the D cone of the flop are replaced by ties of their released value.
set ties [dict create]
set cuts {}
set cone [list [net_of $flop D]]
set seen [dict create]
while {[llength $cone]} {
  set net [lindex $cone end]
  set cone [lrange $cone 0 end-1]
  lassign [driver_of $net] gate
  if {$gate eq "" || [dict exists $seen $gate] || [regexp {^(DFF|SDF|DLL|DHL|ICG|fakeram)} [master_of $gate]]} continue
  dict set seen $gate 1
  dict for {pin pin_net} [dict get $pin_nets $gate] {
    if {$pin in $output_pins} continue
    if {![dict exists $reset_value $pin_net]} {
      lappend cone $pin_net
      continue
    }
    set source [lindex [driver_of $pin_net] 0]
    if {$source ne "" && [string match TIE* [master_of $source]]} continue
    set value [dict get $reset_value $pin_net]
    if {![dict exists $ties $value]} {
      set tie_net reset_cut_$value
      add_wire $tie_net
      if {$value} {
        add_cell "TIEHIx1_ASAP7_75t_L reset_cut_tie_high (.H($tie_net))"
      } else {
        add_cell "TIELOx1_ASAP7_75t_L reset_cut_tie_low (.L($tie_net))"
      }
      dict set ties $value $tie_net
    }
    reconnect $gate $pin [dict get $ties $value]
    lappend cuts "$gate.$pin ($pin_net, $value)"
  }
}
if {![llength $cuts]} { error "no reset net in the D cone of $flop" }
write_netlist $out_file
puts "cut the reset of $flop at [join $cuts {, }] into $out_file"

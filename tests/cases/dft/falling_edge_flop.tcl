source [file join [file dirname [info script]] .. .. .. scripts netlist.tcl]
lassign $argv netlist_file order_file out_file

# The copy clocks one flop in the middle of chain 5 on the falling edge. The chain still traces
# from scan_in to scan_out, but a bit then crosses two of its flops in one cycle.
set pick {5 400}

set channel [open $order_file]
set positions [dict create]
while {[gets $channel line] >= 0} {
  lassign $line chain position inst
  dict set positions [list $chain $position] $inst
}
close $channel

read_netlist $netlist_file
set flop [dict get $positions $pick]
if {![string match SDFH* [master_of $flop]]} { error "$flop is no scan flop" }
add_wire scan_case_clock_n
add_cell "INVx1_ASAP7_75t_L scan_case_inverter (.A([net_of $flop CLK] ), .Y(scan_case_clock_n))"
reconnect $flop CLK scan_case_clock_n
write_netlist $out_file
puts "clocked $flop (chain 5, flop 400) on the falling edge into $out_file"

source [file join [file dirname [info script]] .. .. .. scripts netlist.tcl]
lassign $argv netlist_file order_file out_file

# The copy has the SI pins of two flops on different chains swapped, so that each chain runs on
# into the other's tail and reaches the other's scan output.
set picks {{3 100} {7 600}}

set channel [open $order_file]
set positions [dict create]
while {[gets $channel line] >= 0} {
  lassign $line chain position inst
  dict set positions [list $chain $position] $inst
}
close $channel

read_netlist $netlist_file
set flops [lmap pick $picks { dict get $positions $pick }]
foreach inst $flops {
  if {![string match SDFH* [master_of $inst]]} { error "$inst is no scan flop" }
}
lassign $flops first second
set first_input [net_of $first SI]
set second_input [net_of $second SI]
reconnect $first SI $second_input
reconnect $second SI $first_input
write_netlist $out_file
puts "swapped SI of $first (chain 3, flop 100) and $second (chain 7, flop 600) into $out_file"

# Writes a copy of a netlist that the equivalence proof must reject: the first inverter that drives
# a tau_data port becomes a buffer, so that output bit is inverted.
set in [open [lindex $argv 0]]
set text [read $in]
close $in
if {![regexp -indices {INVx\d+(_ASAP7_75t_[LR]) \S+ \(\.A\([^)]*\),\s*\.Y\(tau_data\[} $text place suffix]} {
  error "no inverter drives tau_data in [lindex $argv 0]"
}
set text [string replace $text [lindex $place 0] [expr {[lindex $suffix 0] - 1}] BUFx2]
set out [open [lindex $argv 1] w]
puts -nonewline $out $text
close $out

# Writes a copy of the functional constraints that the constraint check must reject: the tau bus
# loses its output delays, so its ports are unconstrained endpoints, and the reset bound names a
# port that does not exist.
set in [open [lindex $argv 0]]
set out [open [lindex $argv 1] w]
foreach line [split [read $in] \n] {
  if {[string match {set_output_delay*$tau_outputs} $line]} continue
  puts $out [string map {{[get_ports rst_n]} {[get_ports rst_n_gone]}} $line]
}
close $in
close $out

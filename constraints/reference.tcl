# TOP REFERENCE
# At SS the top reads the ports of both clocks against a point 350 ps after our clock pin, and our
# mean arrival can be a little earlier or later. The gap widens each budget on the side that it
# makes worse: inputs arrive later and outputs must hold longer when our mean is early. At FF the
# top's tree is as fast as ours, so there is no gap. Sign-off names the corner that it times. A flow
# session with both corners loaded takes the slow gap for both, which only adds margin at FF.
set top_reference 350

proc reference_gap {clock} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} { return 0.0 }
  if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) ne "slow"} { return 0.0 }
  expr {$::top_reference - [mean_clock_arrival $clock slow]}
}

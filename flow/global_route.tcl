source flow/common.tcl
open_checkpoint port_hold {slow fast}
set_wire_parasitics
set_wire_rc -clock -layer M5
read_built_constraints placement
set reports $build_dir/groute
file mkdir $reports

# FIRST ROUTE
set_global_routing_layer_adjustment $signal_layers $route_adjustment
# M5 carries a seventh of the demand, the least of the open vertical layers, but in the window engine
# one of its gcell edges came out one track over the kept-back share. Less is kept back there.
set_global_routing_layer_adjustment M5 0.15
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose

# REPAIR ON ROUTED WIRES
estimate_parasitics -global_routing
time_scan_paths
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# SECOND ROUTE
# The routes are made anew for the repaired netlist, and the overflow of this route decides
# whether detailed routing starts.
tee -variable route_messages [list global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations 100 -allow_congestion -verbose]
set overflow [expr {[regexp {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_messages -> count] ? $count : ""}]
set report [open $reports/overflow.txt w]
puts $report "overflow $overflow"
close $report

save_stage groute

source flow/common.tcl
open_checkpoint groute {slow fast}
set_wire_parasitics
set_wire_rc -clock -layer M5
read_built_constraints placement
set reports $build_dir/route
file mkdir $reports

# GATE
# Detailed routing starts only from a global route without overflow and with setup nearly met.
set overflow [lindex [split [string trim [read [open $build_dir/groute/overflow.txt]]]] 1]
if {$overflow eq "" || $overflow > 0} { error "global route overflow '$overflow', no detailed route" }
set summary [read [open $build_dir/groute/summary.rpt]]
if {![regexp {slow setup wns ([-0-9.]+)} $summary -> setup]} { error "no setup slack in the global route summary" }
if {$setup < $route_setup_floor} { error "setup slack $setup ps at global route, under $route_setup_floor ps" }

# DETAILED ROUTE
detailed_route -output_drc $reports/drc.rpt -verbose 1
tee -variable check_messages [list detailed_route -check_only -output_drc $reports/drc_check.rpt]
if {![regexp {Number of violations = (\d+)} $check_messages -> violations]} { error "the router's check gave no count" }

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this check can only find nothing. It runs so that
# a kit with rules would stop here.
set antennas [check_antennas -report_file $reports/antenna.rpt]

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

set report [open $reports/route.txt w]
puts $report "router violations $violations"
puts $report "antenna violations $antennas"
close $report
save_stage route

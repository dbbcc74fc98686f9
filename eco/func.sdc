# CLOCKS
create_clock -name clk -period 893 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode: the test pins are tied off by the top.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan enable is held low, so every flop loads its D input.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 5 [all_inputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# Port delays count from the mean clock arrival at the registers, not from the clock pin.
source /opt/signoff/sdc.tcl
source constraints/reference.tcl
set core_reference [at_mean_arrival clk]
set register_reference [at_mean_arrival reg_clk]
set core_gap [reference_gap clk]
set register_gap [reference_gap reg_clk]

# TOWER BUS
# The late change raises the input delay to 428 ps (48% of the period).
set tower_inputs [get_ports {tower_data[*] tower_valid tower_first}]
set_input_delay {*}$core_reference -max [expr {428 + max(0.0, $core_gap)}] $tower_inputs
set_input_delay {*}$core_reference -min [expr {min(0.0, $core_gap)}] $tower_inputs

# TAU BUS
# The late change moves the bus to the north edge with an output delay of 491 ps (55%).
set tau_outputs [get_ports {tau_data[*] tau_valid tau_first tau_error}]
set_output_delay {*}$core_reference -max [expr {491 + max(0.0, -$core_gap)}] $tau_outputs
set_output_delay {*}$core_reference -min [expr {-max(0.0, $core_gap)}] $tau_outputs

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_reference -max [expr {4000 + max(0.0, $register_gap)}] $register_inputs
set_input_delay {*}$register_reference -min [expr {min(0.0, $register_gap)}] $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_reference -max [expr {4000 + max(0.0, -$register_gap)}] $register_outputs
set_output_delay {*}$register_reference -min [expr {-max(0.0, $register_gap)}] $register_outputs

# SCAN PINS
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$core_reference -max [expr {4000 + max(0.0, $core_gap)}] $scan_inputs
set_input_delay {*}$core_reference -min [expr {min(0.0, $core_gap)}] $scan_inputs
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$core_reference -max [expr {4000 + max(0.0, -$core_gap)}] $scan_outputs
set_output_delay {*}$core_reference -min [expr {-max(0.0, $core_gap)}] $scan_outputs
# With scan_en at 0 the scan flop loads D whatever SI holds, so the SI checks are left out.
set_disable_timing -from CLK -to SI [get_lib_cells {*/SDFH*}]

# RESETS
# Each reset only reaches its synchroniser here. It is bounded to one core cycle and has no hold check,
# because its release is resynchronised.
set_max_delay -ignore_clock_latency 893 -from [get_ports rst_n]
# rst_n: release is resynchronised.
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n: bounded like rst_n.
set_max_delay -ignore_clock_latency 893 -from [get_ports reg_rst_n]
# reg_rst_n: release is resynchronised.
set_false_path -hold -from [get_ports reg_rst_n]

# CROSSINGS
# Paths between the two clocks are the register port's request level and held fields, and the core's
# busy and done levels and held read data. Each is bounded to one core cycle, which keeps the bits of
# a held field together, and has no hold check, because the fields stay still while their qualifier
# passes a two-flop synchroniser.
set register_domain [all_registers -clock reg_clk]
set core_domain [all_registers -clock clk]
set_max_delay -ignore_clock_latency 893 -from $register_domain -to $core_domain
# Register port to core: see above.
set_false_path -hold -from $register_domain -to $core_domain
# Core to register port: bounded like the other direction.
set_max_delay -ignore_clock_latency 893 -from $core_domain -to $register_domain
# Core to register port: see above.
set_false_path -hold -from $core_domain -to $register_domain

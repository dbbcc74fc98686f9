# CLOCKS
# The tester pulses the two domains apart, half a period from each other, so paths between them
# are timed as ordinary paths with half a period each way.
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name reg_clk -period 10000 -waveform {5000 10000} [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Capture mode: the tester holds test mode high.
set_case_analysis 1 [get_ports test_mode]
# Capture mode: scan enable is low, so every flop loads its D input.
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

# TOWER AND TAU BUSES
set core_inputs [get_ports {tower_data[*] tower_valid tower_first}]
set_input_delay {*}$core_reference -max [expr {4000 + max(0.0, $core_gap)}] $core_inputs
set_input_delay {*}$core_reference -min [expr {min(0.0, $core_gap)}] $core_inputs
set core_outputs [get_ports {tau_data[*] tau_valid tau_first tau_error}]
set_output_delay {*}$core_reference -max [expr {4000 + max(0.0, -$core_gap)}] $core_outputs
set_output_delay {*}$core_reference -min [expr {-max(0.0, $core_gap)}] $core_outputs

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
# With scan_en at 0 the scan flop loads D whatever SI holds, so the SI checks are left out.
set_disable_timing -from CLK -to SI [get_lib_cells {*/SDFH*}]
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$core_reference -max [expr {4000 + max(0.0, -$core_gap)}] $scan_outputs
set_output_delay {*}$core_reference -min [expr {-max(0.0, $core_gap)}] $scan_outputs

# RESETS
# In test mode the resets bypass their synchronisers and reach the control flops. They stay
# asynchronous to the tester's clocks, bounded to the test pins' 4.0 ns, with no hold check because
# the tester holds them still around every clock pulse.
set_max_delay -ignore_clock_latency 4000 -from [get_ports rst_n]
# rst_n: held still around clock pulses.
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n: bounded like rst_n.
set_max_delay -ignore_clock_latency 4000 -from [get_ports reg_rst_n]
# reg_rst_n: held still around clock pulses.
set_false_path -hold -from [get_ports reg_rst_n]

source flow/common.tcl

# Writes a copy of a stage that the clock check must reject: one tower input register is clocked
# through four more buffers, so it lies far from the mean, and the first ring macro's tap buffer is fed
# from the clock port, so its clock pin leads by far more than the plan allows.
open_checkpoint $::env(IN_STAGE)
set block [ord::get_db_block]
set register [lindex [get_cells {u_rx.tower_data_q\[0\]*}] 0]
set clock_pin [get_pins -of_objects $register -filter "is_register_clock == 1"]
for {set index 0} {$index < 4} {incr index} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $clock_pin -buffer_name broken_delay_$index -net_name broken_delay_$index
}
set tap [$block findInst macro_clock_buffer_0]
[$tap findITerm A] disconnect
[$tap findITerm A] connect [[$block findBTerm clk] getNet]
file mkdir $build_dir/$::env(OUT_STAGE)
write_db $build_dir/$::env(OUT_STAGE)/$design_top.odb

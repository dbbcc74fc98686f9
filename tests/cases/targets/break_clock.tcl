source flow/common.tcl

# Writes a copy of a stage that the clock check must reject: one tower input register is clocked
# through four more buffers, so it lies far from the mean, the first ring macro's tap buffer is fed
# from the clock port, so its clock pin leads by far more than the plan allows, and the register port
# tree is fed from its port past the root chain, so its mean falls far below the band.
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
set port_net [[$block findBTerm reg_clk] getNet]
set net $port_net
while {1} {
  set next ""
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [string match reg_clk_delay_* [[$term getInst] getName]]} { set next [$term getInst] }
  }
  if {$next eq ""} break
  set net [[$next findITerm Y] getNet]
}
if {$net eq $port_net} { error "no root chain on reg_clk" }
set loads [lmap term [$net getITerms] { if {![$term isInputSignal]} continue; set term }]
foreach term $loads {
  $term disconnect
  $term connect $port_net
}
file mkdir $build_dir/$::env(OUT_STAGE)
write_db $build_dir/$::env(OUT_STAGE)/$design_top.odb

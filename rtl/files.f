rtl/tau_pkg.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_lut.sv
rtl/calib_lane.sv
rtl/tau_sorter.sv
rtl/reg_port.sv
rtl/tau_config.sv
rtl/tau_top.sv
rtl/sram_ring.sv
rtl/ring_buffer.sv
rtl/tower_rx.sv
rtl/window_position.sv
rtl/window_engine.sv
rtl/compactor.sv

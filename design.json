{
 "top": "tau_top",
 "files": [
  "rtl/tau_pkg.sv",
  "rtl/sync_2ff.sv",
  "rtl/reset_sync.sv",
  "rtl/clock_gate.sv",
  "rtl/sram_lut.sv",
  "rtl/calib_lane.sv",
  "rtl/tau_sorter.sv",
  "rtl/reg_port.sv",
  "rtl/tau_config.sv",
  "rtl/tau_top.sv",
  "rtl/sram_ring.sv",
  "rtl/ring_buffer.sv",
  "rtl/tower_rx.sv",
  "rtl/window_position.sv",
  "rtl/window_engine.sv",
  "rtl/compactor.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.893,
   "target_ns": 0.893
  },
  {
   "port": "reg_clk",
   "period_ns": 10,
   "target_ns": 10
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "reg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "tau_tb",
  "files": [
   "model/tau_model_pkg.sv",
   "tb/tau_stim_pkg.sv",
   "tb/tau_check_pkg.sv",
   "tb/tau_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=ties",
   "+test=edges",
   "+test=merge",
   "+test=overflow",
   "+test=framing,stray_runs,stray_events,stray_rejected,stray_clear",
   "+test=config,id_register",
   "+test=lut",
   "+test=reset_core,reset_pulse,reset_write,reset_access,stray_reset",
   "+test=reset_port,reset_port_pulse,reset_readback",
   "+test=random +seed=1",
   "+test=sweep"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "model/tau_model_pkg.sv",
 "macros": [
  "fakeram7_128x64",
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_latency_cycles",
  "claimed": 27
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
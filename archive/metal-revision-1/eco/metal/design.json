{
 "top": "tau_top",
 "files": [
  "build/metal/src/rtl/tau_pkg.sv",
  "build/metal/src/rtl/sync_2ff.sv",
  "build/metal/src/rtl/reset_sync.sv",
  "build/metal/src/rtl/clock_gate.sv",
  "build/metal/src/rtl/sram_lut.sv",
  "build/metal/src/rtl/calib_lane.sv",
  "build/metal/src/rtl/tau_sorter.sv",
  "build/metal/src/rtl/reg_port.sv",
  "build/metal/src/rtl/tau_config.sv",
  "build/metal/src/rtl/tau_top.sv",
  "build/metal/src/rtl/sram_ring.sv",
  "build/metal/src/rtl/ring_buffer.sv",
  "build/metal/src/rtl/tower_rx.sv",
  "build/metal/src/rtl/window_position.sv",
  "build/metal/src/rtl/window_engine.sv",
  "build/metal/src/rtl/compactor.sv"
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
   "build/metal/src/model/tau_model_pkg.sv",
   "build/metal/src/tb/tau_stim_pkg.sv",
   "build/metal/src/tb/tau_check_pkg.sv",
   "build/metal/src/tb/tau_tb.sv"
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
   "+test=reset_core,reset_pulse,reset_write,stray_reset",
   "+test=reset_port,reset_port_pulse",
   "+test=random +seed=1",
   "+test=sweep"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "build/metal/src/model/tau_model_pkg.sv",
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
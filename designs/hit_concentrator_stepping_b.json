{
 "top": "hit_concentrator",
 "files": [
  "rtl/hit_concentrator_pkg.sv",
  "rtl/ahb_slave.sv",
  "rtl/clock_gate.sv",
  "rtl/event_counters.sv",
  "rtl/framer.sv",
  "rtl/hit_concentrator.sv",
  "rtl/hit_fifo.sv",
  "rtl/hit_pipeline.sv",
  "rtl/link_capture.sv",
  "rtl/merge.sv",
  "rtl/prefetch_fifo.sv",
  "rtl/readout.sv",
  "rtl/register_file.sv",
  "rtl/reset_sync.sv",
  "rtl/ring_buffer.sv",
  "rtl/sram_256x32.sv",
  "rtl/sync_bits.sv",
  "rtl/window_budget.sv",
  "rtl/window_control.sv",
  "rtl/window_timer.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 11.428,
   "target_ns": 11.428
  },
  {
   "port": "exp_clk",
   "period_ns": 23.623,
   "target_ns": 23.623
  },
  {
   "port": "fabric_clk",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "exp_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "fabric_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "hit_concentrator_tb",
  "files": [
   "model/hit_concentrator_model.sv",
   "tb/hit_concentrator_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload +slots=63 +period_ns=11.428",
   "+test=workload +period_ns=11.904",
   "+test=random +seed=1",
   "+test=reset_alone",
   "+test=reset_min",
   "+test=time_sync",
   "+test=sync_breach",
   "+test=overflow",
   "+test=budget",
   "+test=one_link",
   "+test=first_entries",
   "+test=ahb"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/plan.rst",
 "model": "model/hit_concentrator_model.sv",
 "macros": [
  "sky130_sram_1kbyte_1rw1r_32x256_8"
 ],
 "platform": "sky130hd",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_frame_hits",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}

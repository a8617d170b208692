{
 "top": "tdec",
 "files": [
  "rtl/tdec.sv",
  "rtl/tdec_clock_gate.sv",
  "rtl/tdec_counters.sv",
  "rtl/tdec_inner_array.sv",
  "rtl/tdec_inner_prefetch.sv",
  "rtl/tdec_loader.sv",
  "rtl/tdec_middle_array.sv",
  "rtl/tdec_outer_array.sv",
  "rtl/tdec_outer_window.sv",
  "rtl/tdec_perm_read.sv",
  "rtl/tdec_perm_write.sv",
  "rtl/tdec_qpp.sv",
  "rtl/tdec_regs.sv",
  "rtl/tdec_reorder.sv",
  "rtl/tdec_row_gather.sv",
  "rtl/tdec_seq.sv",
  "rtl/tdec_siso_accumulator_window.sv",
  "rtl/tdec_siso_control.sv",
  "rtl/tdec_siso_scale.sv",
  "rtl/tdec_sram_256x32.sv",
  "rtl/tdec_sram_256x64.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "axil_clk",
   "period_ns": 2.0,
   "target_ns": 2.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "axil_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "tdec_tb",
  "files": [
   "tb/tdec_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=idle",
   "+test=latency",
   "+test=backpressure",
   "+test=framing",
   "+test=axil",
   "+test=reset_core +clears=1",
   "+test=reset_core +clears=2",
   "+test=reset_axil +clears=1",
   "+test=reset_axil +clears=2"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/tdec_model.py",
 "macros": [
  "fakeram7_256x32",
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/tdec_func.sdc"
  ]
 },
 "goal": {
  "figure": "frame_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
{
 "top": "rsu_top",
 "files": [
  "build/rev_b/rtl/rsu_slice.sv",
  "build/rev_b/rtl/rsu_hist_lane.sv",
  "build/rev_b/rtl/rsu_scan.sv",
  "build/rev_b/rtl/rsu_offset_table.sv",
  "build/rev_b/rtl/rsu_sram_64x64.sv",
  "build/rev_b/rtl/rsu_clock_gate.sv",
  "build/rev_b/rtl/rsu_sync.sv",
  "build/rev_b/rtl/rsu_top.sv",
  "build/rev_b/rtl/rsu_regport.sv",
  "build/rev_b/rtl/rsu_desc_queue.sv",
  "build/rev_b/rtl/rsu_sequencer.sv",
  "build/rev_b/rtl/rsu_reader.sv",
  "build/rev_b/rtl/rsu_digit.sv",
  "build/rev_b/rtl/rsu_chain.sv",
  "build/rev_b/rtl/rsu_stage_fifo.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.943,
   "target_ns": 0.943
  },
  {
   "port": "clk_reg",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_reg_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "rsu_tb",
  "files": [
   "model/rsu_model.sv",
   "tb/rsu_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+rev=b +test=workload",
   "+rev=b +test=signed +seed=11",
   "+rev=b +test=signed_switch +seed=12",
   "+rev=b +test=hole +seed=13",
   "+rev=b +test=reset_hole +seed=15",
   "+rev=b +test=backpressure +seed=1",
   "+rev=b +test=backpressure +seed=2",
   "+rev=b +test=sizes +seed=3 +then=digits",
   "+rev=b +test=reset_core +seed=6 +then=reset_reg",
   "+rev=b +test=registers +seed=8 +then=reset_both",
   "+rev=b +test=queue +seed=9 +then=fifo_fill",
   "+rev=b +test=reset_restart +seed=10 +reg_period_ns=1.6"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/rsu_model.sv",
 "macros": [
  "fakeregfile_64x64",
  "rsu_slice"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/rsu_top/config.mk",
  "sdc": [
   "constraints/rsu_top.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}

{
 "top": "rsu_top",
 "files": [
  "build/rev_hole/rtl/rsu_slice.sv",
  "build/rev_hole/rtl/rsu_hist_lane.sv",
  "build/rev_hole/rtl/rsu_scan.sv",
  "build/rev_hole/rtl/rsu_offset_table.sv",
  "build/rev_hole/rtl/rsu_sram_64x64.sv",
  "build/rev_hole/rtl/rsu_clock_gate.sv",
  "build/rev_hole/rtl/rsu_sync.sv",
  "build/rev_hole/rtl/rsu_top.sv",
  "build/rev_hole/rtl/rsu_regport.sv",
  "build/rev_hole/rtl/rsu_desc_queue.sv",
  "build/rev_hole/rtl/rsu_sequencer.sv",
  "build/rev_hole/rtl/rsu_reader.sv",
  "build/rev_hole/rtl/rsu_digit.sv",
  "build/rev_hole/rtl/rsu_chain.sv",
  "build/rev_hole/rtl/rsu_stage_fifo.sv"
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
   "+rev=hole +test=workload",
   "+rev=hole +test=hole +seed=13",
   "+rev=hole +test=reset_hole +seed=15",
   "+rev=hole +test=backpressure +seed=1",
   "+rev=hole +test=backpressure +seed=2",
   "+rev=hole +test=sizes +seed=3",
   "+rev=hole +test=digits +seed=4 +then=fifo_fill",
   "+rev=hole +test=reset_core +seed=6",
   "+rev=hole +test=reset_reg +seed=7 +then=reset_both",
   "+rev=hole +test=registers +seed=8",
   "+rev=hole +test=queue +seed=9",
   "+rev=hole +test=reset_restart +seed=10 +reg_period_ns=1.6"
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

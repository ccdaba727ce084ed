{
 "top": "rsu_top",
 "files": [
  "build/rev_keys/rtl/rsu_slice.sv",
  "build/rev_keys/rtl/rsu_hist_lane.sv",
  "build/rev_keys/rtl/rsu_scan.sv",
  "build/rev_keys/rtl/rsu_offset_table.sv",
  "build/rev_keys/rtl/rsu_sram_64x64.sv",
  "build/rev_keys/rtl/rsu_clock_gate.sv",
  "build/rev_keys/rtl/rsu_sync.sv",
  "build/rev_keys/rtl/rsu_top.sv",
  "build/rev_keys/rtl/rsu_regport.sv",
  "build/rev_keys/rtl/rsu_desc_queue.sv",
  "build/rev_keys/rtl/rsu_sequencer.sv",
  "build/rev_keys/rtl/rsu_reader.sv",
  "build/rev_keys/rtl/rsu_digit.sv",
  "build/rev_keys/rtl/rsu_chain.sv",
  "build/rev_keys/rtl/rsu_stage_fifo.sv"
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
   "+rev=keys +test=workload",
   "+rev=keys +test=signed +seed=11",
   "+rev=keys +test=signed_switch +seed=12",
   "+rev=keys +test=backpressure +seed=1",
   "+rev=keys +test=backpressure +seed=2",
   "+rev=keys +test=backpressure +seed=3",
   "+rev=keys +test=sizes +seed=3 +then=digits",
   "+rev=keys +test=latency +seed=5 +then=fifo_fill",
   "+rev=keys +test=reset_core +seed=6 +then=reset_reg",
   "+rev=keys +test=registers +seed=8 +then=reset_both",
   "+rev=keys +test=queue +seed=9",
   "+rev=keys +test=reset_restart +seed=10 +reg_period_ns=1.6"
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

{
 "top": "rsu_top",
 "files": [
  "rtl/rsu_slice.sv",
  "rtl/rsu_hist_lane.sv",
  "rtl/rsu_scan.sv",
  "rtl/rsu_offset_table.sv",
  "rtl/rsu_sram_64x64.sv",
  "rtl/rsu_clock_gate.sv",
  "rtl/rsu_sync.sv",
  "rtl/rsu_top.sv",
  "rtl/rsu_regport.sv",
  "rtl/rsu_desc_queue.sv",
  "rtl/rsu_sequencer.sv",
  "rtl/rsu_reader.sv",
  "rtl/rsu_digit.sv",
  "rtl/rsu_chain.sv",
  "rtl/rsu_stage_fifo.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.893,
   "target_ns": 0.893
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
   "+test=workload +period_ns=0.893",
   "+test=backpressure +seed=1 +period_ns=0.893",
   "+test=backpressure +seed=2 +period_ns=0.893",
   "+test=backpressure +seed=3 +period_ns=0.893",
   "+test=sizes +seed=3 +period_ns=0.893",
   "+test=digits +seed=4 +period_ns=0.893",
   "+test=latency +seed=5 +then=fifo_fill +period_ns=0.893",
   "+test=reset_core +seed=6 +period_ns=0.893",
   "+test=reset_reg +seed=7 +then=reset_both +period_ns=0.893",
   "+test=registers +seed=8 +period_ns=0.893",
   "+test=queue +seed=9 +period_ns=0.893",
   "+test=reset_restart +seed=10 +reg_period_ns=1.6 +period_ns=0.893"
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
  "config": "flow/rsu_top_fast/config.mk",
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

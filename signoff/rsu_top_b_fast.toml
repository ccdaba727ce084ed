include = ["signoff/rsu_top_fast.limits.toml", "signoff/rsu_top.common.toml", "signoff/rsu_top_fast.grade.toml"]
name = "rsu_top_b_fast"
design = "designs/rsu_top_b_fast.json"

[files]
synth = "build/fast/rsu_top_b/synth/rsu_top_b.v"
def = "build/fast/rsu_top_b/final/rsu_top_b.def"
gds = "build/fast/rsu_top_b/final/rsu_top_b.gds"

# FROZEN
# Revision B on the grade's routed top, signed off in full like revision B at 1.06 GHz.
# Revision B is metal-only on revision A's routed top: cells, places, the clock tree's cells and
# M1 stay as they were.
[frozen]
start = "build/fast/rsu_top/final/rsu_top.def"
keep = ["placement", "base_layers", "clock_tree", "pins", "outline"]
layers = ["M1"]
except = ["spare_*_sdfhx1_*", "u_stage_fifo.run_count*", "u_stage_fifo.at_last", "u_stage_fifo.beat_accepted_copy",
  "u_regport.control_signed", "u_sequencer.segment_signed"]
reason = "each spare scan flop that revision B takes is renamed after the register it stands for, so equivalence pairs the two, and its clock pin leaves its tie for a leaf of the ungated clk tree"

# REVISION B TARGETS
# The hole drops sc_valid once after every 16 accepted beats, so the workload's 4,096 beats give
# at most 256 hole cycles.
[[goal]]
figure = "bench_hole_cycles"
max = 256

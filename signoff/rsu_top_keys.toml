include = ["signoff/rsu_top.limits.toml", "signoff/rsu_top.common.toml", "signoff/rsu_top.grade.toml"]
name = "rsu_top_keys"
design = "designs/rsu_top_keys.json"

[files]
synth = "build/rsu_top_keys/synth/rsu_top_keys.v"
def = "build/rsu_top_keys/final/rsu_top_keys.def"
gds = "build/rsu_top_keys/final/rsu_top_keys.gds"

# FROZEN
# The signed-key change alone is metal-only on revision A's routed top, as revision B is: cells,
# places, the clock tree's cells and M1 stay as they were.
[frozen]
start = "build/rsu_top/final/rsu_top.def"
keep = ["placement", "base_layers", "clock_tree", "pins", "outline"]
layers = ["M1"]
except = ["spare_*_sdfhx1_*", "u_regport.control_signed", "u_sequencer.segment_signed"]
reason = "each spare scan flop that the change takes is renamed after the register it stands for, so equivalence pairs the two, and its clock pin leaves its tie for a leaf of the ungated clk tree"

include = ["signoff/rsu_top.limits.toml", "signoff/rsu_top.common.toml"]
name = "rsu_top_b"
design = "designs/rsu_top_b.json"

[files]
synth = "build/rsu_top_b/synth/rsu_top_b.v"
def = "build/rsu_top_b/final/rsu_top_b.def"
gds = "build/rsu_top_b/final/rsu_top_b.gds"

# FROZEN
# Revision B is metal-only on revision A's routed top: cells, places, the clock tree's cells and
# M1 stay as they were.
[frozen]
start = "build/rsu_top/final/rsu_top.def"
keep = ["placement", "base_layers", "clock_tree", "pins", "outline"]
layers = ["M1"]

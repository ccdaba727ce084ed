include = ["signoff/rsu_top.limits.toml", "signoff/rsu_top.common.toml"]
name = "rsu_top_hole"
design = "designs/rsu_top_hole.json"

[files]
synth = "build/rsu_top_hole/synth/rsu_top_hole.v"
def = "build/rsu_top_hole/final/rsu_top_hole.def"
gds = "build/rsu_top_hole/final/rsu_top_hole.gds"

# FROZEN
# Revision B is metal-only on revision A's routed top: cells, places, the clock tree's cells and
# M1 stay as they were.
[frozen]
start = "build/rsu_top/final/rsu_top.def"
keep = ["placement", "base_layers", "clock_tree", "pins", "outline"]
layers = ["M1"]

include = ["signoff/rsu_top_fast.limits.toml", "signoff/rsu_top.common.toml", "signoff/rsu_top_fast.grade.toml"]
design = "designs/rsu_top_fast.json"

[files]
synth = "build/fast/rsu_top/synth/rsu_top.v"
def = "build/fast/rsu_top/final/rsu_top.def"
gds = "build/fast/rsu_top/final/rsu_top.gds"

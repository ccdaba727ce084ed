include = ["signoff/rsu_top.limits.toml", "signoff/rsu_top.common.toml", "signoff/rsu_top.grade.toml"]
design = "design.json"

[files]
synth = "build/rsu_top/synth/rsu_top.v"
def = "build/rsu_top/final/rsu_top.def"
gds = "build/rsu_top/final/rsu_top.gds"

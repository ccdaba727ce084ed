include = ["signoff/rsu_slice.limits.toml", "signoff/rsu_slice.common.toml"]
design = "designs/rsu_slice.json"
patience = 3

[files]
synth = "build/rsu_slice/synth/rsu_slice.v"
def = "build/rsu_slice/final/rsu_slice.def"
gds = "build/rsu_slice/final/rsu_slice.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rsu_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsu_slice.sdc"]

# SLICE BENCH
# The top's bench sees only the top's ports. This bench drives a slice alone in the top's order and
# checks the slice's own ports, one run for each slice index.
[[extra_bench]]
top = "rsu_slice_tb"
files = ["tb/rsu_slice_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3", "+seed=4"]
timescale = "1ns/1ps"

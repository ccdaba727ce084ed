include = ["signoff/rsu_slice_fast.limits.toml", "signoff/rsu_slice.common.toml"]
design = "designs/rsu_slice_fast.json"
patience = 3

[files]
synth = "build/fast/rsu_slice/synth/rsu_slice.v"
def = "build/fast/rsu_slice/final/rsu_slice.def"
gds = "build/fast/rsu_slice/final/rsu_slice.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rsu_slice.sdc"]
vars = { RSU_CORE_PERIOD_PS = "893" }

[[mode]]
name = "shift"
sdc = ["constraints/rsu_slice.sdc"]
vars = { RSU_CORE_PERIOD_PS = "893" }

# SLICE BENCH
# The top's bench sees only the top's ports. This bench drives a slice alone in the top's order and
# checks the slice's own ports, one run for each slice index.
[[extra_bench]]
top = "rsu_slice_tb"
files = ["tb/rsu_slice_tb.sv"]
plusargs = ["+seed=1 +period_ns=0.893", "+seed=2 +period_ns=0.893", "+seed=3 +period_ns=0.893", "+seed=4 +period_ns=0.893"]
timescale = "1ns/1ps"

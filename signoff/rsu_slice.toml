include = "signoff/rsu_slice.limits.toml"
design = "designs/rsu_slice.json"
patience = 3

[files]
synth = "build/rsu_slice/synth/rsu_slice.v"
def = "build/rsu_slice/final/rsu_slice.def"
gds = "build/rsu_slice/final/rsu_slice.gds"

# SRAM
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "build/views/fakeregfile_64x64.lib"
model = ["sim/fakeregfile_64x64.sv"]

# OTHER PORTS
# The specification budgets the functional ports in func and the scan ports in
# shift. This entry covers the rest (clocks, resets, scan ports in func and
# functional ports in shift), which sign-off wants constrained in every mode.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rsu_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsu_slice.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# SLICE BENCH
# The top's bench sees only the top's ports. This bench drives a slice alone in the top's order and
# checks the slice's own ports, one run for each slice index.
[[extra_bench]]
top = "rsu_slice_tb"
files = ["tb/rsu_slice_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3", "+seed=4"]
timescale = "1ns/1ps"

include = "signoff/rsu_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/rsu_top/synth/rsu_top.v"
def = "build/rsu_top/final/rsu_top.def"
gds = "build/rsu_top/final/rsu_top.gds"

# SRAM
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "build/views/fakeregfile_64x64.lib"
model = ["sim/fakeregfile_64x64.sv"]

# SLICE
[[macro]]
name = "rsu_slice"

# OTHER PORTS
# The specification budgets the functional ports in func and the scan ports in
# shift. This entry covers the rest (clocks, resets, scan ports in func and
# functional ports in shift), which sign-off wants constrained in every mode.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rsu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsu_top.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

include = "signoff/rsu_top.limits.toml"
name = "rsu_top_b"
design = "designs/rsu_top_b.json"
patience = 4

[files]
synth = "build/rsu_top_b/synth/rsu_top_b.v"
def = "build/rsu_top_b/final/rsu_top_b.def"
gds = "build/rsu_top_b/final/rsu_top_b.gds"

# SRAM
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "build/views/fakeregfile_64x64.lib"
model = ["sim/fakeregfile_64x64.sv"]

# SLICE
# Revision B leaves the slices as they are, so the top takes revision A's views.
[[macro]]
name = "rsu_slice"
lef = "build/rsu_slice/flow/results/asap7/rsu_slice/base/rsu_slice.lef"
gds = "build/rsu_slice/final/rsu_slice.gds"
lib = { slow = "build/rsu_slice/flow/results/asap7/rsu_slice/base/rsu_slice_slow.lib", typical = "build/rsu_slice/flow/results/asap7/rsu_slice/base/rsu_slice_typical.lib", fast = "build/rsu_slice/flow/results/asap7/rsu_slice/base/rsu_slice_fast.lib" }

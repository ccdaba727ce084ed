# SLICE
# Views of the routed slice, each corner written in a session of its own.
[[macro]]
name = "rsu_slice"
lef = "build/rsu_slice/flow/results/asap7/rsu_slice/base/rsu_slice.lef"
gds = "build/rsu_slice/final/rsu_slice.gds"
lib = { slow = "build/rsu_slice/flow/results/asap7/rsu_slice/base/rsu_slice_slow.lib", typical = "build/rsu_slice/flow/results/asap7/rsu_slice/base/rsu_slice_typical.lib", fast = "build/rsu_slice/flow/results/asap7/rsu_slice/base/rsu_slice_fast.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rsu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsu_top.sdc"]

# SLICE
# Views of the grade's routed slice, each corner written in a session of its own, and its own
# sign-off run.
[[macro]]
name = "rsu_slice"
lef = "build/fast/rsu_slice/flow/results/asap7/rsu_slice/base/rsu_slice.lef"
gds = "build/fast/rsu_slice/final/rsu_slice.gds"
lib = { slow = "build/fast/rsu_slice/flow/results/asap7/rsu_slice/base/rsu_slice_slow.lib", typical = "build/fast/rsu_slice/flow/results/asap7/rsu_slice/base/rsu_slice_typical.lib", fast = "build/fast/rsu_slice/flow/results/asap7/rsu_slice/base/rsu_slice_fast.lib" }
report = "build/fast/signoff/rsu_slice/report.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rsu_top.sdc"]
vars = { RSU_CORE_PERIOD_PS = "893" }

[[mode]]
name = "shift"
sdc = ["constraints/rsu_top.sdc"]
vars = { RSU_CORE_PERIOD_PS = "893" }

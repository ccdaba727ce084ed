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
# Views of the routed slice, each corner written in a session of its own.
[[macro]]
name = "rsu_slice"
lef = "build/rsu_slice/flow/results/asap7/rsu_slice/base/rsu_slice.lef"
gds = "build/rsu_slice/final/rsu_slice.gds"
lib = { slow = "build/rsu_slice/flow/results/asap7/rsu_slice/base/rsu_slice_slow.lib", typical = "build/rsu_slice/flow/results/asap7/rsu_slice/base/rsu_slice_typical.lib", fast = "build/rsu_slice/flow/results/asap7/rsu_slice/base/rsu_slice_fast.lib" }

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

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1", "u_regport.u_core_reset_sync.stage1"]
reason = "the core reset pin is asynchronous and feeds a two-flop synchronizer in each domain that reads it"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_reset_sync.stage1"]
reason = "the register-port reset pin is asynchronous and feeds a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.core_request", "u_regport.core_ack"]
reason = "request and acknowledge levels of the four-phase register handshake, each held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_regport.request_addr", "u_regport.request_write", "u_regport.request_wdata"]
reason = "held in clk_reg flops from before the request level rises until the acknowledge returns; the core uses them only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regport.core_rdata"]
to = ["u_regport.reg_rdata"]
reason = "held in clk flops while the acknowledge is high; the register side loads reg_rdata when the synchronized acknowledge rises"

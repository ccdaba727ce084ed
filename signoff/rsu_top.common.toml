patience = 4

# SRAM
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "build/views/fakeregfile_64x64.lib"
model = ["sim/fakeregfile_64x64.sv"]

# POWER FEED
# The cluster grid reaches the M7 straps every 21.6 um in both directions. The
# table is written by scripts/feed_points.py.
[power]
sources.VDD = [["M7", 2.72, 10.8], ["M7", 2.72, 32.4], ["M7", 2.72, 54.0], ["M7", 2.72, 75.6], ["M7", 2.72, 97.2], ["M7", 2.72, 118.8], ["M7", 2.72, 140.4], ["M7", 24.32, 10.8], ["M7", 24.32, 32.4], ["M7", 24.32, 54.0], ["M7", 24.32, 75.6], ["M7", 24.32, 97.2], ["M7", 24.32, 118.8], ["M7", 24.32, 140.4], ["M7", 45.92, 10.8], ["M7", 45.92, 32.4], ["M7", 45.92, 54.0], ["M7", 45.92, 75.6], ["M7", 45.92, 97.2], ["M7", 45.92, 118.8], ["M7", 45.92, 140.4], ["M7", 67.52, 10.8], ["M7", 67.52, 32.4], ["M7", 67.52, 54.0], ["M7", 67.52, 75.6], ["M7", 67.52, 97.2], ["M7", 67.52, 118.8], ["M7", 67.52, 140.4], ["M7", 89.12, 10.8], ["M7", 89.12, 32.4], ["M7", 89.12, 54.0], ["M7", 89.12, 75.6], ["M7", 89.12, 97.2], ["M7", 89.12, 118.8], ["M7", 89.12, 140.4], ["M7", 110.72, 10.8], ["M7", 110.72, 32.4], ["M7", 110.72, 54.0], ["M7", 110.72, 75.6], ["M7", 110.72, 97.2], ["M7", 110.72, 118.8], ["M7", 110.72, 140.4], ["M7", 132.32, 10.8], ["M7", 132.32, 32.4], ["M7", 132.32, 54.0], ["M7", 132.32, 75.6], ["M7", 132.32, 97.2], ["M7", 132.32, 118.8], ["M7", 132.32, 140.4], ["M7", 153.92, 10.8], ["M7", 153.92, 32.4], ["M7", 153.92, 54.0], ["M7", 153.92, 75.6], ["M7", 153.92, 97.2], ["M7", 153.92, 118.8], ["M7", 153.92, 140.4], ["M7", 175.52, 10.8], ["M7", 175.52, 32.4], ["M7", 175.52, 54.0], ["M7", 175.52, 75.6], ["M7", 175.52, 97.2], ["M7", 175.52, 118.8], ["M7", 175.52, 140.4], ["M7", 197.12, 10.8], ["M7", 197.12, 32.4], ["M7", 197.12, 54.0], ["M7", 197.12, 75.6], ["M7", 197.12, 97.2], ["M7", 197.12, 118.8], ["M7", 197.12, 140.4], ["M7", 218.72, 10.8], ["M7", 218.72, 32.4], ["M7", 218.72, 54.0], ["M7", 218.72, 75.6], ["M7", 218.72, 97.2], ["M7", 218.72, 118.8], ["M7", 218.72, 140.4]]
sources.VSS = [["M7", 2.08, 10.8], ["M7", 2.08, 32.4], ["M7", 2.08, 54.0], ["M7", 2.08, 75.6], ["M7", 2.08, 97.2], ["M7", 2.08, 118.8], ["M7", 2.08, 140.4], ["M7", 23.68, 10.8], ["M7", 23.68, 32.4], ["M7", 23.68, 54.0], ["M7", 23.68, 75.6], ["M7", 23.68, 97.2], ["M7", 23.68, 118.8], ["M7", 23.68, 140.4], ["M7", 45.28, 10.8], ["M7", 45.28, 32.4], ["M7", 45.28, 54.0], ["M7", 45.28, 75.6], ["M7", 45.28, 97.2], ["M7", 45.28, 118.8], ["M7", 45.28, 140.4], ["M7", 66.88, 10.8], ["M7", 66.88, 32.4], ["M7", 66.88, 54.0], ["M7", 66.88, 75.6], ["M7", 66.88, 97.2], ["M7", 66.88, 118.8], ["M7", 66.88, 140.4], ["M7", 88.48, 10.8], ["M7", 88.48, 32.4], ["M7", 88.48, 54.0], ["M7", 88.48, 75.6], ["M7", 88.48, 97.2], ["M7", 88.48, 118.8], ["M7", 88.48, 140.4], ["M7", 110.08, 10.8], ["M7", 110.08, 32.4], ["M7", 110.08, 54.0], ["M7", 110.08, 75.6], ["M7", 110.08, 97.2], ["M7", 110.08, 118.8], ["M7", 110.08, 140.4], ["M7", 131.68, 10.8], ["M7", 131.68, 32.4], ["M7", 131.68, 54.0], ["M7", 131.68, 75.6], ["M7", 131.68, 97.2], ["M7", 131.68, 118.8], ["M7", 131.68, 140.4], ["M7", 153.28, 10.8], ["M7", 153.28, 32.4], ["M7", 153.28, 54.0], ["M7", 153.28, 75.6], ["M7", 153.28, 97.2], ["M7", 153.28, 118.8], ["M7", 153.28, 140.4], ["M7", 174.88, 10.8], ["M7", 174.88, 32.4], ["M7", 174.88, 54.0], ["M7", 174.88, 75.6], ["M7", 174.88, 97.2], ["M7", 174.88, 118.8], ["M7", 174.88, 140.4], ["M7", 196.48, 10.8], ["M7", 196.48, 32.4], ["M7", 196.48, 54.0], ["M7", 196.48, 75.6], ["M7", 196.48, 97.2], ["M7", 196.48, 118.8], ["M7", 196.48, 140.4], ["M7", 218.08, 10.8], ["M7", 218.08, 32.4], ["M7", 218.08, 54.0], ["M7", 218.08, 75.6], ["M7", 218.08, 97.2], ["M7", 218.08, 118.8], ["M7", 218.08, 140.4]]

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
to = ["u_reg_reset_sync.stage1", "u_regport.u_reg_running_sync.stage1"]
reason = "the register-port reset pin is asynchronous and feeds a two-flop synchronizer in its own domain and one in clk, through which the core stops taking requests while the register side is in reset"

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

export DESIGN_NAME = rsu_top
export DESIGN_NICKNAME = rsu_top
export PLATFORM = asap7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RSU_ROOT := $(abspath $(FLOW_DIR)/..)

# LIBRARIES
# The slice enters as the LEF and timing views of its own placed layout.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export RSU_PARTITION = rsu_slice
export RSU_PARTITION_CHAINS = 6
RSU_BUILD ?= $(RSU_ROOT)/build
SLICE_RESULTS = $(RSU_BUILD)/rsu_slice/flow/results/asap7/rsu_slice/base
export SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEF) $(SLICE_RESULTS)/rsu_slice.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(SLICE_RESULTS)/rsu_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(SLICE_RESULTS)/rsu_slice_fast.lib
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS = $(SLICE_RESULTS)/6_final.gds

# NETLIST AND CONSTRAINTS
export SDC_FILE ?= $(RSU_ROOT)/constraints/rsu_top.sdc

# FLOORPLAN
# The die is 1.6 times as wide as it is high. Its height holds the two slice rows, the channel
# between them and a band for record lanes outside each row.
export RSU_ASPECT = 1.6
export RSU_CHANNEL = 10
export RSU_BAND = 5
export RSU_SLICE_GAP = 2
export RSU_EAST_LOGIC = 10
export RSU_UTILIZATION_MAX = 0.6
export RSU_CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/floorplan_top.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl

# MACROS
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export RSU_MACRO_HALO = 2
# The flow's macro step puts soft blockages of this halo round macros that the script placed.
export MACRO_PLACE_HALO = $(RSU_MACRO_HALO) $(RSU_MACRO_HALO)
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macros_top.tcl

# TAPS AND POWER
export TAPCELL_TCL = $(FLOW_DIR)/scripts/taps.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn_top.tcl

# PINS
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/pins_top.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.6
export RSU_SCAN_CHAINS = 8
export RSU_SCAN_MAX_LENGTH = 500
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export RSU_SPARE_SHARE = 0.02
# Routed cell area over the placed logic, from the last full layout (2245.4 over 1832.9 um2).
export RSU_SPARE_GROWTH = 1.22
export RSU_SPARE_REACH = 25
# 10 um toward the core's centre gave the grant paths about 25 ps back, but the output region's
# port registers then came 53 ps after the mean clock arrival, over the port-skew limit (run r07).
export RSU_SPARE_B_OFFSET = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/spares.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/spares_cover.tcl
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# Timing is repaired in POST_CTS_TCL, after the constraints are read again with the tree built.
# SDC_FILE is gone by then, so the path goes under a name of its own.
export RSU_SDC = $(RSU_ROOT)/constraints/rsu_top.sdc
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Clock gates are clocked up to 250 ps ahead of the mean register arrival, from which the port
# budgets count, so their enable setup binds: about 60 ps in RVT at SS, 40 ps in SLVT. With the
# gates of release 1.7 the tree is deeper, and the grant path met by 10 ps with RVT gates.
export RSU_CLOCK_GATE_FLAVOUR = SL
export HOLD_SLACK_MARGIN = 10
# The sign-off's extraction read the clock gate enables about 16 ps slower than the flow's.
export SETUP_SLACK_MARGIN = 20

# ROUTING
# Each spare output gets a VIA12 and an M2 landing before detailed routing, and each tied input
# reached on M1 a landing of its own on its tie net, so that a metal-only change can take the spare
# from M2 up and leave V1 as it is.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/spare_landings.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/spare_landings_join.tcl

# FINISH
# SLVT cells with 60 ps of setup slack or more on the routed wires take LVT, where they keep 40.
export RSU_VT_RECOVER = 60 40
# Revision A's layout and the top's hold ECO, never revision B's variants.
export RSU_VT_RECOVER_VARIANTS = base eco
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/vt_recover.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_report.tcl

# HOLD ECO
# Flat timing read the scan input's hold path into u_reader 6 ps worse than the top alone did.
export ECO_HOLD_MARGIN = 12
# Flat timing missed hold at FF by 2.3 ps on sc_ready into a port register, the slices' registers
# drawing the unit's mean arrival, and with it the port budgets' reference, earlier than the top
# alone has it (release 1.7's first layout; the grade's since r18). The hold ECO also mends the
# inputs' hold from that reference.
export ECO_FLAT_REFERENCE = 1

# REVISION B
# The signed-key change's long new net to the digit group missed slew at its far stage by 18 ps
# (release 1.7's first layout) and gets middle stages.
export RSU_ECO_MIDDLE_STAGES = 1

export DESIGN_NAME = rsu_slice
export DESIGN_NICKNAME = rsu_slice
export PLATFORM = asap7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RSU_ROOT := $(abspath $(FLOW_DIR)/..)

# LIBRARIES
# Synthesis maps with RVT first, so RVT gives the taps, ties and fillers.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEF)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)
# The typical corner serves only the slice's timing view for the sign-off.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIB)
export GDS_ALLOW_EMPTY = fake.*

# NETLIST AND CONSTRAINTS
export SDC_FILE ?= $(RSU_ROOT)/constraints/rsu_slice.sdc

# FLOORPLAN
export RSU_UTILIZATION = 0.52
export RSU_ASPECT = 1.55
export RSU_CORE_MARGIN = 0.54
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/floorplan_slice.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export REMOVE_ABC_BUFFERS = 1

# MACROS
# Rows stop this far from every macro, and the same halo is the keep-out for placement.
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export RSU_MACRO_HALO = 2
# The flow's macro step puts soft blockages of this halo round macros that the script placed.
export MACRO_PLACE_HALO = $(RSU_MACRO_HALO) $(RSU_MACRO_HALO)
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macros_slice.tcl

# TAPS AND POWER
export TAPCELL_TCL = $(FLOW_DIR)/scripts/taps.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn_slice.tcl

# PINS
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/pins_slice.tcl

# ROUTING LAYERS
# The limits let a slice route to M6 only, so the top can cross it on M7.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.65
export RSU_SCAN_CHAINS = 6
export RSU_SCAN_MAX_LENGTH = 500
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export RSU_SPARE_SHARE = 0.02
# Routed cell area over the placed logic, from the last full layout (1874.4 over 1747.3 um2).
export RSU_SPARE_GROWTH = 1.07
export RSU_SPARE_REACH = 25
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/spares.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/spares_cover.tcl
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# Timing is repaired in POST_CTS_TCL, after the constraints are read again with the tree built.
# SDC_FILE is gone by then, so the path goes under a name of its own.
export RSU_SDC = $(RSU_ROOT)/constraints/rsu_slice.sdc
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Hold inside the slice reads a few ps worse in flat timing at the top than alone.
export HOLD_SLACK_MARGIN = 10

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

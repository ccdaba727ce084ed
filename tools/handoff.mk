HANDOFF_DIR = $(RSU_BUILD)/handoff
HANDOFF_CORNERS = slow typical fast
HANDOFF_THREADS ?= 4

# LAYOUTS
SLICE_HANDOFF_RESULTS = $(call pnr_results,rsu_slice)
HANDOFF_A_DEF ?= $(RSU_BUILD)/rsu_top/final/rsu_top.def
HANDOFF_A_GDS ?= $(RSU_BUILD)/rsu_top/final/rsu_top.gds
HANDOFF_A_NETLIST ?= $(call pnr_work,rsu_top)/results/asap7/rsu_top/eco/6_final.v
HANDOFF_B_DEF ?= $(RSU_BUILD)/rsu_top_b/final/rsu_top_b.def
HANDOFF_B_GDS ?= $(RSU_BUILD)/rsu_top_b/final/rsu_top_b.gds
HANDOFF_B_NETLIST ?= $(call pnr_work,rsu_top)/results/asap7/rsu_top/revb/6_final.v
HANDOFF_HOLE_DEF ?= $(RSU_BUILD)/rsu_top_hole/final/rsu_top_hole.def
HANDOFF_HOLE_GDS ?= $(RSU_BUILD)/rsu_top_hole/final/rsu_top_hole.gds
HANDOFF_HOLE_NETLIST ?= $(call pnr_work,rsu_top)/results/asap7/rsu_top/hole/6_final.v
HANDOFF_KEYS_DEF ?= $(RSU_BUILD)/rsu_top_keys/final/rsu_top_keys.def
HANDOFF_KEYS_GDS ?= $(RSU_BUILD)/rsu_top_keys/final/rsu_top_keys.gds
HANDOFF_KEYS_NETLIST ?= $(call pnr_work,rsu_top)/results/asap7/rsu_top/keys/6_final.v

.PHONY: handoff-a handoff-b handoff-hole handoff-keys handoff-slice handoff-top-a

# Every input is looked for first, so that a level that is not built stops with its name.
# $(1) target, $(2) files.
define handoff_need
	@for file in $(2); do \
	  test -f $$file || { echo "$(1): $$file is missing; it is made by the layout (make layout) or the revision B ECO"; exit 1; }; \
	done
endef

# SLICE
# The layout already writes the slice's abstract and one Liberty view a corner, each in a session
# of its own from the constraints without driving cells, so those are copied.
SLICE_HANDOFF_FILES = $(SLICE_HANDOFF_RESULTS)/rsu_slice.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(SLICE_HANDOFF_RESULTS)/rsu_slice_$(corner).lib) \
  $(call pnr_final,rsu_slice)/rsu_slice.gds $(SLICE_HANDOFF_RESULTS)/6_final.v

handoff-slice:
	$(call handoff_need,$@,$(SLICE_HANDOFF_FILES))
	rm -rf $(HANDOFF_DIR)/rsu_slice
	mkdir -p $(HANDOFF_DIR)/rsu_slice
	cp $(filter-out %/6_final.v,$(SLICE_HANDOFF_FILES)) $(HANDOFF_DIR)/rsu_slice/
	cp $(SLICE_HANDOFF_RESULTS)/6_final.v $(HANDOFF_DIR)/rsu_slice/rsu_slice.v

# TOP
# One session a corner writes that corner's SPEF and Liberty view (the slow one also the LEF),
# then one session a mode writes its SDC. Logs go to the top's flow under a variant of their own.
# The SDC sessions run in openroad. In shift mode laypnr took as the reference a register behind
# the output clock gate, which OpenSTA leaves unclocked while scan_en is held at 1 on the gate, and
# OpenSTA then found 289 more unconstrained endpoints than with the project's constraints.
# openroad chooses with OpenSTA, as sign-off does.
# $(1) level, $(2) DEF, $(3) GDS, $(4) netlist.
handoff_session = $(call pnr_flow,rsu_top,$(RSU_TOP_NETLIST)) FLOW_VARIANT=handoff_$(1) run \
  NUM_CORES=$(HANDOFF_THREADS) HANDOFF_LEVEL=$(1) HANDOFF_DEF=$(2) HANDOFF_OUT=$(HANDOFF_DIR)/$(1) TYPICAL_LIB_FILES='$(RSU_TOP_TYPICAL_LIBS)'

define handoff_top
	$(call handoff_need,$@,$(2) $(3) $(4) $(SLICE_HANDOFF_FILES))
	@test -n '$(HANDOFF_MODES)' || { echo "$@: no modes found for the constraints"; exit 1; }
	rm -rf $(HANDOFF_DIR)/$(1) $(RSU_BUILD)/$(1)/handoff
	mkdir -p $(HANDOFF_DIR)/$(1) $(RSU_BUILD)/$(1)/handoff
	cp $(3) $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(4) $(HANDOFF_DIR)/$(1)/$(1).v
	sed '/^[[:space:]]*set_driving_cell/d' $(PNR_ROOT)/constraints/rsu_top.sdc > $(RSU_BUILD)/$(1)/handoff/views.sdc
	@for corner in $(HANDOFF_CORNERS); do \
	  log=$(RSU_BUILD)/$(1)/handoff/$$corner.log; echo "$@: $(1) at the $$corner corner, $$log"; \
	  $(call handoff_session,$(1),$(2)) RUN_SCRIPT=$(PNR_ROOT)/flow/scripts/handoff_corner.tcl CORNERS=$$corner \
	    HANDOFF_VIEW_SDC=$(RSU_BUILD)/$(1)/handoff/views.sdc RUN_LOG_NAME_STEM=handoff_$$corner \
	    > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done
	@for mode in $(HANDOFF_MODES); do \
	  log=$(RSU_BUILD)/$(1)/handoff/$$mode.log; echo "$@: $(1) constraints of mode $$mode, $$log"; \
	  $(call handoff_session,$(1),$(2)) OPENROAD_EXE=$(OPENROAD) RUN_SCRIPT=$(PNR_ROOT)/flow/scripts/handoff_mode.tcl CORNERS='slow fast' \
	    HANDOFF_MODE=$$mode HANDOFF_SDC=$(PNR_ROOT)/constraints/rsu_top.sdc RUN_LOG_NAME_STEM=handoff_$$mode \
	    > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done
	@cd $(HANDOFF_DIR)/$(1) && for file in $(1).lef $(1).v $(1).gds \
	  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
	  $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc); do \
	  test -s $$file || { echo "$@: $$file was not written"; exit 1; }; \
	done
endef

handoff-top-a:
	$(call handoff_top,rsu_top,$(HANDOFF_A_DEF),$(HANDOFF_A_GDS),$(HANDOFF_A_NETLIST))

handoff-a: handoff-slice handoff-top-a

handoff-b:
	$(call handoff_top,rsu_top_b,$(HANDOFF_B_DEF),$(HANDOFF_B_GDS),$(HANDOFF_B_NETLIST))

handoff-hole:
	$(call handoff_top,rsu_top_hole,$(HANDOFF_HOLE_DEF),$(HANDOFF_HOLE_GDS),$(HANDOFF_HOLE_NETLIST))

handoff-keys:
	$(call handoff_top,rsu_top_keys,$(HANDOFF_KEYS_DEF),$(HANDOFF_KEYS_GDS),$(HANDOFF_KEYS_NETLIST))

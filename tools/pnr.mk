PNR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= $(shell command -v laypnr)
OPENROAD ?= $(shell command -v openroad)
PNR_CORES ?= 8
RSU_BUILD ?= $(PNR_ROOT)/build

RSU_SLICE_NETLIST ?= $(RSU_BUILD)/rsu_slice/synth/rsu_slice.v
RSU_TOP_NETLIST ?= $(RSU_BUILD)/rsu_top/synth/rsu_top.v

# The platform overwrites DONT_USE_CELLS, so it is given on the command line. Scan flops are
# allowed here, because the flow swaps them in and repair may size them.
PNR_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFHQx4* DFFLQ* DFFASRHQN*

# The tree builder spends skew on timing unless -max_skew bounds it, and sign-off's port-skew limit,
# from the port registers' mean arrival, is 5% of the period (47.15 ps at 1.06 GHz, 44.65 ps on
# the grade).
PNR_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 20

# laypnr's hold repair pads ends that already meet the margin unless told otherwise. On the routed
# top that padding took 591 buffers for 27 ends under the margin; kept to those ends it took 11.
PNR_ECO_HOLD_ARGS = -hold_missed_only

pnr_work = $(RSU_BUILD)/$(1)/flow
pnr_results = $(call pnr_work,$(1))/results/asap7/$(1)/base

# ORFS would rebuild every stage when the netlist is newer than its own copy, so the copies are
# made here and ORFS takes them as up to date (-o).
pnr_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PNR_ROOT)/flow/$(1)$(RSU_SUFFIX)/config.mk \
  WORK_HOME=$(call pnr_work,$(1)) \
  FLOW_VARIANT=base \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(PNR_CORES) \
  SYNTH_NETLIST_FILES=$(2) \
  DONT_USE_CELLS='$(PNR_DONT_USE)' \
  CTS_ARGS='$(PNR_CTS_ARGS)' \
  -o $(call pnr_results,$(1))/1_2_yosys.v \
  -o $(call pnr_results,$(1))/1_2_yosys.sdc

.PHONY: pnr-slice pnr-slice-ci pnr-slice-views pnr-top pnr-clean
.PHONY: pnr-slice-cts pnr-slice-grt pnr-slice-route pnr-slice-final
.PHONY: pnr-top-cts pnr-top-grt pnr-top-route pnr-top-final

# NETLIST AND CONSTRAINTS
# A copy is replaced only when its content differs, so that a newer date alone restarts nothing.
define pnr_inputs
$(call pnr_results,$(1))/1_2_yosys.v: $(2)
	mkdir -p $$(@D)
	cmp -s $$< $$@ || cp $$< $$@

$(call pnr_results,$(1))/1_2_yosys.sdc: $(3)
	mkdir -p $$(@D)
	cmp -s $$< $$@ || cp $$< $$@
endef
# SETTINGS
# The stamp holds the tool's version, the settings given here, and the hash of the level's
# config.mk and of the hook scripts that it names, with the two that these source. It is rewritten only when that changes, so that
# a fresh checkout rebuilds nothing on dates alone and a changed setting starts the level again
# from placement.
define pnr_settings
$(call pnr_work,$(1))/settings.sha256: pnr-always
	@mkdir -p $$(@D)
	@cd $(PNR_ROOT) && { $(LAYPNR) -version 2>/dev/null | head -1; \
	  echo "dont use: $(PNR_DONT_USE)"; echo "clock tree: $(PNR_CTS_ARGS)"; echo "core period: $(RSU_CORE_PERIOD_PS)"; \
	  sha256sum $(sort flow/$(1)/config.mk flow/$(1)$(RSU_SUFFIX)/config.mk) \
	    $$$$(cat $(sort flow/$(1)/config.mk flow/$(1)$(RSU_SUFFIX)/config.mk) | grep -o 'scripts/[A-Za-z0-9_]*\.tcl' | sort -u | sed 's|^|flow/|') \
	    flow/scripts/spare_cells.tcl flow/scripts/place_report.tcl flow/scripts/landing_pins.tcl; \
	  } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): layout settings changed"; fi
endef
$(eval $(call pnr_settings,rsu_slice))
$(eval $(call pnr_settings,rsu_top))
.PHONY: pnr-always
pnr-always:

$(eval $(call pnr_inputs,rsu_slice,$(RSU_SLICE_NETLIST),$(PNR_ROOT)/constraints/rsu_slice.sdc))
$(eval $(call pnr_inputs,rsu_top,$(RSU_TOP_NETLIST),$(PNR_ROOT)/constraints/rsu_top.sdc))

# SLICE
pnr-slice: $(call pnr_results,rsu_slice)/3_place.odb
	$(call pnr_picture,rsu_slice,$(RSU_SLICE_NETLIST))
	$(call pnr_flow,rsu_slice,$(RSU_SLICE_NETLIST)) run RUN_SCRIPT=$(PNR_ROOT)/scripts/check_floorplan.tcl \
	  CHECK_STAGE=3_place RUN_LOG_NAME_STEM=check_floorplan

$(call pnr_results,rsu_slice)/3_place.odb: $(call pnr_results,rsu_slice)/1_2_yosys.v \
    $(call pnr_results,rsu_slice)/1_2_yosys.sdc $(call pnr_work,rsu_slice)/settings.sha256
	rm -f $(call pnr_results,rsu_slice)/1_synth.* $(call pnr_results,rsu_slice)/[2-6]_*
	$(call pnr_flow,rsu_slice,$(RSU_SLICE_NETLIST)) place

pnr-slice-ci: $(call pnr_results,rsu_slice)/1_2_yosys.v $(call pnr_results,rsu_slice)/1_2_yosys.sdc
	$(call pnr_flow,rsu_slice,$(RSU_SLICE_NETLIST)) $(call pnr_results,rsu_slice)/3_3_place_gp.odb
	$(call pnr_flow,rsu_slice,$(RSU_SLICE_NETLIST)) run RUN_SCRIPT=$(PNR_ROOT)/scripts/check_floorplan.tcl \
	  CHECK_STAGE=3_3_place_gp RUN_LOG_NAME_STEM=check_floorplan_ci

# SLICE CLOCK TREE, ROUTING AND FINISH
# The flow redoes a stage only when its input database is newer, so after a change to a stage's
# hooks its results (4_* for the tree, 5_* for routing) are removed first.
pnr_final = $(RSU_BUILD)/$(1)/final

pnr-slice-cts: $(call pnr_results,rsu_slice)/3_place.odb
	$(call pnr_flow,rsu_slice,$(RSU_SLICE_NETLIST)) cts

pnr-slice-grt: $(call pnr_results,rsu_slice)/3_place.odb
	$(call pnr_flow,rsu_slice,$(RSU_SLICE_NETLIST)) grt

pnr-slice-route: $(call pnr_results,rsu_slice)/3_place.odb
	$(call pnr_flow,rsu_slice,$(RSU_SLICE_NETLIST)) route

pnr-slice-final: $(call pnr_results,rsu_slice)/3_place.odb
	$(call pnr_flow,rsu_slice,$(RSU_SLICE_NETLIST)) finish
	$(call pnr_export,rsu_slice,$(RSU_SLICE_NETLIST))

# The DEF is written from the final database, and the GDS is the flow's merge of it. The DEF
# replaces the exported one only when its content differs, and the GDS, which carries the date of
# its merge, only with it, so that the views, the top and the sign-off's judgment of the level are
# made again only for a changed layout.
define pnr_export
	mkdir -p $(call pnr_final,$(1))
	$(call pnr_flow,$(1),$(2)) run RUN_SCRIPT=$(PNR_ROOT)/flow/scripts/export.tcl \
	  RUN_LOG_NAME_STEM=export EXPORT_DEF=$(call pnr_final,$(1))/$(1).def.new
	if cmp -s $(call pnr_final,$(1))/$(1).def.new $(call pnr_final,$(1))/$(1).def \
	    && test -f $(call pnr_final,$(1))/$(1).gds; then \
	  rm $(call pnr_final,$(1))/$(1).def.new; \
	else \
	  mv $(call pnr_final,$(1))/$(1).def.new $(call pnr_final,$(1))/$(1).def; \
	  cp $(call pnr_results,$(1))/6_final.gds $(call pnr_final,$(1))/$(1).gds; \
	fi
endef

$(call pnr_final,rsu_slice)/rsu_slice.def:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) pnr-slice-final

# SLICE VIEWS
# Each corner's view is written in a session of its own from the routed slice, so that the fast
# view does not take the slow clock-to-output.
SLICE_VIEWS = $(addprefix $(call pnr_results,rsu_slice)/rsu_slice,.lef _slow.lib _fast.lib)
SLICE_TYPICAL_VIEW = $(call pnr_results,rsu_slice)/rsu_slice_typical.lib
pnr-slice-views: $(SLICE_VIEWS) $(SLICE_TYPICAL_VIEW)

$(SLICE_VIEWS) &: $(call pnr_final,rsu_slice)/rsu_slice.def
	$(call pnr_flow,rsu_slice,$(RSU_SLICE_NETLIST)) run RUN_SCRIPT=$(PNR_ROOT)/flow/scripts/views.tcl \
	  CORNERS=slow RUN_LOG_NAME_STEM=views_slow
	$(call pnr_flow,rsu_slice,$(RSU_SLICE_NETLIST)) run RUN_SCRIPT=$(PNR_ROOT)/flow/scripts/views.tcl \
	  CORNERS=fast RUN_LOG_NAME_STEM=views_fast

# The top's flow times the slice at the slow and fast corners only, and the sign-off adds the
# typical one.
$(SLICE_TYPICAL_VIEW): $(call pnr_final,rsu_slice)/rsu_slice.def
	$(call pnr_flow,rsu_slice,$(RSU_SLICE_NETLIST)) run RUN_SCRIPT=$(PNR_ROOT)/flow/scripts/views.tcl \
	  CORNERS=typical RUN_LOG_NAME_STEM=views_typical

# TOP
# The flow does not see the slice's views change, so the top starts again from its netlist
# whenever they do.
pnr-top: $(call pnr_results,rsu_top)/3_place.odb
	$(call pnr_picture,rsu_top,$(RSU_TOP_NETLIST))
	$(call pnr_flow,rsu_top,$(RSU_TOP_NETLIST)) run RUN_SCRIPT=$(PNR_ROOT)/scripts/check_floorplan.tcl \
	  CHECK_STAGE=3_place RUN_LOG_NAME_STEM=check_floorplan

$(call pnr_results,rsu_top)/3_place.odb: $(SLICE_VIEWS) $(call pnr_results,rsu_top)/1_2_yosys.v \
    $(call pnr_results,rsu_top)/1_2_yosys.sdc $(call pnr_work,rsu_top)/settings.sha256
	rm -f $(call pnr_results,rsu_top)/1_synth.* $(call pnr_results,rsu_top)/[2-6]_*
	$(call pnr_flow,rsu_top,$(RSU_TOP_NETLIST)) place

pnr-top-cts: $(call pnr_results,rsu_top)/3_place.odb
	$(call pnr_flow,rsu_top,$(RSU_TOP_NETLIST)) cts

pnr-top-grt: $(call pnr_results,rsu_top)/3_place.odb
	$(call pnr_flow,rsu_top,$(RSU_TOP_NETLIST)) grt

pnr-top-route: $(call pnr_results,rsu_top)/3_place.odb
	$(call pnr_flow,rsu_top,$(RSU_TOP_NETLIST)) route

pnr-top-final: $(call pnr_results,rsu_top)/3_place.odb
	$(call pnr_flow,rsu_top,$(RSU_TOP_NETLIST)) finish
	$(call pnr_export,rsu_top,$(RSU_TOP_NETLIST))

# SLICE CLOCK ARRIVAL
# The mean latency of the slice's registers, a corner a session, for the top's hold ECO.
SLICE_CLOCK = $(addprefix $(call pnr_results,rsu_slice)/rsu_slice_clock_,slow.txt fast.txt)
$(SLICE_CLOCK) &: $(call pnr_final,rsu_slice)/rsu_slice.def $(PNR_ROOT)/flow/scripts/slice_clock.tcl
	$(call pnr_flow,rsu_slice,$(RSU_SLICE_NETLIST)) run RUN_SCRIPT=$(PNR_ROOT)/flow/scripts/slice_clock.tcl \
	  CORNERS=slow RUN_LOG_NAME_STEM=slice_clock_slow
	$(call pnr_flow,rsu_slice,$(RSU_SLICE_NETLIST)) run RUN_SCRIPT=$(PNR_ROOT)/flow/scripts/slice_clock.tcl \
	  CORNERS=fast RUN_LOG_NAME_STEM=slice_clock_fast

# TOP HOLD ECO
# The routed top is mended on its database as a variant of its own, and its final report, GDS and
# exports are made from that. The exports then replace those of the base layout.
pnr_eco_results = $(call pnr_work,rsu_top)/results/asap7/rsu_top/eco
.PHONY: pnr-top-eco
pnr-top-eco: $(call pnr_results,rsu_top)/6_final.odb $(SLICE_CLOCK)
	rm -rf $(pnr_eco_results) $(call pnr_work,rsu_top)/logs/asap7/rsu_top/eco $(call pnr_work,rsu_top)/reports/asap7/rsu_top/eco
	mkdir -p $(pnr_eco_results) $(call pnr_work,rsu_top)/logs/asap7/rsu_top/eco $(call pnr_work,rsu_top)/reports/asap7/rsu_top/eco
	cp $(call pnr_results,rsu_top)/1_2_yosys.* $(pnr_eco_results)/
	$(call pnr_flow,rsu_top,$(RSU_TOP_NETLIST)) FLOW_VARIANT=eco run RUN_SCRIPT=$(PNR_ROOT)/flow/scripts/eco_hold.tcl \
	  RUN_LOG_NAME_STEM=eco_hold ECO_SOURCE=$(call pnr_results,rsu_top) ECO_HOLD_ARGS='$(PNR_ECO_HOLD_ARGS)' \
	  ECO_SLICE_CLOCK='$(SLICE_CLOCK)'
	$(call pnr_flow,rsu_top,$(RSU_TOP_NETLIST)) FLOW_VARIANT=eco do-6_report do-gds
	mkdir -p $(call pnr_final,rsu_top)
	$(call pnr_flow,rsu_top,$(RSU_TOP_NETLIST)) FLOW_VARIANT=eco run RUN_SCRIPT=$(PNR_ROOT)/flow/scripts/export.tcl \
	  RUN_LOG_NAME_STEM=export EXPORT_DEF=$(call pnr_final,rsu_top)/rsu_top.def
	cp $(pnr_eco_results)/6_final.gds $(call pnr_final,rsu_top)/rsu_top.gds

# REVISION B
# One pass of a variant's change scripts from revision A's final top after its hold ECO.
# $(1) variant, $(2) changes, $(3) level name, $(4) the file of spares to avoid.
pnr_revision_pass = rm -rf $(call pnr_work,rsu_top)/results/asap7/rsu_top/$(1) $(call pnr_work,rsu_top)/logs/asap7/rsu_top/$(1) \
    $(call pnr_work,rsu_top)/reports/asap7/rsu_top/$(1) && \
  mkdir -p $(call pnr_work,rsu_top)/results/asap7/rsu_top/$(1) $(call pnr_work,rsu_top)/logs/asap7/rsu_top/$(1) \
    $(call pnr_work,rsu_top)/reports/asap7/rsu_top/$(1) && \
  cp $(call pnr_results,rsu_top)/1_2_yosys.* $(call pnr_work,rsu_top)/results/asap7/rsu_top/$(1)/ && \
  $(call pnr_flow,rsu_top,$(RSU_TOP_NETLIST)) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(PNR_ROOT)/flow/scripts/eco_revision_b.tcl \
    RUN_LOG_NAME_STEM=eco_revision_b ECO_SOURCE=$(pnr_eco_results) ECO_CHANGES='$(2)' ECO_DIR=$(PNR_ROOT)/eco \
    ECO_PATCH_DIR=$(PNR_ROOT)/build/eco ECO_RECORD_DIR=$(RSU_BUILD)/$(3)/eco ECO_AVOID='$(4)'

# Each variant runs the change scripts of eco/ in order, with the patches synthesized from the
# spare masters. Up to two more passes avoid the spares and pins whose landings the passes before
# found clashing.
# $(1) variant, $(2) changes, $(3) level name of the result.
define pnr_revision
.PHONY: pnr-$(1)
pnr-$(1): $(foreach change,$(2),$(PNR_ROOT)/build/eco/$(change)/$(change)_patch.v)
	test -f $(pnr_eco_results)/6_final.odb
	rm -f $(RSU_BUILD)/$(3)/eco/clashing_spares.txt $(RSU_BUILD)/$(3)/eco_avoid.txt
	mkdir -p $(RSU_BUILD)/$(3) && touch $(RSU_BUILD)/$(3)/eco_avoid.txt
	$(call pnr_revision_pass,$(1),$(2),$(3),)
	for pass in 2 3; do \
	  test -s $(RSU_BUILD)/$(3)/eco/clashing_spares.txt || break; \
	  cat $(RSU_BUILD)/$(3)/eco/clashing_spares.txt >> $(RSU_BUILD)/$(3)/eco_avoid.txt && \
	  $(call pnr_revision_pass,$(1),$(2),$(3),$(RSU_BUILD)/$(3)/eco_avoid.txt) || exit 1; \
	done
	$(call pnr_flow,rsu_top,$(RSU_TOP_NETLIST)) FLOW_VARIANT=$(1) do-6_report do-gds
	mkdir -p $(call pnr_final,$(3))
	$(call pnr_flow,rsu_top,$(RSU_TOP_NETLIST)) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(PNR_ROOT)/flow/scripts/export.tcl \
	  RUN_LOG_NAME_STEM=export EXPORT_DEF=$(call pnr_final,$(3))/$(3).def
	cp $(call pnr_work,rsu_top)/results/asap7/rsu_top/$(1)/6_final.gds $(call pnr_final,$(3))/$(3).gds
endef

$(eval $(call pnr_revision,revb,signed_keys scatter_hole,rsu_top_b))
$(eval $(call pnr_revision,hole,scatter_hole,rsu_top_hole))
$(eval $(call pnr_revision,keys,signed_keys,rsu_top_keys))

# PICTURES
# laypnr draws nothing, so openroad draws the placed DEF.
pnr_picture = QT_QPA_PLATFORM=offscreen $(call pnr_flow,$(1),$(2)) run \
  OPENROAD_EXE=$(OPENROAD) RUN_SCRIPT=$(PNR_ROOT)/flow/scripts/picture.tcl \
  RUN_LOG_NAME_STEM=picture PICTURE=$(RSU_BUILD)/$(1)/$(1)_placed.png

# The routed pictures show every routing layer of the final DEF, the top's after its ECO.
.PHONY: pnr-pictures
pnr-pictures: $(call pnr_final,rsu_slice)/rsu_slice.def
	$(call pnr_picture,rsu_slice,$(RSU_SLICE_NETLIST)) PICTURE_STAGE=6_final RUN_LOG_NAME_STEM=picture_routed \
	  PICTURE_LAYERS='M2 M3 M4 M5 M6' PICTURE=$(RSU_BUILD)/rsu_slice/rsu_slice_routed.png
	$(call pnr_picture,rsu_top,$(RSU_TOP_NETLIST)) FLOW_VARIANT=eco PICTURE_STAGE=6_final RUN_LOG_NAME_STEM=picture_routed \
	  PICTURE_LAYERS='M2 M3 M4 M5 M6 M7' PICTURE=$(RSU_BUILD)/rsu_top/rsu_top_routed.png

pnr-clean:
	rm -rf $(call pnr_work,rsu_slice) $(call pnr_work,rsu_top)

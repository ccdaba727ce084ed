SYNTH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
GATESYN ?= gatesyn
EQCHECK ?= eqcheck
PYTHON ?= python3
RSU_BUILD ?= $(SYNTH_ROOT)/build
SYNTH_THREADS ?= 4
export SYNTH_THREADS

# Timing views of the slice for the top, once the layout has written them; without them the
# slice is a black box whose pins synthesis times by a guess.
SYNTH_TOP_VIEWS ?=

# RTL LISTS
# The design files name the RTL. Until they exist every file in rtl/ is read, which is
# harmless because synthesis keeps only what the top instantiates.
synth_sources = $(if $(wildcard $(SYNTH_ROOT)/$(1)),$(shell cd $(SYNTH_ROOT) && $(PYTHON) -c \
  'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith(("sim/", "tb/"))))' $(1)),$(patsubst $(SYNTH_ROOT)/%,%,$(sort $(wildcard $(SYNTH_ROOT)/rtl/*.sv))))

# A level whose SYNTH_PERIOD_<level> is set is synthesized at that core period in ps, whatever the
# grade's; the layout still closes it at the grade's.
SYNTH_PERIOD_rsu_slice ?=
synth_period = $(or $(SYNTH_PERIOD_$(1)),$(RSU_CORE_PERIOD_PS))

# LEVELS
# $(1) level, $(2) design file, $(3) black boxes, $(4) their views, $(5) top module and $(6) its
# constraints where they are not the level's. The stamp holds the hash of every input and is
# rewritten only when that changes, so a touch alone rebuilds nothing.
define synth_level
$(1)_SYNTH_DIR := $(RSU_BUILD)/$(1)/synth
$(1)_SOURCES := $$(call synth_sources,$(2))
$(1)_TOP := $(if $(5),$(5),$(1))
$(1)_SDC := $(if $(6),$(6),constraints/$(1).sdc)

$$($(1)_SYNTH_DIR)/inputs.sha256: synth-always
	@mkdir -p $$(@D)
	@cd $(SYNTH_ROOT) && { $(GATESYN) --version; echo "black boxes: $(3)"; echo "core period: $(call synth_period,$(1))"; echo "views: $(4)"; \
	  sha256sum $$($(1)_SOURCES) $$($(1)_SDC) tools/synth.tcl /opt/signoff/sdc.tcl $(4); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): synthesis inputs changed"; fi

$$($(1)_SYNTH_DIR)/$(1).v: $$($(1)_SYNTH_DIR)/inputs.sha256
	printf '%s\n' $$($(1)_SOURCES) > $$(@D)/sources.f
	cd $(SYNTH_ROOT) && RSU_CORE_PERIOD_PS='$(call synth_period,$(1))' SYNTH_MACRO_LIBS='$(4)' $(GATESYN) tools/synth.tcl $$($(1)_TOP) $$(@D) $$($(1)_SDC) $$(@D)/sources.f $(3) \
	  > $$(@D)/synth.log 2>&1 || { rm -f $$@; tail -20 $$(@D)/synth.log; exit 1; }
	@test "$$($(1)_TOP)" = "$(1)" || mv $$(@D)/$$($(1)_TOP).v $$@
	ln -sf $(1).v $$(@D)/synth.v
	@grep -h 'FLOW-04[0-6]' $$(@D)/synth.log || true
endef

$(eval $(call synth_level,rsu_slice,designs/rsu_slice.json,,))
$(eval $(call synth_level,rsu_top,design.json,rsu_slice,$(SYNTH_TOP_VIEWS)))
$(eval $(call synth_level,rsu_top_b,designs/rsu_top_b.json,rsu_slice,$(SYNTH_TOP_VIEWS),rsu_top,constraints/rsu_top.sdc))
$(eval $(call synth_level,rsu_top_hole,designs/rsu_top_hole.json,rsu_slice,$(SYNTH_TOP_VIEWS),rsu_top,constraints/rsu_top.sdc))
$(eval $(call synth_level,rsu_top_keys,designs/rsu_top_keys.json,rsu_slice,$(SYNTH_TOP_VIEWS),rsu_top,constraints/rsu_top.sdc))

.PHONY: synth-always synth-slice synth-top synth-b equiv-slice equiv-slice-placed equiv-mutant

synth-always:

synth-slice: $(rsu_slice_SYNTH_DIR)/rsu_slice.v
	@cat $(rsu_slice_SYNTH_DIR)/counts.txt

synth-top: $(rsu_top_SYNTH_DIR)/rsu_top.v
	@cat $(rsu_top_SYNTH_DIR)/counts.txt

# Revision B and each change alone, from the patched copies of the RTL.
synth-b: rtl-b
	$(MAKE) --no-print-directory $(rsu_top_b_SYNTH_DIR)/rsu_top_b.v $(rsu_top_hole_SYNTH_DIR)/rsu_top_hole.v \
	  $(rsu_top_keys_SYNTH_DIR)/rsu_top_keys.v

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs in in/. Scan outputs come off both sides, and scan_en is held at 0.
# $(1) netlist.
define eqcheck_run
	@set -e; \
	build=$$(realpath $(RSU_BUILD)); test -n "$$build"; \
	synth=$(rsu_slice_SYNTH_DIR); work=$$build/rsu_slice/synth/eqcheck; \
	rm -rf $$work; mkdir -p $$work/in; \
	cd $(SYNTH_ROOT); \
	$(GATESYN) ref --top rsu_slice $$(sed 's/^/--lib /' $$synth/libraries.txt) --remove-port scan_out \
	  --findings $$work/in/ref.findings -o $$work/in/ref.v $$(cat $$synth/sources.f) > $$work/ref.log 2>&1; \
	$(PYTHON) tools/eqcheck/remove_ports.py $(1) $$work/in/net.v rsu_slice scan_out; \
	cp -r $$synth/stages $$work/in/stages; \
	sed -e "s|@LIBRARIES@|$$(sed "s/.*/'&'/" $$synth/libraries.txt | paste -sd, -)|" \
	  -e 's|@THREADS@|$(SYNTH_THREADS)|' tools/eqcheck/rsu_slice.yaml > $$work/job.yaml; \
	echo "eqcheck: $(1) against the RTL in $$work"; \
	cd $$work; status=0; $(EQCHECK) --config job.yaml > run.log 2>&1 || status=$$?; \
	grep -h 'Verdict\|Found difference\|suspect' run.log || true; exit $$status
endef

EQ_NETLIST ?= $(rsu_slice_SYNTH_DIR)/rsu_slice.v

equiv-slice: $(rsu_slice_SYNTH_DIR)/rsu_slice.v
	$(call eqcheck_run,$(EQ_NETLIST))

# The placed layout comes as DEF and is written out as a netlist by the open tools. Scan flops,
# spares and taps need nothing more in the job.
OPENROAD ?= openroad
EQ_DEF ?= $(RSU_BUILD)/rsu_slice/flow/results/asap7/rsu_slice/base/3_place.def
EQ_PLACED_NETLIST = $(rsu_slice_SYNTH_DIR)/placed/rsu_slice.v

equiv-slice-placed: $(rsu_slice_SYNTH_DIR)/rsu_slice.v
	mkdir -p $(dir $(EQ_PLACED_NETLIST))
	EQ_DEF=$(EQ_DEF) EQ_PLACED_NETLIST=$(EQ_PLACED_NETLIST) $(OPENROAD) -no_init -exit \
	  $(SYNTH_ROOT)/tools/eqcheck/def_to_verilog.tcl > $(dir $(EQ_PLACED_NETLIST))/def_to_verilog.log 2>&1
	$(call eqcheck_run,$(EQ_PLACED_NETLIST))

# REVISION B PATCHES
# Each patch module is synthesized from the spare masters alone, which gives the cells that its
# ECO script takes from the spare groups.
ECO_PATCHES = scatter_hole signed_keys

.PHONY: eco-count
eco-count: $(foreach patch,$(ECO_PATCHES),$(SYNTH_ROOT)/build/eco/$(patch)/$(patch)_patch.v)
	@for patch in $(ECO_PATCHES); do echo "$$patch:"; sed 's/^/  /' $(SYNTH_ROOT)/build/eco/$$patch/counts.txt; done

define eco_patch
$(SYNTH_ROOT)/build/eco/$(1)/inputs.sha256: synth-always
	@mkdir -p $$(@D)
	@cd $(SYNTH_ROOT) && { $(GATESYN) --version; sha256sum eco/$(1)_patch.sv $(wildcard $(SYNTH_ROOT)/eco/$(1)_patch.sdc) tools/eco_patch.tcl; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(SYNTH_ROOT)/build/eco/$(1)/$(1)_patch.v: $(SYNTH_ROOT)/build/eco/$(1)/inputs.sha256
	cd $(SYNTH_ROOT) && $(GATESYN) tools/eco_patch.tcl $(1)_patch $$(@D) eco/$(1)_patch.sv > $$(@D)/synth.log 2>&1 \
	  || { tail -20 $$(@D)/synth.log; exit 1; }
endef

$(foreach patch,$(ECO_PATCHES),$(eval $(call eco_patch,$(patch))))

# MUTANTS
# A mutant of the sign-off draw (tests/cases/mutant_NAME.sed) is written into a copy of its level's
# RTL, synthesized, and checked against the unchanged RTL register by register, with the slice's
# job. The sequencer has no scan ports, and the slice's constraints give it its clock.
MUTANT ?= slice_91
MUTANT_LEVEL ?= rsu_slice
mutant_sources_rsu_slice = $(shell cat $(rsu_slice_SYNTH_DIR)/sources.f 2>/dev/null)
mutant_sources_rsu_sequencer = rtl/rsu_sequencer.sv
mutant_scan_rsu_slice = scan_out

equiv-mutant: $(rsu_slice_SYNTH_DIR)/rsu_slice.v
	@set -e; \
	build=$$(realpath $(RSU_BUILD)); test -n "$$build"; \
	work=$$build/proofs/eqcheck_$(MUTANT); rm -rf $$work; mkdir -p $$work/rtl $$work/synth $$work/check/in; \
	cd $(SYNTH_ROOT); \
	for file in $(mutant_sources_$(MUTANT_LEVEL)); do \
	  sed -f tests/cases/mutant_$(MUTANT).sed $$file > $$work/$$file; \
	  echo $$work/$$file >> $$work/synth/sources.f; \
	done; \
	if diff -q -r rtl $$work/rtl | grep -q differ; then :; else echo "equiv-mutant: $(MUTANT) changed nothing"; exit 1; fi; \
	$(GATESYN) tools/synth.tcl $(MUTANT_LEVEL) $$work/synth constraints/rsu_slice.sdc $$work/synth/sources.f \
	  > $$work/synth/synth.log 2>&1; \
	$(GATESYN) ref --top $(MUTANT_LEVEL) $$(sed 's/^/--lib /' $$work/synth/libraries.txt) \
	  $(addprefix --remove-port ,$(mutant_scan_$(MUTANT_LEVEL))) --findings $$work/check/in/ref.findings \
	  -o $$work/check/in/ref.v $(mutant_sources_$(MUTANT_LEVEL)) > $$work/check/ref.log 2>&1; \
	if [ -n "$(mutant_scan_$(MUTANT_LEVEL))" ]; then \
	  $(PYTHON) tools/eqcheck/remove_ports.py $$work/synth/$(MUTANT_LEVEL).v $$work/check/in/net.v $(MUTANT_LEVEL) \
	    $(mutant_scan_$(MUTANT_LEVEL)); \
	else cp $$work/synth/$(MUTANT_LEVEL).v $$work/check/in/net.v; fi; \
	cp -r $$work/synth/stages $$work/check/in/stages; \
	sed -e "s|@LIBRARIES@|$$(sed "s/.*/'&'/" $$work/synth/libraries.txt | paste -sd, -)|" \
	  -e 's|@THREADS@|$(SYNTH_THREADS)|' -e "s|'rsu_slice'|'$(MUTANT_LEVEL)'|" \
	  $(if $(mutant_scan_$(MUTANT_LEVEL)),,-e '/^constants:/d') tools/eqcheck/rsu_slice.yaml > $$work/check/job.yaml; \
	echo "eqcheck: mutant $(MUTANT) of $(MUTANT_LEVEL) against the RTL in $$work/check"; \
	cd $$work/check; status=0; $(EQCHECK) --config job.yaml > run.log 2>&1 || status=$$?; \
	grep -h 'Verdict\|Found difference\|suspect\|points that differ' run.log || true; exit $$status

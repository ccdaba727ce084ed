FLOW_HOME ?= /opt/orfs/flow
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4

include tools/synth.mk
include tools/pnr.mk
include tools/poppy.mk
include scripts/checks.mk

.PHONY: all views rtl-b lock bench bench-slice early early-slice early-top eqcheck-ci place-ci ci clean
.PHONY: layout signoff signoff-slice signoff-top release layout-b signoff-b signoff-hole checks-b

all: pnr-top

# VIEWS
# Sign-off takes the SRAM's timing view without its internal power tables.
SRAM_VIEW = build/views/fakeregfile_64x64.lib

views: $(SRAM_VIEW)

$(SRAM_VIEW): scripts/sram_view.tcl
	mkdir -p $(@D)
	tclsh scripts/sram_view.tcl $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib $@

# REVISION B
# rtl/ stays revision A. Each change is a patch in eco/ applied to a copy, in order; the hole
# alone is the variant shipped if the signed-key change is not approved. Files are replaced
# only when their content changes, so a new checkout rebuilds nothing downstream.
REV_B_RTL = build/rev_b/rtl
REV_HOLE_RTL = build/rev_hole/rtl

define apply_patches
	@rm -rf $(1).new && mkdir -p $(1).new $(1) && cp rtl/*.sv $(1).new/
	@for patch in $(2); do patch -s -d $(1).new -p1 < $$patch || exit 1; done
	@for file in $(1).new/*.sv; do cmp -s $$file $(1)/$$(basename $$file) || cp $$file $(1)/; done
	@rm -rf $(1).new
endef

rtl-b:
	$(call apply_patches,$(REV_B_RTL),eco/signed_keys.patch eco/scatter_hole.patch)
	$(call apply_patches,$(REV_HOLE_RTL),eco/scatter_hole.patch)

# FUNCTION
lock:
	$(SIGNOFF) lock

bench: $(SRAM_VIEW)
	$(SIGNOFF) run signoff/rsu_top.toml --only lock,design,bench,mutants --out build/signoff/ci_top -j $(SIGNOFF_JOBS)

bench-slice: $(SRAM_VIEW)
	$(SIGNOFF) run signoff/rsu_slice.toml --only lock,design --out build/signoff/ci_slice -j $(SIGNOFF_JOBS)

# SLICE THROUGH GLOBAL PLACEMENT
SLICE_RESULTS = $(call pnr_results,rsu_slice)
SLICE_GP_DEF = $(SLICE_RESULTS)/3_3_place_gp.def

place-ci: pnr-slice-ci
	$(call pnr_flow,rsu_slice,$(RSU_SLICE_NETLIST)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_def.tcl \
	  DEF_STAGE=3_3_place_gp RUN_LOG_NAME_STEM=write_def_gp

eqcheck-ci: place-ci
	$(MAKE) --no-print-directory eqcheck-slice-placed EQ_DEF=$(SLICE_GP_DEF)

# EARLY SIGN-OFF
early: early-slice early-top

early-slice: place-ci $(SRAM_VIEW)
	$(SIGNOFF) run signoff/rsu_slice.toml --early $(SLICE_GP_DEF) --out build/signoff/early_slice -j $(SIGNOFF_JOBS)

early-top: synth-top $(SRAM_VIEW)
	$(SIGNOFF) run signoff/rsu_top.toml --early build/rsu_top/synth/rsu_top.v --out build/signoff/early_top -j $(SIGNOFF_JOBS)

# CONTINUOUS INTEGRATION
ci: bench bench-slice synth-slice place-ci eqcheck-ci early

# LAYOUT AND SIGN-OFF
# Both levels from synthesis to GDS, the top's hold ECO, the pictures, the whole sign-off of each
# level (the top's reads the slice's verdict) and the project's own checks.
layout: pnr-slice pnr-slice-final pnr-slice-views pnr-top pnr-top-final pnr-top-eco pnr-pictures

signoff-slice: $(SRAM_VIEW)
	$(SIGNOFF) run signoff/rsu_slice.toml --out build/signoff/rsu_slice -j $(SIGNOFF_JOBS)

signoff-top: $(SRAM_VIEW)
	$(SIGNOFF) run signoff/rsu_top.toml --out build/signoff/rsu_top -j $(SIGNOFF_JOBS)

signoff: signoff-slice
	$(MAKE) --no-print-directory signoff-top

# REVISION B SIGN-OFF
# The slices are revision A's. Revision B's top has its own sign-off and checks; the hole alone,
# the fallback, is held to equivalence and the frozen comparison.
layout-b: rtl-b synth-b
	$(MAKE) --no-print-directory pnr-revb pnr-hole

signoff-b: $(SRAM_VIEW)
	$(SIGNOFF) run signoff/rsu_top_b.toml --out build/signoff/rsu_top_b -j $(SIGNOFF_JOBS)

signoff-hole: $(SRAM_VIEW)
	$(SIGNOFF) run signoff/rsu_top_hole.toml --only lock,equiv,frozen --out build/signoff/rsu_top_hole -j $(SIGNOFF_JOBS)

checks-b:
	$(MAKE) --no-print-directory checks TOP_DEF=$(CURDIR)/build/rsu_top_b/final/rsu_top_b.def \
	  CHECKS_OUT=$(CURDIR)/build/checks_b TOP_SIGNOFF=rsu_top_b TARGET_LARGE_GROUPS= \
	  FOUR_STATE_RTL=$(CURDIR)/$(REV_B_RTL)

release: layout
	$(MAKE) --no-print-directory signoff
	$(MAKE) --no-print-directory checks

clean:
	rm -rf build/*

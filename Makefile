FLOW_HOME ?= /opt/orfs/flow
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4

# GRADES
# Release 1.0 is built in build/ at 1.06 GHz. The 1.12 GHz grade (RSU_GRADE=fast) is the same RTL
# built in build/fast, with the constraints' period set to 893 ps, the flow settings of
# flow/LEVEL_fast and the sign-off configurations signoff/LEVEL_fast.toml.
RSU_GRADE ?=
ifeq ($(RSU_GRADE),fast)
export RSU_CORE_PERIOD_PS := 893
export RSU_BUILD := $(CURDIR)/build/fast
RSU_SUFFIX := _fast
# The slice is synthesized at 943 ps, so that its cells fill release 1.0's outline at 52%. At 893 ps
# synthesis gave 3.2% more cell area, which at 52% would have made the die 4,842 um2.
SYNTH_PERIOD_rsu_slice := 943
else ifeq ($(RSU_GRADE),)
export RSU_BUILD := $(CURDIR)/build
RSU_SUFFIX :=
else
$(error there is no grade $(RSU_GRADE))
endif

include tools/synth.mk
include tools/pnr.mk
include tools/simulation.mk
include tools/handoff.mk
include scripts/checks.mk

.PHONY: all views rtl-b lock bench bench-slice bench-b bench-hole early early-slice early-top equiv-ci place-ci ci clean
.PHONY: layout signoff signoff-slice signoff-top release layout-b signoff-b signoff-hole signoff-keys
.PHONY: checks-b checks-hole checks-keys frozen-m1 frozen-m1-fail-once

all: pnr-top

# VIEWS
# Sign-off takes the SRAM's timing view without its internal power tables.
SRAM_VIEW = build/views/fakeregfile_64x64.lib

views: $(SRAM_VIEW)

$(SRAM_VIEW): scripts/sram_view.tcl
	mkdir -p $(@D)
	tclsh scripts/sram_view.tcl $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib $@

# REVISION B
# rtl/ stays revision A. Each change is a patch in eco/ applied to a copy, in order. Each change
# alone is a variant that may ship: the hole alone if the signed-key change is not approved, the
# signed-key change alone if the hole is not. Files are replaced only when their content changes,
# so a new checkout rebuilds nothing downstream.
REV_B_RTL = build/rev_b/rtl
REV_HOLE_RTL = build/rev_hole/rtl
REV_KEYS_RTL = build/rev_keys/rtl

define apply_patches
	@rm -rf $(1).new && mkdir -p $(1).new $(1) && cp rtl/*.sv $(1).new/
	@for patch in $(2); do patch -s -d $(1).new -p1 < $$patch || exit 1; done
	@for file in $(1).new/*.sv; do cmp -s $$file $(1)/$$(basename $$file) || cp $$file $(1)/; done
	@rm -rf $(1).new
endef

rtl-b:
	$(call apply_patches,$(REV_B_RTL),eco/signed_keys.patch eco/scatter_hole.patch)
	$(call apply_patches,$(REV_HOLE_RTL),eco/scatter_hole.patch)
	$(call apply_patches,$(REV_KEYS_RTL),eco/signed_keys.patch)

# FUNCTION
lock:
	$(SIGNOFF) lock

bench: $(SRAM_VIEW)
	$(SIGNOFF) run signoff/rsu_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top -j $(SIGNOFF_JOBS)

# The slice's own bench is an extra bench, which sign-off runs only within coverage and mutants.
bench-slice: $(SRAM_VIEW)
	$(SIGNOFF) run signoff/rsu_slice.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_slice -j $(SIGNOFF_JOBS)

bench-b: rtl-b $(SRAM_VIEW)
	$(SIGNOFF) run signoff/rsu_top_b.toml --only lock,design,bench --out build/signoff/ci_top_b -j $(SIGNOFF_JOBS)

bench-hole: rtl-b $(SRAM_VIEW)
	$(SIGNOFF) run signoff/rsu_top_hole.toml --only lock,design,bench --out build/signoff/ci_top_hole -j $(SIGNOFF_JOBS)

# SLICE THROUGH GLOBAL PLACEMENT
SLICE_RESULTS = $(call pnr_results,rsu_slice)
SLICE_GP_DEF = $(SLICE_RESULTS)/3_3_place_gp.def

place-ci: pnr-slice-ci
	$(call pnr_flow,rsu_slice,$(RSU_SLICE_NETLIST)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_def.tcl \
	  DEF_STAGE=3_3_place_gp RUN_LOG_NAME_STEM=write_def_gp

equiv-ci: place-ci
	$(MAKE) --no-print-directory equiv-slice-placed EQ_DEF=$(SLICE_GP_DEF)

# EARLY SIGN-OFF
early: early-slice early-top

early-slice: place-ci $(SRAM_VIEW)
	$(SIGNOFF) run signoff/rsu_slice.toml --early $(SLICE_GP_DEF) --out build/signoff/early_slice -j $(SIGNOFF_JOBS)

early-top: synth-top $(SRAM_VIEW)
	$(SIGNOFF) run signoff/rsu_top.toml --early build/rsu_top/synth/rsu_top.v --out build/signoff/early_top -j $(SIGNOFF_JOBS)

# CONTINUOUS INTEGRATION
ci: bench bench-slice bench-b bench-hole keys-mode-fail-once keys-mutants keys-mutants-fail-once synth-slice place-ci equiv-ci early

# LAYOUT AND SIGN-OFF
# Both levels from synthesis to GDS, the top's hold ECO, the pictures, revision B's ECOs, the whole
# sign-off of each level and of each revision B variant (the tops read the slice's verdict) and the
# project's own checks. Every
# step runs even when one before it fails, and make signoff fails if any did. SIGNOFF_FLAGS takes
# --record or --release.
SIGNOFF_FLAGS ?=
layout: pnr-slice pnr-slice-final pnr-slice-views pnr-top pnr-top-final pnr-top-eco pnr-pictures

signoff-slice: $(SRAM_VIEW)
	$(SIGNOFF) run signoff/rsu_slice$(RSU_SUFFIX).toml --out $(RSU_BUILD)/signoff/rsu_slice -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top: $(SRAM_VIEW)
	$(SIGNOFF) run signoff/rsu_top$(RSU_SUFFIX).toml --out $(RSU_BUILD)/signoff/rsu_top -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff: layout
	$(MAKE) --no-print-directory layout-b
	@status=0; \
	$(MAKE) --no-print-directory signoff-slice || { echo "signoff: signoff-slice failed"; status=1; }; \
	$(MAKE) --no-print-directory -k -j 4 signoff-top signoff-b signoff-hole signoff-keys || { echo "signoff: a top's sign-off failed"; status=1; }; \
	$(MAKE) --no-print-directory -k -j 4 checks checks-b checks-hole checks-keys || { echo "signoff: the checks failed"; status=1; }; \
	exit $$status

# REVISION B SIGN-OFF
# The slices are revision A's. Revision B's top and each change alone have their own sign-off and
# checks. The grade lays out revision B and the hole alone, and holds the hole to equivalence and
# the frozen comparison.
REVISION_B_LAYOUTS = pnr-revb pnr-hole $(if $(RSU_SUFFIX),,pnr-keys)
layout-b: rtl-b synth-b
	$(MAKE) --no-print-directory $(REVISION_B_LAYOUTS)

signoff-b: $(SRAM_VIEW)
	$(SIGNOFF) run signoff/rsu_top_b.toml --out $(RSU_BUILD)/signoff/rsu_top_b -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-hole: $(SRAM_VIEW)
	$(SIGNOFF) run signoff/rsu_top_hole.toml --out $(RSU_BUILD)/signoff/rsu_top_hole -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-keys: $(SRAM_VIEW)
	$(SIGNOFF) run signoff/rsu_top_keys.toml --out $(RSU_BUILD)/signoff/rsu_top_keys -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

checks-b: frozen-m1
	$(MAKE) --no-print-directory checks TOP_DEF=$(RSU_BUILD)/rsu_top_b/final/rsu_top_b.def \
	  CHECKS_OUT=$(RSU_BUILD)/checks_b TOP_SIGNOFF=rsu_top_b TARGET_LARGE_GROUPS= \
	  FOUR_STATE_RTL=$(CURDIR)/$(REV_B_RTL)

# Each change alone takes the checks of the layout and of its RTL; the mutant proofs are of
# revision A's RTL and run with make checks. frozen-m1 holds their M1 and V1.
VARIANT_CHECKS = flat-timing scan-flush four-state target-checks drop-split
checks-hole:
	$(MAKE) --no-print-directory -k $(VARIANT_CHECKS) TOP_DEF=$(RSU_BUILD)/rsu_top_hole/final/rsu_top_hole.def \
	  CHECKS_OUT=$(RSU_BUILD)/checks_hole TOP_SIGNOFF=rsu_top_hole TARGET_LARGE_GROUPS= \
	  FOUR_STATE_RTL=$(CURDIR)/$(REV_HOLE_RTL)

checks-keys:
	$(MAKE) --no-print-directory -k $(VARIANT_CHECKS) TOP_DEF=$(RSU_BUILD)/rsu_top_keys/final/rsu_top_keys.def \
	  CHECKS_OUT=$(RSU_BUILD)/checks_keys TOP_SIGNOFF=rsu_top_keys TARGET_LARGE_GROUPS= \
	  FOUR_STATE_RTL=$(CURDIR)/$(REV_KEYS_RTL)

# M1 AND V1 OF REVISION B
# Sign-off's frozen comparison holds M1 with the VIA12 cuts on it; this check holds the two masks
# directly: no M1 wire changed and no V1 cut came, went or moved. make via12-causes sorts any cut
# that differs by the pin it lands on and that pin's nets before and after.
M1_LEFS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
FROZEN_M1_LEVELS = rsu_top_b rsu_top_hole $(if $(RSU_SUFFIX),,rsu_top_keys)
.PHONY: via12-causes
frozen-m1:
	@status=0; for level in $(FROZEN_M1_LEVELS); do \
	  echo "frozen-m1: $$level"; \
	  python3 scripts/frozen_m1.py $(RSU_BUILD)/rsu_top/final/rsu_top.def $(RSU_BUILD)/$$level/final/$$level.def $(M1_LEFS) \
	    || status=1; \
	done; exit $$status

via12-causes:
	@status=0; for level in $(FROZEN_M1_LEVELS); do \
	  echo "via12-causes: $$level"; \
	  python3 scripts/via12_causes.py $(RSU_BUILD)/rsu_top/final/rsu_top.def $(RSU_BUILD)/$$level/final/$$level.def $(M1_LEFS) \
	    || status=1; \
	done; exit $$status

frozen-m1-fail-once:
	mkdir -p build/f4/bad
	sed -f tests/cases/m1_wire_added.sed build/rsu_top_b/final/rsu_top_b.def > build/f4/bad/m1_wire_added.def
	@! cmp -s build/rsu_top_b/final/rsu_top_b.def build/f4/bad/m1_wire_added.def || { echo "frozen-m1-fail-once: the case changed nothing"; exit 1; }
	@if python3 scripts/frozen_m1.py build/rsu_top/final/rsu_top.def build/f4/bad/m1_wire_added.def $(M1_LEFS); then \
	  echo "frozen-m1-fail-once: an added M1 wire passed"; exit 1; fi
	@echo "frozen-m1-fail-once: the added M1 wire was rejected"
	sed -f tests/cases/via12_moved.sed build/rsu_top_b/final/rsu_top_b.def > build/f4/bad/via12_moved.def
	@! cmp -s build/rsu_top_b/final/rsu_top_b.def build/f4/bad/via12_moved.def || { echo "frozen-m1-fail-once: the via case changed nothing"; exit 1; }
	@if python3 scripts/frozen_m1.py build/rsu_top/final/rsu_top.def build/f4/bad/via12_moved.def $(M1_LEFS); then \
	  echo "frozen-m1-fail-once: a moved VIA12 passed"; exit 1; fi
	@echo "frozen-m1-fail-once: the moved VIA12 was rejected"
	@if python3 scripts/via12_causes.py --require-none build/rsu_top/final/rsu_top.def build/f4/bad/via12_moved.def $(M1_LEFS); then \
	  echo "frozen-m1-fail-once: via12_causes passed a moved VIA12"; exit 1; fi
	@echo "frozen-m1-fail-once: via12_causes rejected the moved VIA12"

# THE BENCH'S KEYS MODE
# +rev=keys runs test=signed and test=registers on the signed-key change's RTL, where both must
# pass, and on revision A's RTL, where CONTROL.SIGNED is reserved and both must fail: the mode is
# seen to fail on a bad input. A run that ends without the bench's own verdict fails the check.
KEYS_MODE_OUT = build/checks/keys_mode
KEYS_MODE_TESTS = signed:11 registers:8
.PHONY: keys-mode-fail-once
keys-mode-fail-once: rtl-b
	@test -n '$(call bench_sim,x,y)' || { echo "keys-mode-fail-once: the simulator's make include from tools/ is not read"; exit 1; }
	@rm -rf $(KEYS_MODE_OUT) && mkdir -p $(KEYS_MODE_OUT)
	@for rev in keys a; do \
	  python3 -c "import json; d = json.load(open('designs/rsu_top_keys.json')); print('\n'.join(d['files'] + d['bench']['files']))" \
	    | sed "$$( [ $$rev = a ] && echo 's|^$(REV_KEYS_RTL)/|rtl/|;' )s|^|$(CURDIR)/|" > $(KEYS_MODE_OUT)/$$rev.f || exit 1; \
	  echo $(CURDIR)/sim/fakeregfile_64x64.sv >> $(KEYS_MODE_OUT)/$$rev.f; \
	  echo $(CURDIR)/sim/ICGx1_ASAP7_75t_R.sv >> $(KEYS_MODE_OUT)/$$rev.f; \
	done; \
	! grep -q '$(REV_KEYS_RTL)' $(KEYS_MODE_OUT)/a.f || { echo "keys-mode-fail-once: revision A's file list names the change's RTL"; exit 1; }; \
	grep -q '$(REV_KEYS_RTL)' $(KEYS_MODE_OUT)/keys.f || { echo "keys-mode-fail-once: the change's file list does not name its RTL"; exit 1; }; \
	status=0; \
	for entry in $(KEYS_MODE_TESTS); do \
	  test=$${entry%%:*}; seed=$${entry##*:}; \
	  for rev in keys a; do \
	    log=$(KEYS_MODE_OUT)/$$rev.$$test.log; \
	    ( cd $(KEYS_MODE_OUT) && $(call bench_sim,$(CURDIR)/$(KEYS_MODE_OUT)/$$rev.f,rsu_tb,+rev=keys +test=$$test +seed=$$seed +period_ns=0.943) ) > $$log 2>&1; \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1); \
	    case $$rev:$$verdict in \
	      "keys:BENCH PASS") echo "keys-mode-fail-once: test=$$test passes on the signed-key change's RTL" ;; \
	      "a:BENCH FAIL") echo "keys-mode-fail-once: test=$$test fails on revision A's RTL: $$(grep -m1 'BENCH ERROR' $$log)" ;; \
	      *) echo "keys-mode-fail-once: test=$$test on $$rev's RTL ended as '$$verdict' (log $$log)"; status=1 ;; \
	    esac; \
	  done; \
	done; exit $$status

# MUTANTS OF THE SIGNED-KEY LOGIC
# Sign-off's mutant draw of the signed-key change alone has none in the lines that the change
# adds. Each case in tests/cases/keys_*.sed changes one of those lines of a copy of the change's
# RTL (its first line names the file); every run of the variant's bench, as
# designs/rsu_top_keys.json lists them, runs on the copy, and at least one must fail. The runs must
# all pass on the unchanged RTL first, and a case that changes nothing fails the check.
KEYS_MUTANTS_OUT = build/checks/keys_mutants
KEYS_MUTANT_CASES = $(sort $(wildcard tests/cases/keys_*.sed))
keys_bench_run = ( cd $(KEYS_MUTANTS_OUT) && $(call bench_sim,$(1),rsu_tb,$(2) +period_ns=0.943) ) > $(3) 2>&1; \
  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $(3) | tail -1)
.PHONY: keys-mutants
keys-mutants: rtl-b
	@test -n '$(call bench_sim,x,y)' || { echo "keys-mutants: the simulator's make include from tools/ is not read"; exit 1; }
	@test -n '$(KEYS_MUTANT_CASES)' || { echo "keys-mutants: no case in tests/cases"; exit 1; }
	@rm -rf $(KEYS_MUTANTS_OUT) && mkdir -p $(KEYS_MUTANTS_OUT)
	@python3 -c "import json; print('\n'.join(json.load(open('designs/rsu_top_keys.json'))['bench']['plusargs']))" \
	  > $(KEYS_MUTANTS_OUT)/runs.txt
	@test $$(wc -l < $(KEYS_MUTANTS_OUT)/runs.txt) -ge 12 || { echo "keys-mutants: the design file lists fewer than 12 runs"; exit 1; }
	@status=0; \
	for case in base $(KEYS_MUTANT_CASES); do \
	  name=$$(basename $$case .sed); dir=$(CURDIR)/$(KEYS_MUTANTS_OUT)/$$name; \
	  mkdir -p $$dir/rtl && cp $(REV_KEYS_RTL)/*.sv $$dir/rtl/; \
	  if [ $$case != base ]; then \
	    file=$$(sed -n '1s/^# \([a-z_]*\.sv\):.*/\1/p' $$case); \
	    [ -n "$$file" ] && [ -f $$dir/rtl/$$file ] || { echo "keys-mutants: $$name names no file of the RTL"; status=1; continue; }; \
	    sed -f $$case $(REV_KEYS_RTL)/$$file > $$dir/rtl/$$file; \
	    ! cmp -s $(REV_KEYS_RTL)/$$file $$dir/rtl/$$file || { echo "keys-mutants: $$name changed nothing"; status=1; continue; }; \
	  fi; \
	  python3 -c "import json; d = json.load(open('designs/rsu_top_keys.json')); print('\n'.join(d['files'] + d['bench']['files']))" \
	    | sed "s|^$(REV_KEYS_RTL)/|$$dir/rtl/|; t; s|^|$(CURDIR)/|" > $$dir/files.f; \
	  echo $(CURDIR)/sim/fakeregfile_64x64.sv >> $$dir/files.f; \
	  echo $(CURDIR)/sim/ICGx1_ASAP7_75t_R.sv >> $$dir/files.f; \
	  failed=; index=0; \
	  while read -r args; do \
	    index=$$((index + 1)); log=$$dir/run$$index.log; \
	    $(call keys_bench_run,$$dir/files.f,$$args,$$log); \
	    case $$verdict in \
	      "BENCH PASS") ;; \
	      "BENCH FAIL") failed="$$failed [$$args]" ;; \
	      *) echo "keys-mutants: $$name, run [$$args] ended without the bench's verdict (log $$log)"; status=1 ;; \
	    esac; \
	  done < $(KEYS_MUTANTS_OUT)/runs.txt; \
	  if [ $$case = base ]; then \
	    if [ -n "$$failed" ]; then echo "keys-mutants: the unchanged RTL failed$$failed"; status=1; \
	    else echo "keys-mutants: the unchanged RTL passes all $$index runs"; fi; \
	  elif [ -n "$$failed" ]; then echo "keys-mutants: $$name caught by$$failed"; \
	  else echo "keys-mutants: $$name SURVIVED all $$index runs"; status=1; fi; \
	done; exit $$status

# keys-mutants must fail on a case that no run can see.
.PHONY: keys-mutants-fail-once
keys-mutants-fail-once:
	@mkdir -p build/checks
	@if $(MAKE) --no-print-directory keys-mutants KEYS_MUTANT_CASES=tests/cases/survivor_segment_reset.sed \
	  KEYS_MUTANTS_OUT=build/checks/keys_mutants_bad > build/checks/keys_mutants_bad.log 2>&1; then \
	  echo "keys-mutants-fail-once: a case that changes no output passed"; cat build/checks/keys_mutants_bad.log; exit 1; fi
	@grep -q 'survivor_segment_reset SURVIVED' build/checks/keys_mutants_bad.log || \
	  { echo "keys-mutants-fail-once: the check failed, but not on the survivor"; cat build/checks/keys_mutants_bad.log; exit 1; }
	@echo "keys-mutants-fail-once: the case that changes no output was reported as a survivor"

# The release bars on every level, after make signoff.
RELEASE_LEVELS = rsu_slice rsu_top rsu_top_b rsu_top_hole rsu_top_keys
release: $(foreach level,$(RELEASE_LEVELS),release-$(level))

release-%: $(SRAM_VIEW)
	$(SIGNOFF) run signoff/$*.toml --release --out $(RSU_BUILD)/signoff/release_$* -j $(SIGNOFF_JOBS)

# 1.12 GHZ GRADE
# make signoff-fast builds both levels of the grade from synthesis to GDS, signs them off and runs
# the project's checks on them. It then lays out revision B and the hole alone on the grade's
# routed top, signs off revision B in full and holds the hole to equivalence and the frozen
# comparison. make release-fast runs the grade's release bars and make handoff-fast writes the views
# of the grade's slice and of its revision A and revision B tops to build/fast/handoff.
.PHONY: signoff-fast release-fast handoff-fast grade-signoff grade-b
signoff-fast:
	$(MAKE) --no-print-directory RSU_GRADE=fast grade-signoff

# Revision B's layout runs first, and alone: under -j the flow would write its report and merge
# its GDS side by side, and the merge would start before the report has written the DEF. The
# checks go on past a failing one, so that the grade's flat timing does not stop its targets,
# scan flush and four-state check.
grade-signoff: layout
	$(MAKE) --no-print-directory layout-b
	@status=0; \
	$(MAKE) --no-print-directory signoff-slice || { echo "signoff-fast: signoff-slice failed"; status=1; }; \
	$(MAKE) --no-print-directory -k -j 2 signoff-top grade-b || { echo "signoff-fast: the top or revision B failed"; status=1; }; \
	$(MAKE) --no-print-directory -k checks || { echo "signoff-fast: the checks failed"; status=1; }; \
	exit $$status

grade-b: $(SRAM_VIEW)
	@status=0; \
	$(SIGNOFF) run signoff/rsu_top_b$(RSU_SUFFIX).toml --out $(RSU_BUILD)/signoff/rsu_top_b -j $(SIGNOFF_JOBS) \
	  $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/rsu_top_hole$(RSU_SUFFIX).toml --only lock,equiv,frozen --out $(RSU_BUILD)/signoff/rsu_top_hole \
	  -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory frozen-m1 || status=1; \
	exit $$status

release-fast:
	$(MAKE) --no-print-directory -k RSU_GRADE=fast RELEASE_LEVELS="rsu_slice_fast rsu_top_fast rsu_top_b_fast" release

handoff-fast:
	$(MAKE) --no-print-directory RSU_GRADE=fast handoff-a handoff-b

# HAND-OFF
# build/handoff holds the views of the slice, of revision A's top, of revision B's top and of the
# top with each change alone, and the spare-cell map. Revision B's parts need the layouts of its
# ECOs.
.PHONY: handoff spare-map spare-map-fail-once
handoff: handoff-a handoff-b handoff-hole handoff-keys spare-map

# The constraints are written once for each sign-off mode. The top's flow has no typical corner,
# so its libraries are named here for the typical views.
HANDOFF_MODES = $(shell $(PYTHON) -c 'import tomllib; print(" ".join(mode["name"] for mode in tomllib.load(open("signoff/rsu_top.grade.toml", "rb"))["mode"]))')
RSU_TOP_TYPICAL_LIBS = $$(TC_NLDM_LIB_FILES) $$(SRAM_LIB) $(SLICE_RESULTS)/rsu_slice_typical.lib

# SPARE-CELL MAP
# Each level's groups, places and cells, the cells in use, and for revision B the change that
# uses each, from the lists that its ECO scripts write.
SPARE_MAP_DIR ?= build/spare_map
SPARE_MAP ?= build/handoff/spare_map.txt
SPARE_DEF_rsu_slice ?= build/rsu_slice/final/rsu_slice.def
SPARE_DEF_rsu_top ?= build/rsu_top/final/rsu_top.def
SPARE_DEF_rsu_top_b ?= build/rsu_top_b/final/rsu_top_b.def
SPARE_ECO_rsu_top_b ?= build/rsu_top_b/eco
SPARE_DEF_rsu_top_hole ?= build/rsu_top_hole/final/rsu_top_hole.def
SPARE_ECO_rsu_top_hole ?= build/rsu_top_hole/eco
SPARE_DEF_rsu_top_keys ?= build/rsu_top_keys/final/rsu_top_keys.def
SPARE_ECO_rsu_top_keys ?= build/rsu_top_keys/eco
SPARE_LEVELS = rsu_slice rsu_top rsu_top_b rsu_top_hole rsu_top_keys

spare-map:
	rm -rf $(SPARE_MAP_DIR)
	mkdir -p $(SPARE_MAP_DIR) $(dir $(SPARE_MAP))
	@status=0; \
	for level in $(SPARE_LEVELS); do \
	  case $$level in \
	    rsu_slice) def=$(SPARE_DEF_rsu_slice); eco= ;; \
	    rsu_top) def=$(SPARE_DEF_rsu_top); eco= ;; \
	    rsu_top_b) def=$(SPARE_DEF_rsu_top_b); eco=$(SPARE_ECO_rsu_top_b) ;; \
	    rsu_top_hole) def=$(SPARE_DEF_rsu_top_hole); eco=$(SPARE_ECO_rsu_top_hole) ;; \
	    rsu_top_keys) def=$(SPARE_DEF_rsu_top_keys); eco=$(SPARE_ECO_rsu_top_keys) ;; \
	  esac; \
	  SPARE_LEVEL=$$level SPARE_DEF=$$def SPARE_ECO_DIR=$$eco SPARE_LEFS="$(CHECKS_LEFS) $(SLICE_LEF)" \
	    SPARE_OUT=$(SPARE_MAP_DIR)/$$level.txt $(CHECKS_OPENROAD) scripts/spare_map.tcl \
	    > $(SPARE_MAP_DIR)/$$level.log 2>&1 || status=1; \
	  grep '^spare_map:' $(SPARE_MAP_DIR)/$$level.log || { tail -5 $(SPARE_MAP_DIR)/$$level.log; status=1; }; \
	done; \
	cat $(foreach level,$(SPARE_LEVELS),$(SPARE_MAP_DIR)/$(level).txt) > $(SPARE_MAP) || status=1; \
	exit $$status

# The map must report a spare input that leaves its tie as a use that no change lists.
spare-map-fail-once:
	mkdir -p $(CHECKS_BAD)
	$(call checks_case,$(SPARE_DEF_rsu_top),spare_input_moved)
	@$(call checks_expect_failure,spare map with a spare input off its tie, \
	  $(MAKE) --no-print-directory spare-map SPARE_LEVELS=rsu_top SPARE_DEF_rsu_top=$(CHECKS_BAD)/spare_input_moved.def \
	  SPARE_MAP_DIR=$(CHECKS_BAD)/spare_map SPARE_MAP=$(CHECKS_BAD)/spare_map.txt)
	@grep -q 'FAULT spare_0_nand2x1_0 is used' $(CHECKS_BAD)/spare_map.txt || { echo "spare-map-fail-once: the moved input is not reported"; exit 1; }

clean:
	rm -rf build/*

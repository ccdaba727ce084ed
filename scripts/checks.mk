CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RSU_BUILD ?= $(CHECKS_ROOT)/build
CHECKS_OUT ?= $(RSU_BUILD)/checks
CHECKS_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
CHECKS_OPENROAD ?= openroad -exit -no_init -threads $(CHECKS_THREADS)
CHECKS_STA ?= sta -no_splash -exit -threads $(CHECKS_THREADS)
CHECKS_VERILATOR ?= verilator
CHECKS_YOSYS ?= yosys

.PHONY: flat-timing scan-flush four-state target-checks drop-split mutant-proofs checks checks-fail-once

checks: flat-timing scan-flush four-state target-checks drop-split mutant-proofs

# DROP SPLIT
# The levels' drops add, so their sum is held to the 3% as well as each to its share.
# TOP_SIGNOFF names the top's sign-off run, rsu_top_b for revision B.
TOP_SIGNOFF ?= rsu_top
DROP_SLICE_REPORT ?= $(RSU_BUILD)/signoff/rsu_slice/report.json
DROP_TOP_REPORT ?= $(RSU_BUILD)/signoff/$(TOP_SIGNOFF)/report.json

drop-split:
	tclsh $(CHECKS_ROOT)/scripts/drop_split.tcl $(DROP_SLICE_REPORT) $(DROP_TOP_REPORT)

# KIT
CHECKS_PLATFORM = $(FLOW_HOME)/platforms/asap7
CHECKS_LEFS = $(CHECKS_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(CHECKS_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(CHECKS_PLATFORM)/lef/fakeregfile_64x64.lef
checks_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(CHECKS_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) \
  $(CHECKS_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib
CHECKS_LIBS_slow = $(call checks_libs,SS)
CHECKS_LIBS_fast = $(call checks_libs,FF)

# LAYOUTS
# The routed DEF of a level is taken once it exists, otherwise the placed one. Every check prints
# the DEF it read.
checks_placed = $(RSU_BUILD)/$(1)/flow/results/asap7/$(1)/base
checks_final = $(RSU_BUILD)/$(1)/final
checks_pick = $(if $(wildcard $(1)),$(1),$(2))
SLICE_DEF ?= $(call checks_pick,$(call checks_final,rsu_slice)/rsu_slice.def,$(call checks_placed,rsu_slice)/3_place.def)
TOP_DEF ?= $(call checks_pick,$(call checks_final,rsu_top)/rsu_top.def,$(call checks_placed,rsu_top)/3_place.def)
SLICE_LEF ?= $(call checks_pick,$(call checks_final,rsu_slice)/rsu_slice.lef,$(call checks_placed,rsu_slice)/rsu_slice.lef)
SLICE_LIB ?= $(call checks_pick,$(call checks_final,rsu_slice)/rsu_slice_slow.lib,$(call checks_placed,rsu_slice)/rsu_slice_slow.lib)

# NETLISTS AND ESTIMATED PARASITICS
# Both come from the DEF, so that timing and simulation see the layout's own netlist.
$(CHECKS_OUT)/rsu_slice/netlist.v: $(SLICE_DEF)
	mkdir -p $(@D)
	VIEW_DEF=$< VIEW_LEFS="$(CHECKS_LEFS)" VIEW_LIBS="$(CHECKS_LIBS_slow)" VIEW_NETLIST=$@ \
	  VIEW_SPEF=$(@D)/estimated.spef VIEW_RC=$(CHECKS_PLATFORM)/setRC.tcl \
	  $(CHECKS_OPENROAD) $(CHECKS_ROOT)/scripts/def_views.tcl > $(@D)/def_views.log 2>&1 \
	  || (tail -5 $(@D)/def_views.log; exit 1)

$(CHECKS_OUT)/rsu_top/netlist.v: $(TOP_DEF) $(SLICE_LEF) $(SLICE_LIB)
	mkdir -p $(@D)
	VIEW_DEF=$< VIEW_LEFS="$(CHECKS_LEFS) $(SLICE_LEF)" VIEW_LIBS="$(CHECKS_LIBS_slow) $(SLICE_LIB)" \
	  VIEW_NETLIST=$@ VIEW_SPEF=$(@D)/estimated.spef VIEW_RC=$(CHECKS_PLATFORM)/setRC.tcl \
	  $(CHECKS_OPENROAD) $(CHECKS_ROOT)/scripts/def_views.tcl > $(@D)/def_views.log 2>&1 \
	  || (tail -5 $(@D)/def_views.log; exit 1)

# FLAT TIMING
# Sign-off's extracted SPEF is used where both levels have it for the corner, otherwise the
# estimate from the placement. Clocks are propagated once the top's routed DEF exists.
FLAT_CORNERS ?= slow fast
FLAT_MODES ?= func shift
FLAT_SDC ?= $(CHECKS_ROOT)/constraints/rsu_top.sdc
FLAT_CLOCK_TREE ?= $(if $(wildcard $(call checks_final,rsu_top)/rsu_top.def),1,0)
# Sign-off names its extracted corners by process: SS for slow and FF for fast.
checks_process = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,$(1)))
checks_spef = $(RSU_BUILD)/signoff/$(1)/parasitics/$(call checks_process,$(2)).spef
checks_extracted = $(if $(and $(wildcard $(call checks_spef,rsu_slice,$(1))),$(wildcard $(call checks_spef,$(TOP_SIGNOFF),$(1)))),$(call checks_spef,rsu_slice,$(1)) $(call checks_spef,$(TOP_SIGNOFF),$(1)))

flat-timing: $(CHECKS_OUT)/rsu_slice/netlist.v $(CHECKS_OUT)/rsu_top/netlist.v
	mkdir -p $(CHECKS_OUT)/flat
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	  case $$corner in \
	    slow) libs="$(CHECKS_LIBS_slow)"; extracted="$(call checks_extracted,slow)" ;; \
	    fast) libs="$(CHECKS_LIBS_fast)"; extracted="$(call checks_extracted,fast)" ;; \
	    *) echo "flat-timing: no corner $$corner"; exit 1 ;; \
	  esac; \
	  if [ -n "$$extracted" ]; then \
	    parasitics=extracted; \
	    top_spef=$$(echo $$extracted | cut -d' ' -f2); \
	    slice_spef=$$(echo $$extracted | cut -d' ' -f1); \
	  else \
	    parasitics=estimated; \
	    top_spef=$(CHECKS_OUT)/rsu_top/estimated.spef; \
	    slice_spef=$(CHECKS_OUT)/rsu_slice/estimated.spef; \
	  fi; \
	  for mode in $(FLAT_MODES); do \
	    log=$(CHECKS_OUT)/flat/$${corner}_$${mode}.log; \
	    FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_LIBS="$$libs" FLAT_SDC=$(FLAT_SDC) \
	      FLAT_TOP_NETLIST=$(CHECKS_OUT)/rsu_top/netlist.v FLAT_SLICE_NETLIST=$(CHECKS_OUT)/rsu_slice/netlist.v \
	      FLAT_PARASITICS=$$parasitics FLAT_TOP_SPEF=$$top_spef FLAT_SLICE_SPEF=$$slice_spef \
	      FLAT_CLOCK_TREE=$(FLAT_CLOCK_TREE) \
	      $(CHECKS_STA) $(CHECKS_ROOT)/scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	    grep '^flat_timing:' $$log || { echo "flat-timing: no result in $$log"; status=1; }; \
	  done; \
	done; \
	exit $$status

# SCAN FLUSH
# Cell models are made from the kit's Liberty, with the clock gates modelled by hand.
$(CHECKS_OUT)/cells/cells.v:
	mkdir -p $(@D)
	$(CHECKS_YOSYS) -q -l $(@D)/cells.log \
	  -p "read_liberty -ignore_miss_func -ignore_miss_data_latch $(filter-out %fakeregfile_64x64.lib,$(call checks_libs,TT)); write_verilog -noattr $@"

$(CHECKS_OUT)/rsu_slice/chains.txt: $(SLICE_DEF)
	mkdir -p $(@D)
	CHAIN_DEF=$< CHAIN_LEFS="$(CHECKS_LEFS)" CHAIN_TABLE=$@.part \
	  $(CHECKS_OPENROAD) $(CHECKS_ROOT)/scripts/scan_chains.tcl > $(@D)/scan_chains.log 2>&1; \
	  status=$$?; grep '^scan_chains:' $(@D)/scan_chains.log; [ $$status -eq 0 ] && mv $@.part $@

$(CHECKS_OUT)/rsu_top/chains.txt: $(TOP_DEF) $(SLICE_LEF) $(CHECKS_OUT)/rsu_slice/chains.txt
	mkdir -p $(@D)
	CHAIN_DEF=$< CHAIN_LEFS="$(CHECKS_LEFS) $(SLICE_LEF)" CHAIN_PARTITION_TABLE=$(CHECKS_OUT)/rsu_slice/chains.txt \
	  CHAIN_TABLE=$@.part $(CHECKS_OPENROAD) $(CHECKS_ROOT)/scripts/scan_chains.tcl > $(@D)/scan_chains.log 2>&1; \
	  status=$$?; grep '^scan_chains:' $(@D)/scan_chains.log; [ $$status -eq 0 ] && mv $@.part $@

# One harness per level: $(1) level, $(2) netlists, $(3) defines.
SCAN_FLUSH_SOURCES = $(CHECKS_ROOT)/scripts/scan_clock_gate.sv $(CHECKS_ROOT)/sim/fakeregfile_64x64.sv
define checks_scan_harness
$(CHECKS_OUT)/$(1)/scan_flush/scan_flush: $(CHECKS_OUT)/cells/cells.v $(2) $(SCAN_FLUSH_SOURCES) \
    $(CHECKS_ROOT)/scripts/scan_flush_tb.sv
	rm -rf $$(@D)
	$(CHECKS_VERILATOR) --binary --timing -j $(CHECKS_THREADS) --timescale 1ns/1ps \
	  --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN $(3) \
	  --top-module scan_flush_tb -Mdir $$(@D) -o scan_flush \
	  $(CHECKS_OUT)/cells/cells.v $(SCAN_FLUSH_SOURCES) $(2) $(CHECKS_ROOT)/scripts/scan_flush_tb.sv \
	  > $(CHECKS_OUT)/$(1)/scan_flush.build.log 2>&1 || (tail -20 $(CHECKS_OUT)/$(1)/scan_flush.build.log; exit 1)
endef
$(eval $(call checks_scan_harness,rsu_slice,$(CHECKS_OUT)/rsu_slice/netlist.v,))
$(eval $(call checks_scan_harness,rsu_top,$(CHECKS_OUT)/rsu_slice/netlist.v $(CHECKS_OUT)/rsu_top/netlist.v,-DRSU_TOP))

# Registers start from random values, so only the shifted bits are judged.
checks_scan_run = $(CHECKS_OUT)/$(1)/scan_flush/scan_flush +chains=$(2) +verilator+rand+reset+2 +verilator+seed+7 \
  > $(CHECKS_OUT)/$(1)/scan_flush.log 2>&1; status=$$?; \
  grep '^scan_flush:' $(CHECKS_OUT)/$(1)/scan_flush.log | grep -v 'bits through'; \
  grep -q '^scan_flush: PASS' $(CHECKS_OUT)/$(1)/scan_flush.log && [ $$status -eq 0 ]

SCAN_LEVELS ?= rsu_slice rsu_top
SCAN_TABLE_rsu_slice ?= $(CHECKS_OUT)/rsu_slice/chains.txt
SCAN_TABLE_rsu_top ?= $(CHECKS_OUT)/rsu_top/chains.txt
scan-flush: $(foreach level,$(SCAN_LEVELS),$(CHECKS_OUT)/$(level)/scan_flush/scan_flush $(SCAN_TABLE_$(level)))
	@status=0; \
	$(foreach level,$(SCAN_LEVELS),echo "scan-flush: $(level) from $(if $(filter rsu_top,$(level)),$(TOP_DEF),$(SLICE_DEF))"; \
	  ( $(call checks_scan_run,$(level),$(SCAN_TABLE_$(level))) ) || status=1;) \
	exit $$status

# FOUR-STATE SIMULATION
# The RTL of the top as design.json lists it, with the project's SRAM and clock-gate models.
FOUR_STATE_RTL ?= $(CHECKS_ROOT)/rtl
FOUR_STATE_OUT ?= $(CHECKS_OUT)/four_state
four-state:
	@test -n '$(call four_state_sim,x,y)' || { echo "four-state: the simulator's make include from tools/ is not read"; exit 1; }
	mkdir -p $(FOUR_STATE_OUT)
	python3 -c "import json; print('\n'.join(json.load(open('$(CHECKS_ROOT)/design.json'))['files']))" \
	  | sed 's|^rtl/|$(FOUR_STATE_RTL)/|; t; s|^|$(CHECKS_ROOT)/|' > $(FOUR_STATE_OUT)/files.f
	echo $(CHECKS_ROOT)/sim/fakeregfile_64x64.sv >> $(FOUR_STATE_OUT)/files.f
	echo $(CHECKS_ROOT)/sim/ICGx1_ASAP7_75t_R.sv >> $(FOUR_STATE_OUT)/files.f
	echo $(CHECKS_ROOT)/scripts/four_state_tb.sv >> $(FOUR_STATE_OUT)/files.f
	@cd $(FOUR_STATE_OUT) && $(call four_state_sim,$(FOUR_STATE_OUT)/files.f,four_state_tb) > run.log 2>&1; \
	  status=$$?; grep '^four_state:' run.log; grep -q '^four_state: PASS' run.log && [ $$status -eq 0 ]

# TARGET CHECKS
# The limits of the requirements' targets. Utilization is judged inside the slice outline, from
# the 52% start to the slice's placement density with 5 points of margin.
TARGET_LIMITS = TARGET_UTILIZATION="0.52 0.70" TARGET_CHANNEL_MAX=12 TARGET_SLVT_MAX=0.35 \
  TARGET_SPARE_SHARE=0.02 TARGET_SPARE_TOLERANCE=0.25 TARGET_SPARE_REACH=25
# The revision B groups before their ECO, as the specification's table of spare groups gives them.
TARGET_LARGE_GROUPS ?= output,12,4,28 digit,0,16,0 control,4,0,4
export TARGET_LARGE_GROUPS
checks_targets = $(TARGET_LIMITS) TARGET_DEF=$(1) TARGET_LEFS="$(CHECKS_LEFS) $(2)" TARGET_RESULT=$(3) \
  TARGET_PARTITION_COUNTS=$(4) $(CHECKS_OPENROAD) $(CHECKS_ROOT)/scripts/target_checks.tcl

target-checks:
	mkdir -p $(CHECKS_OUT)/targets
	@rm -f $(CHECKS_OUT)/targets/rsu_slice.txt; status=0; \
	$(call checks_targets,$(SLICE_DEF),,$(CHECKS_OUT)/targets/rsu_slice.txt,) \
	  > $(CHECKS_OUT)/targets/rsu_slice.log 2>&1 || status=1; \
	grep '^target_checks:' $(CHECKS_OUT)/targets/rsu_slice.log || status=1; \
	$(call checks_targets,$(TOP_DEF),$(SLICE_LEF),$(CHECKS_OUT)/targets/rsu_top.txt,$(CHECKS_OUT)/targets/rsu_slice.txt) \
	  > $(CHECKS_OUT)/targets/rsu_top.log 2>&1 || status=1; \
	grep '^target_checks:' $(CHECKS_OUT)/targets/rsu_top.log || status=1; \
	exit $$status

# MUTANT PROOFS
# Sign-off's mutant survivors that no test can reach, each proved to change no output. The proofs
# of 6 and 96 cut a part of the slice out, and slice_order and table_lanes prove that part alone.
# The proof of 110 stops at slice 1's inputs, and last_pass_slice proves the slice under that order.
MUTANT_PROOFS ?= slice_91 slice_92 slice_6 slice_order top_96 table_lanes top_99 top_25 top_110 last_pass_slice

mutant-proofs:
	@status=0; \
	for proof in $(MUTANT_PROOFS); do \
	  tclsh $(CHECKS_ROOT)/scripts/mutant_proof.tcl $$proof $(CHECKS_OUT)/proofs/$$proof || status=1; \
	done; \
	exit $$status

# FAILURES ON BAD INPUTS
# Each check is run once on an input from tests/cases that it must reject. The target fails when
# a check passes there.
CHECKS_BAD = $(CHECKS_ROOT)/build/f4/bad
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(abspath $(firstword $(MAKEFILE_LIST)))
checks_case = CASE_DEF=$(1) CASE_LEFS="$(CHECKS_LEFS) $(SLICE_LEF)" CASE_EDIT=$(CHECKS_ROOT)/tests/cases/$(2).tcl \
  CASE_OUT=$(CHECKS_BAD)/$(2).def $(CHECKS_OPENROAD) $(CHECKS_ROOT)/tests/cases/layout_case.tcl \
  > $(CHECKS_BAD)/$(2).edit.log 2>&1 || (tail -5 $(CHECKS_BAD)/$(2).edit.log; exit 1)
checks_expect_failure = echo "checks-fail-once: $(1)"; \
  if $(2); then echo "checks-fail-once: $(1) passed a bad input"; exit 1; fi

checks-fail-once: $(CHECKS_OUT)/rsu_slice/chains.txt
	rm -rf $(CHECKS_BAD)
	mkdir -p $(CHECKS_BAD)
	@$(call checks_expect_failure,flat timing with a 400 ps setup margin, \
	  $(CHECKS_MAKE) flat-timing FLAT_CORNERS=slow FLAT_MODES=func CHECKS_OUT=$(CHECKS_BAD)/flat \
	  FLAT_SDC=$(CHECKS_ROOT)/tests/cases/flat_timing_margin.sdc)
	$(call checks_case,$(SLICE_DEF),scan_link_cut)
	@$(call checks_expect_failure,scan chain trace with a cut link, \
	  $(CHECKS_MAKE) $(CHECKS_BAD)/scan/rsu_slice/chains.txt CHECKS_OUT=$(CHECKS_BAD)/scan \
	  SLICE_DEF=$(CHECKS_BAD)/scan_link_cut.def)
	@$(call checks_expect_failure,scan flush with a cut link against the good chain table, \
	  $(CHECKS_MAKE) scan-flush CHECKS_OUT=$(CHECKS_BAD)/scan SLICE_DEF=$(CHECKS_BAD)/scan_link_cut.def \
	  SCAN_LEVELS=rsu_slice SCAN_TABLE_rsu_slice=$(CHECKS_OUT)/rsu_slice/chains.txt)
	mkdir -p $(CHECKS_BAD)/rtl
	for file in $(CHECKS_ROOT)/rtl/*.sv; do \
	  sed -f $(CHECKS_ROOT)/tests/cases/lost_reset.sed $$file > $(CHECKS_BAD)/rtl/$$(basename $$file); \
	done
	@! diff -q -r $(CHECKS_ROOT)/rtl $(CHECKS_BAD)/rtl > /dev/null || { echo "checks-fail-once: lost_reset.sed changed nothing"; exit 1; }
	@$(call checks_expect_failure,four-state simulation with a lost reset, \
	  $(CHECKS_MAKE) four-state FOUR_STATE_RTL=$(CHECKS_BAD)/rtl FOUR_STATE_OUT=$(CHECKS_BAD)/four_state)
	$(call checks_case,$(SLICE_DEF),sparse_slice)
	$(call checks_case,$(TOP_DEF),wide_channel)
	$(call checks_case,$(TOP_DEF),slvt_heavy)
	$(call checks_case,$(TOP_DEF),spares_removed)
	$(call checks_case,$(TOP_DEF),output_ao22_short)
	@$(call checks_expect_failure,slice utilization with half its small cells gone, \
	  $(CHECKS_MAKE) target-checks CHECKS_OUT=$(CHECKS_BAD)/sparse_slice SLICE_DEF=$(CHECKS_BAD)/sparse_slice.def)
	@for case in wide_channel slvt_heavy spares_removed; do \
	  $(call checks_expect_failure,top $$case, \
	    $(CHECKS_MAKE) target-checks CHECKS_OUT=$(CHECKS_BAD)/$$case TOP_DEF=$(CHECKS_BAD)/$$case.def); \
	done
	@$(call checks_expect_failure,top with the hole's group short of AO22, \
	  $(CHECKS_MAKE) target-checks CHECKS_OUT=$(CHECKS_BAD)/output_ao22_short TOP_DEF=$(CHECKS_BAD)/output_ao22_short.def \
	  > $(CHECKS_BAD)/output_ao22_short.log 2>&1)
	@grep -q 'group output has 12 scan flops, 4 XOR gates and 27 AO22' $(CHECKS_BAD)/output_ao22_short.log || \
	  { echo "checks-fail-once: the AO22 shortage of the hole's group is not the fault reported"; exit 1; }
	@$(call checks_expect_failure,drop split with the top over its share, \
	  tclsh $(CHECKS_ROOT)/scripts/drop_split.tcl $(CHECKS_ROOT)/tests/cases/drop_split_slice.json \
	  $(CHECKS_ROOT)/tests/cases/drop_split_top_over.json)
	@$(call checks_expect_failure,mutant proof of a write stage that misses the hit, \
	  ! tclsh $(CHECKS_ROOT)/scripts/mutant_proof.tcl stage_enable_lost $(CHECKS_BAD)/proofs/stage_enable_lost \
	  | grep 'stage_enable_lost FAILS')
	@echo "checks-fail-once: every check rejected its bad input"

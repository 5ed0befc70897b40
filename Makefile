# ==========================================================================
# Makefile
# Build, test and layout targets of the tracker
# ==========================================================================

SHELL := /bin/bash

include tools/tools.mk
include tools/flow.mk
include tools/verify.mk
include tools/ci.mk
-include model/murphi/model.mk
include tests/formal/formal.mk
include tests/ring_split.mk
include eco/final.mk

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------

BENCH_SOURCES := tb/olt_tb_common.sv tb/olt_tb_coprocessor.sv tb/olt_tb_ring.sv tb/olt_tb.sv
SIM_MODELS    := $(sort $(wildcard tb/models/*.sv))
BENCH_BUILD   := build/bench
BENCH_DESIGN  := design.json

# --------------------------------------------------------------------------
# Testbench
# --------------------------------------------------------------------------

.PHONY: lint bench cases-check model-check test signoff-function early ci-flow

lint:
	verilator --lint-only -Wall -Wno-fatal --top-module olt $(RTL) $(SIM_MODELS)

# The bench's C++ is large: split it and compile at -O1, or one file takes
# over ten minutes.
$(BENCH_BUILD)/olt_tb: $(RTL) $(BENCH_SOURCES) $(SIM_MODELS)
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -Wno-fatal --x-assign unique --x-initial unique \
	  --output-groups 4 --output-split-cfuncs 1000 --build-jobs $(THREADS) \
	  -CFLAGS -O1 --top-module olt_tb --Mdir $(BENCH_BUILD)/obj -o ../olt_tb \
	  $(RTL) $(SIM_MODELS) $(BENCH_SOURCES) > $(BENCH_BUILD)/build.log 2>&1

# Every run of design.json, one log each; a run passes on BENCH PASS
bench: $(BENCH_BUILD)/olt_tb
	$(PYTHON) scripts/run_bench.py $(BENCH_BUILD)/olt_tb $(BENCH_BUILD) $(BENCH_DESIGN)

# The protocol run's timeout-push sequence alone, on the RTL and on a copy
# whose reissue FIFO never cancels a timeout push written into entry 0. The
# copy must fail that sequence's own check. Its bench is built only when
# the edited file or the other sources change.
PUSH_EDIT  := tests/cases/reissue_scanner_uncancelled.sed
PUSH_BAD   := $(BENCH_BUILD)/timeout_push_bad
PUSH_CHECK := CRC failures behind the swept timeout pushes
PUSH_RUN    = timeout 120 $(1)/olt_tb +test=timeout_push +seed=1 > $(1)/timeout_push.log 2>&1

.PHONY: bench-timeout-push bench-timeout-push-mutant

bench-timeout-push: $(BENCH_BUILD)/olt_tb
	$(call PUSH_RUN,$(BENCH_BUILD)); status=$$?; \
	  grep -E "^(SEQUENCE|BENCH)" $(BENCH_BUILD)/timeout_push.log; \
	  test $$status -eq 0 && grep -qx "BENCH PASS" $(BENCH_BUILD)/timeout_push.log

bench-timeout-push-mutant:
	mkdir -p $(PUSH_BAD)/rtl
	cp -p $(filter-out rtl/olt_reissue.sv,$(RTL)) $(PUSH_BAD)/rtl/
	sed -f $(PUSH_EDIT) rtl/olt_reissue.sv > $(PUSH_BAD)/olt_reissue.sv
	@if cmp -s rtl/olt_reissue.sv $(PUSH_BAD)/olt_reissue.sv; then echo "FAIL  $(PUSH_EDIT) changed nothing"; exit 1; fi
	cmp -s $(PUSH_BAD)/olt_reissue.sv $(PUSH_BAD)/rtl/olt_reissue.sv || mv $(PUSH_BAD)/olt_reissue.sv $(PUSH_BAD)/rtl/
	$(MAKE) --no-print-directory $(PUSH_BAD)/olt_tb BENCH_BUILD=$(PUSH_BAD) RTL='$(addprefix $(PUSH_BAD)/,$(RTL))'
	@if $(call PUSH_RUN,$(PUSH_BAD)) && grep -qx "BENCH PASS" $(PUSH_BAD)/timeout_push.log; then \
	  echo "MISS  timeout_push passed on $(PUSH_EDIT)"; exit 1; \
	elif ! grep -q "^BENCH FAIL .*$(PUSH_CHECK)" $(PUSH_BAD)/timeout_push.log; then \
	  echo "MISS  timeout_push failed on $(PUSH_EDIT) without '$(PUSH_CHECK)', see $(PUSH_BAD)/timeout_push.log"; exit 1; \
	else \
	  echo "ok    timeout_push on $(PUSH_EDIT): $$(grep -m1 "^BENCH FAIL .*$(PUSH_CHECK)" $(PUSH_BAD)/timeout_push.log)"; \
	fi

# --------------------------------------------------------------------------
# Reference model and cases
# --------------------------------------------------------------------------

cases-check:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/make_cases.py --check

model-check: cases-check

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------

SIGNOFF_OUT := build/signoff

signoff-function:
	signoff run signoff/olt.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/function

early: $(BUILD)/placed.def
	signoff run signoff/olt.toml --early $(BUILD)/placed.def --out $(SIGNOFF_OUT)/early

# The flow stops after placement here; make signoff goes on to the GDS.
ci-flow: place flow-gate

# The base is placed first, since the final revision starts from its
# floorplan; then the two levels' checks run side by side, which keeps CI
# near 20 minutes. The ring reset-split tests and their bad inputs follow
# in about four minutes, whatever the checks before them gave.
.PHONY: test-base

test:
	$(MAKE) --no-print-directory cases-check ci-flow
	$(MAKE) --no-print-directory -j2 test-base final-test; status=$$?; \
	  $(MAKE) --no-print-directory -k ring-reset-split ring-reset-split-final ring-reset-split-bad && test $$status -eq 0

test-base:
	$(MAKE) --no-print-directory -j1 signoff-function equivalence early check_floorplan \
	  spare-census SPARE_LAYOUT=$(BUILD)/placed.def formal-reissue formal-reissue-final formal-reissue-bad

# --------------------------------------------------------------------------
# Own checks
# --------------------------------------------------------------------------

START_CELLS ?= $(BUILD)/scan.def
LATENCY_LOG ?= $(VERIFY)/latency.log
OWN_CHECKS  := equivalence scan-check xprop vt-share clock-gating start-utilization idle-power block-power \
               macro-activity latency port-wires spare-census

# Sign-off power runs over the bench's idle and workload windows, each with
# its power/instances.tsv beside its report.json
IDLE_POWER      ?= $(SIGNOFF_OUT)/idle/report.json
FULL_POWER      ?= $(SIGNOFF_OUT)/olt/report.json
POWER_REPORT    ?= $(FULL_POWER)
POWER_INSTANCES ?= $(dir $(POWER_REPORT))power/instances.tsv
POWER_NETLIST   ?= $(BUILD)/final.def
LEF_DIR         := $(FLOW_HOME)/platforms/asap7/lef
LAYOUT_LEFS     := $(foreach lef,asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a fakeram_256x64 fakeram7_256x32,--lef $(LEF_DIR)/$(lef).lef)
TECH_LEF        := $(LEF_DIR)/asap7_tech_1x_201209.lef

# The routed layout and the sign-off parasitics of its level
PORT_LAYOUT     ?= $(BUILD)/final.def
PORT_SPEF       ?= $(SIGNOFF_OUT)/olt/parasitics/SS.spef

# Whole-block power limits (Specification, Section 18); the final revision's
# full-load limit is 75 mW.
IDLE_LIMIT_MW ?= 27
FULL_LIMIT_MW ?= 72
IDLE_ACTIVITY  = $(dir $(IDLE_POWER))activity/activity.tcl
FULL_ACTIVITY  = $(dir $(FULL_POWER))activity/activity.tcl

.PHONY: own-checks bad-inputs vt-share clock-gating start-utilization idle-power power-breakdown latency latency-run \
        port-wires block-power macro-activity macro-power spare-census

vt-share:
	$(PYTHON) scripts/vt_share.py $(NETLIST)

clock-gating:
	$(PYTHON) scripts/clock_gating.py $(NETLIST)

START_TARGET ?= 49

start-utilization:
	$(PYTHON) scripts/start_utilization.py $(BUILD)/placed.def --cells $(START_CELLS) --target $(START_TARGET)

idle-power:
	$(PYTHON) scripts/idle_power.py $(IDLE_POWER) $(FULL_POWER) $(LAYOUT_LEFS) --layout $(BUILD)/final.def

block-power:
	$(PYTHON) scripts/block_power.py $(IDLE_POWER) $(FULL_POWER) --idle-limit $(IDLE_LIMIT_MW) \
	  --full-limit $(FULL_LIMIT_MW) --layout $(BUILD)/final.def

# The gate rules of Specification, Section 14.3, on the activity that the
# sign-off power analysis simulated in each window
macro-activity:
	mkdir -p $(VERIFY)
	$(PYTHON) scripts/macro_activity.py --idle $(IDLE_ACTIVITY) --full $(FULL_ACTIVITY) --table $(VERIFY)/macro_activity.tsv

# The macros' power by part in both windows (a report, no limit)
macro-power:
	$(PYTHON) scripts/macro_power.py --idle $(dir $(IDLE_POWER))power/instances.tsv \
	  --full $(dir $(FULL_POWER))power/instances.tsv --limits signoff/olt.limits.toml

# Standard-cell power by class, the clock network traced in the layout
power-breakdown:
	$(PYTHON) scripts/power_breakdown.py $(POWER_REPORT) --instances $(POWER_INSTANCES) \
	  --netlist $(POWER_NETLIST) $(LAYOUT_LEFS)

latency: $(if $(filter $(VERIFY)/latency.log,$(LATENCY_LOG)),latency-run)
	$(PYTHON) scripts/latency.py $(LATENCY_LOG)

latency-run: $(BENCH_BUILD)/olt_tb
	mkdir -p $(VERIFY)
	-timeout 120 $(BENCH_BUILD)/olt_tb +test=latency +seed=1 > $(VERIFY)/latency.log 2>&1

port-wires:
	mkdir -p $(VERIFY)
	$(PYTHON) scripts/port_wires.py $(PORT_LAYOUT) --spef $(PORT_SPEF) --lef $(TECH_LEF) $(LAYOUT_LEFS) \
	  --table $(VERIFY)/port_wires.tsv

# The spare clusters of the routed layout against their plan
SPARE_PLAN   ?= flow/spare_plan.tsv
SPARE_LAYOUT ?= $(BUILD)/final.def

spare-census:
	mkdir -p $(VERIFY)
	$(PYTHON) scripts/spare_census.py $(SPARE_LAYOUT) --plan $(SPARE_PLAN) $(LAYOUT_LEFS) --table $(VERIFY)/spare_census.tsv

# Every check runs, and the count of misses comes last.
own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "MISS  $$check"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# --------------------------------------------------------------------------
# Own checks on their bad inputs
# --------------------------------------------------------------------------

BAD := $(VERIFY)/bad

define expect_failure
@if $(MAKE) --no-print-directory VERIFY=$(BAD) $(1) > $(BAD)/$(firstword $(1)).log 2>&1; then \
  echo "MISS  $(firstword $(1)) passed on its bad input"; exit 1; \
else \
  echo "ok    $(firstword $(1)): $$(grep -m1 -E '^(FAIL|ERROR)' $(BAD)/$(firstword $(1)).log)"; \
fi
endef

bad-inputs:
	mkdir -p $(BAD)/rtl
	sed -f tests/cases/scan_chain_cut.sed $(NETLIST) > $(BAD)/scan.v
	sed -f tests/cases/scan_spare_chained.sed $(NETLIST) > $(BAD)/scan_spare.v
	sed -f tests/cases/clock_gating_bypassed.sed $(NETLIST) > $(BAD)/clock_gating.v
	sed -f tests/cases/vt_share_all_slvt.sed $(NETLIST) > $(BAD)/vt_share.v
	sed -f tests/cases/equivalence_inverted_rsp_valid.sed $(NETLIST) > $(BAD)/equivalence.v
	sed -f tests/cases/start_utilization_large_flops.sed $(START_CELLS) > $(BAD)/scan.def
	test -f $(PORT_SPEF)
	sed -f tests/cases/port_wires_pin_moved.sed $(PORT_LAYOUT) > $(BAD)/port_wires.def
	sed -f tests/cases/spare_cluster_removed.sed $(SPARE_LAYOUT) > $(BAD)/spare_cluster_removed.def
	sed -f tests/cases/spare_input_on_logic.sed $(SPARE_LAYOUT) > $(BAD)/spare_input_on_logic.def
	cp $(RTL) $(BAD)/rtl/
	sed -f tests/cases/xprop_unreset_fifo_count.sed rtl/olt_response_out.sv > $(BAD)/rtl/olt_response_out.sv
	$(call expect_failure,scan-check NETLIST=$(BAD)/scan.v)
	$(call expect_failure,scan-check NETLIST=$(BAD)/scan_spare.v)
	grep -q "^FAIL  scan flops: 1 spare flops with their scan input off" $(BAD)/scan-check.log
	$(call expect_failure,xprop-rtl XPROP_RTL='$(BAD)/rtl/*.sv')
	$(call expect_failure,clock-gating NETLIST=$(BAD)/clock_gating.v)
	$(call expect_failure,vt-share NETLIST=$(BAD)/vt_share.v)
	$(call expect_failure,start-utilization START_CELLS=$(BAD)/scan.def)
	$(call expect_failure,idle-power IDLE_POWER=tests/cases/idle_power_ungated/idle/report.json \
	  FULL_POWER=tests/cases/idle_power_ungated/full/report.json BUILD=build/olt)
	$(call expect_failure,power-breakdown POWER_REPORT=tests/cases/idle_power_ungated/full/report.json \
	  POWER_INSTANCES=tests/cases/power_breakdown_short_line.tsv)
	$(call expect_failure,block-power IDLE_POWER=tests/cases/idle_power_ungated/idle/report.json \
	  FULL_POWER=tests/cases/idle_power_ungated/full/report.json BUILD=build/olt)
	$(call expect_failure,macro-activity IDLE_POWER=$(FULL_POWER))
	$(call expect_failure,latency LATENCY_LOG=tests/cases/latency_slow_issue.txt)
	$(call expect_failure,port-wires PORT_LAYOUT=$(BAD)/port_wires.def)
	$(call expect_failure,spare-census SPARE_LAYOUT=$(BAD)/spare_cluster_removed.def)
	grep -q "^FAIL  clusters .* short such as spare_x165_y070" $(BAD)/spare-census.log
	$(call expect_failure,spare-census SPARE_LAYOUT=$(BAD)/spare_input_on_logic.def)
	grep -q "^FAIL  inputs tied .* spare_x085_y030_nand_0/A on clknet_0_clk" $(BAD)/spare-census.log
	$(call expect_failure,equivalence NETLIST=$(BAD)/equivalence.v EQ_BUDGET=300)

# --------------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------------

# Each level: its layout, the whole sign-off, the power of the bench's idle
# window by the same analysis, then the own checks on the final netlist.
# All run before the verdict. SIGNOFF_FLAGS may add --record or --release.
SIGNOFF_FLAGS ?=
IDLE_WINDOW   := -D power_run=test=idle,seed=1 -D power_from=idle_start_ns -D power_to=idle_end_ns

.PHONY: signoff signoff-olt signoff-olt-final

signoff: signoff-olt signoff-olt-final

signoff-olt: $(BUILD)/final.gds $(BUILD)/final.def
	signoff run signoff/olt.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/olt; status=$$?; \
	signoff run signoff/olt.toml --only power -j $(THREADS) $(IDLE_WINDOW) --out $(SIGNOFF_OUT)/idle; \
	$(MAKE) --no-print-directory own-checks NETLIST=$(BUILD)/final.v; checks=$$?; \
	test $$status -eq 0 -a $$checks -eq 0

signoff-olt-final: final-gds final-bench
	signoff run signoff/olt_final.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/olt_final; status=$$?; \
	signoff run signoff/olt_final.toml --only power -j $(THREADS) $(IDLE_WINDOW) --out $(SIGNOFF_OUT)/final_idle; \
	$(MAKE) --no-print-directory own-checks BUILD=$(FINAL) NETLIST=$(FINAL)/final.v VERIFY=$(FINAL)/verify \
	  RTL='$(FINAL_RTL_FILES)' XPROP_RTL='$(FINAL_RTL_FILES)' BENCH_BUILD=$(FINAL)/bench START_TARGET=53 \
	  IDLE_POWER=$(SIGNOFF_OUT)/final_idle/report.json FULL_POWER=$(SIGNOFF_OUT)/olt_final/report.json \
	  FULL_LIMIT_MW=75 PORT_SPEF=$(SIGNOFF_OUT)/olt_final/parasitics/SS.spef; checks=$$?; \
	test $$status -eq 0 -a $$checks -eq 0

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------

# Views of one revision's finished layout: make handoff LEVEL=olt BUILD=build/olt.
# The power figures are copied from sign-off report.json files when given.
LEVEL              ?= olt
HANDOFF            ?= build/handoff/$(LEVEL)
HANDOFF_IDLE_POWER ?=
HANDOFF_FULL_POWER ?=
MODEL_TOLERANCE_PS ?= 8
MODEL_TOLERANCE_FF ?= 0.01
CORNERS            := SS TT FF
MODES              := func shift
HANDOFF_ENV         = HANDOFF=$(HANDOFF) LEVEL=$(LEVEL)
HANDOFF_LOGS       ?= $(HANDOFF)/logs
STA_RUN            := sta -no_init -threads $(THREADS) -exit

HANDOFF_VIEWS := $(HANDOFF)/$(LEVEL).gds $(HANDOFF)/$(LEVEL).v $(HANDOFF)/$(LEVEL).lef \
                 $(foreach corner,$(CORNERS),$(HANDOFF)/$(LEVEL)_$(corner).spef $(HANDOFF)/$(LEVEL)_$(corner).lib \
                   $(HANDOFF)/$(LEVEL)_shift_$(corner).lib) \
                 $(foreach mode,$(MODES),$(HANDOFF)/$(LEVEL)_$(mode).sdc)

.PHONY: handoff handoff-views handoff-power handoff-checks handoff-bad-inputs

handoff: handoff-views handoff-power handoff-checks

handoff-views: $(HANDOFF_VIEWS)

$(HANDOFF)/$(LEVEL).gds: $(BUILD)/final.gds
	mkdir -p $(HANDOFF_LOGS)
	cp $< $@

$(HANDOFF)/$(LEVEL).v $(HANDOFF)/$(LEVEL).lef $(foreach corner,$(CORNERS),$(HANDOFF)/$(LEVEL)_$(corner).spef) &: \
    flow/handoff_layout.tcl flow/settings.tcl $(BUILD)/final.def
	mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_ENV) $(LAYOUT_RUN) -log $(HANDOFF_LOGS)/layout.log flow/handoff_layout.tcl > /dev/null

$(HANDOFF)/$(LEVEL)_%.sdc: flow/handoff_sdc.tcl constraints/olt_%.sdc constraints/olt_common.sdc $(HANDOFF)/$(LEVEL)_SS.spef
	$(HANDOFF_ENV) MODE=$* $(LAYOUT_RUN) -log $(HANDOFF_LOGS)/sdc_$*.log flow/handoff_sdc.tcl > /dev/null

# One session a mode and corner. The func models keep the names LEVEL_CORNER.lib.
$(HANDOFF)/$(LEVEL)_%.lib: flow/handoff_model.tcl $(HANDOFF)/$(LEVEL)_func.sdc $(HANDOFF)/$(LEVEL)_%.spef
	$(HANDOFF_ENV) MODE=func CORNER=$* $(LAYOUT_RUN) -log $(HANDOFF_LOGS)/model_func_$*.log flow/handoff_model.tcl > /dev/null

$(HANDOFF)/$(LEVEL)_shift_%.lib: flow/handoff_model.tcl $(HANDOFF)/$(LEVEL)_shift.sdc $(HANDOFF)/$(LEVEL)_%.spef
	$(HANDOFF_ENV) MODE=shift CORNER=$* $(LAYOUT_RUN) -log $(HANDOFF_LOGS)/model_shift_$*.log flow/handoff_model.tcl > /dev/null

handoff-power:
	mkdir -p $(HANDOFF)
	$(PYTHON) scripts/handoff_power.py $(LEVEL) $(HANDOFF)/$(LEVEL)_power.txt \
	  --idle "$(HANDOFF_IDLE_POWER)" --full "$(HANDOFF_FULL_POWER)"

# Each view is read back by the tool that uses it, and the models' port arcs
# are compared with the block's own timing at the same corner. A read-back
# passes only on its PASS line, since sta ends a failed script with exit 0.
define read_back
set -o pipefail; $(1) 2>&1 | tee $(HANDOFF_LOGS)/$(2).log | grep -E "^(PASS|FAIL|      )"; \
  grep -q "^PASS" $(HANDOFF_LOGS)/$(2).log
endef

HANDOFF_CHECKS := gds lef $(MODES:%=liberty-%) $(MODES:%=sdc-%) \
                  $(foreach mode,$(MODES),$(CORNERS:%=model-$(mode)-%))

# No file carries these names, so every check runs each time.
handoff-checks: $(HANDOFF_CHECKS:%=handoff-check-%)

handoff-check-gds: $(HANDOFF_VIEWS)
	$(call read_back,$(PYTHON_EXE) scripts/handoff_gds.py $(HANDOFF)/$(LEVEL).gds $(HANDOFF)/$(LEVEL).lef,check_gds)

handoff-check-lef: $(HANDOFF_VIEWS)
	$(call read_back,$(HANDOFF_ENV) $(VIEWER_RUN) scripts/handoff_lef.tcl,check_lef)

handoff-check-liberty-%: $(HANDOFF_VIEWS)
	$(call read_back,$(HANDOFF_ENV) MODE=$* $(STA_RUN) scripts/handoff_liberty.tcl,check_liberty_$*)

handoff-check-sdc-%: $(HANDOFF_VIEWS)
	$(call read_back,$(HANDOFF_ENV) MODE=$* $(STA_RUN) scripts/handoff_sdc.tcl,check_sdc_$*)

# The block's own port timing in one mode, with its SPEF read back, then
# the comparison: handoff-check-model-MODE-CORNER
model_mode   = $(word 1,$(subst -, ,$(1)))
model_corner = $(word 2,$(subst -, ,$(1)))
model_file   = $(HANDOFF)/$(LEVEL)_$(if $(filter func,$(call model_mode,$(1))),,$(call model_mode,$(1))_)$(call model_corner,$(1)).lib

handoff-check-model-%: $(HANDOFF_VIEWS)
	$(call read_back,$(HANDOFF_ENV) MODE=$(call model_mode,$*) CORNER=$(call model_corner,$*) \
	  $(STA_RUN) scripts/handoff_block.tcl,block_$*)
	set -o pipefail; $(PYTHON) scripts/compare_model.py $(call model_file,$*) $(HANDOFF)/work/block_$(subst -,_,$*).tsv \
	  $(HANDOFF)/work/$(LEVEL)_$(call model_mode,$*)_model.sdc --tolerance-ps $(MODEL_TOLERANCE_PS) --tolerance-pct 0 \
	  --capacitance $(HANDOFF)/work/block_$(subst -,_,$*)_capacitance.tsv --tolerance-ff $(MODEL_TOLERANCE_FF) \
	  --label "$(call model_mode,$*) $(call model_corner,$*)" --summary $(HANDOFF)/work/comparison_$(subst -,_,$*).tsv \
	  | tee $(HANDOFF_LOGS)/compare_$*.log

# Each read-back and the comparison on a bad copy of one view, where it must
# fail. The copy stands in a folder of links to the good views, which are
# never remade there (-o), so that no write reaches the good ones.
HANDOFF_BAD := $(HANDOFF)/bad

define expect_handoff_failure
@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD) && \
  for view in $(HANDOFF_VIEWS); do ln -s "$$(readlink -f $$view)" $(HANDOFF_BAD)/; done && \
  mkdir $(HANDOFF_BAD)/work && \
  for sdc in $(MODES:%=$(HANDOFF)/work/$(LEVEL)_%_model.sdc); do ln -s "$$(readlink -f $$sdc)" $(HANDOFF_BAD)/work/; done && \
  rm $(HANDOFF_BAD)/$(2) && sed -f tests/cases/$(1).sed $(HANDOFF)/$(2) > $(HANDOFF_BAD)/$(2)
@if $(MAKE) --no-print-directory HANDOFF=$(HANDOFF_BAD) HANDOFF_LOGS=$(HANDOFF_BAD) \
    $(HANDOFF_VIEWS:$(HANDOFF)/%=-o $(HANDOFF_BAD)/%) $(3) > $(HANDOFF_BAD).$(1).log 2>&1; then \
  echo "MISS  $(3) passed on $(1)"; exit 1; \
elif ! grep -q '^FAIL' $(HANDOFF_BAD).$(1).log; then \
  echo "MISS  $(3) stopped on $(1) without a FAIL line of its own"; exit 1; \
else \
  echo "ok    $(3) on $(1): $$(grep -m1 '^FAIL' $(HANDOFF_BAD).$(1).log)"; \
fi
endef

handoff-bad-inputs: $(HANDOFF_VIEWS)
	$(call expect_handoff_failure,lef_pin_renamed,$(LEVEL).lef,handoff-check-gds)
	$(call expect_handoff_failure,lef_ground_removed,$(LEVEL).lef,handoff-check-lef)
	$(call expect_handoff_failure,model_arc_reclocked,$(LEVEL)_TT.lib,handoff-check-liberty-func)
	$(call expect_handoff_failure,sdc_reference_pin_missing,$(LEVEL)_func.sdc,handoff-check-sdc-func)
	$(call expect_handoff_failure,sdc_scan_enable_held,$(LEVEL)_shift.sdc,handoff-check-sdc-shift)
	$(call expect_handoff_failure,spef_net_dropped,$(LEVEL)_SS.spef,handoff-check-model-func-SS)
	$(call expect_handoff_failure,model_setup_shifted,$(LEVEL)_SS.lib,handoff-check-model-func-SS)
	$(call expect_handoff_failure,model_output_load_dropped,$(LEVEL)_SS.lib,handoff-check-model-func-SS)

# --------------------------------------------------------------------------
# Integration notes
# --------------------------------------------------------------------------

# Figure tables of doc/integration.rst, from both revisions' hand-off views
# and sign-off reports: make integration-tables RUN=r10 OLT_HANDOFF=... .
# integration-tables-check compares the committed tables with the build.
RUN                ?=
TABLES             ?= doc/integration
OLT_HANDOFF        ?= build/handoff/olt
FINAL_HANDOFF      ?= build/handoff/olt_final
OLT_REPORT         ?= $(SIGNOFF_OUT)/olt/report.json
FINAL_REPORT       ?= $(SIGNOFF_OUT)/olt_final/report.json
OLT_IDLE_REPORT    ?= $(SIGNOFF_OUT)/idle/report.json
FINAL_IDLE_REPORT  ?= $(SIGNOFF_OUT)/final_idle/report.json
TABLES_RUN          = $(PYTHON) scripts/integration_tables.py --run "$(RUN)" --out $(TABLES) \
                      --olt-handoff $(OLT_HANDOFF) --olt-report $(OLT_REPORT) --olt-idle $(OLT_IDLE_REPORT) \
                      --olt-final-handoff $(FINAL_HANDOFF) --olt-final-report $(FINAL_REPORT) \
                      --olt-final-idle $(FINAL_IDLE_REPORT)

.PHONY: integration-tables integration-tables-check

integration-tables:
	@test -n "$(RUN)" || { echo "FAIL  integration tables: no RUN label given"; exit 1; }
	$(TABLES_RUN)

integration-tables-check:
	@test -n "$(RUN)" || { echo "FAIL  integration tables: no RUN label given"; exit 1; }
	$(TABLES_RUN) --check

# The check on a bad copy of one report, where it must fail with the given
# text. The copy sees the good report's power folder through a link.
TABLES_BAD := build/integration/bad

define expect_tables_failure
@rm -rf $(TABLES_BAD) && mkdir -p $(TABLES_BAD) && ln -s $(abspath $(dir $($(2))))/power $(TABLES_BAD)/power && \
  sed -f tests/cases/$(1).sed $($(2)) > $(TABLES_BAD)/report.json
@if $(MAKE) --no-print-directory integration-tables-check $(2)=$(TABLES_BAD)/report.json > $(TABLES_BAD).$(1).log 2>&1; then \
  echo "MISS  integration-tables-check passed on $(1)"; exit 1; \
elif ! grep -q "^FAIL.*$(3)" $(TABLES_BAD).$(1).log; then \
  echo "MISS  integration-tables-check failed on $(1) without '$(3)', see $(TABLES_BAD).$(1).log"; exit 1; \
else \
  echo "ok    integration-tables-check on $(1): $$(grep -m1 '^FAIL' $(TABLES_BAD).$(1).log)"; \
fi
endef

.PHONY: integration-tables-bad-inputs

integration-tables-bad-inputs: integration-tables-check
	$(call expect_tables_failure,tables_drop_item_renamed,OLT_REPORT,no item ir drop/VDD)
	$(call expect_tables_failure,tables_setup_slack_changed,FINAL_REPORT,fragments differ .*slack)
	$(call expect_tables_failure,tables_idle_other_layout,OLT_IDLE_REPORT,of another olt layout)

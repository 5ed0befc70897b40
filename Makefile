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

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------

BENCH_SOURCES := tb/olt_tb_common.sv tb/olt_tb_coprocessor.sv tb/olt_tb_ring.sv tb/olt_tb.sv
SIM_MODELS    := $(sort $(wildcard tb/models/*.sv))
BENCH_BUILD   := build/bench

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
	$(PYTHON) scripts/run_bench.py $(BENCH_BUILD)/olt_tb $(BENCH_BUILD)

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

test: cases-check signoff-function ci-flow equivalence early check_floorplan

# --------------------------------------------------------------------------
# Own checks
# --------------------------------------------------------------------------

START_CELLS ?= $(BUILD)/scan.def
IDLE_POWER  ?= $(VERIFY)/power/idle.json
FULL_POWER  ?= $(VERIFY)/power/workload.json
LATENCY_LOG ?= $(VERIFY)/latency.log
OWN_CHECKS  := equivalence scan-check xprop vt-share clock-gating start-utilization idle-power latency

.PHONY: own-checks bad-inputs vt-share clock-gating start-utilization idle-power latency latency-run

vt-share:
	$(PYTHON) scripts/vt_share.py $(NETLIST)

clock-gating:
	$(PYTHON) scripts/clock_gating.py $(NETLIST)

start-utilization:
	$(PYTHON) scripts/start_utilization.py $(BUILD)/placed.def --cells $(START_CELLS)

# Either report may also be a sign-off report.json.
idle-power: $(filter $(VERIFY)/power/%,$(IDLE_POWER) $(FULL_POWER))
	$(PYTHON) scripts/idle_power.py $(IDLE_POWER) $(FULL_POWER)

latency: $(if $(filter $(VERIFY)/latency.log,$(LATENCY_LOG)),latency-run)
	$(PYTHON) scripts/latency.py $(LATENCY_LOG)

latency-run: $(BENCH_BUILD)/olt_tb
	mkdir -p $(VERIFY)
	-timeout 120 $(BENCH_BUILD)/olt_tb +test=latency +seed=1 > $(VERIFY)/latency.log 2>&1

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
	sed -f tests/cases/clock_gating_bypassed.sed $(NETLIST) > $(BAD)/clock_gating.v
	sed -f tests/cases/vt_share_all_slvt.sed $(NETLIST) > $(BAD)/vt_share.v
	sed -f tests/cases/equivalence_inverted_rsp_valid.sed $(NETLIST) > $(BAD)/equivalence.v
	sed -f tests/cases/start_utilization_large_flops.sed $(START_CELLS) > $(BAD)/scan.def
	cp $(RTL) $(BAD)/rtl/
	sed -f tests/cases/xprop_unreset_fifo_count.sed rtl/olt_response_out.sv > $(BAD)/rtl/olt_response_out.sv
	$(call expect_failure,scan-check NETLIST=$(BAD)/scan.v)
	$(call expect_failure,xprop-rtl XPROP_RTL='$(BAD)/rtl/*.sv')
	$(call expect_failure,clock-gating NETLIST=$(BAD)/clock_gating.v)
	$(call expect_failure,vt-share NETLIST=$(BAD)/vt_share.v)
	$(call expect_failure,start-utilization START_CELLS=$(BAD)/scan.def)
	$(call expect_failure,idle-power IDLE_POWER=tests/cases/idle_power_ungated.json FULL_POWER=$(FULL_POWER))
	$(call expect_failure,latency LATENCY_LOG=tests/cases/latency_slow_issue.txt)
	$(call expect_failure,equivalence NETLIST=$(BAD)/equivalence.v EQ_BUDGET=300)

# --------------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------------

# The whole layout, the sign-off command on it, then the own checks on the
# final netlist; both run before the verdict.
.PHONY: signoff

signoff: $(BUILD)/final.gds $(BUILD)/final.def
	signoff run signoff/olt.toml -j $(THREADS) --out $(SIGNOFF_OUT)/olt; status=$$?; \
	$(MAKE) --no-print-directory own-checks NETLIST=$(BUILD)/final.v; checks=$$?; \
	test $$status -eq 0 -a $$checks -eq 0

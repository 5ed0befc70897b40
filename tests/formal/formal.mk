# ==========================================================================
# formal.mk
# Formal proofs of the reissue unit's read-data flag
# ==========================================================================

FORMAL         := build/formal
FORMAL_TIMEOUT := 1800
REISSUE_PROOF  := tests/formal/reissue_read.sby
REISSUE_FILES  := $(REISSUE_PROOF) tests/formal/reissue_read.sv tests/formal/reissue_read_env.v \
                  tests/formal/macro_stubs.v tests/models/ICGx1_ASAP7_75t_R.v \
                  rtl/olt_reissue.sv rtl/olt_bank.sv rtl/olt_allocator.sv rtl/olt_clock_gate.sv \
                  rtl/olt_sram_256x64.sv rtl/olt_sram_256x32.sv
REISSUE_BAD    := tests/cases/reissue_data_on_write.sed

.PHONY: formal-reissue formal-reissue-bad

# --------------------------------------------------------------------------
# Proof
# --------------------------------------------------------------------------

# Both engines must prove it, and the covers show that reads reach the
# check, so the proof is not vacuous. Anything but PASS fails, a time-out
# or a missing tool included.
formal-reissue: $(REISSUE_FILES)
	mkdir -p $(FORMAL)
	@for task in prove_pdr prove_kind cover; do \
	  run=$(FORMAL)/reissue_read_$$task; \
	  timeout $(FORMAL_TIMEOUT) sby -f -d $$run $(REISSUE_PROOF) $$task > $$run.log 2>&1; \
	  if awk 'NR == 1 && $$1 == "PASS" { pass = 1 } END { exit !pass }' $$run/status 2> /dev/null; then \
	    echo "formal-reissue: $$task PASS"; \
	  else \
	    tail -n 20 $$run.log; echo; echo "FORMAL FAIL: $$task, see $$run.log"; exit 1; \
	  fi; \
	done
	@echo "FORMAL PASS: reissue read-data flag"

# --------------------------------------------------------------------------
# Bad input
# --------------------------------------------------------------------------

# The bank copy raises the flag after a reissue write too. k-induction must
# fail on it with a counterexample of the check. PDR also fails on it, but
# takes 4 to 20 minutes to do so, so it runs only when bad_pdr is added to
# REISSUE_BAD_TASKS.
REISSUE_BAD_TASKS ?= bad_kind

formal-reissue-bad: $(REISSUE_FILES) $(REISSUE_BAD)
	mkdir -p $(FORMAL)/bad
	sed -f $(REISSUE_BAD) rtl/olt_bank.sv > $(FORMAL)/bad/olt_bank.sv
	@if cmp -s rtl/olt_bank.sv $(FORMAL)/bad/olt_bank.sv; then \
	  echo "FORMAL FAIL: $(REISSUE_BAD) changed nothing"; exit 1; \
	fi
	@for task in $(REISSUE_BAD_TASKS); do \
	  run=$(FORMAL)/reissue_read_$$task; \
	  timeout $(FORMAL_TIMEOUT) sby -f -d $$run $(REISSUE_PROOF) $$task > $$run.log 2>&1; \
	  if ! awk 'NR == 1 && $$1 == "FAIL" { fail = 1 } END { exit !fail }' $$run/status 2> /dev/null; then \
	    tail -n 20 $$run.log; echo; echo "FORMAL FAIL: $$task did not fail, see $$run.log"; exit 1; \
	  fi; \
	  if [ $$task = bad_kind ] && ! { grep -q 'failed assertion reissue_read.u_env.checking_is_flag' $$run.log \
	      && [ -s $$run/engine_0/trace.vcd ]; }; then \
	    echo "FORMAL FAIL: $$task gave no counterexample of the check, see $$run.log"; exit 1; \
	  fi; \
	  echo "formal-reissue-bad: $$task FAIL as required"; \
	done
	@echo "FORMAL PASS: bad bank copy rejected"

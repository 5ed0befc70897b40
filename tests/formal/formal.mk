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

.PHONY: formal-reissue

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

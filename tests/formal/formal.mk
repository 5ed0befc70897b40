# ==========================================================================
# formal.mk
# Formal proofs of the reissue unit's read-data flag
# ==========================================================================

FORMAL         := build/formal
FORMAL_FINAL   := $(FORMAL)/final
FORMAL_TIMEOUT := 1800
REISSUE_PROOF  := tests/formal/reissue_read.sby
REISSUE_FILES  := $(REISSUE_PROOF) tests/formal/reissue_read.sv tests/formal/reissue_read_env.v \
                  tests/formal/macro_stubs.v tests/models/ICGx1_ASAP7_75t_R.v \
                  rtl/olt_reissue.sv rtl/olt_bank.sv rtl/olt_allocator.sv rtl/olt_clock_gate.sv \
                  rtl/olt_sram_256x64.sv rtl/olt_sram_256x32.sv
REISSUE_BAD    := tests/cases/reissue_data_on_write.sed
REISSUE_PATCH  := eco/olt_final_rtl.patch

.PHONY: formal-reissue formal-reissue-final formal-reissue-bad formal-final-sources

# Runs the sby tasks in $(1) one after another and stops at the first whose
# status is not $(2). Anything but that status fails, a time-out or a
# missing tool included. A FAIL of k-induction must also come with a
# counterexample of the check itself.
define formal_tasks
	@for task in $(1); do \
	  run=$(FORMAL)/reissue_read_$$task; \
	  timeout $(FORMAL_TIMEOUT) sby -f -d $$run $(REISSUE_PROOF) $$task > $$run.log 2>&1; \
	  if ! awk 'NR == 1 && $$1 == "$(2)" { hit = 1 } END { exit !hit }' $$run/status 2> /dev/null; then \
	    tail -n 20 $$run.log; echo; echo "FORMAL FAIL: $$task did not give $(2), see $$run.log"; exit 1; \
	  fi; \
	  if [ $(2) = FAIL ] && [ $${task%kind} != $$task ] && ! { [ -s $$run/engine_0/trace.vcd ] && \
	      grep -q 'failed assertion reissue_read.u_env.checking_is_flag' $$run.log; }; then \
	    echo "FORMAL FAIL: $$task gave no counterexample of the check, see $$run.log"; exit 1; \
	  fi; \
	  echo "$$task: $(2)"; \
	done
endef

# --------------------------------------------------------------------------
# Proofs
# --------------------------------------------------------------------------

# Both engines must prove it, and the covers show that reads reach the
# check, so the proof is not vacuous.
formal-reissue: $(REISSUE_FILES)
	mkdir -p $(FORMAL)
	$(call formal_tasks,prove_pdr prove_kind cover,PASS)
	@echo "FORMAL PASS: reissue read-data flag, base RTL"

# The final revision's sources, patched afresh in the formal folder
formal-final-sources: $(REISSUE_PATCH)
	rm -rf $(FORMAL_FINAL)
	mkdir -p $(FORMAL_FINAL)
	cp -r rtl $(FORMAL_FINAL)/
	patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(FORMAL_FINAL) < $(REISSUE_PATCH)

formal-reissue-final: $(REISSUE_FILES) formal-final-sources
	$(call formal_tasks,final_pdr final_kind final_cover,PASS)
	@echo "FORMAL PASS: reissue read-data flag, final revision"

# --------------------------------------------------------------------------
# Bad input
# --------------------------------------------------------------------------

# The bank copies raise the flag after a reissue write too, and k-induction
# must fail on each with a counterexample. PDR also fails on them but takes
# 4 to 20 minutes to, so it runs only when bad_pdr or final_bad_pdr is added
# to REISSUE_BAD_TASKS.
REISSUE_BAD_TASKS ?= bad_kind final_bad_kind

formal-reissue-bad: $(REISSUE_FILES) $(REISSUE_BAD) formal-final-sources
	mkdir -p $(FORMAL)/bad $(FORMAL_FINAL)/bad
	sed -f $(REISSUE_BAD) rtl/olt_bank.sv > $(FORMAL)/bad/olt_bank.sv
	sed -f $(REISSUE_BAD) $(FORMAL_FINAL)/rtl/olt_bank.sv > $(FORMAL_FINAL)/bad/olt_bank.sv
	@if cmp -s rtl/olt_bank.sv $(FORMAL)/bad/olt_bank.sv || \
	    cmp -s $(FORMAL_FINAL)/rtl/olt_bank.sv $(FORMAL_FINAL)/bad/olt_bank.sv; then \
	  echo "FORMAL FAIL: $(REISSUE_BAD) changed nothing"; exit 1; \
	fi
	$(call formal_tasks,$(REISSUE_BAD_TASKS),FAIL)
	@echo "FORMAL PASS: bad bank copies rejected"

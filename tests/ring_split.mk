# ==========================================================================
# ring_split.mk
# Core reset against ring and clk edges, flop by flop
# ==========================================================================

RING_SPLIT        ?= build/ring_split/base
RING_SPLIT_RTL    ?= rtl/*.sv
RING_SPLIT_MODELS ?= tb/models/*.sv
RING_SPLIT_ID     ?= 4F4C5401
RING_SPLIT_BENCH  := tests/olt_ring_split_tb.sv
FINAL_SPLIT       := build/ring_split/final

.PHONY: ring-reset-split ring-reset-split-final

# The ring-clock flops and the core flops that the core reset reaches,
# read afresh whenever the RTL changes
$(RING_SPLIT)/ring_registers.svh: scripts/ring_registers.py $(RING_SPLIT_RTL) $(RING_SPLIT_MODELS)
	$(PYTHON) scripts/ring_registers.py --out $@ $(RING_SPLIT_RTL) $(RING_SPLIT_MODELS)

$(RING_SPLIT)/core_registers.svh: scripts/core_registers.py $(RING_SPLIT_RTL) $(RING_SPLIT_MODELS)
	$(PYTHON) scripts/core_registers.py --out $@ $(RING_SPLIT_RTL) $(RING_SPLIT_MODELS)

# Both copies of the block must start from the same values, so nothing is
# randomized. The bench writes the split copy's core flops from a block of
# its own, which Verilator reports as a second driver of each of them.
$(RING_SPLIT)/olt_ring_split: $(RING_SPLIT)/ring_registers.svh $(RING_SPLIT)/core_registers.svh $(RING_SPLIT_BENCH) \
                              $(RING_SPLIT_RTL) $(RING_SPLIT_MODELS)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-MULTIDRIVEN --x-assign 0 --x-initial 0 \
	  --output-groups $(THREADS) --output-split-cfuncs 1000 --build-jobs $(THREADS) -CFLAGS -O1 \
	  --top-module olt_ring_split_tb -I$(RING_SPLIT) --Mdir $(RING_SPLIT)/obj -o ../olt_ring_split \
	  $(RING_SPLIT_RTL) $(RING_SPLIT_MODELS) $(RING_SPLIT_BENCH) > $(RING_SPLIT)/build.log 2>&1 || \
	  { tail -n 20 $(RING_SPLIT)/build.log; echo "FAIL  cannot build, see $(RING_SPLIT)/build.log"; exit 1; }

ring-reset-split: $(RING_SPLIT)/olt_ring_split
	$(PYTHON) scripts/ring_split.py $< --registers $(RING_SPLIT)/ring_registers.svh \
	  --core-registers $(RING_SPLIT)/core_registers.svh --id $(RING_SPLIT_ID) --out $(RING_SPLIT) --jobs $(THREADS)

ring-reset-split-final: final-sources
	$(MAKE) --no-print-directory ring-reset-split RING_SPLIT=$(FINAL_SPLIT) RING_SPLIT_ID=4F4C5402 \
	  RING_SPLIT_RTL='$(FINAL_SOURCES)/rtl/*.sv' RING_SPLIT_MODELS='$(FINAL_SOURCES)/tb/models/*.sv'

# Bad inputs: the node without the synchronizer on the core reset, the
# register file without the refusal, and the refusal set under the reset in
# a flop apart from acknowledge. Each must fail the split test.
SPLIT_BAD   := build/ring_split/bad
SPLIT_EDITS := olt.sv:ring_core_reset_unsynchronized olt_registers.sv:ring_refusal_dropped \
               olt_registers.sv:ring_refusal_set_by_reset

.PHONY: ring-reset-split-bad

ring-reset-split-bad:
	@for edit in $(SPLIT_EDITS); do \
	  file=$${edit%%:*}; name=$${edit##*:}; folder=$(SPLIT_BAD)/$$name; \
	  mkdir -p $$folder/rtl; \
	  cp -p rtl/*.sv $$folder/rtl/; sed -f tests/cases/$$name.sed rtl/$$file > $$folder/rtl/$$file; \
	  if cmp -s rtl/$$file $$folder/rtl/$$file; then echo "FAIL  $$name changed nothing"; exit 1; fi; \
	  $(MAKE) --no-print-directory ring-reset-split RING_SPLIT=$$folder RING_SPLIT_RTL="$$folder/rtl/*.sv" \
	    > $$folder/run.log 2>&1; \
	  if grep -q "^RING SPLIT FAIL" $$folder/run.log; then \
	    echo "ok    ring-reset-split on $$name: $$(grep -m1 '^RING SPLIT FAIL' $$folder/run.log)"; \
	  else \
	    echo "MISS  ring-reset-split on $$name did not fail, see $$folder/run.log"; exit 1; \
	  fi; \
	done

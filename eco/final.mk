# ==========================================================================
# final.mk
# Patched sources of the final revision
# ==========================================================================

FINAL           := build/olt_final
FINAL_SOURCES   := $(FINAL)/src
FINAL_RTL_PATCH := eco/olt_final_rtl.patch
FINAL_TB_PATCH  := eco/olt_final_tb.patch
FINAL_RUNS      := $(if $(wildcard $(FINAL_TB_PATCH)),"+test=replica +seed=1")

.PHONY: final-sources final-lint final-synth

# A fresh copy each time, which replaces only the files whose content
# changed, so the layout stages after them stay valid. A patch that no
# longer applies exactly stops here.
final-sources:
	rm -rf $(FINAL)/src.new
	mkdir -p $(FINAL)/src.new $(FINAL_SOURCES)
	cp -r rtl tb $(FINAL)/src.new/
	patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(FINAL)/src.new < $(FINAL_RTL_PATCH)
	$(if $(wildcard $(FINAL_TB_PATCH)),patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(FINAL)/src.new < $(FINAL_TB_PATCH))
	rsync -rc --delete $(FINAL)/src.new/ $(FINAL_SOURCES)/
	rm -rf $(FINAL)/src.new
	$(PYTHON) scripts/final_design.py design.json $(FINAL_SOURCES) $(FINAL)/design.json $(FINAL_RUNS)

final-lint: final-sources
	$(MAKE) --no-print-directory lint RTL='$(FINAL_SOURCES)/rtl/*.sv' SIM_MODELS='$(FINAL_SOURCES)/tb/models/*.sv'

final-synth: final-sources
	$(MAKE) --no-print-directory synth BUILD=$(FINAL) SYNTH_RTL='$(FINAL_SOURCES)/rtl/*.sv'

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------

# The final revision starts from the base's floorplan: outline, rows,
# macros, pins and blockages; taps and grid are rebuilt by the same scripts.
FINAL_FRAME := $(FINAL)/base_floorplan.def
FINAL_FLOW   = $(MAKE) --no-print-directory BUILD=$(FINAL) SYNTH_RTL='$(FINAL_SOURCES)/rtl/*.sv' \
                 FLOORPLAN_DEF=$(FINAL_FRAME) START_UTILIZATION=0.53

.PHONY: final-place final-gds

$(FINAL_FRAME): scripts/floorplan_frame.py build/olt/floorplan.def
	mkdir -p $(FINAL)
	$(PYTHON) scripts/floorplan_frame.py build/olt/floorplan.def $@

final-place: final-sources $(FINAL_FRAME)
	$(FINAL_FLOW) place picture check_floorplan

final-gds: final-sources $(FINAL_FRAME)
	$(FINAL_FLOW) gds final_picture

# --------------------------------------------------------------------------
# Testbench
# --------------------------------------------------------------------------

FINAL_BENCH_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(FINAL)/design.json'))['bench']['files']))")

.PHONY: final-bench

final-bench: final-sources
	$(MAKE) --no-print-directory bench RTL='$(sort $(wildcard $(FINAL_SOURCES)/rtl/*.sv))' \
	  SIM_MODELS='$(sort $(wildcard $(FINAL_SOURCES)/tb/models/*.sv))' \
	  BENCH_SOURCES='$(FINAL_BENCH_FILES)' BENCH_BUILD=$(FINAL)/bench BENCH_DESIGN=$(FINAL)/design.json

# --------------------------------------------------------------------------
# Continuous integration and own checks
# --------------------------------------------------------------------------

FINAL_RTL_FILES = $(sort $(wildcard $(FINAL_SOURCES)/rtl/*.sv))

.PHONY: final-signoff-function final-ci-flow final-equivalence final-early final-test

final-signoff-function: final-sources
	signoff run signoff/olt_final.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(SIGNOFF_OUT)/final_function

final-ci-flow: final-place
	$(FINAL_FLOW) flow-gate

final-equivalence: final-place
	$(MAKE) --no-print-directory equivalence BUILD=$(FINAL) RTL='$(FINAL_RTL_FILES)' \
	  NETLIST=$(FINAL)/placed.v VERIFY=$(FINAL)/verify

final-early: final-place
	signoff run signoff/olt_final.toml --early $(FINAL)/placed.def --out $(SIGNOFF_OUT)/final_early

final-test: final-signoff-function final-ci-flow final-equivalence final-early

# ==========================================================================
# final.mk
# Patched sources of the final revision
# ==========================================================================

FINAL           := build/olt_final
FINAL_SOURCES   := $(FINAL)/src
FINAL_RTL_PATCH := eco/olt_final_rtl.patch
FINAL_TB_PATCH  := eco/olt_final_tb.patch

.PHONY: final-sources final-lint final-synth

# A fresh copy each time; a patch that no longer applies exactly stops here.
final-sources:
	rm -rf $(FINAL_SOURCES)
	mkdir -p $(FINAL_SOURCES)
	cp -r rtl tb $(FINAL_SOURCES)/
	patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(FINAL_SOURCES) < $(FINAL_RTL_PATCH)
	$(if $(wildcard $(FINAL_TB_PATCH)),patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(FINAL_SOURCES) < $(FINAL_TB_PATCH))
	$(PYTHON) scripts/final_design.py design.json $(FINAL_SOURCES) $(FINAL)/design.json

final-lint: final-sources
	$(MAKE) --no-print-directory lint RTL='$(FINAL_SOURCES)/rtl/*.sv' SIM_MODELS='$(FINAL_SOURCES)/tb/models/*.sv'

final-synth: final-sources
	$(MAKE) --no-print-directory synth BUILD=$(FINAL) SYNTH_RTL='$(FINAL_SOURCES)/rtl/*.sv'

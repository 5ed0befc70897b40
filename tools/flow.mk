# ==========================================================================
# flow.mk
# Synthesis and layout stages up to placement
# ==========================================================================

include tools/tools.mk

LOGS    := $(BUILD)/logs
RTL     := $(sort $(wildcard rtl/*.sv))
SDC     := $(wildcard constraints/*.sdc)
SETTINGS := flow/settings.tcl $(SDC)

.PHONY: synth floorplan pdn scan place picture check_floorplan layout
.DELETE_ON_ERROR:

synth:     $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn:       $(BUILD)/pdn.odb
scan:      $(BUILD)/scan.odb
place:     $(BUILD)/placed.odb
picture:   $(BUILD)/placed.png
layout:    place picture check_floorplan

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

$(BUILD)/synth.v: tools/synth.tcl $(RTL) $(SDC)
	mkdir -p $(LOGS)
	$(SYNTHESIS) tools/synth.tcl > $(LOGS)/synth.log 2>&1

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------

# Each stage starts from the database of the one before, so make restarts
# from the stage whose script or input changed.
$(BUILD)/floorplan.odb: flow/floorplan.tcl $(SETTINGS) $(BUILD)/synth.v
	mkdir -p $(LOGS)
	$(LAYOUT_RUN) -log $(LOGS)/floorplan.log flow/floorplan.tcl > /dev/null

$(BUILD)/pdn.odb: flow/pdn.tcl $(SETTINGS) $(BUILD)/floorplan.odb
	$(LAYOUT_RUN) -log $(LOGS)/pdn.log flow/pdn.tcl > /dev/null

$(BUILD)/scan.odb: flow/scan_swap.tcl $(SETTINGS) $(BUILD)/pdn.odb
	$(LAYOUT_RUN) -log $(LOGS)/scan.log flow/scan_swap.tcl > /dev/null

$(BUILD)/placed.odb: flow/place.tcl flow/scan_stitch.tcl $(SETTINGS) $(BUILD)/scan.odb
	$(LAYOUT_RUN) -log $(LOGS)/place.log flow/place.tcl > /dev/null
	$(LAYOUT_RUN) -log $(LOGS)/place_review.log tools/place_review.tcl > /dev/null

$(BUILD)/placed.def: $(BUILD)/placed.odb

$(BUILD)/placed.png: flow/draw.tcl $(BUILD)/placed.def
	$(VIEWER_RUN) flow/draw.tcl > $(LOGS)/draw.log 2>&1
	convert $@ -resize 600x $(BUILD)/placed_small.png
	mkdir -p doc
	convert $@ -resize 600x -set comment "Made by make -f tools/flow.mk picture" doc/olt_placed.png

check_floorplan: $(BUILD)/placed.def
	$(PYTHON) scripts/check_floorplan.py --start $(BUILD)/scan.def $(BUILD)/placed.def

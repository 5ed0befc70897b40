# ==========================================================================
# flow.mk
# Synthesis and layout stages up to the final GDS
# ==========================================================================

include tools/tools.mk

LOGS       := $(BUILD)/logs
PYTHON_EXE ?= python3
RTL        := $(sort $(wildcard rtl/*.sv))
SYNTH_RTL  ?= rtl/*.sv
SDC        := $(wildcard constraints/*.sdc)
FUNC_SDC   := constraints/olt_func.sdc constraints/olt_common.sdc
SETTINGS   := flow/settings.tcl $(FUNC_SDC)

# Both modes are timed from the clock tree on, so a change to the shift
# mode's constraints restarts the flow there.
MODE_SETTINGS := flow/settings.tcl $(SDC)

FLOORPLAN_DEF ?=
export FLOORPLAN_DEF

.PHONY: synth floorplan pdn scan place picture check_floorplan layout cts route eco finish gds report final_picture cell_classes
.DELETE_ON_ERROR:

synth:         $(BUILD)/synth.v
floorplan:     $(BUILD)/floorplan.odb
pdn:           $(BUILD)/pdn.odb
scan:          $(BUILD)/scan.odb
place:         $(BUILD)/placed.odb
picture:       $(BUILD)/placed.png
layout:        place picture check_floorplan
cts:           $(BUILD)/cts.odb
route:         $(BUILD)/route.odb
eco:           $(BUILD)/eco.odb
finish:        $(BUILD)/final.odb
gds:           $(BUILD)/final.gds
report:        $(BUILD)/final.spef
final_picture: $(BUILD)/final.png $(BUILD)/final_spares.png

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

# SYNTH_RTL and BUILD name another revision's sources and folder.
$(BUILD)/synth.v: tools/synth.tcl $(wildcard $(SYNTH_RTL)) $(FUNC_SDC)
	mkdir -p $(LOGS)
	SYNTH_RTL='$(SYNTH_RTL)' $(SYNTHESIS) tools/synth.tcl > $(LOGS)/synth.log 2>&1

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------

# Each stage starts from the database of the one before, so make restarts
# from the stage whose script or input changed.
# FLOORPLAN_DEF names a base floorplan for a later revision to start from.
$(BUILD)/floorplan.odb: flow/floorplan.tcl $(SETTINGS) $(BUILD)/synth.v $(FLOORPLAN_DEF)
	mkdir -p $(LOGS)
	$(LAYOUT_RUN) -log $(LOGS)/floorplan.log flow/floorplan.tcl > /dev/null

$(BUILD)/pdn.odb: flow/pdn.tcl $(SETTINGS) $(BUILD)/floorplan.odb
	$(LAYOUT_RUN) -log $(LOGS)/pdn.log flow/pdn.tcl > /dev/null

$(BUILD)/scan.odb: flow/scan_swap.tcl $(SETTINGS) $(BUILD)/pdn.odb
	$(LAYOUT_RUN) -log $(LOGS)/scan.log flow/scan_swap.tcl > /dev/null

$(BUILD)/placed.odb: flow/place.tcl flow/port_cells.tcl flow/scan_stitch.tcl flow/spares.tcl flow/spare_plan.tsv $(SETTINGS) \
                      $(BUILD)/scan.odb
	$(LAYOUT_RUN) -log $(LOGS)/place.log flow/place.tcl > /dev/null
	$(LAYOUT_RUN) -log $(LOGS)/place_review.log tools/place_review.tcl > /dev/null

$(BUILD)/floorplan.def: $(BUILD)/floorplan.odb

$(BUILD)/placed.def: $(BUILD)/placed.odb

$(BUILD)/cts.odb: flow/cts.tcl scripts/clock_report.tcl $(MODE_SETTINGS) $(BUILD)/placed.odb
	$(LAYOUT_RUN) -log $(LOGS)/cts.log flow/cts.tcl > /dev/null

$(BUILD)/route.odb: flow/route.tcl scripts/clock_report.tcl $(MODE_SETTINGS) $(BUILD)/cts.odb
	$(LAYOUT_RUN) -log $(LOGS)/route.log flow/route.tcl > /dev/null

$(BUILD)/eco.odb: flow/eco.tcl $(MODE_SETTINGS) $(BUILD)/route.odb
	$(LAYOUT_RUN) -log $(LOGS)/eco.log flow/eco.tcl > /dev/null

$(BUILD)/final.odb: flow/finish.tcl $(MODE_SETTINGS) $(BUILD)/eco.odb
	$(LAYOUT_RUN) -log $(LOGS)/finish.log flow/finish.tcl > /dev/null

$(BUILD)/final.def: $(BUILD)/final.odb

$(BUILD)/final.spef: flow/report.tcl scripts/clock_report.tcl $(MODE_SETTINGS) $(BUILD)/final.odb
	$(LAYOUT_RUN) -log $(LOGS)/report.log flow/report.tcl > /dev/null

$(BUILD)/final.gds: flow/gds.py $(BUILD)/final.odb
	$(PYTHON_EXE) flow/gds.py $(BUILD)/final.def $@ > $(LOGS)/gds.log 2>&1

$(BUILD)/placed.png: flow/draw.tcl $(BUILD)/placed.def
	$(VIEWER_RUN) flow/draw.tcl > $(LOGS)/draw.log 2>&1
	convert $@ -resize 600x $(BUILD)/placed_small.png

$(BUILD)/final.png: flow/draw.tcl $(BUILD)/final.def
	STAGE=final $(VIEWER_RUN) flow/draw.tcl > $(LOGS)/draw_final.log 2>&1
	convert $@ -resize 600x -colors 32 PNG8:$(BUILD)/final_small.png

$(BUILD)/final_spares.png: flow/draw_spares.tcl $(BUILD)/final.def
	$(VIEWER_GUI) flow/draw_spares.tcl > $(LOGS)/draw_spares.log 2>&1
	convert $@ -resize 800x -colors 32 PNG8:$(BUILD)/final_spares_small.png

# The planned starting utilization: 0.49 for the base, 0.53 for the final revision
START_UTILIZATION ?= 0.49

check_floorplan: $(BUILD)/placed.def
	$(PYTHON) scripts/check_floorplan.py --utilization $(START_UTILIZATION) --start $(BUILD)/scan.def $(BUILD)/placed.def

# Cells of each stage database by the step that added them
CLASS_STAGES := scan placed cts global_route final

cell_classes: $(foreach stage,$(CLASS_STAGES),$(BUILD)/$(stage).odb) scripts/cell_classes.tcl
	rm -f $(BUILD)/reports/cell_classes.txt
	for stage in $(CLASS_STAGES); do \
	  CELL_DB=$(BUILD)/$$stage.odb CELL_NETLIST=$(BUILD)/synth.v CELL_REPORT=$(BUILD)/reports/cell_classes.txt \
	    $(LAYOUT_RUN) -log $(LOGS)/cell_classes_$$stage.log scripts/cell_classes.tcl > /dev/null || exit 1; \
	done
	cat $(BUILD)/reports/cell_classes.txt

# ==========================================================================
# ci.mk
# Gates of the layout tool's messages for continuous integration
# ==========================================================================

# A constraint that names nothing is only a warning in the timer, and the
# grid check only reports. These gates make both stop the flow; an illegal
# macro or cell already stops it in check_placement, and an unconstrained
# endpoint in the placement stage's check_setup.
UNMATCHED := STA-036[0-9]|STA-0473|STA-0566|not found
GRID_OK   := PSM-0040

.PHONY: flow-gate

flow-gate: $(BUILD)/placed.odb
	@for stage in floorplan pdn scan place; do \
	  test -f $(LOGS)/$$stage.log || { echo "FAIL  no log of the $$stage stage"; exit 1; }; \
	  if grep -E "$(UNMATCHED)" $(LOGS)/$$stage.log; then \
	    echo "FAIL  the $$stage stage meets a constraint that matches nothing"; exit 1; fi; \
	done
	@for net in VDD VSS; do \
	  grep -q "$(GRID_OK).*net $$net are connected" $(LOGS)/pdn.log || \
	    { echo "FAIL  supply $$net is not in one piece"; exit 1; }; \
	done
	@echo "flow gate: every constraint matched, both supplies in one piece"

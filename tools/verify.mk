# ==========================================================================
# verify.mk
# Equivalence, scan shift, four-state and activity runs
# ==========================================================================

VERIFY         ?= build/verify
NETLIST        ?= $(BUILD)/placed.v
SCAN_CHAINS    ?= $(BUILD)/reports/scan_chains.txt
POWER_DATABASE ?= $(BUILD)/placed.odb
XPROP_RTL      ?= $(RTL)

LIB_DIR      := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS    := $(foreach vt,LVT RVT SLVT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                  $(foreach group,INVBUF_$(vt)_SS_nldm_220122 SIMPLE_$(vt)_SS_nldm_211120 \
                    AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120,$(LIB_DIR)/asap7sc7p5t_$(group).lib.gz))
MACRO_LIBS   := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_256x32.lib
CELL_MODELS  := $(VERIFY)/cells.v tests/models/ICGx1_ASAP7_75t_R.v tests/models/clock_gate_sizes.v \
                tests/models/TAPCELL_ASAP7_75t_R.v
MACRO_MODELS := tests/models/fakeram_256x64.v tests/models/fakeram7_256x32.v
TESTBENCH    := tb/olt_tb_common.sv tb/olt_tb_coprocessor.sv tb/olt_tb_ring.sv tb/olt_tb.sv
GATE_SIM     := $(SIMULATOR) sim --timescale 1ns/1ps -nospecify

comma := ,
space := $(subst x, ,x)

.PHONY: equivalence scan-check xprop xprop-rtl xprop-netlist power-activity

# A run passes only on exit 0 with its PASS line: seconds, log, line, command
define judge
timeout $(1) $(4) > $(2) 2>&1; status=$$?; \
  grep -E "^(FIGURE|ERROR|scan:|SCAN|XPROP|BENCH)" $(2) | tail -n 20; \
  if [ $$status -ne 0 ] || ! grep -qx "$(3)" $(2); then echo "FAIL  no '$(3)' or exit $$status, see $(2)"; exit 1; fi
endef

define need
@for file in $(1); do test -f $$file || { echo "FAIL  cannot run, no $$file"; exit 1; }; done
endef

# --------------------------------------------------------------------------
# Equivalence
# --------------------------------------------------------------------------

EQ_HINTS  ?= $(BUILD)/hints
EQ_BUDGET ?= 1200
EQ_RUN    := $(VERIFY)/equivalence

# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real folder with the inputs one level down.
equivalence: tools/eqcheck_job.yaml scripts/drop_ports.py
	$(call need,$(NETLIST) $(EQ_HINTS)/hints.lec)
	rm -rf $(EQ_RUN)
	mkdir -p $(EQ_RUN)/in
	$(SYNTHESIS) ref --top olt --lib $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	  $(foreach lib,$(MACRO_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(EQ_RUN)/in/findings.txt -o $(EQ_RUN)/in/reference.v $(RTL) > $(EQ_RUN)/reference.log 2>&1
	$(PYTHON) scripts/drop_ports.py $(NETLIST) $(EQ_RUN)/in/netlist.v --top olt --port scan_out
	cp -r $(EQ_HINTS) $(EQ_RUN)/in/hints
	sed -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),'$(lib)'))|" \
	  -e "s|@BUDGET@|$(EQ_BUDGET)|" -e "s|@THREADS@|$(THREADS)|" tools/eqcheck_job.yaml > $(EQ_RUN)/job.yaml
	cd $$(realpath $(EQ_RUN)) && { timeout $$(( $(EQ_BUDGET) + 300 )) $(EQUIVALENCE) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -h "Verdict" eqcheck.out; \
	  if [ $$status -ne 0 ]; then echo "FAIL  equivalence, exit $$status, see $(EQ_RUN)/eqcheck.out"; exit 1; fi; }
	@echo "PASS  equivalence of $(NETLIST) with rtl/"

# --------------------------------------------------------------------------
# Cell models
# --------------------------------------------------------------------------

# Built from the kit's Liberty at each run. The clock gate, which that
# leaves out, and the macros have models of their own in tests/models.
$(VERIFY)/cells.v:
	mkdir -p $(VERIFY)
	$(SYNTHESIS) models $(foreach lib,$(CELL_LIBS),--lib $(lib)) -o $@ > $(VERIFY)/cells.log 2>&1

# --------------------------------------------------------------------------
# Scan shift
# --------------------------------------------------------------------------

scan-check: $(VERIFY)/cells.v tests/olt_scan_tb.sv
	$(call need,$(NETLIST) $(SCAN_CHAINS))
	$(PYTHON) scripts/scan_flops.py $(NETLIST) $(SCAN_CHAINS) --plan $(SPARE_PLAN)
	$(call judge,600,$(VERIFY)/scan.log,SCAN PASS,$(GATE_SIM) --top olt_scan_tb tests/olt_scan_tb.sv \
	  $(NETLIST) $(CELL_MODELS) $(MACRO_MODELS) $$(awk 'NR > 1 { print "+length" $$1 "=" $$2 }' $(SCAN_CHAINS)))

# --------------------------------------------------------------------------
# Four-state run after reset
# --------------------------------------------------------------------------

xprop: xprop-rtl xprop-netlist

xprop-rtl: tests/olt_xprop_tb.sv
	mkdir -p $(VERIFY)
	$(call judge,600,$(VERIFY)/xprop_rtl.log,XPROP PASS,$(SIMULATOR) sim --timescale 1ns/1ps --top olt_xprop_tb \
	  tests/olt_xprop_tb.sv $(XPROP_RTL) tests/models/ICGx1_ASAP7_75t_R.v $(MACRO_MODELS))

xprop-netlist: $(VERIFY)/cells.v tests/olt_xprop_tb.sv
	$(call need,$(NETLIST))
	$(call judge,600,$(VERIFY)/xprop_netlist.log,XPROP PASS,$(GATE_SIM) --top olt_xprop_tb \
	  tests/olt_xprop_tb.sv $(NETLIST) $(CELL_MODELS) $(MACRO_MODELS))

# --------------------------------------------------------------------------
# Activity and power of the bench's windows
# --------------------------------------------------------------------------

power-activity: $(VERIFY)/power/idle.json $(VERIFY)/power/workload.json

# The bench runs on the netlist from X, and its FIGUREs give the window.
$(VERIFY)/power/%.json: $(NETLIST) $(POWER_DATABASE) $(VERIFY)/cells.v tools/power_activity.tcl $(TESTBENCH)
	mkdir -p $(VERIFY)/power
	$(call judge,900,$(VERIFY)/power/$*.log,BENCH PASS,$(GATE_SIM) --top olt_tb $(TESTBENCH) \
	  $(NETLIST) $(CELL_MODELS) $(MACRO_MODELS) +test=$* +seed=1 -vcd $(VERIFY)/power/$*.vcd)
	begin=$$(awk '$$1 == "FIGURE" && $$2 == "$*_start_ns" { print $$3 }' $(VERIFY)/power/$*.log); \
	end=$$(awk '$$1 == "FIGURE" && $$2 == "$*_end_ns" { print $$3 }' $(VERIFY)/power/$*.log); \
	test -n "$$begin" -a -n "$$end" || { echo "FAIL  no $*_start_ns or $*_end_ns in $(VERIFY)/power/$*.log"; exit 1; }; \
	POWER_DATABASE=$(POWER_DATABASE) POWER_SCOPE=olt_tb/dut POWER_BEGIN_NS=$$begin POWER_END_NS=$$end \
	POWER_VCD=$(VERIFY)/power/$*.vcd POWER_JSON=$@ \
	  $(LAYOUT_RUN) -log $(VERIFY)/power/$*_power.log tools/power_activity.tcl > /dev/null
	rm -f $(VERIFY)/power/$*.vcd

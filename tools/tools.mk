# Tool invocations of the flow, included by the top-level Makefile

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
LAYPNR ?= laypnr
POPPY ?= poppy

# The router under a neutral name, for flow/layout.mk, and its own options
# for the layout stages
PNR = $(LAYPNR)
export LAYOUT_TOOL_SETTINGS := tools/layout_settings.tcl
export ECO_TOOL_SETTINGS := tools/eco_settings.tcl

SYNTH_TOOL = $(shell $(GATESYN) --version)
EQUIV_TOOL = $(shell $(EQCHECK) --version)
PNR_TOOL = $(shell $(LAYPNR) -version)

# Synthesis

$(SYNTH_NETLIST): export SYNTH_LIBS := $(SYNTH_LIBS)
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	$(GATESYN) tools/synth.tcl $(DESIGN) $(FUNC_SDC) $(SYNTH_DIR) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|FLOW-046|^worst|^total' $(SYNTH_DIR)/synth.log

# Equivalence of the placed netlist with the RTL
#
# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real build folder with its inputs in in/. The
# scan outputs come off both sides and scan_en is held low, so the scan
# chains are compared in functional mode. Where the reference holds an x
# (a case without a default), synthesis may choose its value, so the job
# then lets an x of the RTL match either value, as sign-off does.

EQUIV_REAL = $(abspath $(or $(realpath $(dir $(EQUIV_DIR))),$(dir $(EQUIV_DIR))))/$(notdir $(EQUIV_DIR))

$(EQUIV_DIR)/pass: $(EQUIV_DIR)/inputs.sha256
	rm -rf $@ $(EQUIV_REAL)/in
	mkdir -p $(EQUIV_REAL)/in
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --hierarchical \
	    --remove-port scan_out -o $(EQUIV_REAL)/in/reference.v \
	    --findings $(EQUIV_REAL)/in/reference.findings $(RTL_SOURCES) \
	    > $(EQUIV_REAL)/reference.log 2>&1 || { cat $(EQUIV_REAL)/reference.log; exit 1; }
	python3 scripts/drop_output.py $(EQUIV_NETLIST) $(EQUIV_REAL)/in/netlist.v --port scan_out
	cp -r $(SYNTH_DIR)/stages $(EQUIV_REAL)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(foreach lib,$(EQUIV_LIBS),'$(lib)',)]" | sed 's/,]/]/'; \
	  echo "mode: replace"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_REAL)/in/reference.findings; \
	  then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $(EQUIV_REAL)/job.yaml
	cd $(EQUIV_REAL) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	    tail -n 3 $(EQUIV_REAL)/run.log; exit $$status
	cp $< $@

# Synthesis of the ECO's patched RTL, with release 1.0's script and settings

$(ECO_SYNTH_NETLIST): export SYNTH_LIBS := $(SYNTH_LIBS)
$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	rm -rf $(ECO_SYNTH_DIR)/stages
	$(GATESYN) tools/synth.tcl $(ECO_DESIGN) $(FUNC_SDC) $(ECO_SYNTH_DIR) \
	    > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|FLOW-046|^worst|^total' $(ECO_SYNTH_DIR)/synth.log

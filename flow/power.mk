# Power analysis of a final block, workload and IDLE, included by the top-level Makefile

# Release 1.1 by default. For release 1.2 give POWER_LEVEL=lp, or each
# path on its own.
POWER_LEVEL ?= eco1
# Release 3.2 shares release 3.1's sources and design file
POWER_DESIGN ?= $(BUILD)/$(if $(filter wide_cts,$(POWER_LEVEL)),wide,$(POWER_LEVEL))/design.json
POWER_NETLIST ?= $(BUILD)/$(POWER_LEVEL)/final/$(TOP).v
POWER_DEF ?= $(BUILD)/$(POWER_LEVEL)/final/$(TOP).def
POWER_SPEF ?= $(BUILD)/signoff/$(POWER_LEVEL)/parasitics/TT.spef
POWER_SIGNOFF_TABLE ?= $(BUILD)/signoff/$(POWER_LEVEL)/power/instances.tsv
POWER_DIR ?= $(BUILD)/power/$(POWER_LEVEL)
POWER_CASES ?= tests/cases

POWER_THREADS := 4
POWER_CORE_PERIOD_PS ?= $(or $(CORE_PERIOD_PS),1000)

# IDLE window: clk at 1.0 ns, ring_clk at 5.0 ns
POWER_IDLE_START_NS ?= 5000.25
POWER_IDLE_NS ?= 20000
# ID as read in IDLE: interface version 2 unless given (bd030003 for 3)
POWER_IDLE_ID ?=
POWER_IDLE_ARGS = +period_ns=1.0 +ring_period_ns=5.0 +window_start_ns=$(POWER_IDLE_START_NS) +window_ns=$(POWER_IDLE_NS) \
    $(if $(POWER_IDLE_ID),+id=$(POWER_IDLE_ID))

# The locked bench's workload run, as sign-off runs it
POWER_WORKLOAD_ARGS = +test=workload +period_ns=1 +cases=$(POWER_CASES)
# Nothing moves before the first clock edge at 0.5 ns
POWER_WORKLOAD_START_NS := 0.25

power_design_files = $(if $(wildcard $(POWER_DESIGN)),$(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d[sys.argv[2]]["files"] if sys.argv[2] != "-" else d["files"]))' $(POWER_DESIGN) $(1)))
POWER_RTL = $(filter-out %/macros/%,$(call power_design_files,-))
POWER_LOCKED_BENCH = $(call power_design_files,bench)
POWER_MODELS = $(POWER_DIR)/models/cells.f
# The level's RAM masters and models, from its design file
POWER_MACROS = $(if $(wildcard $(POWER_DESIGN)),$(shell python3 scripts/design_macros.py $(POWER_DESIGN)))
POWER_MACRO_MODELS = $(if $(wildcard $(POWER_DESIGN)),$(abspath $(shell python3 scripts/design_macros.py --models $(POWER_DESIGN))))
POWER_ICG_MODEL := $(abspath tb/models/ICGx1_ASAP7_75t_R.sv)
POWER_FLOP_MODELS := $(abspath tb/power/flop_models.sv)
POWER_DUMP := tb/power/activity_dump.sv

# Two-state runs in Verilator, from the same start state as sign-off's
POWER_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -j $(POWER_THREADS) \
    --trace-saif --trace-underscore --x-initial unique --x-assign unique \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
    --output-split-cfuncs 1000 -DFUNCTIONAL -DUNIT_DELAY=
POWER_SEED := +verilator+seed+1

.PHONY: power-idle power-idle-rtl power-workload power-analysis power-signoff-breakdown power-breakdown-fails

$(POWER_DIR)/models/cells.f: scripts/kit_cell_models.py
	python3 scripts/kit_cell_models.py $(PLATFORM_DIR)/verilog/stdcell $(@D) --list $@

# Gate-level build: cell, RAM, flop and clock-gate models, netlist, activity dump, bench
# $(1) bench files, $(2) top
define power_build
	mkdir -p $(@D)
	{ cat $(POWER_MODELS); $(foreach model,$(POWER_MACRO_MODELS),echo '-v $(model)';) \
	  echo '$(POWER_FLOP_MODELS)'; echo '$(POWER_ICG_MODEL)'; echo '$(abspath $(POWER_NETLIST))'; \
	  echo '$(abspath $(POWER_DUMP))'; \
	  $(foreach file,$(1),echo '$(abspath $(file))';) } > $(@D)/sim.f
	$(POWER_VERILATOR) --top-module $(2) -Mdir $(@D)/obj -o bench -f $(@D)/sim.f \
	    > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }
	cp $(@D)/obj/bench $@
endef

# Activity of a window: the run to its end less the run to its start
# $(1) plusargs, $(2) start in ns
define power_activity
	$< $(POWER_SEED) $(1) +activity=$(@:.saif=_end.saif) > $(@:.saif=_end.log) 2>&1 \
	    || { tail -n 20 $(@:.saif=_end.log); exit 1; }
	$< $(POWER_SEED) $(1) +activity=$(@:.saif=_start.saif) +activity_stop_ns=$(2) \
	    > $(@:.saif=_start.log) 2>&1 || { tail -n 20 $(@:.saif=_start.log); exit 1; }
	grep -q '^ACTIVITY stop at $(2)' $(@:.saif=_start.log) || { echo "the start run did not stop at $(2) ns"; exit 1; }
	python3 scripts/saif_window.py $(@:.saif=_end.saif) $(@:.saif=_start.saif) -o $@
endef

# Power of one activity file, $(1) the bench's instance of the block
define power_report
	cd $(@D) && POWER_DEF=$(abspath $(POWER_DEF)) POWER_SPEF=$(abspath $(POWER_SPEF)) \
	    POWER_ACTIVITY=$(notdir $<) POWER_SCOPE=$(1) POWER_TABLE=$(notdir $@).new \
	    POWER_PINS=$(notdir $(@:_instances.tsv=_pins.tsv)) \
	    POWER_SDC=$(abspath $(FUNC_SDC)) CORE_PERIOD_PS=$(POWER_CORE_PERIOD_PS) PLATFORM_DIR=$(PLATFORM_DIR) \
	    LAYOUT_MACROS='$(POWER_MACROS)' \
	    openroad -no_init -no_splash -threads $(POWER_THREADS) -exit $(abspath flow/power_report.tcl) \
	    > $(abspath $(@:_instances.tsv=_power.log)) 2>&1 || { tail -n 20 $(abspath $(@:_instances.tsv=_power.log)); exit 1; }
	python3 scripts/activity_check.py $< $(1) $(@:_instances.tsv=_pins.tsv) --allow-zeroed
	mv $@.new $@
endef

POWER_SUMMARY = grep -E '^(POWER|Total|Clock|Sequential|Combinational|Macro)'

# IDLE on the RTL

power-idle-rtl:
	mkdir -p $(POWER_DIR)/idle_rtl
	$(POWER_VERILATOR) --top-module idle_tb -Mdir $(POWER_DIR)/idle_rtl/obj -o bench $(POWER_RTL) \
	    $(POWER_MACRO_MODELS) $(POWER_ICG_MODEL) tb/power/idle_tb.sv \
	    > $(POWER_DIR)/idle_rtl/build.log 2>&1 || { tail -n 30 $(POWER_DIR)/idle_rtl/build.log; exit 1; }
	$(POWER_DIR)/idle_rtl/obj/bench $(POWER_SEED) $(POWER_IDLE_ARGS) > $(POWER_DIR)/idle_rtl/run.log 2>&1 \
	    || { tail -n 20 $(POWER_DIR)/idle_rtl/run.log; exit 1; }
	grep -E '^IDLE' $(POWER_DIR)/idle_rtl/run.log

# IDLE on the final netlist

$(POWER_DIR)/idle/bench: $(POWER_NETLIST) $(POWER_MODELS) $(POWER_DUMP) $(POWER_FLOP_MODELS) tb/power/idle_tb.sv
	$(call power_build,tb/power/idle_tb.sv,idle_tb)

$(POWER_DIR)/idle/idle.saif: $(POWER_DIR)/idle/bench scripts/saif_window.py
	$(call power_activity,$(POWER_IDLE_ARGS),$(POWER_IDLE_START_NS))
	grep -q '^IDLE PASS' $(@:.saif=_end.log) || { grep '^IDLE' $(@:.saif=_end.log); exit 1; }

$(POWER_DIR)/idle/idle_instances.tsv: $(POWER_DIR)/idle/idle.saif $(POWER_DEF) $(POWER_SPEF) flow/power_report.tcl
	$(call power_report,idle_tb/dut)

power-idle: $(POWER_DIR)/idle/idle_instances.tsv
	grep -E '^IDLE' $(POWER_DIR)/idle/idle_end.log
	$(POWER_SUMMARY) $(POWER_DIR)/idle/idle_power.log

# The locked bench's workload run, whole

$(POWER_DIR)/workload/bench: $(POWER_NETLIST) $(POWER_MODELS) $(POWER_DUMP) $(POWER_FLOP_MODELS) $(POWER_LOCKED_BENCH)
	$(call power_build,$(POWER_LOCKED_BENCH),babbitt_dpd_tb)

$(POWER_DIR)/workload/workload.saif: $(POWER_DIR)/workload/bench scripts/saif_window.py
	$(call power_activity,$(POWER_WORKLOAD_ARGS),$(POWER_WORKLOAD_START_NS))
	grep -q '^BENCH PASS' $(@:.saif=_end.log) || { grep '^BENCH' $(@:.saif=_end.log); exit 1; }

$(POWER_DIR)/workload/workload_instances.tsv: $(POWER_DIR)/workload/workload.saif $(POWER_DEF) $(POWER_SPEF) flow/power_report.tcl
	$(call power_report,babbitt_dpd_tb/dut)

power-workload: $(POWER_DIR)/workload/workload_instances.tsv
	grep -E '^(FIGURE|BENCH)' $(POWER_DIR)/workload/workload_end.log
	$(POWER_SUMMARY) $(POWER_DIR)/workload/workload_power.log

# Breakdowns

# The RAM powers of releases 3.1 and 3.2's limits name the wide capture RAM
POWER_LIMITS ?= $(if $(filter wide wide_cts,$(POWER_LEVEL)),signoff/$(TOP)_$(POWER_LEVEL).limits.toml,signoff/$(TOP).limits.toml)
POWER_BREAKDOWN = python3 scripts/power_breakdown.py --limits $(POWER_LIMITS) \
    $(foreach macro,$(POWER_MACROS),--macro-lib $(LIB_DIR)/$(macro).lib)

power-signoff-breakdown:
	$(POWER_BREAKDOWN) $(POWER_SIGNOFF_TABLE) --label "sign-off workload"

power-analysis: power-idle power-workload
	$(POWER_BREAKDOWN) $(POWER_DIR)/workload/workload_instances.tsv --label workload \
	    --activity $(POWER_DIR)/workload/workload.saif --scope babbitt_dpd_tb/dut > $(POWER_DIR)/workload_breakdown.txt
	$(POWER_BREAKDOWN) $(POWER_DIR)/idle/idle_instances.tsv --label IDLE \
	    --activity $(POWER_DIR)/idle/idle.saif --scope idle_tb/dut > $(POWER_DIR)/idle_breakdown.txt
	$(POWER_BREAKDOWN) $(POWER_SIGNOFF_TABLE) --label "sign-off workload" > $(POWER_DIR)/signoff_breakdown.txt
	cat $(POWER_DIR)/signoff_breakdown.txt $(POWER_DIR)/workload_breakdown.txt $(POWER_DIR)/idle_breakdown.txt

# The breakdown must refuse a table without a column and one with an unparsed line
power-breakdown-fails:
	mkdir -p $(POWER_DIR)/breakdown_fails
	head -n 2000 $(POWER_SIGNOFF_TABLE) | cut -f 1-4,6 > $(POWER_DIR)/breakdown_fails/no_leakage.tsv
	head -n 2000 $(POWER_SIGNOFF_TABLE) | sed '1000s/\t[^\t]*$$/\tn\/a/' > $(POWER_DIR)/breakdown_fails/bad_line.tsv
	for table in no_leakage bad_line; do \
	    $(POWER_BREAKDOWN) $(POWER_DIR)/breakdown_fails/$$table.tsv > $(POWER_DIR)/breakdown_fails/$$table.log 2>&1; \
	    status=$$?; cat $(POWER_DIR)/breakdown_fails/$$table.log; test $$status -eq 1 || exit 1; \
	done
	grep -q 'no column leakage_w' $(POWER_DIR)/breakdown_fails/no_leakage.log
	grep -q 'bad_line.tsv:1000: unparsed power' $(POWER_DIR)/breakdown_fails/bad_line.log

# ECO 1 on release 1.0's routed block, included by the top-level Makefile
#
# The patch under eco/ is applied to a copy of the sources under the build
# folder, the patched RTL is synthesized, and a plan carries the logic that
# changed into release 1.0's final database by register name. The stages
# then place, stitch, route, fill and stream the ECO's block under
# $(ECO_DIR). Release 1.0's own stages and files stay as they are.

ECO_DIR := $(BUILD)/eco1
ECO_PATCH := eco/eco1.patch
ECO_START_DIGESTS := eco/release_1_0.sha256
ECO_SOURCE_DIR := $(ECO_DIR)/src
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_PLAN := $(ECO_DIR)/plan.tcl
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_FINAL_DIR := $(ECO_DIR)/final
ECO_FINAL_DEF := $(ECO_FINAL_DIR)/$(TOP).def
ECO_FINAL_NETLIST := $(ECO_FINAL_DIR)/$(TOP).v
ECO_FINAL_GDS := $(ECO_FINAL_DIR)/$(TOP).gds
ECO_REPORTS := $(ECO_LAYOUT_DIR)/reports

# The copy takes what the design file names (RTL, bench and the bench's
# cases), the RAM models and the unit benches with their models, and its
# stamp covers exactly that list, so a new file elsewhere under rtl, tb or
# tests leaves the copy alone. A new copy is made beside the old one and
# moved into place, so that a run reading the old one loses it only for
# the moment of the move.
ECO_BASE_SOURCES := design.json $(shell python3 scripts/eco_design.py --sources design.json) \
    $(sort $(shell find rtl/macros tb/unit tb/models -type f))

.PHONY: eco eco-sources eco-synth eco-plan eco-final eco-reports eco-start-check eco-start-check-fails
.PHONY: own-checks-eco1 eco-frozen-check eco-frozen-check-fails

# Patched sources

$(ECO_DIR)/sources.sha256: FORCE
	$(call content_stamp,$(ECO_PATCH) $(ECO_BASE_SOURCES) scripts/eco_design.py,eco sources)

$(ECO_DESIGN): $(ECO_DIR)/sources.sha256
	rm -rf $(ECO_SOURCE_DIR).new
	mkdir -p $(ECO_SOURCE_DIR).new
	cp --parents $(ECO_BASE_SOURCES) $(ECO_SOURCE_DIR).new/
	patch -p1 -s -d $(ECO_SOURCE_DIR).new --no-backup-if-mismatch < $(ECO_PATCH)
	rm -rf $(ECO_SOURCE_DIR)
	mv $(ECO_SOURCE_DIR).new $(ECO_SOURCE_DIR)
	python3 scripts/eco_design.py $(ECO_SOURCE_DIR) > $@.new
	mv $@.new $@

eco-sources: $(ECO_DESIGN)

# Unit benches of the patched ring node, crossing and sequencer, run in
# the patched copy with the project's own simulator scripts
.PHONY: eco-unit-test
eco-unit-test: $(ECO_DESIGN)
	ln -sfn $(CURDIR)/tools $(ECO_SOURCE_DIR)/tools
	bash $(ECO_SOURCE_DIR)/tb/unit/run_control.sh

# Synthesis of the patched RTL, with release 1.0's script and settings

eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_DESIGN) FORCE
	$(call content_stamp,$(ECO_DESIGN) $$(python3 scripts/eco_design.py --list $(ECO_DESIGN)) $(FUNC_SDC) tools/synth.tcl tools/tools.mk $(SYNTH_LIBS),$(SYNTH_TOOL))

# Start
#
# The plan and the except list of the frozen-design check name release
# 1.0's cells and nets, so the ECO starts only from the released files
# byte for byte.

eco_start_check = (cd $(1) && sha256sum --check --strict --quiet $(CURDIR)/$(ECO_START_DIGESTS)) \
    || { echo "eco: the start in $(1) is not release 1.0's final DEF and GDS"; exit 1; }

eco-start-check: $(LAYOUT_FINAL_DEF) $(LAYOUT_FINAL_GDS)
	$(call eco_start_check,$(BUILD))
	@echo "eco: the start is release 1.0's final DEF and GDS"

# A copy of the start with one component moved by a grid step must stop it
eco-start-check-fails: $(LAYOUT_FINAL_DEF) $(LAYOUT_FINAL_GDS)
	rm -rf $(ECO_DIR)/start_fails
	mkdir -p $(ECO_DIR)/start_fails/final
	cp $(LAYOUT_FINAL_GDS) $(ECO_DIR)/start_fails/final/
	python3 tests/cases/checks/def_nudge.py $(LAYOUT_FINAL_DEF) $(ECO_DIR)/start_fails/final/$(TOP).def
	( $(call eco_start_check,$(ECO_DIR)/start_fails) ) > $(ECO_DIR)/start_fails/check.log 2>&1; \
	    status=$$?; cat $(ECO_DIR)/start_fails/check.log; \
	    test $$status -ne 0 && grep -q 'is not release 1.0' $(ECO_DIR)/start_fails/check.log

# Plan

ECO_PLAN_INPUTS = $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(LAYOUT_FINAL_NETLIST) scripts/eco_plan.py \
    scripts/gate_netlist.py scripts/check_floorplan.py

$(ECO_DIR)/plan.sha256: $(ECO_SYNTH_NETLIST) $(LAYOUT_FINAL_NETLIST) FORCE
	$(call content_stamp,$(ECO_PLAN_INPUTS) $(LAYOUT_LEFS) $(LAYOUT_LIBS),eco plan)

$(ECO_PLAN): $(ECO_DIR)/plan.sha256
	$(call eco_start_check,$(BUILD))
	python3 scripts/eco_plan.py --released $(SYNTH_NETLIST) --resynthesized $(ECO_SYNTH_NETLIST) \
	    --layout $(LAYOUT_FINAL_NETLIST) $(addprefix --lef ,$(LAYOUT_LEFS)) \
	    $(addprefix --liberty ,$(filter-out $(foreach macro,$(MACROS),%/$(macro).lib),$(LAYOUT_LIBS))) \
	    $(addprefix --macro ,$(MACROS)) --plan $@.new --report $(ECO_DIR)/plan.txt
	mv $@.new $@

eco-plan: $(ECO_PLAN)

# Layout stages

define eco_stage
	@mkdir -p $(ECO_LAYOUT_DIR)
	@echo "$(1) $(2) $$(date -u +%FT%TZ)" >> $(ECO_LAYOUT_DIR)/stage_runs.txt
	LAYOUT_RESULTS=$(ECO_LAYOUT_DIR) LAYOUT_FINAL=$(ECO_FINAL_DIR) $(2) \
	    $(PNR) -exit flow/$(1).tcl > $(ECO_LAYOUT_DIR)/$(1).log 2>&1 \
	    || { tail -n 30 $(ECO_LAYOUT_DIR)/$(1).log; exit 1; }
	@if grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(ECO_LAYOUT_DIR)/$(1).log; then \
	    echo "$(1): a constraint matches nothing"; exit 1; fi
endef

$(ECO_LAYOUT_DIR)/eco_edit.sha256: $(ECO_DIR)/plan.sha256 $(LAYOUT_DIR)/final.sha256 FORCE
	$(call layout_digest,$(ECO_DIR)/plan.sha256 $(LAYOUT_DIR)/final.sha256 $(ECO_START_DIGESTS) flow/eco_edit.tcl \
	    flow/eco_route.tcl flow/eco_join.tcl flow/eco_repair.tcl scripts/def_splice.py flow/eco_check.tcl $(ECO_TOOL_SETTINGS) \
	    flow/recover_margins.tcl \
	    $(LAYOUT_SHIFT_SDC) $(LAYOUT_COMMON) $(LAYOUT_CORNER_LIBS) $(PLATFORM_DIR)/rcx_patterns.rules)

$(ECO_LAYOUT_DIR)/eco_final.sha256: $(ECO_LAYOUT_DIR)/eco_edit.sha256 FORCE
	$(call layout_digest,$< flow/eco_final.tcl flow/stream_gds.py $(LAYOUT_COMMON) $(LAYOUT_GDS) \
	    $(PLATFORM_DIR)/KLayout/asap7.lyt)

# Edit and route, then the whole block in both modes at both corners
$(ECO_LAYOUT_DIR)/11_eco_route.def: $(ECO_LAYOUT_DIR)/eco_edit.sha256 | $(ECO_PLAN)
	$(call eco_start_check,$(BUILD))
	$(call eco_stage,eco_edit,ECO_START=$(LAYOUT_DIR)/10_final.odb ECO_PLAN=$(ECO_PLAN))
	$(call eco_stage,eco_route)
	python3 scripts/def_splice.py $(ECO_LAYOUT_DIR)/11_eco_placed.def $(ECO_LAYOUT_DIR)/11_eco_routed_nets.def \
	    --held $(ECO_REPORTS)/eco_held.txt --out $(ECO_LAYOUT_DIR)/11_eco_spliced.def
	$(call eco_stage,eco_join,ECO_SPLICED_DEF=$(ECO_LAYOUT_DIR)/11_eco_spliced.def)
	$(call eco_stage,eco_repair)
	$(call eco_stage,eco_check,ECO_STAGE=11_eco_route ECO_MODE=func ECO_SDC=$(LAYOUT_SDC))
	mv $(ECO_LAYOUT_DIR)/eco_check.log $(ECO_LAYOUT_DIR)/eco_check_func.log
	$(call eco_stage,eco_check,ECO_STAGE=11_eco_route ECO_MODE=shift ECO_SDC=$(LAYOUT_SHIFT_SDC))
	mv $(ECO_LAYOUT_DIR)/eco_check.log $(ECO_LAYOUT_DIR)/eco_check_shift.log
	grep -hE '^(eco|routing violations)' $(ECO_LAYOUT_DIR)/eco_edit.log $(ECO_LAYOUT_DIR)/eco_route.log \
	    $(ECO_LAYOUT_DIR)/eco_join.log $(ECO_LAYOUT_DIR)/eco_repair.log
	grep -hE '^(eco block|worst slack|tns)' $(ECO_LAYOUT_DIR)/eco_check_func.log $(ECO_LAYOUT_DIR)/eco_check_shift.log

$(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST) $(ECO_FINAL_GDS) &: $(ECO_LAYOUT_DIR)/eco_final.sha256 | $(ECO_LAYOUT_DIR)/11_eco_route.def
	$(call eco_stage,eco_final)
	python3 flow/stream_gds.py --def $(ECO_FINAL_DEF) --top $(TOP) \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(LAYOUT_LEFS)) \
	    $(addprefix --gds ,$(LAYOUT_GDS)) --allow-empty 'fakeram.*' --out $(ECO_FINAL_GDS) \
	    > $(ECO_LAYOUT_DIR)/stream_gds.log 2>&1 || { tail -n 20 $(ECO_LAYOUT_DIR)/stream_gds.log; exit 1; }
	grep -E '^(eco final|worst slack|tns|Design area)' $(ECO_LAYOUT_DIR)/eco_final.log
	tail -n 1 $(ECO_LAYOUT_DIR)/stream_gds.log

eco-final: $(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST) $(ECO_FINAL_GDS)

eco: eco-final

# Reports of the ECO's block beside release 1.0's: the clock trees at SS
# and FF in both modes, the hold buffers, the nets whose wiring changed
# and the Vt mix

ECO_CLOCK_REPORTS := $(foreach corner,SS FF,$(foreach mode,func shift,$(ECO_REPORTS)/clock_tree_$(corner)_$(mode).txt))

eco-reports: $(ECO_CLOCK_REPORTS) $(ECO_REPORTS)/hold_buffers.txt $(ECO_REPORTS)/route_diff.txt $(ECO_REPORTS)/vt_mix.txt \
        $(LAYOUT_CLOCK_REPORTS)
	python3 scripts/clock_compare.py $(foreach report,$(ECO_CLOCK_REPORTS),--pair $(subst $(ECO_REPORTS),$(LAYOUT_DIR)/reports,$(report)) $(report)) \
	    > $(ECO_REPORTS)/clock_compare.txt || { cat $(ECO_REPORTS)/clock_compare.txt; exit 1; }
	cat $(ECO_REPORTS)/clock_compare.txt
	head -n 6 $(ECO_REPORTS)/hold_buffers.txt
	head -n 5 $(ECO_REPORTS)/route_diff.txt
	tail -n 1 $(ECO_REPORTS)/vt_mix.txt

$(ECO_REPORTS)/clock_tree_%.txt: $(ECO_LAYOUT_DIR)/eco_final.sha256 flow/clock_report.tcl | $(ECO_FINAL_DEF)
	LAYOUT_RESULTS=$(ECO_LAYOUT_DIR) CLOCK_STAGE=12_eco_final CLOCK_CORNER=$(word 1,$(subst _, ,$*)) \
	    CLOCK_MODE=$(word 2,$(subst _, ,$*)) CLOCK_SDC=$(call clock_report_sdc,$(word 2,$(subst _, ,$*))) \
	    $(PNR) -exit flow/clock_report.tcl > $(ECO_LAYOUT_DIR)/clock_report_$*.log 2>&1 \
	    || { tail -n 20 $(ECO_LAYOUT_DIR)/clock_report_$*.log; exit 1; }
	@test -s $@ || { echo "no clock report $@"; exit 1; }

$(ECO_REPORTS)/hold_buffers.txt: $(ECO_LAYOUT_DIR)/eco_final.sha256 scripts/hold_buffers.py | $(ECO_FINAL_NETLIST)
	python3 scripts/hold_buffers.py $(ECO_FINAL_NETLIST) $(addprefix --lef ,$(LAYOUT_LEFS)) \
	    --json $(ECO_REPORTS)/hold_buffers.json > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

$(ECO_REPORTS)/route_diff.txt: $(ECO_LAYOUT_DIR)/eco_final.sha256 scripts/route_diff.py | $(ECO_FINAL_DEF)
	python3 scripts/route_diff.py $(LAYOUT_FINAL_DEF) $(ECO_FINAL_DEF) --touched $(ECO_REPORTS)/eco_touched.txt \
	    --list $(ECO_REPORTS)/rerouted_nets.txt > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

$(ECO_REPORTS)/vt_mix.txt: $(ECO_LAYOUT_DIR)/eco_final.sha256 | $(ECO_FINAL_NETLIST)
	$(VT_CHECK) $(ECO_FINAL_NETLIST) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

# The project's own checks on the ECO's block. Its new flops of clk join
# the chains of their leaves, which are chains 1 and 6 near the sequencer,
# so the chains of clk are held to twice release 1.0's spread.

own-checks-eco1: $(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST)
	$(MAKE) --no-print-directory own-checks FINAL_NETLIST=$(ECO_FINAL_NETLIST) FINAL_DEF=$(ECO_FINAL_DEF) \
	    CHECKS_DIR=$(ECO_DIR)/checks LAYOUT_CHECK_ARGS='--chain-spread-pct 4'

# The committed [frozen] table of the ECO's sign-off configuration against
# the build's new flops and removed cells, and the same check on a list
# with one removed cell more

ECO_FROZEN = python3 scripts/eco_frozen.py --plan-report $(ECO_DIR)/plan.txt --start '$$build/final/babbitt_dpd.def'

eco-frozen-check: $(ECO_FINAL_DEF)
	$(ECO_FROZEN) --removed $(ECO_REPORTS)/eco_removed.txt --check signoff/$(TOP)_eco1.frozen.toml

eco-frozen-check-fails: $(ECO_FINAL_DEF)
	{ cat $(ECO_REPORTS)/eco_removed.txt; echo "u_ring.not_removed BUFx2_ASAP7_75t_R"; } > $(ECO_DIR)/removed_one_more.txt
	$(ECO_FROZEN) --removed $(ECO_DIR)/removed_one_more.txt --check signoff/$(TOP)_eco1.frozen.toml \
	    > $(ECO_DIR)/frozen_fails.log; status=$$?; cat $(ECO_DIR)/frozen_fails.log; \
	    test $$status -ne 0 && grep -q 'differs from what the build gives' $(ECO_DIR)/frozen_fails.log

# ECO 2's metal-only layout on release 1.2's routed block, included by flow/eco2.mk
#
# The ECO logic (eco/eco2_logic.v) is mapped onto the spare masters, its
# inputs are bound to released nets, and the plan puts every cell on a
# free spare. The stages then connect the spares, trim the stubs of pins
# that leave a net, route the changed nets on M1 to M5 with every other
# wire held, and time the whole block. Release 1.2's files stay as they
# are; the ECO starts only from its final DEF byte for byte.

ECO2_START_DIGESTS := eco/release_1_2.sha256
ECO2_START_DEF := $(LP_DIR)/final/$(TOP).def
ECO2_START_NETLIST := $(LP_DIR)/final/$(TOP).v
ECO2_LOGIC := eco/eco2_logic.v
ECO2_NETS := eco/eco2_nets.txt
ECO2_SPARE_MASTERS := NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R AOI22x1_ASAP7_75t_R
ECO2_SPARE_LIBS := $(filter %SIMPLE_RVT_SS_nldm_211120.lib.gz %INVBUF_RVT_SS_nldm_220122.lib.gz %AO_RVT_SS_nldm_211120.lib.gz,$(SYNTH_LIBS))
ECO2_MAP_DIR := $(ECO2_DIR)/map
ECO2_MAPPED := $(ECO2_MAP_DIR)/eco2_logic.v
ECO2_ACCESS := $(ECO2_MAP_DIR)/access.json
ECO2_PLAN := $(ECO2_DIR)/plan.tcl
ECO2_PLAN_REPORT := $(ECO2_DIR)/plan.txt
ECO2_LAYOUT_DIR := $(ECO2_DIR)/layout
ECO2_REPORTS := $(ECO2_LAYOUT_DIR)/reports
ECO2_FINAL_DIR := $(ECO2_DIR)/final
ECO2_FINAL_DEF := $(ECO2_FINAL_DIR)/$(TOP).def
ECO2_FINAL_NETLIST := $(ECO2_FINAL_DIR)/$(TOP).v
ECO2_FINAL_GDS := $(ECO2_FINAL_DIR)/$(TOP).gds

# Sign-off's bar through the gaps measured on release 1.2 (0.43 ps of
# setup, 2.63 ps of hold): the stage stops below these on its extraction.
ECO2_SETUP_MARGIN_PS := 0.5
ECO2_HOLD_MARGIN_PS := 3.0

.PHONY: eco2-start-check eco2-start-check-fails eco2-fit eco2-final eco2-reports own-checks-eco2
.PHONY: eco2-check-scan-fails eco2-frozen-check eco2-frozen-check-fails

eco2_start_check = (cd $(1) && sha256sum --check --strict --quiet $(CURDIR)/$(ECO2_START_DIGESTS)) \
    || { echo "eco2: the start in $(1) is not release 1.2's final DEF and GDS"; exit 1; }

$(ECO2_START_DEF) $(ECO2_START_NETLIST): lp-final

eco2-start-check: lp-final
	$(call eco2_start_check,$(BUILD))
	@echo "eco2: the start is release 1.2's final DEF and GDS"

# A copy of the start with one component moved by a grid step must stop it
eco2-start-check-fails: lp-final
	rm -rf $(ECO2_DIR)/start_fails
	mkdir -p $(ECO2_DIR)/start_fails/lp/final
	cp $(LP_DIR)/final/$(TOP).gds $(ECO2_DIR)/start_fails/lp/final/
	python3 tests/cases/checks/def_nudge.py $(ECO2_START_DEF) $(ECO2_DIR)/start_fails/lp/final/$(TOP).def
	( $(call eco2_start_check,$(ECO2_DIR)/start_fails) ) > $(ECO2_DIR)/start_fails/check.log 2>&1; \
	    status=$$?; cat $(ECO2_DIR)/start_fails/check.log; \
	    test $$status -ne 0 && grep -q 'is not release 1.2' $(ECO2_DIR)/start_fails/check.log

# Wiring over the spares' pins and the layers of every net
$(ECO2_ACCESS): scripts/eco2_def.py | lp-final
	mkdir -p $(@D)
	$(call eco2_start_check,$(BUILD))
	python3 scripts/eco2_def.py access $(ECO2_START_DEF) $(addprefix --lef ,$(LAYOUT_LEFS)) --out $@.new
	mv $@.new $@

# Plan: the changed endpoints, the bound nets, the spare of every new cell
# and the chains. Its report is the fit count.
ECO2_PLAN_INPUTS = $(ECO2_MAPPED) $(ECO2_ACCESS) $(ECO2_NETS) $(LP_DIR)/synth/$(TOP).v $(ECO2_SYNTH_NETLIST) \
    scripts/eco2_plan.py scripts/eco_plan.py scripts/gate_netlist.py scripts/check_floorplan.py

$(ECO2_DIR)/plan.sha256: $(ECO2_MAPPED) $(ECO2_ACCESS) $(ECO2_SYNTH_NETLIST) FORCE
	$(call content_stamp,$(ECO2_PLAN_INPUTS) $(ECO2_START_DIGESTS),eco2 plan)

$(ECO2_PLAN): $(ECO2_DIR)/plan.sha256
	$(call eco2_start_check,$(BUILD))
	python3 scripts/eco2_plan.py --released $(LP_DIR)/synth/$(TOP).v --resynthesized $(ECO2_SYNTH_NETLIST) \
	    --layout $(ECO2_START_NETLIST) --def $(ECO2_START_DEF) --access $(ECO2_ACCESS) --mapped $(ECO2_MAPPED) \
	    --bindings $(ECO2_NETS) $(addprefix --lef ,$(LAYOUT_LEFS)) \
	    $(addprefix --liberty ,$(filter-out $(foreach macro,$(MACROS),%/$(macro).lib),$(LAYOUT_LIBS))) \
	    $(addprefix --macro ,$(MACROS)) --plan $@.new --report $(ECO2_PLAN_REPORT)
	mv $@.new $@

eco2-fit: $(ECO2_PLAN)
	@sed -n '/^Mapping/,/^Chains/p' $(ECO2_PLAN_REPORT)

# Layout stages

define eco2_stage
	@mkdir -p $(ECO2_REPORTS)
	@echo "$(1) $(2) $$(date -u +%FT%TZ)" >> $(ECO2_LAYOUT_DIR)/stage_runs.txt
	LAYOUT_RESULTS=$(ECO2_LAYOUT_DIR) LAYOUT_FINAL=$(ECO2_FINAL_DIR) $(2) \
	    $(PNR) -exit flow/$(1).tcl > $(ECO2_LAYOUT_DIR)/$(1).log 2>&1 \
	    || { tail -n 30 $(ECO2_LAYOUT_DIR)/$(1).log; exit 1; }
	@if grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(ECO2_LAYOUT_DIR)/$(1).log; then \
	    echo "$(1): a constraint matches nothing"; exit 1; fi
endef

$(ECO2_LAYOUT_DIR)/route.sha256: $(ECO2_DIR)/plan.sha256 FORCE
	$(call layout_digest,$(ECO2_DIR)/plan.sha256 $(ECO2_START_DIGESTS) flow/eco2_edit.tcl flow/eco2_route.tcl \
	    flow/eco_join.tcl flow/eco_check.tcl flow/recover_margins.tcl scripts/eco2_def.py $(ECO_TOOL_SETTINGS) \
	    $(LAYOUT_SHIFT_SDC) $(LAYOUT_COMMON) $(LAYOUT_CORNER_LIBS) $(PLATFORM_DIR)/rcx_patterns.rules)

$(ECO2_LAYOUT_DIR)/final.sha256: $(ECO2_LAYOUT_DIR)/route.sha256 FORCE
	$(call layout_digest,$< flow/eco2_final.tcl flow/stream_gds.py $(LAYOUT_COMMON) $(LAYOUT_GDS) \
	    $(PLATFORM_DIR)/KLayout/asap7.lyt)

ECO2_MARGINS = LAYOUT_SETUP_MARGIN_PS=$(ECO2_SETUP_MARGIN_PS) LAYOUT_HOLD_MARGIN_PS=$(ECO2_HOLD_MARGIN_PS)

# Connect, trim, route, merge, then the whole block in both modes at both corners
$(ECO2_LAYOUT_DIR)/11_eco_joined.odb: $(ECO2_LAYOUT_DIR)/route.sha256 | $(ECO2_PLAN)
	$(call eco2_start_check,$(BUILD))
	$(call eco2_stage,eco2_edit,ECO2_START_DEF=$(ECO2_START_DEF) ECO2_PLAN=$(ECO2_PLAN))
	python3 scripts/eco2_def.py merge $(ECO2_LAYOUT_DIR)/11_eco2_edited.def $(ECO2_LAYOUT_DIR)/11_eco2_edited.def \
	    --trim $(ECO2_REPORTS)/eco2_trim.txt --new-pins $(ECO2_REPORTS)/eco2_append.txt \
	    $(addprefix --lef ,$(LAYOUT_LEFS)) --out $(ECO2_LAYOUT_DIR)/11_eco2_trimmed.def \
	    --report $(ECO2_REPORTS)/eco2_trim_report.txt
	$(call eco2_stage,eco2_route,ECO2_TRIMMED_DEF=$(ECO2_LAYOUT_DIR)/11_eco2_trimmed.def)
	cat $(ECO2_REPORTS)/eco2_append.txt $(ECO2_REPORTS)/eco2_trim.txt | cut -d' ' -f1 | sort -u \
	    > $(ECO2_REPORTS)/eco2_branch_nets.txt
	python3 scripts/eco2_def.py merge $(ECO2_LAYOUT_DIR)/11_eco2_trimmed.def $(ECO2_LAYOUT_DIR)/11_eco2_routed_nets.def \
	    --take $(ECO2_REPORTS)/eco2_take.txt --append $(ECO2_REPORTS)/eco2_branch_nets.txt \
	    $(addprefix --lef ,$(LAYOUT_LEFS)) --out $(ECO2_LAYOUT_DIR)/11_eco2_merged.def \
	    --report $(ECO2_REPORTS)/eco2_merge_report.txt
	$(call eco2_stage,eco_join,ECO_TOOL_SETTINGS=$(ECO_TOOL_SETTINGS) ECO_SPLICED_DEF=$(ECO2_LAYOUT_DIR)/11_eco2_merged.def)
	$(call eco2_stage,eco_check,$(ECO2_MARGINS) ECO_STAGE=11_eco_joined ECO_MODE=func ECO_SDC=$(LAYOUT_SDC))
	mv $(ECO2_LAYOUT_DIR)/eco_check.log $(ECO2_LAYOUT_DIR)/eco_check_func.log
	$(call eco2_stage,eco_check,$(ECO2_MARGINS) ECO_STAGE=11_eco_joined ECO_MODE=shift ECO_SDC=$(LAYOUT_SHIFT_SDC))
	mv $(ECO2_LAYOUT_DIR)/eco_check.log $(ECO2_LAYOUT_DIR)/eco_check_shift.log
	grep -hE '^(eco2|routing violations|eco join)' $(ECO2_LAYOUT_DIR)/eco2_edit.log $(ECO2_LAYOUT_DIR)/eco2_route.log \
	    $(ECO2_LAYOUT_DIR)/eco_join.log
	grep -hE '^(eco block|worst slack|tns)' $(ECO2_LAYOUT_DIR)/eco_check_func.log $(ECO2_LAYOUT_DIR)/eco_check_shift.log

$(ECO2_FINAL_DEF) $(ECO2_FINAL_NETLIST) $(ECO2_FINAL_GDS) &: $(ECO2_LAYOUT_DIR)/final.sha256 | $(ECO2_LAYOUT_DIR)/11_eco_joined.odb
	$(call eco2_stage,eco2_final)
	python3 flow/stream_gds.py --def $(ECO2_FINAL_DEF) --top $(TOP) \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(LAYOUT_LEFS)) \
	    $(addprefix --gds ,$(LAYOUT_GDS)) --allow-empty 'fakeram.*' --out $(ECO2_FINAL_GDS) \
	    > $(ECO2_LAYOUT_DIR)/stream_gds.log 2>&1 || { tail -n 20 $(ECO2_LAYOUT_DIR)/stream_gds.log; exit 1; }
	grep -E '^(eco2 final|worst slack|tns|Design area)' $(ECO2_LAYOUT_DIR)/eco2_final.log
	tail -n 1 $(ECO2_LAYOUT_DIR)/stream_gds.log

eco2-final: $(ECO2_FINAL_DEF) $(ECO2_FINAL_NETLIST) $(ECO2_FINAL_GDS)

eco2: eco2-final

# Reports of the ECO's block beside release 1.2's: the wiring that changed
# and its layers, the clock trees at SS and FF in both modes and the Vt mix

ECO2_CLOCK_REPORTS := $(foreach corner,SS FF,$(foreach mode,func shift,$(ECO2_REPORTS)/clock_tree_$(corner)_$(mode).txt))
LP_CLOCK_REPORTS := $(foreach corner,SS FF,$(foreach mode,func shift,$(LP_DIR)/layout/reports/clock_tree_$(corner)_$(mode).txt))

eco2-reports: $(ECO2_CLOCK_REPORTS) $(ECO2_REPORTS)/route_diff.txt $(ECO2_REPORTS)/vt_mix.txt | lp-layout-reports
	python3 scripts/clock_compare.py $(foreach report,$(ECO2_CLOCK_REPORTS),--pair $(subst $(ECO2_REPORTS),$(LP_DIR)/layout/reports,$(report)) $(report)) \
	    > $(ECO2_REPORTS)/clock_compare.txt || { cat $(ECO2_REPORTS)/clock_compare.txt; exit 1; }
	cat $(ECO2_REPORTS)/clock_compare.txt
	head -n 12 $(ECO2_REPORTS)/route_diff.txt
	tail -n 1 $(ECO2_REPORTS)/vt_mix.txt

$(ECO2_REPORTS)/clock_tree_%.txt: $(ECO2_LAYOUT_DIR)/final.sha256 flow/clock_report.tcl | $(ECO2_FINAL_DEF)
	LAYOUT_RESULTS=$(ECO2_LAYOUT_DIR) CLOCK_STAGE=12_eco2_final CLOCK_CORNER=$(word 1,$(subst _, ,$*)) \
	    CLOCK_MODE=$(word 2,$(subst _, ,$*)) CLOCK_SDC=$(call clock_report_sdc,$(word 2,$(subst _, ,$*))) \
	    $(PNR) -exit flow/clock_report.tcl > $(ECO2_LAYOUT_DIR)/clock_report_$*.log 2>&1 \
	    || { tail -n 20 $(ECO2_LAYOUT_DIR)/clock_report_$*.log; exit 1; }
	@test -s $@ || { echo "no clock report $@"; exit 1; }

$(ECO2_REPORTS)/route_diff.txt: $(ECO2_LAYOUT_DIR)/final.sha256 scripts/eco2_def.py | $(ECO2_FINAL_DEF)
	python3 scripts/eco2_def.py diff $(ECO2_START_DEF) $(ECO2_FINAL_DEF) --out $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

$(ECO2_REPORTS)/vt_mix.txt: $(ECO2_LAYOUT_DIR)/final.sha256 | $(ECO2_FINAL_NETLIST)
	$(VT_CHECK) $(ECO2_FINAL_NETLIST) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

# The project's own checks on the ECO's block, with release 1.2's start
# DEF and spare pattern. The used spares are on chains and count as
# functional flops.
ECO2_CHECKS = FINAL_NETLIST=$(abspath $(ECO2_FINAL_NETLIST)) FINAL_DEF=$(abspath $(ECO2_FINAL_DEF)) \
    CHECKS_DIR=$(abspath $(ECO2_DIR)/checks)

own-checks-eco2: $(ECO2_FINAL_DEF) $(ECO2_FINAL_NETLIST)
	$(LP_MAKE) own-checks $(ECO2_CHECKS)

# A used spare flop taken off its chain must fail the scan check
eco2-check-scan-fails: $(ECO2_FINAL_NETLIST)
	mkdir -p $(ECO2_DIR)/checks/scan_used_spare
	python3 tests/cases/checks/scan_flop_unchained.py $(ECO2_FINAL_NETLIST) $(ECO2_DIR)/checks/scan_used_spare/netlist.v \
	    $(addprefix --lef ,$(LAYOUT_LEFS)) --flop $$(sed -n 's/^  \(spare_[0-9_]*sdfh_0\) .*/\1/p' $(ECO2_PLAN_REPORT) | head -n 1)
	$(LP_MAKE) check-scan FINAL_NETLIST=$(abspath $(ECO2_DIR)/checks/scan_used_spare/netlist.v) \
	    SCAN_DIR=$(abspath $(ECO2_DIR)/checks/scan_used_spare) CHECKS_DIR=$(abspath $(ECO2_DIR)/checks) \
	    > $(ECO2_DIR)/checks/scan_used_spare/check.log 2>&1; \
	    status=$$?; grep -E '^(FAIL|check-scan)' $(ECO2_DIR)/checks/scan_used_spare/check.log; \
	    test $$status -ne 0 && grep -qE '^FAIL spare_[0-9_]+sdfh_0 matches the spare pattern .* but is in use' \
	        $(ECO2_DIR)/checks/scan_used_spare/check.log

# The spare names in the sign-off configuration against the plan, and the
# same check on a plan whose word flop took another spare
ECO2_FROZEN = python3 scripts/eco2_frozen.py --frozen signoff/$(TOP)_eco2.frozen.toml --config signoff/$(TOP)_eco2.toml

eco2-frozen-check: $(ECO2_PLAN)
	$(ECO2_FROZEN) --plan-report $(ECO2_PLAN_REPORT)

eco2-frozen-check-fails: $(ECO2_PLAN)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    name = re.search(r"^Clock pins moved.*?\n  (\S+)", text, re.M).group(1); \
	    sys.stdout.write(text.replace(name, "spare_9_9_sdfh_0"))' $(ECO2_PLAN_REPORT) > $(ECO2_DIR)/plan_other_spare.txt
	$(ECO2_FROZEN) --plan-report $(ECO2_DIR)/plan_other_spare.txt > $(ECO2_DIR)/frozen_fails.log; status=$$?; \
	    cat $(ECO2_DIR)/frozen_fails.log; test $$status -ne 0 && grep -q 'the plan moves' $(ECO2_DIR)/frozen_fails.log

# Release 1.3's hand-off views, from the ECO's database, beside release
# 1.2's, whose LEF they are held to

.PHONY: eco2-handoff
eco2-handoff: lp-handoff $(ECO2_FINAL_DEF) $(ECO2_FINAL_NETLIST) $(ECO2_FINAL_GDS)
	$(MAKE) --no-print-directory handoff-views HANDOFF_ECO2=1

ifndef HANDOFF_ECO2
handoff: eco2-handoff
endif

# Picture of the ECO's corner with its nets, for doc/layout_eco2.png
.PHONY: eco2-picture
ECO2_PICTURE := $(ECO2_DIR)/layout_eco2.png

eco2-picture: $(ECO2_PICTURE)

$(ECO2_PICTURE): $(ECO2_LAYOUT_DIR)/final.sha256 flow/eco2_picture.tcl | $(ECO2_FINAL_DEF)
	cat $(ECO2_REPORTS)/eco2_take.txt $(ECO2_REPORTS)/eco2_branch_nets.txt | sort -u > $(ECO2_DIR)/picture_nets.txt
	grep -oE 'spare_[0-9]+_[0-9]+_[a-z0-9]+_[0-9]+' $(ECO2_PLAN) | sort -u > $(ECO2_DIR)/picture_cells.txt
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO2_FINAL_DEF) PICTURE_NETS=$(ECO2_DIR)/picture_nets.txt \
	    PICTURE_CELLS=$(ECO2_DIR)/picture_cells.txt PICTURE_WIDTH=900 PICTURE_AREA='8 8 100 118' PICTURE_PNG=$@ \
	    $(OPENROAD) -gui -exit -no_splash flow/eco2_picture.tcl > $(ECO2_DIR)/picture.log 2>&1 \
	    || { tail -n 20 $(ECO2_DIR)/picture.log; exit 1; }
	@test -s $@ || { echo "no picture written"; exit 1; }

# The wiring tool's own checks on copies of release 1.2's final DEF, each
# seen to pass on good input and to refuse a bad one
.PHONY: eco2-def-test
eco2-def-test: lp-final
	ECO2_DEF=$(ECO2_START_DEF) ECO2_DEF_WORK=$(ECO2_DIR)/def_test bash tests/cases/checks/eco2_def_test.sh

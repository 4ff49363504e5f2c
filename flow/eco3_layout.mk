# ECO 3's metal-only layout on release 3.2's routed block, included by flow/eco3.mk
#
# The stages are ECO 2's (flow/eco2_layout.mk) with release 3.2's files:
# the ECO logic (eco/eco3_logic.v) is mapped onto the spare masters, its
# inputs are bound to released nets, and the plan puts every cell on a
# free spare. The stages then connect the spares, trim the stubs of pins
# that leave a net, route the changed nets on M1 to M5 with every other
# wire held, and time the whole block. The ECO starts only from release
# 3.2's final DEF byte for byte.

ECO3_START_DIGESTS := eco/release_3_2.sha256
ECO3_START_DEF := $(WIDE_CTS_DIR)/final/$(TOP).def
ECO3_START_NETLIST := $(WIDE_CTS_DIR)/final/$(TOP).v
ECO3_RELEASED_SYNTH := $(WIDE_CTS_DIR)/synth/$(TOP).v
ECO3_LOGIC := eco/eco3_logic.v
ECO3_NETS := eco/eco3_nets.txt
ECO3_SPARE_MASTERS := NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R AOI22x1_ASAP7_75t_R
ECO3_SPARE_LIBS := $(filter %SIMPLE_RVT_SS_nldm_211120.lib.gz %INVBUF_RVT_SS_nldm_220122.lib.gz %AO_RVT_SS_nldm_211120.lib.gz,$(SYNTH_LIBS))
ECO3_MAP_DIR := $(ECO3_DIR)/map
ECO3_MAPPED := $(ECO3_MAP_DIR)/eco3_logic.v
ECO3_ACCESS := $(ECO3_MAP_DIR)/access.json
ECO3_PLAN := $(ECO3_DIR)/plan.tcl
ECO3_PLAN_REPORT := $(ECO3_DIR)/plan.txt
ECO3_LAYOUT_DIR := $(ECO3_DIR)/layout
ECO3_REPORTS := $(ECO3_LAYOUT_DIR)/reports
ECO3_FINAL_DIR := $(ECO3_DIR)/final
ECO3_FINAL_DEF := $(ECO3_FINAL_DIR)/$(TOP).def
ECO3_FINAL_NETLIST := $(ECO3_FINAL_DIR)/$(TOP).v
ECO3_FINAL_GDS := $(ECO3_FINAL_DIR)/$(TOP).gds

# Release 3.2's RAM masters, libraries and outline, which every stage reads
ECO3_MACROS := fakeram7_256x256 fakeram_256x128 fakeram7_128x64
ECO3_LEFS := $(filter-out $(PLATFORM_DIR)/lef/fakeram%,$(LAYOUT_LEFS)) $(foreach macro,$(ECO3_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
ECO3_LIBS := $(filter-out $(PLATFORM_DIR)/lib/NLDM/fakeram%,$(LAYOUT_LIBS)) \
    $(foreach macro,$(ECO3_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
ECO3_COMMON = flow/setup.tcl $(WIDE_OUTLINE) flow/scan_controls.sdc flow/layout.mk $(LAYOUT_TOOL_SETTINGS)
ECO3_STAGE_ENV = LAYOUT_MACROS='$(ECO3_MACROS)' LAYOUT_OUTLINE=$(WIDE_OUTLINE)

# Stage bars on the flow's extraction: release 3.2's block itself gives
# sign-off 4.95 ps less hold at FF than the flow's routed extraction
# (record wide_cts_closure), so the hold bar is 3.0 ps plus that gap
ECO3_SETUP_MARGIN_PS := 0.5
ECO3_HOLD_MARGIN_PS := 3.0

.PHONY: eco3-pivot-gates eco3-pivot-gates-fails
.PHONY: eco3-start-check eco3-start-check-fails eco3-fit eco3-final eco3-reports own-checks-eco3
.PHONY: eco3-check-scan-fails eco3-frozen-check eco3-frozen-check-fails eco3-plan-fails

eco3_start_check = (cd $(1) && sha256sum --check --strict --quiet $(CURDIR)/$(ECO3_START_DIGESTS)) \
    || { echo "eco3: the start in $(1) is not release 3.2's final DEF and GDS"; exit 1; }

$(ECO3_START_DEF) $(ECO3_START_NETLIST) $(ECO3_RELEASED_SYNTH): wide-cts-final

eco3-start-check: wide-cts-final
	$(call eco3_start_check,$(BUILD))
	@echo "eco3: the start is release 3.2's final DEF and GDS"

# A copy of the start with one component moved by a grid step must stop it
eco3-start-check-fails: wide-cts-final
	rm -rf $(ECO3_DIR)/start_fails
	mkdir -p $(ECO3_DIR)/start_fails/wide_cts/final
	cp $(WIDE_CTS_DIR)/final/$(TOP).gds $(ECO3_DIR)/start_fails/wide_cts/final/
	python3 tests/cases/checks/def_nudge.py $(ECO3_START_DEF) $(ECO3_DIR)/start_fails/wide_cts/final/$(TOP).def
	( $(call eco3_start_check,$(ECO3_DIR)/start_fails) ) > $(ECO3_DIR)/start_fails/check.log 2>&1; \
	    status=$$?; cat $(ECO3_DIR)/start_fails/check.log; \
	    test $$status -ne 0 && grep -q 'is not release 3.2' $(ECO3_DIR)/start_fails/check.log

# Wiring over the spares' pins and the layers of every net
$(ECO3_ACCESS): scripts/eco2_def.py | wide-cts-final
	mkdir -p $(@D)
	$(call eco3_start_check,$(BUILD))
	python3 scripts/eco2_def.py access $(ECO3_START_DEF) $(addprefix --lef ,$(ECO3_LEFS)) --out $@.new
	mv $@.new $@

# Plan: the changed endpoints, the bound nets and the spare of every new
# cell. Its report is the fit count.
ECO3_PLAN_INPUTS = $(ECO3_MAPPED) $(ECO3_ACCESS) $(ECO3_NETS) $(ECO3_RELEASED_SYNTH) $(ECO3_SYNTH_NETLIST) \
    scripts/eco2_plan.py scripts/eco_plan.py scripts/gate_netlist.py scripts/check_floorplan.py
ECO3_PLAN_COMMAND = python3 scripts/eco2_plan.py --name eco3 --released $(ECO3_RELEASED_SYNTH) \
    --resynthesized $(ECO3_SYNTH_NETLIST) --layout $(ECO3_START_NETLIST) --def $(ECO3_START_DEF) --access $(ECO3_ACCESS) \
    --mapped $(ECO3_MAPPED) $(addprefix --lef ,$(ECO3_LEFS)) \
    $(addprefix --liberty ,$(filter-out $(foreach macro,$(ECO3_MACROS),%/$(macro).lib),$(ECO3_LIBS))) \
    $(addprefix --macro ,$(ECO3_MACROS))

$(ECO3_DIR)/plan.sha256: $(ECO3_MAPPED) $(ECO3_ACCESS) eco3-synth FORCE
	$(call content_stamp,$(ECO3_PLAN_INPUTS) $(ECO3_START_DIGESTS),eco3 plan)

$(ECO3_PLAN): $(ECO3_DIR)/plan.sha256
	$(call eco3_start_check,$(BUILD))
	$(ECO3_PLAN_COMMAND) --bindings $(ECO3_NETS) --plan $@.new --report $(ECO3_PLAN_REPORT)
	mv $@.new $@

eco3-fit: $(ECO3_PLAN)
	@sed -n '/^Mapping/,/^Chains/p' $(ECO3_PLAN_REPORT)

# The plan must stop when the bindings leave out an endpoint that the
# patched netlist changes, and when they leave out the focus that shows it
eco3-plan-fails: $(ECO3_PLAN)
	mkdir -p $(ECO3_DIR)/plan_fails
	grep -v '^endpoint result1_d ' $(ECO3_NETS) > $(ECO3_DIR)/plan_fails/no_endpoint.txt
	grep -v '^focus ' $(ECO3_NETS) > $(ECO3_DIR)/plan_fails/no_focus.txt
	for case in no_endpoint no_focus; do \
	    $(ECO3_PLAN_COMMAND) --bindings $(ECO3_DIR)/plan_fails/$$case.txt --plan $(ECO3_DIR)/plan_fails/$$case.tcl \
	        --report $(ECO3_DIR)/plan_fails/$$case.txt.report > $(ECO3_DIR)/plan_fails/$$case.log 2>&1; \
	    status=$$?; cat $(ECO3_DIR)/plan_fails/$$case.log; \
	    test $$status -ne 0 && grep -q '^eco3 plan: FAIL, the patched netlist changes' $(ECO3_DIR)/plan_fails/$$case.log || exit 1; \
	done

# Layout stages

define eco3_stage
	@mkdir -p $(ECO3_REPORTS)
	@echo "$(1) $(2) $$(date -u +%FT%TZ)" >> $(ECO3_LAYOUT_DIR)/stage_runs.txt
	LAYOUT_RESULTS=$(ECO3_LAYOUT_DIR) LAYOUT_FINAL=$(ECO3_FINAL_DIR) $(ECO3_STAGE_ENV) $(2) \
	    $(PNR) -exit flow/$(1).tcl > $(ECO3_LAYOUT_DIR)/$(1).log 2>&1 \
	    || { tail -n 30 $(ECO3_LAYOUT_DIR)/$(1).log; exit 1; }
	@if grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(ECO3_LAYOUT_DIR)/$(1).log; then \
	    echo "$(1): a constraint matches nothing"; exit 1; fi
endef

$(ECO3_LAYOUT_DIR)/route.sha256: $(ECO3_DIR)/plan.sha256 FORCE
	$(call layout_digest,$(ECO3_DIR)/plan.sha256 $(ECO3_START_DIGESTS) flow/eco2_edit.tcl flow/eco2_route.tcl \
	    flow/eco_join.tcl flow/eco_check.tcl flow/recover_margins.tcl scripts/eco2_def.py $(ECO_TOOL_SETTINGS) \
	    $(LAYOUT_SHIFT_SDC) $(ECO3_COMMON) $(LAYOUT_CORNER_LIBS) $(PLATFORM_DIR)/rcx_patterns.rules, eco3 $(ECO3_MACROS))

$(ECO3_LAYOUT_DIR)/final.sha256: $(ECO3_LAYOUT_DIR)/route.sha256 FORCE
	$(call layout_digest,$< flow/eco2_final.tcl flow/stream_gds.py $(ECO3_COMMON) $(LAYOUT_GDS) \
	    $(PLATFORM_DIR)/KLayout/asap7.lyt)

ECO3_MARGINS = LAYOUT_SETUP_MARGIN_PS=$(ECO3_SETUP_MARGIN_PS) LAYOUT_HOLD_MARGIN_PS=$(ECO3_HOLD_MARGIN_PS)

# Connect, trim, route, merge, then the whole block in both modes at both corners
$(ECO3_LAYOUT_DIR)/11_eco_joined.odb: $(ECO3_LAYOUT_DIR)/route.sha256 | $(ECO3_PLAN)
	$(call eco3_start_check,$(BUILD))
	$(call eco3_stage,eco2_edit,ECO2_START_DEF=$(ECO3_START_DEF) ECO2_PLAN=$(ECO3_PLAN))
	python3 scripts/eco2_def.py merge $(ECO3_LAYOUT_DIR)/11_eco2_edited.def $(ECO3_LAYOUT_DIR)/11_eco2_edited.def \
	    --trim $(ECO3_REPORTS)/eco2_trim.txt --new-pins $(ECO3_REPORTS)/eco2_append.txt \
	    $(addprefix --lef ,$(ECO3_LEFS)) --out $(ECO3_LAYOUT_DIR)/11_eco2_trimmed.def \
	    --report $(ECO3_REPORTS)/eco2_trim_report.txt
	$(call eco3_stage,eco2_route,ECO2_TRIMMED_DEF=$(ECO3_LAYOUT_DIR)/11_eco2_trimmed.def)
	cat $(ECO3_REPORTS)/eco2_append.txt $(ECO3_REPORTS)/eco2_trim.txt | cut -d' ' -f1 | sort -u \
	    > $(ECO3_REPORTS)/eco2_branch_nets.txt
	python3 scripts/eco2_def.py merge $(ECO3_LAYOUT_DIR)/11_eco2_trimmed.def $(ECO3_LAYOUT_DIR)/11_eco2_routed_nets.def \
	    --take $(ECO3_REPORTS)/eco2_take.txt --append $(ECO3_REPORTS)/eco2_branch_nets.txt \
	    $(addprefix --lef ,$(ECO3_LEFS)) --out $(ECO3_LAYOUT_DIR)/11_eco2_merged.def \
	    --report $(ECO3_REPORTS)/eco2_merge_report.txt
	$(call eco3_stage,eco_join,ECO_TOOL_SETTINGS=$(ECO_TOOL_SETTINGS) ECO_SPLICED_DEF=$(ECO3_LAYOUT_DIR)/11_eco2_merged.def)
	$(call eco3_stage,eco_check,$(ECO3_MARGINS) ECO_STAGE=11_eco_joined ECO_MODE=func ECO_SDC=$(LAYOUT_SDC))
	mv $(ECO3_LAYOUT_DIR)/eco_check.log $(ECO3_LAYOUT_DIR)/eco_check_func.log
	$(call eco3_stage,eco_check,$(ECO3_MARGINS) ECO_STAGE=11_eco_joined ECO_MODE=shift ECO_SDC=$(LAYOUT_SHIFT_SDC))
	mv $(ECO3_LAYOUT_DIR)/eco_check.log $(ECO3_LAYOUT_DIR)/eco_check_shift.log
	grep -hE '^(eco2|routing violations|eco join)' $(ECO3_LAYOUT_DIR)/eco2_edit.log $(ECO3_LAYOUT_DIR)/eco2_route.log \
	    $(ECO3_LAYOUT_DIR)/eco_join.log
	grep -hE '^(eco block|worst slack|tns)' $(ECO3_LAYOUT_DIR)/eco_check_func.log $(ECO3_LAYOUT_DIR)/eco_check_shift.log

$(ECO3_FINAL_DEF) $(ECO3_FINAL_NETLIST) $(ECO3_FINAL_GDS) &: $(ECO3_LAYOUT_DIR)/final.sha256 | $(ECO3_LAYOUT_DIR)/11_eco_joined.odb
	$(call eco3_stage,eco2_final)
	python3 flow/stream_gds.py --def $(ECO3_FINAL_DEF) --top $(TOP) \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(ECO3_LEFS)) \
	    $(addprefix --gds ,$(LAYOUT_GDS)) --allow-empty 'fakeram.*' --out $(ECO3_FINAL_GDS) \
	    > $(ECO3_LAYOUT_DIR)/stream_gds.log 2>&1 || { tail -n 20 $(ECO3_LAYOUT_DIR)/stream_gds.log; exit 1; }
	grep -E '^(eco2 final|worst slack|tns|Design area)' $(ECO3_LAYOUT_DIR)/eco2_final.log
	tail -n 1 $(ECO3_LAYOUT_DIR)/stream_gds.log

eco3-final: $(ECO3_FINAL_DEF) $(ECO3_FINAL_NETLIST) $(ECO3_FINAL_GDS)

eco3: eco3-final

# Reports of the ECO's block beside release 3.2's: the wiring that changed
# and its layers, the clock trees at SS and FF in both modes and the Vt mix

ECO3_CLOCK_REPORTS := $(foreach corner,SS FF,$(foreach mode,func shift,$(ECO3_REPORTS)/clock_tree_$(corner)_$(mode).txt))
WIDE_CTS_CLOCK_REPORTS := $(foreach corner,SS FF,$(foreach mode,func shift,$(WIDE_CTS_DIR)/layout/reports/clock_tree_$(corner)_$(mode).txt))

eco3-reports: $(ECO3_CLOCK_REPORTS) $(ECO3_REPORTS)/route_diff.txt $(ECO3_REPORTS)/vt_mix.txt | wide-cts-layout-reports
	python3 scripts/clock_compare.py $(foreach report,$(ECO3_CLOCK_REPORTS),--pair $(subst $(ECO3_REPORTS),$(WIDE_CTS_DIR)/layout/reports,$(report)) $(report)) \
	    > $(ECO3_REPORTS)/clock_compare.txt || { cat $(ECO3_REPORTS)/clock_compare.txt; exit 1; }
	cat $(ECO3_REPORTS)/clock_compare.txt
	head -n 12 $(ECO3_REPORTS)/route_diff.txt
	tail -n 1 $(ECO3_REPORTS)/vt_mix.txt

$(ECO3_REPORTS)/clock_tree_%.txt: $(ECO3_LAYOUT_DIR)/final.sha256 flow/clock_report.tcl | $(ECO3_FINAL_DEF)
	LAYOUT_RESULTS=$(ECO3_LAYOUT_DIR) $(ECO3_STAGE_ENV) CLOCK_STAGE=12_eco2_final CLOCK_CORNER=$(word 1,$(subst _, ,$*)) \
	    CLOCK_MODE=$(word 2,$(subst _, ,$*)) CLOCK_SDC=$(call clock_report_sdc,$(word 2,$(subst _, ,$*))) \
	    $(PNR) -exit flow/clock_report.tcl > $(ECO3_LAYOUT_DIR)/clock_report_$*.log 2>&1 \
	    || { tail -n 20 $(ECO3_LAYOUT_DIR)/clock_report_$*.log; exit 1; }
	@test -s $@ || { echo "no clock report $@"; exit 1; }

$(ECO3_REPORTS)/route_diff.txt: $(ECO3_LAYOUT_DIR)/final.sha256 scripts/eco2_def.py | $(ECO3_FINAL_DEF)
	python3 scripts/eco2_def.py diff $(ECO3_START_DEF) $(ECO3_FINAL_DEF) --out $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

$(ECO3_REPORTS)/vt_mix.txt: $(ECO3_LAYOUT_DIR)/final.sha256 | $(ECO3_FINAL_NETLIST)
	python3 scripts/check_vt.py $(addprefix --liberty ,$(filter-out $(MACRO_LIBS),$(EQUIV_LIBS)) \
	    $(foreach macro,$(ECO3_MACROS),$(LIB_DIR)/$(macro).lib)) $(addprefix --macro ,$(ECO3_MACROS)) \
	    $(ECO3_FINAL_NETLIST) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

# The project's own checks on the ECO's block, with release 3.2's start
# DEF and spare pattern, in release 3.2's level. The used spares are gates
# alone, so no chain changes.
ECO3_CHECKS = FINAL_NETLIST=$(abspath $(ECO3_FINAL_NETLIST)) FINAL_DEF=$(abspath $(ECO3_FINAL_DEF)) \
    CHECKS_DIR=$(abspath $(ECO3_DIR)/checks)

own-checks-eco3: $(ECO3_FINAL_DEF) $(ECO3_FINAL_NETLIST) wide-cts-netlist-check
	$(WIDE_CTS_MAKE) own-checks $(ECO3_CHECKS)

# The plan moves no clock pin, and the frozen list excepts none
eco3_frozen_check = moved="$$(sed -n '/^Clock pins moved/,/^$$/p' $(1) | tail -n +2 | grep -c .)"; \
    excepted="$$(python3 -c 'import sys, tomllib; print(len(tomllib.load(open(sys.argv[1], "rb"))["frozen"].get("except", [])))' \
        signoff/$(ECO3_NAME).frozen.toml)" || exit 1; \
    test "$$moved" = "$$excepted" \
        || { echo "eco3 frozen: the plan moves $$moved clock pins, the frozen list excepts $$excepted"; exit 1; }; \
    echo "eco3 frozen: the plan moves $$moved clock pins, the frozen list excepts $$excepted"

eco3-frozen-check: $(ECO3_PLAN)
	$(call eco3_frozen_check,$(ECO3_PLAN_REPORT))

eco3-frozen-check-fails: $(ECO3_PLAN)
	sed 's/^Clock pins moved.*/&\n  spare_9_9_sdfh_0 clknet_leaf_0_clk clknet_leaf_1_ring_clk/' $(ECO3_PLAN_REPORT) \
	    > $(ECO3_DIR)/plan_moved_clock.txt
	( $(call eco3_frozen_check,$(ECO3_DIR)/plan_moved_clock.txt) ) > $(ECO3_DIR)/frozen_fails.log 2>&1; status=$$?; \
	    cat $(ECO3_DIR)/frozen_fails.log; test $$status -ne 0 && grep -q 'the plan moves 1 clock pins' $(ECO3_DIR)/frozen_fails.log

# Release 3.3's hand-off views, from the ECO's database, in release 3.2's
# level, whose LEF they are held to

.PHONY: eco3-handoff eco3-picture
eco3-handoff: wide-cts-handoff $(ECO3_FINAL_DEF) $(ECO3_FINAL_NETLIST) $(ECO3_FINAL_GDS)
	$(WIDE_CTS_MAKE) handoff-views HANDOFF_ECO3=1 ECO3_DIR=$(abspath $(ECO3_DIR))

handoff: eco3-handoff

# Picture of the ECO's corner with its nets, for doc/layout_eco3.png
ECO3_PICTURE := $(ECO3_DIR)/layout_eco3.png

eco3-picture: $(ECO3_PICTURE)

$(ECO3_PICTURE): $(ECO3_LAYOUT_DIR)/final.sha256 flow/eco2_picture.tcl | $(ECO3_FINAL_DEF)
	cat $(ECO3_REPORTS)/eco2_take.txt $(ECO3_REPORTS)/eco2_branch_nets.txt | sort -u > $(ECO3_DIR)/picture_nets.txt
	grep -oE 'spare_[0-9]+_[0-9]+_[a-z0-9]+_[0-9]+' $(ECO3_PLAN) | sort -u > $(ECO3_DIR)/picture_cells.txt
	QT_QPA_PLATFORM=offscreen LAYOUT_MACROS='$(ECO3_MACROS)' PICTURE_DEF=$(ECO3_FINAL_DEF) \
	    PICTURE_NETS=$(ECO3_DIR)/picture_nets.txt PICTURE_CELLS=$(ECO3_DIR)/picture_cells.txt PICTURE_WIDTH=900 \
	    PICTURE_AREA='10 60 60 135' PICTURE_PNG=$@ \
	    $(OPENROAD) -gui -exit -no_splash flow/eco2_picture.tcl > $(ECO3_DIR)/picture.log 2>&1 \
	    || { tail -n 20 $(ECO3_DIR)/picture.log; exit 1; }
	@test -s $@ || { echo "no picture written"; exit 1; }

# The bench's pivot run on the ECO's final netlist, gate by gate in the
# four-state simulator, on each case of tests/pivot_range: the refusal
# must come from the spare gates themselves. The kit models are listed in
# scripts/checks.mk, which the Makefile reads after this file, hence the
# path. The same run on release
# 3.2's final netlist must send the update.
ECO3_GATES_DIR := $(ECO3_DIR)/pivot_gates
ECO3_MACRO_MODELS = $(foreach macro,$(ECO3_MACROS),$(abspath $(ECO3_SOURCE_DIR)/rtl/macros/$(macro).sv))

# Netlist, folder: every case's run, and its verdict line
define eco3_pivot_gates
	@test -n "$(ECO3_PIVOT_CASES)" || { echo "eco3: no cases in tests/pivot_range/cases"; exit 1; }
	rm -rf $(2) && mkdir -p $(2)
	{ cat $(CHECK_MODELS); $(foreach model,$(ECO3_MACRO_MODELS),echo '-v $(model)';) \
	  echo '$(abspath $(1))'; echo '$(abspath $(ECO3_SOURCE_DIR)/tb/babbitt_dpd_tb.sv)'; } > $(2)/sim.f
	for case in $(ECO3_PIVOT_CASES); do \
	    timeout $(CHECK_TIMEOUT_S) tools/gate_sim.sh $(2)/sim.f babbitt_dpd_tb $(CHECK_THREADS) +test=pivot \
	        +cases=tests/pivot_range/cases/$$case > $(2)/$$case.log 2>&1; \
	    echo "$$case: status $$?, $$(grep -c '^BENCH FAIL' $(2)/$$case.log) failed checks," \
	        "first $$(grep -E '^BENCH (PASS|FAIL)' $(2)/$$case.log | head -n 1)"; \
	done | tee $(2)/verdicts.txt
endef

eco3-pivot-gates: $(BUILD)/checks/models/cells.f $(ECO3_FINAL_NETLIST)
	$(call eco3_pivot_gates,$(ECO3_FINAL_NETLIST),$(ECO3_GATES_DIR))
	test $$(grep -c ': status 0, 0 failed checks, first BENCH PASS$$' $(ECO3_GATES_DIR)/verdicts.txt) \
	    -eq $(words $(ECO3_PIVOT_CASES))

eco3-pivot-gates-fails: $(BUILD)/checks/models/cells.f | wide-cts-final
	$(call eco3_pivot_gates,$(ECO3_START_NETLIST),$(ECO3_GATES_DIR)_released)
	test $$(grep -c ': status 0, [1-9][0-9]* failed checks, first BENCH FAIL pivot: unexpected coefficient transfer: branch 1 index 0 ' \
	    $(ECO3_GATES_DIR)_released/verdicts.txt) -eq $(words $(ECO3_PIVOT_CASES))

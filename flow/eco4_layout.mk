# ECO 4's metal-only layout on release 1.3's routed block, included by flow/eco4.mk
#
# The stages are ECO 2's (flow/eco2_layout.mk) with release 1.3's files:
# the ECO logic (eco/eco4_logic.v) is mapped onto the spare masters, its
# inputs are bound to released nets, and the plan puts every cell on a
# free spare. The stages then connect the spares, trim the stubs of pins
# that leave a net, route the changed nets on M1 to M5 with every other
# wire held, and time the whole block. The ECO starts only from release
# 1.3's final DEF byte for byte.

ECO4_START_DIGESTS := eco/release_1_3.sha256
ECO4_START_DEF := $(ECO2_FINAL_DEF)
ECO4_START_NETLIST := $(ECO2_FINAL_NETLIST)
ECO4_RELEASED_SYNTH := $(ECO2_SYNTH_NETLIST)
ECO4_LOGIC := eco/eco4_logic.v
ECO4_NETS := eco/eco4_nets.txt
ECO4_SPARE_MASTERS := NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R AOI22x1_ASAP7_75t_R
ECO4_SPARE_LIBS := $(filter %SIMPLE_RVT_SS_nldm_211120.lib.gz %INVBUF_RVT_SS_nldm_220122.lib.gz %AO_RVT_SS_nldm_211120.lib.gz,$(SYNTH_LIBS))
ECO4_MAP_DIR := $(ECO4_DIR)/map
ECO4_MAPPED := $(ECO4_MAP_DIR)/eco4_logic.v
ECO4_ACCESS := $(ECO4_MAP_DIR)/access.json
ECO4_PLAN := $(ECO4_DIR)/plan.tcl
ECO4_PLAN_REPORT := $(ECO4_DIR)/plan.txt
ECO4_LAYOUT_DIR := $(ECO4_DIR)/layout
ECO4_REPORTS := $(ECO4_LAYOUT_DIR)/reports
ECO4_FINAL_DIR := $(ECO4_DIR)/final
ECO4_FINAL_DEF := $(ECO4_FINAL_DIR)/$(TOP).def
ECO4_FINAL_NETLIST := $(ECO4_FINAL_DIR)/$(TOP).v
ECO4_FINAL_GDS := $(ECO4_FINAL_DIR)/$(TOP).gds

# Release 1.3's RAM masters, libraries and outline are release 1.0's, the
# top level's own, which every stage reads
ECO4_MACROS := $(MACROS)
ECO4_LEFS := $(LAYOUT_LEFS)
ECO4_LIBS := $(LAYOUT_LIBS)
ECO4_COMMON = $(LAYOUT_COMMON)
ECO4_STAGE_ENV =

# Stage bars on the flow's extraction: ECO 2's, through the gaps between
# sign-off and the flow's extraction measured on release 1.2 (0.43 ps of
# setup, 2.63 ps of hold)
ECO4_SETUP_MARGIN_PS := $(ECO2_SETUP_MARGIN_PS)
ECO4_HOLD_MARGIN_PS := $(ECO2_HOLD_MARGIN_PS)

.PHONY: eco4-pivot-gates eco4-pivot-gates-fails
.PHONY: eco4-start-check eco4-start-check-fails eco4-fit eco4-final eco4-reports own-checks-eco4
.PHONY: eco4-check-scan-fails eco4-frozen-check eco4-frozen-check-fails eco4-plan-fails

eco4_start_check = (cd $(1) && sha256sum --check --strict --quiet $(CURDIR)/$(ECO4_START_DIGESTS)) \
    || { echo "eco4: the start in $(1) is not release 1.3's final DEF and GDS"; exit 1; }


eco4-start-check: eco2-final
	$(call eco4_start_check,$(BUILD))
	@echo "eco4: the start is release 1.3's final DEF and GDS"

# A copy of the start with one component moved by a grid step must stop it
eco4-start-check-fails: eco2-final
	rm -rf $(ECO4_DIR)/start_fails
	mkdir -p $(ECO4_DIR)/start_fails/eco2/final
	cp $(ECO2_FINAL_GDS) $(ECO4_DIR)/start_fails/eco2/final/
	python3 tests/cases/checks/def_nudge.py $(ECO4_START_DEF) $(ECO4_DIR)/start_fails/eco2/final/$(TOP).def
	( $(call eco4_start_check,$(ECO4_DIR)/start_fails) ) > $(ECO4_DIR)/start_fails/check.log 2>&1; \
	    status=$$?; cat $(ECO4_DIR)/start_fails/check.log; \
	    test $$status -ne 0 && grep -q 'is not release 1.3' $(ECO4_DIR)/start_fails/check.log

# Wiring over the spares' pins and the layers of every net
$(ECO4_ACCESS): scripts/eco2_def.py | eco2-final
	mkdir -p $(@D)
	$(call eco4_start_check,$(BUILD))
	python3 scripts/eco2_def.py access $(ECO4_START_DEF) $(addprefix --lef ,$(ECO4_LEFS)) --out $@.new
	mv $@.new $@

# Plan: the changed endpoints, the bound nets and the spare of every new
# cell. Its report is the fit count.
ECO4_PLAN_INPUTS = $(ECO4_MAPPED) $(ECO4_ACCESS) $(ECO4_NETS) $(ECO4_RELEASED_SYNTH) $(ECO4_SYNTH_NETLIST) \
    scripts/eco2_plan.py scripts/eco_plan.py scripts/gate_netlist.py scripts/check_floorplan.py
ECO4_PLAN_COMMAND = python3 scripts/eco2_plan.py --name eco4 --released $(ECO4_RELEASED_SYNTH) \
    --resynthesized $(ECO4_SYNTH_NETLIST) --layout $(ECO4_START_NETLIST) --def $(ECO4_START_DEF) --access $(ECO4_ACCESS) \
    --mapped $(ECO4_MAPPED) $(addprefix --lef ,$(ECO4_LEFS)) \
    $(addprefix --liberty ,$(filter-out $(foreach macro,$(ECO4_MACROS),%/$(macro).lib),$(ECO4_LIBS))) \
    $(addprefix --macro ,$(ECO4_MACROS))

$(ECO4_DIR)/plan.sha256: $(ECO4_MAPPED) $(ECO4_ACCESS) eco4-synth FORCE
	$(call content_stamp,$(ECO4_PLAN_INPUTS) $(ECO4_START_DIGESTS),eco4 plan)

$(ECO4_PLAN): $(ECO4_DIR)/plan.sha256
	$(call eco4_start_check,$(BUILD))
	$(ECO4_PLAN_COMMAND) --bindings $(ECO4_NETS) --plan $@.new --report $(ECO4_PLAN_REPORT)
	mv $@.new $@

eco4-fit: $(ECO4_PLAN)
	@sed -n '/^Mapping/,/^Chains/p' $(ECO4_PLAN_REPORT)

# The plan must stop when the bindings leave out an endpoint that the
# patched netlist changes, and when they leave out the focus that shows it
eco4-plan-fails: $(ECO4_PLAN)
	mkdir -p $(ECO4_DIR)/plan_fails
	grep -v '^endpoint result1_d ' $(ECO4_NETS) > $(ECO4_DIR)/plan_fails/no_endpoint.txt
	grep -v '^focus ' $(ECO4_NETS) > $(ECO4_DIR)/plan_fails/no_focus.txt
	for case in no_endpoint no_focus; do \
	    $(ECO4_PLAN_COMMAND) --bindings $(ECO4_DIR)/plan_fails/$$case.txt --plan $(ECO4_DIR)/plan_fails/$$case.tcl \
	        --report $(ECO4_DIR)/plan_fails/$$case.txt.report > $(ECO4_DIR)/plan_fails/$$case.log 2>&1; \
	    status=$$?; cat $(ECO4_DIR)/plan_fails/$$case.log; \
	    test $$status -ne 0 && grep -q '^eco4 plan: FAIL, the patched netlist changes' $(ECO4_DIR)/plan_fails/$$case.log || exit 1; \
	done

# Layout stages

define eco4_stage
	@mkdir -p $(ECO4_REPORTS)
	@echo "$(1) $(2) $$(date -u +%FT%TZ)" >> $(ECO4_LAYOUT_DIR)/stage_runs.txt
	LAYOUT_RESULTS=$(ECO4_LAYOUT_DIR) LAYOUT_FINAL=$(ECO4_FINAL_DIR) $(ECO4_STAGE_ENV) $(2) \
	    $(PNR) -exit flow/$(1).tcl > $(ECO4_LAYOUT_DIR)/$(1).log 2>&1 \
	    || { tail -n 30 $(ECO4_LAYOUT_DIR)/$(1).log; exit 1; }
	@if grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(ECO4_LAYOUT_DIR)/$(1).log; then \
	    echo "$(1): a constraint matches nothing"; exit 1; fi
endef

$(ECO4_LAYOUT_DIR)/route.sha256: $(ECO4_DIR)/plan.sha256 FORCE
	$(call layout_digest,$(ECO4_DIR)/plan.sha256 $(ECO4_START_DIGESTS) flow/eco2_edit.tcl flow/eco2_route.tcl \
	    flow/eco_join.tcl flow/eco_check.tcl flow/recover_margins.tcl scripts/eco2_def.py $(ECO_TOOL_SETTINGS) \
	    $(LAYOUT_SHIFT_SDC) $(ECO4_COMMON) $(LAYOUT_CORNER_LIBS) $(PLATFORM_DIR)/rcx_patterns.rules, eco4 $(ECO4_MACROS))

$(ECO4_LAYOUT_DIR)/final.sha256: $(ECO4_LAYOUT_DIR)/route.sha256 FORCE
	$(call layout_digest,$< flow/eco2_final.tcl flow/stream_gds.py $(ECO4_COMMON) $(LAYOUT_GDS) \
	    $(PLATFORM_DIR)/KLayout/asap7.lyt)

ECO4_MARGINS = LAYOUT_SETUP_MARGIN_PS=$(ECO4_SETUP_MARGIN_PS) LAYOUT_HOLD_MARGIN_PS=$(ECO4_HOLD_MARGIN_PS)

# Connect, trim, route, merge, then the whole block in both modes at both corners
$(ECO4_LAYOUT_DIR)/11_eco_joined.odb: $(ECO4_LAYOUT_DIR)/route.sha256 | $(ECO4_PLAN)
	$(call eco4_start_check,$(BUILD))
	$(call eco4_stage,eco2_edit,ECO2_START_DEF=$(ECO4_START_DEF) ECO2_PLAN=$(ECO4_PLAN))
	python3 scripts/eco2_def.py merge $(ECO4_LAYOUT_DIR)/11_eco2_edited.def $(ECO4_LAYOUT_DIR)/11_eco2_edited.def \
	    --trim $(ECO4_REPORTS)/eco2_trim.txt --new-pins $(ECO4_REPORTS)/eco2_append.txt \
	    $(addprefix --lef ,$(ECO4_LEFS)) --out $(ECO4_LAYOUT_DIR)/11_eco2_trimmed.def \
	    --report $(ECO4_REPORTS)/eco2_trim_report.txt
	$(call eco4_stage,eco2_route,ECO2_TRIMMED_DEF=$(ECO4_LAYOUT_DIR)/11_eco2_trimmed.def)
	cat $(ECO4_REPORTS)/eco2_append.txt $(ECO4_REPORTS)/eco2_trim.txt | cut -d' ' -f1 | sort -u \
	    > $(ECO4_REPORTS)/eco2_branch_nets.txt
	python3 scripts/eco2_def.py merge $(ECO4_LAYOUT_DIR)/11_eco2_trimmed.def $(ECO4_LAYOUT_DIR)/11_eco2_routed_nets.def \
	    --take $(ECO4_REPORTS)/eco2_take.txt --append $(ECO4_REPORTS)/eco2_branch_nets.txt \
	    $(addprefix --lef ,$(ECO4_LEFS)) --out $(ECO4_LAYOUT_DIR)/11_eco2_merged.def \
	    --report $(ECO4_REPORTS)/eco2_merge_report.txt
	$(call eco4_stage,eco_join,ECO_TOOL_SETTINGS=$(ECO_TOOL_SETTINGS) ECO_SPLICED_DEF=$(ECO4_LAYOUT_DIR)/11_eco2_merged.def)
	$(call eco4_stage,eco_check,$(ECO4_MARGINS) ECO_STAGE=11_eco_joined ECO_MODE=func ECO_SDC=$(LAYOUT_SDC))
	mv $(ECO4_LAYOUT_DIR)/eco_check.log $(ECO4_LAYOUT_DIR)/eco_check_func.log
	$(call eco4_stage,eco_check,$(ECO4_MARGINS) ECO_STAGE=11_eco_joined ECO_MODE=shift ECO_SDC=$(LAYOUT_SHIFT_SDC))
	mv $(ECO4_LAYOUT_DIR)/eco_check.log $(ECO4_LAYOUT_DIR)/eco_check_shift.log
	grep -hE '^(eco2|routing violations|eco join)' $(ECO4_LAYOUT_DIR)/eco2_edit.log $(ECO4_LAYOUT_DIR)/eco2_route.log \
	    $(ECO4_LAYOUT_DIR)/eco_join.log
	grep -hE '^(eco block|worst slack|tns)' $(ECO4_LAYOUT_DIR)/eco_check_func.log $(ECO4_LAYOUT_DIR)/eco_check_shift.log

$(ECO4_FINAL_DEF) $(ECO4_FINAL_NETLIST) $(ECO4_FINAL_GDS) &: $(ECO4_LAYOUT_DIR)/final.sha256 | $(ECO4_LAYOUT_DIR)/11_eco_joined.odb
	$(call eco4_stage,eco2_final)
	python3 flow/stream_gds.py --def $(ECO4_FINAL_DEF) --top $(TOP) \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(ECO4_LEFS)) \
	    $(addprefix --gds ,$(LAYOUT_GDS)) --allow-empty 'fakeram.*' --out $(ECO4_FINAL_GDS) \
	    > $(ECO4_LAYOUT_DIR)/stream_gds.log 2>&1 || { tail -n 20 $(ECO4_LAYOUT_DIR)/stream_gds.log; exit 1; }
	grep -E '^(eco2 final|worst slack|tns|Design area)' $(ECO4_LAYOUT_DIR)/eco2_final.log
	tail -n 1 $(ECO4_LAYOUT_DIR)/stream_gds.log

eco4-final: $(ECO4_FINAL_DEF) $(ECO4_FINAL_NETLIST) $(ECO4_FINAL_GDS)

eco4: eco4-final

# Reports of the ECO's block beside release 1.3's: the wiring that changed
# and its layers, the clock trees at SS and FF in both modes and the Vt mix

ECO4_CLOCK_REPORTS := $(foreach corner,SS FF,$(foreach mode,func shift,$(ECO4_REPORTS)/clock_tree_$(corner)_$(mode).txt))

eco4-reports: $(ECO4_CLOCK_REPORTS) $(ECO4_REPORTS)/route_diff.txt $(ECO4_REPORTS)/vt_mix.txt | $(ECO2_CLOCK_REPORTS)
	python3 scripts/clock_compare.py $(foreach report,$(ECO4_CLOCK_REPORTS),--pair $(subst $(ECO4_REPORTS),$(ECO2_REPORTS),$(report)) $(report)) \
	    > $(ECO4_REPORTS)/clock_compare.txt || { cat $(ECO4_REPORTS)/clock_compare.txt; exit 1; }
	cat $(ECO4_REPORTS)/clock_compare.txt
	head -n 12 $(ECO4_REPORTS)/route_diff.txt
	tail -n 1 $(ECO4_REPORTS)/vt_mix.txt

$(ECO4_REPORTS)/clock_tree_%.txt: $(ECO4_LAYOUT_DIR)/final.sha256 flow/clock_report.tcl | $(ECO4_FINAL_DEF)
	LAYOUT_RESULTS=$(ECO4_LAYOUT_DIR) $(ECO4_STAGE_ENV) CLOCK_STAGE=12_eco2_final CLOCK_CORNER=$(word 1,$(subst _, ,$*)) \
	    CLOCK_MODE=$(word 2,$(subst _, ,$*)) CLOCK_SDC=$(call clock_report_sdc,$(word 2,$(subst _, ,$*))) \
	    $(PNR) -exit flow/clock_report.tcl > $(ECO4_LAYOUT_DIR)/clock_report_$*.log 2>&1 \
	    || { tail -n 20 $(ECO4_LAYOUT_DIR)/clock_report_$*.log; exit 1; }
	@test -s $@ || { echo "no clock report $@"; exit 1; }

$(ECO4_REPORTS)/route_diff.txt: $(ECO4_LAYOUT_DIR)/final.sha256 scripts/eco2_def.py | $(ECO4_FINAL_DEF)
	python3 scripts/eco2_def.py diff $(ECO4_START_DEF) $(ECO4_FINAL_DEF) --out $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

$(ECO4_REPORTS)/vt_mix.txt: $(ECO4_LAYOUT_DIR)/final.sha256 | $(ECO4_FINAL_NETLIST)
	$(VT_CHECK) $(ECO4_FINAL_NETLIST) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

# The project's own checks on the ECO's block, with release 1.2's spare
# pattern, in release 1.2's level, as ECO 2's. ECO 2's used spare flops
# stay on their chains, and ECO 4's used spares are gates alone, so no
# chain changes.
ECO4_CHECKS = FINAL_NETLIST=$(abspath $(ECO4_FINAL_NETLIST)) FINAL_DEF=$(abspath $(ECO4_FINAL_DEF)) \
    CHECKS_DIR=$(abspath $(ECO4_DIR)/checks)

own-checks-eco4: $(ECO4_FINAL_DEF) $(ECO4_FINAL_NETLIST)
	$(LP_MAKE) own-checks $(ECO4_CHECKS)

# The plan moves no clock pin, and the frozen list excepts none
eco4_frozen_check = moved="$$(sed -n '/^Clock pins moved/,/^$$/p' $(1) | tail -n +2 | grep -c .)"; \
    excepted="$$(python3 -c 'import sys, tomllib; print(len(tomllib.load(open(sys.argv[1], "rb"))["frozen"].get("except", [])))' \
        signoff/$(ECO4_NAME).frozen.toml)" || exit 1; \
    test "$$moved" = "$$excepted" \
        || { echo "eco4 frozen: the plan moves $$moved clock pins, the frozen list excepts $$excepted"; exit 1; }; \
    echo "eco4 frozen: the plan moves $$moved clock pins, the frozen list excepts $$excepted"

eco4-frozen-check: $(ECO4_PLAN)
	$(call eco4_frozen_check,$(ECO4_PLAN_REPORT))

eco4-frozen-check-fails: $(ECO4_PLAN)
	sed 's/^Clock pins moved.*/&\n  spare_9_9_sdfh_0 clknet_leaf_0_clk clknet_leaf_1_ring_clk/' $(ECO4_PLAN_REPORT) \
	    > $(ECO4_DIR)/plan_moved_clock.txt
	( $(call eco4_frozen_check,$(ECO4_DIR)/plan_moved_clock.txt) ) > $(ECO4_DIR)/frozen_fails.log 2>&1; status=$$?; \
	    cat $(ECO4_DIR)/frozen_fails.log; test $$status -ne 0 && grep -q 'the plan moves 1 clock pins' $(ECO4_DIR)/frozen_fails.log

# Release 1.4's hand-off views, from the ECO's database, in release 1.2's
# level, with the LEF held to release 1.3's

.PHONY: eco4-handoff eco4-picture
eco4-handoff: eco2-handoff $(ECO4_FINAL_DEF) $(ECO4_FINAL_NETLIST) $(ECO4_FINAL_GDS)
	$(LP_MAKE) handoff-views HANDOFF_ECO4=1 ECO4_DIR=$(abspath $(ECO4_DIR))

handoff: eco4-handoff

# Picture of the ECO's corner with its nets, for doc/layout_eco4.png
ECO4_PICTURE := $(ECO4_DIR)/layout_eco4.png

eco4-picture: $(ECO4_PICTURE)

$(ECO4_PICTURE): $(ECO4_LAYOUT_DIR)/final.sha256 flow/eco2_picture.tcl | $(ECO4_FINAL_DEF)
	cat $(ECO4_REPORTS)/eco2_take.txt $(ECO4_REPORTS)/eco2_branch_nets.txt | sort -u > $(ECO4_DIR)/picture_nets.txt
	grep -oE 'spare_[0-9]+_[0-9]+_[a-z0-9]+_[0-9]+' $(ECO4_PLAN) | sort -u > $(ECO4_DIR)/picture_cells.txt
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO4_FINAL_DEF) \
	    PICTURE_NETS=$(ECO4_DIR)/picture_nets.txt PICTURE_CELLS=$(ECO4_DIR)/picture_cells.txt PICTURE_WIDTH=900 \
	    PICTURE_AREA='5 55 80 130' PICTURE_PNG=$@ \
	    $(OPENROAD) -gui -exit -no_splash flow/eco2_picture.tcl > $(ECO4_DIR)/picture.log 2>&1 \
	    || { tail -n 20 $(ECO4_DIR)/picture.log; exit 1; }
	@test -s $@ || { echo "no picture written"; exit 1; }

# The bench's pivot run on the ECO's final netlist, gate by gate in the
# four-state simulator, on each case of tests/pivot_range: the refusal
# must come from the spare gates themselves. The kit models are listed in
# scripts/checks.mk, which the Makefile reads after this file, hence the
# path. The same run on release 1.3's final netlist must send the update.
ECO4_GATES_DIR := $(ECO4_DIR)/pivot_gates
ECO4_MACRO_MODELS = $(foreach macro,$(ECO4_MACROS),$(abspath $(ECO4_SOURCE_DIR)/rtl/macros/$(macro).sv))

# Netlist, folder: every case's run, and its verdict line
define eco4_pivot_gates
	@test -n "$(ECO4_PIVOT_CASES)" || { echo "eco4: no cases in tests/pivot_range/cases"; exit 1; }
	rm -rf $(2) && mkdir -p $(2)
	{ cat $(CHECK_MODELS); $(foreach model,$(ECO4_MACRO_MODELS),echo '-v $(model)';) \
	  echo '$(abspath $(1))'; echo '$(abspath $(ECO4_SOURCE_DIR)/tb/babbitt_dpd_tb.sv)'; } > $(2)/sim.f
	for case in $(ECO4_PIVOT_CASES); do \
	    timeout $(CHECK_TIMEOUT_S) tools/gate_sim.sh $(2)/sim.f babbitt_dpd_tb $(CHECK_THREADS) +test=pivot \
	        +cases=tests/pivot_range/cases/$$case > $(2)/$$case.log 2>&1; \
	    echo "$$case: status $$?, $$(grep -c '^BENCH FAIL' $(2)/$$case.log) failed checks," \
	        "first $$(grep -E '^BENCH (PASS|FAIL)' $(2)/$$case.log | head -n 1)"; \
	done | tee $(2)/verdicts.txt
endef

eco4-pivot-gates: $(BUILD)/checks/models/cells.f $(ECO4_FINAL_NETLIST)
	$(call eco4_pivot_gates,$(ECO4_FINAL_NETLIST),$(ECO4_GATES_DIR))
	test $$(grep -c ': status 0, 0 failed checks, first BENCH PASS$$' $(ECO4_GATES_DIR)/verdicts.txt) \
	    -eq $(words $(ECO4_PIVOT_CASES))

eco4-pivot-gates-fails: $(BUILD)/checks/models/cells.f | eco2-final
	$(call eco4_pivot_gates,$(ECO4_START_NETLIST),$(ECO4_GATES_DIR)_released)
	test $$(grep -c ': status 0, [1-9][0-9]* failed checks, first BENCH FAIL pivot: unexpected coefficient transfer: branch 1 index 0 ' \
	    $(ECO4_GATES_DIR)_released/verdicts.txt) -eq $(words $(ECO4_PIVOT_CASES))

# Layout stages from the floorplan to the routed block, included by the top Makefile
#
# Every stage reads the database of the one before and writes its own .odb
# and .def under build/layout. A stage is keyed on a digest of its scripts,
# its inputs and the stamp of the stage before, so it is redone when that
# content changes and never for a new date alone.

BUILD ?= build
TOP ?= babbitt_dpd
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad

LAYOUT_DIR := $(BUILD)/layout
LAYOUT_FLOORPLAN := $(LAYOUT_DIR)/1_floorplan.def
LAYOUT_PLACED_DEF := $(LAYOUT_DIR)/6_detail_place.def
LAYOUT_PLACED_NETLIST := $(LAYOUT_DIR)/6_detail_place.v
LAYOUT_PICTURE := $(LAYOUT_DIR)/layout.png
LAYOUT_FINAL_DIR := $(BUILD)/final
LAYOUT_FINAL_DEF := $(LAYOUT_FINAL_DIR)/$(TOP).def
LAYOUT_FINAL_NETLIST := $(LAYOUT_FINAL_DIR)/$(TOP).v
LAYOUT_FINAL_GDS := $(LAYOUT_FINAL_DIR)/$(TOP).gds
LAYOUT_ROUTED_PICTURE := $(LAYOUT_DIR)/layout_routed.png
# The router's own settings come from tools/, which the top Makefile
# includes after this file, so this list is expanded late.
LAYOUT_COMMON = flow/setup.tcl $(LAYOUT_OUTLINE) flow/scan_controls.sdc flow/layout.mk $(LAYOUT_TOOL_SETTINGS)

# The level's RAM masters, from its design file
export LAYOUT_MACROS := $(MACROS)

# Outline settings: release 1.x's, or a release's own
LAYOUT_OUTLINE ?= flow/outline.tcl
export LAYOUT_OUTLINE

LAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
LAYOUT_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYOUT_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz \
        INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
        SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,\
        $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
    $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
LAYOUT_CORNER_LIBS := $(subst _SS_,_FF_,$(filter %_SS_nldm_211120.lib.gz %_SS_nldm_220122.lib.gz %_SS_nldm_220123.lib,$(LAYOUT_LIBS)))

.PHONY: final picture picture-routed floorplan-check floorplan-check-fails

# Stage digests

# Settings that reach the stages through the environment (the speed
# grade's, and release 1.2's spare cells) are part of every digest, and
# release 1.2's recovery margins part of the recovery's.
LAYOUT_ENV_KEY = $(CORE_PERIOD_PS) $(LAYOUT_REPAIR_SLVT) $(LAYOUT_FAST_FLOPS)$(if $(LAYOUT_SPARES), $(LAYOUT_SPARES))$(if \
    $(LAYOUT_SPARE_RING_GROUPS), ring spares $(LAYOUT_SPARE_RING_GROUPS))$(if $(LAYOUT_CLOCK_CLUSTERING), clustering $(LAYOUT_CLOCK_CLUSTERING))$(if \
    $(LAYOUT_PLAIN_RESET_MUX), plain reset mux)$(if $(LAYOUT_RAM_GATE_RAISE), ram gate raise $(LAYOUT_RAM_GATE_RAISE))$(if \
    $(LAYOUT_CLOCK_ROOT), clock root $(LAYOUT_CLOCK_ROOT))$(if $(LAYOUT_CLOCK_FREE_BUFFER), free branch $(LAYOUT_CLOCK_FREE_BUFFER))$(if \
    $(LAYOUT_CTS_HOLD_MARGIN_PS)$(LAYOUT_GRT_HOLD_MARGIN_PS), stage hold margins $(LAYOUT_CTS_HOLD_MARGIN_PS) $(LAYOUT_GRT_HOLD_MARGIN_PS))
LAYOUT_MARGIN_KEY = $(if $(LAYOUT_SETUP_MARGIN_PS)$(LAYOUT_HOLD_MARGIN_PS), margins $(LAYOUT_SETUP_MARGIN_PS) $(LAYOUT_HOLD_MARGIN_PS))

define layout_digest
	@mkdir -p $(@D)
	@{ echo '$(PNR_TOOL) $(LAYOUT_ENV_KEY)$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# A constraint that matches nothing is only a warning of the timer, so the
# log is searched for it.
#
# Every stage that runs adds a line to stage_runs.txt, so that a build can
# show that it ran each stage once.
define layout_stage
	@mkdir -p $(LAYOUT_DIR)
	@echo "$(1) $(2) $$(date -u +%FT%TZ)" >> $(LAYOUT_DIR)/stage_runs.txt
	LAYOUT_RESULTS=$(LAYOUT_DIR) LAYOUT_FINAL=$(LAYOUT_FINAL_DIR) $(2) \
	    $(PNR) -exit flow/$(1).tcl > $(LAYOUT_DIR)/$(1).log 2>&1 \
	    || { tail -n 30 $(LAYOUT_DIR)/$(1).log; exit 1; }
	@if grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(LAYOUT_DIR)/$(1).log; then \
	    echo "$(1): a constraint matches nothing"; exit 1; fi
endef

# The netlist is a prerequisite, so that synthesis has written it before
# its digest is taken.
# LAYOUT_PIN_DEF, where a grade gives it, is the floorplan whose pins it keeps
$(LAYOUT_DIR)/floorplan.sha256: $(LAYOUT_NETLIST) FORCE
	$(call layout_digest,$(LAYOUT_NETLIST) $(LAYOUT_SDC) flow/floorplan.tcl $(LAYOUT_COMMON) $(LAYOUT_PIN_DEF) \
	    $(LAYOUT_LEFS) $(LAYOUT_LIBS) $(PLATFORM_DIR)/openRoad/make_tracks.tcl)

$(LAYOUT_DIR)/pdn.sha256: $(LAYOUT_DIR)/floorplan.sha256 FORCE
	$(call layout_digest,$< flow/pdn.tcl $(LAYOUT_COMMON) $(PLATFORM_DIR)/setRC.tcl)

$(LAYOUT_DIR)/scan_swap.sha256: $(LAYOUT_DIR)/pdn.sha256 FORCE
	$(call layout_digest,$< flow/scan_swap.tcl $(LAYOUT_COMMON))

$(LAYOUT_DIR)/global_place.sha256: $(LAYOUT_DIR)/scan_swap.sha256 FORCE
	$(call layout_digest,$< flow/global_place.tcl $(LAYOUT_COMMON))

$(LAYOUT_DIR)/scan_stitch.sha256: $(LAYOUT_DIR)/global_place.sha256 FORCE
	$(call layout_digest,$< flow/scan_stitch.tcl $(LAYOUT_COMMON))

$(LAYOUT_DIR)/detail_place.sha256: $(LAYOUT_DIR)/scan_stitch.sha256 FORCE
	$(call layout_digest,$< flow/detail_place.tcl flow/spares.tcl flow/shift_report.tcl $(LAYOUT_SHIFT_SDC) $(LAYOUT_COMMON))

$(LAYOUT_DIR)/cts.sha256: $(LAYOUT_DIR)/detail_place.sha256 FORCE
	$(call layout_digest,$< flow/cts.tcl flow/clock_trunk.tcl flow/ram_clock_early.tcl flow/scan_restitch.tcl $(LAYOUT_COMMON) $(LAYOUT_CORNER_LIBS) $(PLATFORM_DIR)/rcx_patterns.rules)

$(LAYOUT_DIR)/global_route.sha256: $(LAYOUT_DIR)/cts.sha256 FORCE
	$(call layout_digest,$< flow/global_route.tcl $(LAYOUT_COMMON))

$(LAYOUT_DIR)/detail_route.sha256: $(LAYOUT_DIR)/global_route.sha256 FORCE
	$(call layout_digest,$< flow/detail_route.tcl $(LAYOUT_COMMON))

# The recovery stage: release 1.0's swaps toward RVT, a speed grade's its own
LAYOUT_RECOVER ?= recover

$(LAYOUT_DIR)/recover.sha256: $(LAYOUT_DIR)/detail_route.sha256 FORCE
	$(call layout_digest,$< flow/$(LAYOUT_RECOVER).tcl flow/recover_margins.tcl flow/recover_check.tcl $(LAYOUT_SHIFT_SDC) \
	    $(LAYOUT_COMMON) $(LAYOUT_CORNER_LIBS) $(PLATFORM_DIR)/rcx_patterns.rules,$(LAYOUT_MARGIN_KEY))

$(LAYOUT_DIR)/final.sha256: $(LAYOUT_DIR)/recover.sha256 FORCE
	$(call layout_digest,$< flow/final.tcl flow/shift_report.tcl flow/stream_gds.py $(LAYOUT_SHIFT_SDC) \
	    $(LAYOUT_COMMON) $(LAYOUT_GDS) $(PLATFORM_DIR)/KLayout/asap7.lyt)

# Stages
#
# The stage before is an order-only prerequisite: its content reaches the
# next stage through the digest, not through its date.

$(LAYOUT_DIR)/1_floorplan.def: $(LAYOUT_DIR)/floorplan.sha256 | $(LAYOUT_NETLIST)
	$(call layout_stage,floorplan)

$(LAYOUT_DIR)/2_pdn.def: $(LAYOUT_DIR)/pdn.sha256 | $(LAYOUT_DIR)/1_floorplan.def
	$(call layout_stage,pdn)

$(LAYOUT_DIR)/3_scan_swap.def: $(LAYOUT_DIR)/scan_swap.sha256 | $(LAYOUT_DIR)/2_pdn.def
	$(call layout_stage,scan_swap)

$(LAYOUT_DIR)/4_global_place.def: $(LAYOUT_DIR)/global_place.sha256 | $(LAYOUT_DIR)/3_scan_swap.def
	$(call layout_stage,global_place)

$(LAYOUT_DIR)/5_scan_stitch.def: $(LAYOUT_DIR)/scan_stitch.sha256 | $(LAYOUT_DIR)/4_global_place.def
	$(call layout_stage,scan_stitch)

$(LAYOUT_PLACED_DEF) $(LAYOUT_PLACED_NETLIST) &: $(LAYOUT_DIR)/detail_place.sha256 | $(LAYOUT_DIR)/5_scan_stitch.def
	$(call layout_stage,detail_place)
	$(call layout_stage,shift_report,SHIFT_STAGE=6_detail_place)
	grep -E '^(worst slack|tns|Design area|hold)' $(LAYOUT_DIR)/detail_place.log
	cat $(LAYOUT_DIR)/reports/placed_units.txt
	grep -E '^(worst slack|tns|shift)' $(LAYOUT_DIR)/shift_report.log

# Clock tree, routing and the hand-off files

$(LAYOUT_DIR)/7_cts.def: $(LAYOUT_DIR)/cts.sha256 | $(LAYOUT_PLACED_DEF)
	$(call layout_stage,cts)
	grep -E '^(clock tree|worst slack|tns|Design area)' $(LAYOUT_DIR)/cts.log

$(LAYOUT_DIR)/8_global_route.def: $(LAYOUT_DIR)/global_route.sha256 | $(LAYOUT_DIR)/7_cts.def
	$(call layout_stage,global_route)
	grep -E '^(global route|worst slack|tns|Design area)' $(LAYOUT_DIR)/global_route.log

$(LAYOUT_DIR)/9_detail_route.def: $(LAYOUT_DIR)/detail_route.sha256 | $(LAYOUT_DIR)/8_global_route.def
	$(call layout_stage,detail_route)
	grep -E '^(detailed route|worst slack|tns|antenna|routing violations)' $(LAYOUT_DIR)/detail_route.log

# Leakage recovery, with the Vt mix and leakage of the closed design
# before it

$(LAYOUT_DIR)/9_recover.def: $(LAYOUT_DIR)/recover.sha256 | $(LAYOUT_DIR)/9_detail_route.def
	$(call layout_stage,$(LAYOUT_RECOVER))
	$(call layout_stage,recover_check,RECOVER_MODE=func RECOVER_SDC=$(LAYOUT_SDC))
	mv $(LAYOUT_DIR)/recover_check.log $(LAYOUT_DIR)/recover_check_func.log
	$(call layout_stage,recover_check,RECOVER_MODE=shift RECOVER_SDC=$(LAYOUT_SHIFT_SDC))
	mv $(LAYOUT_DIR)/recover_check.log $(LAYOUT_DIR)/recover_check_shift.log
	$(VT_CHECK) $(LAYOUT_DIR)/9_closed.v > $(LAYOUT_DIR)/reports/vt_closed.txt \
	    || { cat $(LAYOUT_DIR)/reports/vt_closed.txt; exit 1; }
	grep -E '^(recovery|worst slack|tns)' $(LAYOUT_DIR)/$(LAYOUT_RECOVER).log
	grep -hE '^(recovered|worst slack|tns)' $(LAYOUT_DIR)/recover_check_func.log $(LAYOUT_DIR)/recover_check_shift.log
	tail -n 1 $(LAYOUT_DIR)/reports/vt_closed.txt

$(LAYOUT_FINAL_DEF) $(LAYOUT_FINAL_NETLIST) $(LAYOUT_FINAL_GDS) &: $(LAYOUT_DIR)/final.sha256 | $(LAYOUT_DIR)/9_recover.def
	$(call layout_stage,final)
	$(call layout_stage,shift_report,SHIFT_STAGE=10_final)
	python3 flow/stream_gds.py --def $(LAYOUT_FINAL_DEF) --top $(TOP) \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(LAYOUT_LEFS)) \
	    $(addprefix --gds ,$(LAYOUT_GDS)) --allow-empty 'fakeram.*' --out $(LAYOUT_FINAL_GDS) \
	    > $(LAYOUT_DIR)/stream_gds.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/stream_gds.log; exit 1; }
	grep -E '^(final|worst slack|tns|Design area)' $(LAYOUT_DIR)/final.log
	grep -E '^(worst slack|tns|shift)' $(LAYOUT_DIR)/shift_report.log
	tail -n 1 $(LAYOUT_DIR)/stream_gds.log

final: $(LAYOUT_FINAL_DEF) $(LAYOUT_FINAL_NETLIST) $(LAYOUT_FINAL_GDS)

# Stages by name, to stop a run where its result is judged
.PHONY: cts global-route detail-route recover
cts: $(LAYOUT_DIR)/7_cts.def
global-route: $(LAYOUT_DIR)/8_global_route.def
detail-route: $(LAYOUT_DIR)/9_detail_route.def
recover: $(LAYOUT_DIR)/9_recover.def

# Reports of the final layout: the clock trees at SS and FF in both modes,
# one corner and mode a session, and the census of the hold buffers by
# kind, place, stage and the clock branches they bridge

LAYOUT_CLOCK_REPORTS := $(foreach corner,SS FF,$(foreach mode,func shift,$(LAYOUT_DIR)/reports/clock_tree_$(corner)_$(mode).txt))
LAYOUT_HOLD_CENSUS := $(LAYOUT_DIR)/reports/hold_buffers.txt

.PHONY: layout-reports
layout-reports: $(LAYOUT_CLOCK_REPORTS) $(LAYOUT_HOLD_CENSUS)
	grep -E '^(clk|ring_clk) +all' $(LAYOUT_CLOCK_REPORTS)
	head -n 6 $(LAYOUT_HOLD_CENSUS)

clock_report_sdc = $(if $(filter func,$(1)),$(LAYOUT_SDC),$(LAYOUT_SHIFT_SDC))

$(LAYOUT_DIR)/reports/clock_tree_%.txt: $(LAYOUT_DIR)/final.sha256 flow/clock_report.tcl | $(LAYOUT_FINAL_DEF)
	LAYOUT_RESULTS=$(LAYOUT_DIR) CLOCK_CORNER=$(word 1,$(subst _, ,$*)) CLOCK_MODE=$(word 2,$(subst _, ,$*)) \
	    CLOCK_SDC=$(call clock_report_sdc,$(word 2,$(subst _, ,$*))) \
	    $(PNR) -exit flow/clock_report.tcl > $(LAYOUT_DIR)/clock_report_$*.log 2>&1 \
	    || { tail -n 20 $(LAYOUT_DIR)/clock_report_$*.log; exit 1; }
	@test -s $@ || { echo "no clock report $@"; exit 1; }

# A level may count its hold buffers in boxes of its own, as --region
# options in microns (LAYOUT_HOLD_REGIONS)
LAYOUT_HOLD_REGIONS ?=

$(LAYOUT_HOLD_CENSUS): $(LAYOUT_DIR)/final.sha256 scripts/hold_buffers.py \
    | $(LAYOUT_FINAL_NETLIST) $(LAYOUT_FINAL_DEF) $(LAYOUT_DIR)/7_cts.def $(LAYOUT_DIR)/8_global_route.def
	python3 scripts/hold_buffers.py $(LAYOUT_FINAL_NETLIST) $(addprefix --lef ,$(LAYOUT_LEFS)) \
	    --def $(LAYOUT_FINAL_DEF) $(LAYOUT_HOLD_REGIONS) --branches \
	    --stage 'clock tree=$(LAYOUT_DIR)/7_cts.def' --stage 'global route=$(LAYOUT_DIR)/8_global_route.def' \
	    --json $(LAYOUT_DIR)/reports/hold_buffers.json > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

# The census must stop on a final DEF that lacks one of its hold buffers
.PHONY: hold-census-fails
hold-census-fails: $(LAYOUT_HOLD_CENSUS)
	mkdir -p $(BUILD)/checks/hold_census_fails
	python3 tests/cases/checks/def_hold_removed.py $(LAYOUT_FINAL_DEF) $(BUILD)/checks/hold_census_fails/final.def
	python3 scripts/hold_buffers.py $(LAYOUT_FINAL_NETLIST) $(addprefix --lef ,$(LAYOUT_LEFS)) \
	    --def $(BUILD)/checks/hold_census_fails/final.def > $(BUILD)/checks/hold_census_fails/census.log; \
	    status=$$?; cat $(BUILD)/checks/hold_census_fails/census.log; \
	    test $$status -eq 2 && grep -q '^FAIL the census could not run: hold[0-9]* is missing from the final DEF$$' \
	        $(BUILD)/checks/hold_census_fails/census.log

# Picture of the placed block
#
# Below about 800 pixels across the viewer leaves the standard cells out.

picture: $(LAYOUT_PICTURE)

picture-routed: $(LAYOUT_ROUTED_PICTURE)

$(LAYOUT_PICTURE): $(LAYOUT_DIR)/detail_place.sha256 flow/picture.tcl | $(LAYOUT_PLACED_DEF)
	PICTURE_DEF=$(LAYOUT_PLACED_DEF) PICTURE_PNG=$@ PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_splash flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 \
	    || { tail -n 20 $(LAYOUT_DIR)/picture.log; exit 1; }
	@test -s $@ || { echo "no picture written"; exit 1; }

$(LAYOUT_ROUTED_PICTURE): $(LAYOUT_DIR)/final.sha256 flow/picture.tcl | $(LAYOUT_FINAL_DEF)
	PICTURE_DEF=$(LAYOUT_FINAL_DEF) PICTURE_PNG=$@ PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_splash flow/picture.tcl > $(LAYOUT_DIR)/picture_routed.log 2>&1 \
	    || { tail -n 20 $(LAYOUT_DIR)/picture_routed.log; exit 1; }
	@test -s $@ || { echo "no picture written"; exit 1; }

# Floorplan and scan targets
#
# The second target feeds the check a placed DEF with one capture pin
# moved off its edge, and passes only if the check fails on that pin.

FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --outline $(LAYOUT_OUTLINE) \
    --start-def $(LAYOUT_DIR)/3_scan_swap.def $(addprefix --lef ,$(LAYOUT_LEFS)) \
    $(if $(filter 1,$(LAYOUT_SPARES)),--spares 'spare_*')

floorplan-check: $(LAYOUT_PLACED_DEF)
	$(FLOORPLAN_CHECK) --def $(LAYOUT_PLACED_DEF)

floorplan-check-fails: $(LAYOUT_PLACED_DEF)
	python3 tests/cases/floorplan_pin_moved.py $(LAYOUT_PLACED_DEF) $(LAYOUT_DIR)/pin_moved.def
	$(FLOORPLAN_CHECK) --def $(LAYOUT_DIR)/pin_moved.def > $(LAYOUT_DIR)/pin_moved.log; \
	    status=$$?; cat $(LAYOUT_DIR)/pin_moved.log; \
	    test $$status -eq 1 && grep -q 'pin cap_data\[0\] .* not on the notch_south edge' $(LAYOUT_DIR)/pin_moved.log

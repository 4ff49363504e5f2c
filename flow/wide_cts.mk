# Release 3.2, the clock tree planned for the wide floorplan, included by the top-level Makefile
#
# Release 3.2 is release 3.1's block with its clock tree, placement and
# hold repair planned for its floorplan. It synthesizes release 3.1's
# sources in a build folder of its own and must get release 3.1's netlist
# byte for byte before its floorplan is made. Outline, pins, grid and
# spares are release 3.1's settings.

ifndef LEVEL_AFRESH

WIDE_CTS_NAME := $(TOP)_wide_cts
WIDE_CTS_DIR := $(BUILD)/wide_cts
WIDE_CTS_NETLIST_DIGEST := eco/release_3_1_synth.sha256

.PHONY: wide-cts-netlist-check wide-cts-netlist-check-fails wide-cts-early wide-cts-function wide-cts-signoff
.PHONY: wide-cts-own-checks wide-cts-handoff wide-cts-macro-check-fails wide-cts-margin-gaps wide-cts-picture-clock

# Layout settings of release 3.2
#
# The root buffer stands 6 um southwest of the clk pin at the notch's
# inner corner, clear of the gcells that the global route found tightest
# with the root under the pin. The free branch takes a BUFx12 once the
# tree is built: with its BUFx16f the free registers arrived 7 to 10 ps
# ahead of the gated ones on the routed block. Leaves as release 3.1's.
WIDE_CTS_CLOCK_ROOT := 84.5 64.5
WIDE_CTS_FREE_BUFFER := BUFx12_ASAP7_75t_R

# Stage hold margins, from make wide-cts-margin-gaps on this level's first
# routed block (record wide_cts_closure). Sign-off at FF found up to
# 7.31 ps less hold than the clock tree's estimate and 4.83 ps less than
# the global route's, and the routed extraction up to 4.95 ps less than the
# global route's estimate. Neither margin may go below the recovery's
# 3.0 ps plus that 4.95 ps, so both are 8 ps.
WIDE_CTS_CTS_HOLD_MARGIN_PS := 8
WIDE_CTS_GRT_HOLD_MARGIN_PS := 8
# The capture RAM's pin strip and the band under the notch edge, where
# release 3.1 was crowded
WIDE_CTS_HOLD_REGIONS := --region "pin strip=69.65,1.1,79.65,87.1" --region "notch band=80,61.1,103,71.1"
WIDE_CTS_MAKE = CORE_PERIOD_PS=1000 LAYOUT_SPARES=1 LAYOUT_SPARE_RING_GROUPS=4 \
    LAYOUT_OUTLINE=$(WIDE_OUTLINE) LAYOUT_PIN_DEF=$(WIDE_PIN_DEF) LAYOUT_CLOCK_CLUSTERING='$(WIDE_CLOCK_CLUSTERING)' \
    LAYOUT_RAM_GATE_RAISE=0 LAYOUT_CLOCK_ROOT='$(WIDE_CTS_CLOCK_ROOT)' LAYOUT_CLOCK_FREE_BUFFER=$(WIDE_CTS_FREE_BUFFER) \
    LAYOUT_SETUP_MARGIN_PS=$(WIDE_SETUP_MARGIN_PS) LAYOUT_HOLD_MARGIN_PS=$(WIDE_HOLD_MARGIN_PS) \
    LAYOUT_CTS_HOLD_MARGIN_PS=$(WIDE_CTS_CTS_HOLD_MARGIN_PS) LAYOUT_GRT_HOLD_MARGIN_PS=$(WIDE_CTS_GRT_HOLD_MARGIN_PS) \
    LAYOUT_HOLD_REGIONS='$(WIDE_CTS_HOLD_REGIONS)' \
    $(MAKE) --no-print-directory LEVEL_AFRESH=1 RELEASE_BUILD=$(BUILD) BUILD=$(WIDE_CTS_DIR) DESIGN=$(WIDE_DESIGN) \
    SIGNOFF_CONFIG=signoff/$(WIDE_CTS_NAME).toml

# Release 3.1's netlist
#
# The check runs ahead of every stage of the level. Its failing case is a
# copy of the netlist with one byte changed.
wide_cts_netlist_check = (cd $(1) && sha256sum --check --strict $(CURDIR)/$(WIDE_CTS_NETLIST_DIGEST)) \
    || { echo "wide_cts: the synthesized netlist in $(1) is not release 3.1's"; exit 1; }

wide-cts-netlist-check: $(WIDE_DESIGN) wide-pins
	$(WIDE_CTS_MAKE) synth
	$(call wide_cts_netlist_check,$(WIDE_CTS_DIR))

wide-cts-netlist-check-fails: wide-cts-netlist-check
	rm -rf $(WIDE_CTS_DIR)/netlist_fails
	mkdir -p $(WIDE_CTS_DIR)/netlist_fails/synth
	cp $(WIDE_CTS_DIR)/synth/$(TOP).v $(WIDE_CTS_DIR)/netlist_fails/synth/
	sed -i '0,/_ASAP7_75t_R /s//_ASAP7_75t_L /' $(WIDE_CTS_DIR)/netlist_fails/synth/$(TOP).v
	( $(call wide_cts_netlist_check,$(WIDE_CTS_DIR)/netlist_fails) ) > $(WIDE_CTS_DIR)/netlist_fails/check.log 2>&1; \
	    status=$$?; cat $(WIDE_CTS_DIR)/netlist_fails/check.log; \
	    test $$status -ne 0 && grep -q '^synth/$(TOP).v: FAILED$$' $(WIDE_CTS_DIR)/netlist_fails/check.log

# Any stage of the top Makefile, run for release 3.2: make wide-cts-place,
# wide-cts-final, wide-cts-floorplan-check and so on
wide-cts-%: wide-cts-netlist-check FORCE
	$(WIDE_CTS_MAKE) $*

wide-cts-own-checks: wide-cts-netlist-check
	$(WIDE_CTS_MAKE) own-checks

wide-cts-handoff: wide-cts-netlist-check wide-handoff
	$(WIDE_CTS_MAKE) handoff HANDOFF_WIDE_CTS=1

handoff: wide-cts-handoff

wide-cts-macro-check-fails: wide-cts-netlist-check
	$(call wide_macro_check_fails,$(WIDE_CTS_DIR),$(WIDE_CTS_MAKE))

# The routed block with its clock wires alone, trunk and leaves
WIDE_CTS_CLOCK_PICTURE := $(WIDE_CTS_DIR)/layout/layout_clock.png

wide-cts-picture-clock: wide-cts-netlist-check
	$(WIDE_CTS_MAKE) final
	PICTURE_DEF=$(WIDE_CTS_DIR)/final/$(TOP).def PICTURE_PNG=$(WIDE_CTS_CLOCK_PICTURE) PICTURE_WIDTH=800 PICTURE_CLOCK=1 \
	    LAYOUT_MACROS='$(shell python3 scripts/design_macros.py $(WIDE_DESIGN))' QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_splash flow/picture.tcl > $(WIDE_CTS_DIR)/layout/picture_clock.log 2>&1 \
	    || { tail -n 20 $(WIDE_CTS_DIR)/layout/picture_clock.log; exit 1; }
	@test -s $(WIDE_CTS_CLOCK_PICTURE) || { echo "no picture written"; exit 1; }

wide-cts-early: wide-cts-netlist-check
	$(WIDE_CTS_MAKE) place
	signoff run signoff/$(WIDE_CTS_NAME).toml -j $(SIGNOFF_CORES) -D build=$(WIDE_CTS_DIR) -D sources=$(WIDE_DIR) \
	    --early $(WIDE_CTS_DIR)/layout/6_detail_place.def --out $(BUILD)/signoff/early_wide_cts

# The function checks of sign-off with coverage and mutants of release
# 3.1's RTL, run once here, and the placement check on the placed DEF
wide-cts-function: wide-cts-netlist-check
	$(WIDE_CTS_MAKE) place
	signoff run signoff/$(WIDE_CTS_NAME).toml -j $(SIGNOFF_CORES) -D build=$(WIDE_CTS_DIR) -D sources=$(WIDE_DIR) \
	    -D def_file=layout/6_detail_place.def --only lock,design,bench,coverage,mutants,placement \
	    --out $(BUILD)/signoff/function_wide_cts

# Hold margins of the clock tree and global route stages
#
# The routed block before recovery is timed at FF in func on the estimate
# each stage repaired on, on the flow's own extraction and on sign-off's
# SPEF of the final block, whose wires are the same, since the recovery
# only swaps cells for others of the same footprint. The gaps to sign-off
# bound the stages' margins, and the gap from the global route's estimate
# to the flow's extraction is the routing drift.
WIDE_CTS_GAP_DIR := $(WIDE_CTS_DIR)/margin_gaps
WIDE_CTS_SIGNOFF_SPEF ?= $(BUILD)/signoff/wide_cts/parasitics/FF.spef
wide_cts_endpoint_slack = LAYOUT_RESULTS=$(WIDE_CTS_DIR)/layout SLACK_STAGE=9_detail_route SLACK_CORNER=FF \
    SLACK_SDC=$(FUNC_SDC) SLACK_SPEF=$(2) SLACK_OUT=$(WIDE_CTS_GAP_DIR)/$(1) \
    $(PNR) -exit flow/endpoint_slack.tcl > $(WIDE_CTS_GAP_DIR)/$(1).log 2>&1 \
    || { tail -n 20 $(WIDE_CTS_GAP_DIR)/$(1).log; exit 1; }

wide-cts-margin-gaps: wide-cts-netlist-check
	$(WIDE_CTS_MAKE) detail-route
	@test -s $(WIDE_CTS_SIGNOFF_SPEF) || { echo "no sign-off SPEF $(WIDE_CTS_SIGNOFF_SPEF): run make wide-cts-signoff first"; exit 1; }
	mkdir -p $(WIDE_CTS_GAP_DIR)
	$(call wide_cts_endpoint_slack,clock_tree,placement)
	$(call wide_cts_endpoint_slack,global_route,global_route)
	$(call wide_cts_endpoint_slack,routed,$(WIDE_CTS_DIR)/layout/9_detail_route.spef)
	$(call wide_cts_endpoint_slack,signoff,$(WIDE_CTS_SIGNOFF_SPEF))
	python3 scripts/slack_gap.py --window 20 --label 'clock tree to sign-off, FF hold' \
	    $(WIDE_CTS_GAP_DIR)/clock_tree.hold.rpt $(WIDE_CTS_GAP_DIR)/signoff.hold.rpt | tee $(WIDE_CTS_GAP_DIR)/gaps.txt
	python3 scripts/slack_gap.py --window 20 --label 'global route to sign-off, FF hold' \
	    $(WIDE_CTS_GAP_DIR)/global_route.hold.rpt $(WIDE_CTS_GAP_DIR)/signoff.hold.rpt | tee -a $(WIDE_CTS_GAP_DIR)/gaps.txt
	python3 scripts/slack_gap.py --window 20 --label 'global route to routed extraction, FF hold' \
	    $(WIDE_CTS_GAP_DIR)/global_route.hold.rpt $(WIDE_CTS_GAP_DIR)/routed.hold.rpt | tee -a $(WIDE_CTS_GAP_DIR)/gaps.txt

wide-cts-signoff: wide-cts-netlist-check
	$(WIDE_CTS_MAKE) final layout-reports
	signoff run signoff/$(WIDE_CTS_NAME).toml -D build=$(WIDE_CTS_DIR) -D sources=$(WIDE_DIR) -j $(SIGNOFF_CORES) \
	    --out $(BUILD)/signoff/wide_cts $(SIGNOFF_ARGS)

endif

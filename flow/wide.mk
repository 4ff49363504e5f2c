# Release 3.1, the wide capture buffer, included by the top-level Makefile
#
# Release 3.1 is release 3.0 with its four capture RAMs in one
# fakeram7_256x256, laid out afresh in release 3.0's slot. Its sources are
# release 1.3's with eco/wide.patch (flow/wide_sources.mk), and its design
# file names its RAM masters, which every stage reads. The die-edge pins
# are set where release 3.0's floorplan has them, and the notch pins come
# from the same script, so the hand-off LEF can equal release 3.0's.

ifndef LEVEL_AFRESH

WIDE_OUTLINE := flow/outline_wide.tcl
WIDE_PIN_DEF := $(COMPACT_DIR)/layout/1_floorplan.def

.PHONY: wide-pins wide-early wide-function wide-signoff wide-own-checks wide-handoff
.PHONY: wide-macro-check-fails wide-region-table lock-wide early-wide-synth

# Layout settings of release 3.1
#
# Release 3.0's leaf clustering and ring_clk spares. The RAM gates stay on
# their own nets: at global route on this floorplan the raise put all three
# RAM pins about 30 ps ahead of the register mean at SS, and without it
# they arrive 0 to 18 ps after it (record wide_closure).
WIDE_SETUP_MARGIN_PS := 5.5
WIDE_HOLD_MARGIN_PS := 3.0
WIDE_CLOCK_CLUSTERING := 36 60 BUFx16f_ASAP7_75t_R
WIDE_RAM_GATE_RAISE := 0
WIDE_MAKE = CORE_PERIOD_PS=1000 LAYOUT_SPARES=1 LAYOUT_SPARE_RING_GROUPS=4 \
    LAYOUT_OUTLINE=$(WIDE_OUTLINE) LAYOUT_PIN_DEF=$(WIDE_PIN_DEF) LAYOUT_CLOCK_CLUSTERING='$(WIDE_CLOCK_CLUSTERING)' \
    LAYOUT_RAM_GATE_RAISE=$(WIDE_RAM_GATE_RAISE) \
    LAYOUT_SETUP_MARGIN_PS=$(WIDE_SETUP_MARGIN_PS) LAYOUT_HOLD_MARGIN_PS=$(WIDE_HOLD_MARGIN_PS) \
    $(MAKE) --no-print-directory LEVEL_AFRESH=1 RELEASE_BUILD=$(BUILD) BUILD=$(WIDE_DIR) DESIGN=$(WIDE_DESIGN) \
    SIGNOFF_CONFIG=signoff/$(WIDE_NAME).toml

# Release 3.0's floorplan, whose pins release 3.1 keeps
wide-pins: $(COMPACT_DESIGN)
	$(COMPACT_MAKE) floorplan

# Any stage of the top Makefile, run for release 3.1: make wide-place,
# wide-final, wide-equiv, wide-floorplan-check and so on
wide-%: $(WIDE_DESIGN) wide-pins FORCE
	$(WIDE_MAKE) $*

wide-own-checks: $(WIDE_DESIGN) wide-pins
	$(WIDE_MAKE) own-checks

wide-handoff: $(WIDE_DESIGN) wide-pins compact-handoff
	$(WIDE_MAKE) handoff HANDOFF_WIDE=1

handoff: wide-handoff

wide-early: $(WIDE_DESIGN) wide-pins
	$(WIDE_MAKE) place
	signoff run signoff/$(WIDE_NAME).toml -j $(SIGNOFF_CORES) -D build=$(WIDE_DIR) \
	    --early $(WIDE_DIR)/layout/6_detail_place.def --out $(BUILD)/signoff/early_wide

# Release 3.1's lock, and its early check on its synthesized netlist,
# for CI, which places release 3.2 instead
lock-wide: $(WIDE_DESIGN)
	signoff run signoff/$(WIDE_NAME).toml -j $(SIGNOFF_CORES) -D build=$(WIDE_DIR) --only lock \
	    --out $(BUILD)/signoff/lock_wide

early-wide-synth: $(WIDE_DESIGN) wide-pins
	$(WIDE_MAKE) synth
	signoff run signoff/$(WIDE_NAME).toml -j $(SIGNOFF_CORES) -D build=$(WIDE_DIR) \
	    --early $(WIDE_DIR)/synth/$(TOP).v --out $(BUILD)/signoff/early_wide_synth

# The function checks of sign-off with coverage and mutants of release
# 3.1's RTL, and the placement check on the placed DEF
wide-function: $(WIDE_DESIGN) wide-pins
	$(WIDE_MAKE) place
	signoff run signoff/$(WIDE_NAME).toml -j $(SIGNOFF_CORES) -D build=$(WIDE_DIR) \
	    -D def_file=layout/6_detail_place.def --only lock,design,bench,coverage,mutants,placement \
	    --out $(BUILD)/signoff/function_wide

wide-signoff: $(WIDE_DESIGN) wide-pins
	$(WIDE_MAKE) final layout-reports
	signoff run signoff/$(WIDE_NAME).toml -D build=$(WIDE_DIR) -j $(SIGNOFF_CORES) \
	    --out $(BUILD)/signoff/wide $(SIGNOFF_ARGS)

# Region table of the floorplan: rows of each region against the units'
# cell area, planned from release 3.0's placement and, once placed, as
# placed
WIDE_REGION_LEFS = $(filter-out %asap7_tech_1x_201209.lef,$(LAYOUT_LEFS)) $(PLATFORM_DIR)/lef/fakeram7_256x256.lef

wide-region-table: $(WIDE_DESIGN) wide-pins
	$(COMPACT_MAKE) place
	$(WIDE_MAKE) place
	python3 scripts/region_table.py --outline $(WIDE_OUTLINE) $(addprefix --lef ,$(WIDE_REGION_LEFS)) \
	    --areas-def $(COMPACT_DIR)/layout/6_detail_place.def --placed-def $(WIDE_DIR)/layout/6_detail_place.def \
	    | tee $(WIDE_DIR)/region_table.txt

# The floorplan check on a copy of the placed DEF with the capture RAM
# turned to face west, away from its rows: level folder, its make
define wide_macro_check_fails
	$(2) place
	rm -rf $(1)/macro_flipped && mkdir -p $(1)/macro_flipped
	python3 tests/cases/floorplan_macro_flipped.py $(1)/layout/6_detail_place.def $(1)/macro_flipped/6_detail_place.def
	python3 scripts/check_floorplan.py --outline $(WIDE_OUTLINE) --start-def $(1)/layout/3_scan_swap.def \
	    --def $(1)/macro_flipped/6_detail_place.def $(addprefix --lef ,$(WIDE_REGION_LEFS) $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef) \
	    --spares 'spare_*' > $(1)/macro_flipped/check.log; \
	    status=$$?; grep -E '^(FAIL|floorplan)' $(1)/macro_flipped/check.log; \
	    test $$status -eq 1 && grep -qE '^FAIL capture RAM .* is R0, not MY' $(1)/macro_flipped/check.log
endef

wide-macro-check-fails: $(WIDE_DESIGN) wide-pins
	$(call wide_macro_check_fails,$(WIDE_DIR),$(WIDE_MAKE))

endif

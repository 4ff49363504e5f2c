# Release 1.2, the power-recovery release, included by the top-level Makefile
#
# Release 1.2 is release 1.1's RTL with the clock gates of eco/lp.patch,
# laid out afresh at 1.0 GHz on release 1.0's floorplan. The patch is
# applied to a copy of the ECO's patched sources, and the top Makefile
# runs again with its own build folder and design file, so every stage
# from synthesis to the final GDS is the release's own. Releases 1.0, 1.1
# and 2.0 are not touched.

ifndef LEVEL_AFRESH

LP_NAME := $(TOP)_lp
LP_DIR := $(BUILD)/lp
LP_PATCH := eco/lp.patch
LP_SOURCE_DIR := $(LP_DIR)/src
LP_DESIGN := $(LP_DIR)/design.json

.PHONY: lp-sources lp-unit-test lp-bench lp-signoff lp-own-checks lp-function lp-early lp-handoff function-lp

# Sources: the ECO's copy with the change set on top

$(LP_DIR)/sources.sha256: $(ECO_DESIGN) FORCE
	$(call content_stamp,$(ECO_DIR)/sources.sha256 $(LP_PATCH) scripts/eco_design.py,lp sources)

$(LP_DESIGN): $(LP_DIR)/sources.sha256
	rm -rf $(LP_SOURCE_DIR).new
	mkdir -p $(LP_SOURCE_DIR).new
	cp -r $(ECO_SOURCE_DIR)/. $(LP_SOURCE_DIR).new/
	patch -p1 -s -d $(LP_SOURCE_DIR).new --no-backup-if-mismatch < $(LP_PATCH)
	rm -rf $(LP_SOURCE_DIR)
	mv $(LP_SOURCE_DIR).new $(LP_SOURCE_DIR)
	python3 scripts/eco_design.py $(LP_SOURCE_DIR) > $@.new
	mv $@.new $@

lp-sources: $(LP_DESIGN)

# Unit benches of every patched unit, run in the patched copy
lp-unit-test: $(LP_DESIGN)
	ln -sfn $(CURDIR)/tools $(LP_SOURCE_DIR)/tools
	bash $(LP_SOURCE_DIR)/tb/unit/run_front.sh
	bash $(LP_SOURCE_DIR)/tb/unit/run_solve.sh
	bash $(LP_SOURCE_DIR)/tb/unit/run_control.sh

# Layout settings of release 1.2
#
# Release 1.0's floorplan gives the die-edge pins, so the die, macros,
# pins, grid and clock root stay as they are. Spare cells are placed after
# the scan stitch (LAYOUT_SPARES).
#
# Recovery margins: on release 1.2's first routed block, sign-off's
# extraction read setup at SS at most 0.43 ps worse than the flow's over
# the 1,224 endpoints within 80 ps, and hold at FF at most 2.63 ps worse
# over the 421 within 20 ps (record lp_closure). The stage keeps 5.5 and
# 3.0 ps, so that sign-off keeps the release's 5 ps of setup and some hold.
LP_SETUP_MARGIN_PS := 5.5
LP_HOLD_MARGIN_PS := 3.0
LP_MAKE = CORE_PERIOD_PS=1000 LAYOUT_SPARES=1 LAYOUT_PIN_DEF=$(LAYOUT_FLOORPLAN) \
    LAYOUT_SETUP_MARGIN_PS=$(LP_SETUP_MARGIN_PS) LAYOUT_HOLD_MARGIN_PS=$(LP_HOLD_MARGIN_PS) \
    $(MAKE) --no-print-directory LEVEL_AFRESH=1 RELEASE_BUILD=$(BUILD) BUILD=$(LP_DIR) DESIGN=$(LP_DESIGN) \
    SIGNOFF_CONFIG=signoff/$(LP_NAME).toml

LP_START := $(LP_DESIGN) $(LAYOUT_FLOORPLAN)

# Any stage of the top Makefile, run for release 1.2: make lp-place,
# lp-final, lp-equiv, lp-layout-reports and so on
lp-%: $(LP_START) FORCE
	$(LP_MAKE) $*

lp-bench: $(LP_DESIGN)
	BENCH_DESIGN=$(LP_DESIGN) BENCH_BUILD=$(LP_DIR)/tb bash tb/run.sh

lp-own-checks: $(LP_START)
	$(LP_MAKE) own-checks

lp-handoff: $(LP_START) $(HANDOFF_LEF)
	$(LP_MAKE) handoff

handoff: lp-handoff

lp-early: $(LP_START)
	$(LP_MAKE) place
	signoff run signoff/$(LP_NAME).toml -j $(SIGNOFF_CORES) -D build=$(LP_DIR) \
	    --early $(LP_DIR)/layout/6_detail_place.def --out $(BUILD)/signoff/early_lp

# Lock, design and bench of the released level, as CI runs them
function-lp: $(LP_DESIGN)
	signoff run signoff/$(LP_NAME).toml -j $(SIGNOFF_CORES) --only lock,design,bench \
	    -D build=$(LP_DIR) --out $(BUILD)/signoff/function_lp_released

# Constraints judged on the synthesized netlist, as CI runs them, since
# CI does not place release 1.2
.PHONY: early-lp-synth
early-lp-synth: $(LP_DESIGN)
	$(LP_MAKE) synth
	signoff run signoff/$(LP_NAME).toml -j $(SIGNOFF_CORES) -D build=$(LP_DIR) \
	    --early $(LP_DIR)/synth/$(TOP).v --out $(BUILD)/signoff/early_lp_synth

# The function checks of sign-off with coverage and mutants of release
# 1.2's RTL, and the placement check on the placed DEF. The goals wait for
# make signoff, because the power goal needs the final block.
lp-function: $(LP_START)
	$(LP_MAKE) place
	signoff run signoff/$(LP_NAME).toml -j $(SIGNOFF_CORES) -D build=$(LP_DIR) \
	    -D def_file=layout/6_detail_place.def --only lock,design,bench,coverage,mutants,placement \
	    --out $(BUILD)/signoff/function_lp

lp-signoff: $(LP_START)
	$(LP_MAKE) final layout-reports
	signoff run signoff/$(LP_NAME).toml -D build=$(LP_DIR) -j $(SIGNOFF_CORES) \
	    --out $(BUILD)/signoff/lp $(SIGNOFF_ARGS)

-include flow/lp_rtl.mk

endif

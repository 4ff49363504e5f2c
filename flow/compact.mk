# Release 3.0, the compact derivative, included by the top-level Makefile
#
# Release 3.0 is release 1.3's function laid out afresh at 1.0 GHz in a
# slot 80% of release 1.x's outline. It takes ECO 2's patched sources as
# they stand, checked against the digests of release 1.3, and runs the top
# Makefile again in its own build folder with its own outline settings
# (flow/outline_compact.tcl). Releases 1.0 to 1.3 keep theirs.

ifndef LEVEL_AFRESH

COMPACT_NAME := $(TOP)_compact
COMPACT_DIR := $(BUILD)/compact
COMPACT_DESIGN := $(COMPACT_DIR)/design.json
COMPACT_OUTLINE := flow/outline_compact.tcl
COMPACT_SOURCE_DIGESTS := eco/release_1_3_sources.sha256
COMPACT_SOURCE_PARTS := design.json rtl tb model

.PHONY: compact-sources compact-sources-record compact-sources-check-fails compact-bench
.PHONY: compact-function compact-early compact-signoff compact-own-checks compact-handoff
.PHONY: compact-outline-check-fails

# Sources
#
# The design file, RTL, benches and model of ECO 2's copy must equal
# release 1.3's, file by file. The digests were written by make
# compact-sources-record from the copy that release 1.3 was signed off on.

compact_source_check = (cd $(1) && grep -v '^\#' $(CURDIR)/$(COMPACT_SOURCE_DIGESTS) | sha256sum --check --strict --quiet) \
    && test "$$(cd $(1) && find $(COMPACT_SOURCE_PARTS) -type f | sort)" = \
        "$$(grep -v '^\#' $(COMPACT_SOURCE_DIGESTS) | awk '{print $$2}' | sort)" \
    || { echo "compact: the sources in $(1) are not release 1.3's"; exit 1; }

$(COMPACT_DESIGN): $(ECO2_DESIGN) $(COMPACT_SOURCE_DIGESTS)
	$(call compact_source_check,$(ECO2_SOURCE_DIR))
	@mkdir -p $(@D)
	cp $(ECO2_DESIGN) $@.new
	mv $@.new $@

compact-sources: $(COMPACT_DESIGN)

compact-sources-record: $(ECO2_DESIGN)
	{ echo '# Release 1.3 sources (ECO 2 copy), written by make compact-sources-record'; \
	  cd $(ECO2_SOURCE_DIR) && find $(COMPACT_SOURCE_PARTS) -type f | sort | xargs sha256sum; } > $(COMPACT_SOURCE_DIGESTS)

# The check must fail on a copy with one byte of the RTL changed
compact-sources-check-fails: $(ECO2_DESIGN)
	rm -rf $(COMPACT_DIR)/sources_fails
	mkdir -p $(COMPACT_DIR)/sources_fails
	cp -r $(addprefix $(ECO2_SOURCE_DIR)/,$(COMPACT_SOURCE_PARTS)) $(COMPACT_DIR)/sources_fails/
	sed -i '1s/^/ /' $(COMPACT_DIR)/sources_fails/rtl/dpd_ring.sv
	( $(call compact_source_check,$(COMPACT_DIR)/sources_fails) ) > $(COMPACT_DIR)/sources_fails/check.log 2>&1; \
	    status=$$?; cat $(COMPACT_DIR)/sources_fails/check.log; \
	    test $$status -ne 0 && grep -q 'rtl/dpd_ring.sv: FAILED' $(COMPACT_DIR)/sources_fails/check.log

# Layout settings of release 3.0
#
# The pins are placed anew on the compact outline. The spare flops of the
# four groups nearest the ring node take ring_clk, and the leaf clusters
# of the clock tree are sized from the placement's sink density (the
# specification's section on release 3.0 derives both figures).
#
# Synthesis built the core reset's test multiplexer with its consensus
# term, which reads rst_n past the synchronizer, so the floorplan takes
# the term out (LAYOUT_PLAIN_RESET_MUX, flow/floorplan.tcl).
#
# The recovery margins are release 1.2's. On this outline's first routed
# block sign-off read setup at SS at least 1.27 ps better than the flow's
# extraction over the 1,195 endpoints within 80 ps, and hold at FF at most
# 2.28 ps worse over the 132 within 20 ps (record compact_closure).
COMPACT_SETUP_MARGIN_PS := 5.5
COMPACT_HOLD_MARGIN_PS := 3.0
COMPACT_CLOCK_CLUSTERING := 36 60 BUFx16f_ASAP7_75t_R
COMPACT_MAKE = CORE_PERIOD_PS=1000 LAYOUT_SPARES=1 LAYOUT_SPARE_RING_GROUPS=4 LAYOUT_PLAIN_RESET_MUX=1 \
    LAYOUT_OUTLINE=$(COMPACT_OUTLINE) LAYOUT_CLOCK_CLUSTERING='$(COMPACT_CLOCK_CLUSTERING)' \
    LAYOUT_SETUP_MARGIN_PS=$(COMPACT_SETUP_MARGIN_PS) LAYOUT_HOLD_MARGIN_PS=$(COMPACT_HOLD_MARGIN_PS) \
    $(MAKE) --no-print-directory LEVEL_AFRESH=1 RELEASE_BUILD=$(BUILD) BUILD=$(COMPACT_DIR) DESIGN=$(COMPACT_DESIGN) \
    SIGNOFF_CONFIG=signoff/$(COMPACT_NAME).toml

# Any stage of the top Makefile, run for release 3.0: make compact-place,
# compact-final, compact-equiv, compact-floorplan-check and so on
compact-%: $(COMPACT_DESIGN) FORCE
	$(COMPACT_MAKE) $*

compact-bench: $(COMPACT_DESIGN)
	BENCH_DESIGN=$(COMPACT_DESIGN) BENCH_BUILD=$(COMPACT_DIR)/tb bash tb/run.sh

compact-own-checks: $(COMPACT_DESIGN)
	$(COMPACT_MAKE) own-checks

compact-handoff: $(COMPACT_DESIGN)
	$(COMPACT_MAKE) handoff HANDOFF_COMPACT=1

handoff: compact-handoff

compact-early: $(COMPACT_DESIGN)
	$(COMPACT_MAKE) place
	signoff run signoff/$(COMPACT_NAME).toml -j $(SIGNOFF_CORES) -D build=$(COMPACT_DIR) \
	    --early $(COMPACT_DIR)/layout/6_detail_place.def --out $(BUILD)/signoff/early_compact

# The function checks of sign-off with coverage and mutants of the shared
# RTL, and the placement check on the placed DEF
compact-function: $(COMPACT_DESIGN)
	$(COMPACT_MAKE) place
	signoff run signoff/$(COMPACT_NAME).toml -j $(SIGNOFF_CORES) -D build=$(COMPACT_DIR) \
	    -D def_file=layout/6_detail_place.def --only lock,design,bench,coverage,mutants,placement \
	    --out $(BUILD)/signoff/function_compact

# Release 3.0 is released, so CI keeps its lock, design and bench checks
# and judges its constraints on release 1.3's synthesized netlist, which
# comes from the same sources
.PHONY: function-compact early-compact-synth
function-compact: $(COMPACT_DESIGN)
	signoff run signoff/$(COMPACT_NAME).toml -j $(SIGNOFF_CORES) --only lock,design,bench \
	    -D build=$(COMPACT_DIR) --out $(BUILD)/signoff/function_compact_released

early-compact-synth: $(COMPACT_DESIGN) $(ECO2_SYNTH_NETLIST)
	signoff run signoff/$(COMPACT_NAME).toml -j $(SIGNOFF_CORES) -D build=$(COMPACT_DIR) \
	    --early $(ECO2_SYNTH_NETLIST) --out $(BUILD)/signoff/early_compact_synth

compact-signoff: $(COMPACT_DESIGN)
	$(COMPACT_MAKE) final layout-reports
	signoff run signoff/$(COMPACT_NAME).toml -D build=$(COMPACT_DIR) -j $(SIGNOFF_CORES) \
	    --out $(BUILD)/signoff/compact $(SIGNOFF_ARGS)

# The floorplan check on an outline outside release 3.0's bounds: the
# placed block in a copy of its settings and DEFs grown to release 1.x's
# die, whose L holds it near 52%
COMPACT_GROWN := $(COMPACT_DIR)/outline_grown

compact-outline-check-fails: $(COMPACT_DESIGN)
	$(COMPACT_MAKE) place
	rm -rf $(COMPACT_GROWN)
	python3 tests/cases/floorplan_outline_grown.py --outline $(COMPACT_OUTLINE) --die 196.0 159.0 --notch 98.0 79.5 \
	    --def $(COMPACT_DIR)/layout/3_scan_swap.def --def $(COMPACT_DIR)/layout/6_detail_place.def --out $(COMPACT_GROWN)
	python3 scripts/check_floorplan.py --outline $(COMPACT_GROWN)/outline.tcl \
	    --start-def $(COMPACT_GROWN)/3_scan_swap.def --def $(COMPACT_GROWN)/6_detail_place.def \
	    $(addprefix --lef ,$(LAYOUT_LEFS)) --spares 'spare_*' > $(COMPACT_GROWN)/check.log; \
	    status=$$?; grep -E '^(FAIL .*utilization|floorplan)' $(COMPACT_GROWN)/check.log; \
	    test $$status -eq 1 && grep -qE '^FAIL starting utilization .* is outside 67 \+- 3%' $(COMPACT_GROWN)/check.log

endif

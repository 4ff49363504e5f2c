# Hand-off views of the routed block, included by the top Makefile
#
# Every view of release 1.1 is made from the final layout of ECO 1, under
# $(ECO_DIR)/final and $(ECO_DIR)/layout. The timing views and the
# parasitics are written one corner a session. Release 1.0's abstract LEF
# is also written, from its own final layout, so that the check can show
# that the chip team's LEF did not change.
#
# Run for a level laid out afresh (LEVEL_AFRESH set: the 1228.8 MHz grade
# and release 1.2), the same views come from that level's own final stage,
# with its core period in the environment, and the LEF is held to release
# 1.1's in the parent build folder. With HANDOFF_ECO2 set they come from
# ECO 2's block, release 1.3. Release 3.0 (HANDOFF_COMPACT, laid out
# afresh) has an outline of its own, and its LEF is held to release 1.3's
# pins only. Release 3.1's (HANDOFF_WIDE) is held to release 3.0's whole,
# and release 3.2's (HANDOFF_WIDE_CTS) to release 3.1's. With HANDOFF_ECO3
# set in release 3.2's level they come from ECO 3's block, release 3.3,
# whose LEF is held to release 3.2's.
# With HANDOFF_ECO4 set in release 1.2's level they come from ECO 4's
# block, release 1.4, whose LEF is held to release 1.3's.

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := ss ff
HANDOFF_MODES := func shift

ifdef HANDOFF_COMPACT
ifndef LEVEL_AFRESH
$(error HANDOFF_COMPACT is release 3.0's hand-off and needs LEVEL_AFRESH, as make compact-handoff sets)
endif
endif

ifdef HANDOFF_WIDE
ifndef LEVEL_AFRESH
$(error HANDOFF_WIDE is release 3.1's hand-off and needs LEVEL_AFRESH, as make wide-handoff sets)
endif
endif

ifdef HANDOFF_WIDE_CTS
ifndef LEVEL_AFRESH
$(error HANDOFF_WIDE_CTS is release 3.2's hand-off and needs LEVEL_AFRESH, as make wide-cts-handoff sets)
endif
endif

ifdef HANDOFF_ECO3
ifndef LEVEL_AFRESH
$(error HANDOFF_ECO3 is release 3.3's hand-off and needs LEVEL_AFRESH, as make eco3-handoff sets)
endif
ifndef ECO3_DIR
$(error HANDOFF_ECO3 needs ECO3_DIR, the ECO's build folder, as make eco3-handoff sets)
endif
endif

ifdef HANDOFF_ECO4
ifndef LEVEL_AFRESH
$(error HANDOFF_ECO4 is release 1.4's hand-off and needs LEVEL_AFRESH, as make eco4-handoff sets)
endif
ifndef ECO4_DIR
$(error HANDOFF_ECO4 needs ECO4_DIR, the ECO's build folder, as make eco4-handoff sets)
endif
endif

ifdef HANDOFF_ECO2
# Release 1.3's views come from ECO 2's database, and its LEF is held to
# release 1.2's by the comparison that release 1.2 used.
HANDOFF_DIR := $(BUILD)/eco2/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_LAYOUT_DIR := $(BUILD)/eco2/layout
HANDOFF_STAGE := 12_eco2_final
HANDOFF_FINAL_DIR := $(BUILD)/eco2/final
HANDOFF_FINAL_DEF := $(HANDOFF_FINAL_DIR)/$(TOP).def
HANDOFF_FINAL_NETLIST := $(HANDOFF_FINAL_DIR)/$(TOP).v
HANDOFF_RELEASED_LEF := $(BUILD)/lp/handoff/$(TOP).lef
HANDOFF_LEF_COMPARE := python3 flow/handoff_lef_compare.py --pin-order --implants-may-differ
HANDOFF_CLOCK_PERIOD := 1000.0000
HANDOFF_FAST_PERIOD := 900.0000
else ifndef LEVEL_AFRESH
HANDOFF_LAYOUT_DIR := $(ECO_LAYOUT_DIR)
HANDOFF_STAGE := 12_eco_final
HANDOFF_FINAL_DIR := $(ECO_FINAL_DIR)
HANDOFF_FINAL_DEF := $(ECO_FINAL_DEF)
HANDOFF_FINAL_NETLIST := $(ECO_FINAL_NETLIST)
HANDOFF_RELEASED_LEF := $(HANDOFF_WORK)/release_1_0/$(TOP).lef
HANDOFF_LEF_COMPARE := python3 flow/handoff_lef_compare.py
HANDOFF_CLOCK_PERIOD := 1000.0000
HANDOFF_FAST_PERIOD := 900.0000
else
HANDOFF_LAYOUT_DIR := $(LAYOUT_DIR)
HANDOFF_STAGE := 10_final
HANDOFF_FINAL_DIR := $(LAYOUT_FINAL_DIR)
HANDOFF_FINAL_DEF := $(LAYOUT_FINAL_DEF)
HANDOFF_FINAL_NETLIST := $(LAYOUT_FINAL_NETLIST)

ifdef HANDOFF_ECO4
# Release 1.4 is ECO 4 on release 1.3's block in metal alone, a drop-in
# for release 1.3 with the same abstract, held by release 1.3's comparison
HANDOFF_DIR := $(ECO4_DIR)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_LAYOUT_DIR := $(ECO4_DIR)/layout
HANDOFF_STAGE := 12_eco2_final
HANDOFF_FINAL_DIR := $(ECO4_DIR)/final
HANDOFF_FINAL_DEF := $(HANDOFF_FINAL_DIR)/$(TOP).def
HANDOFF_FINAL_NETLIST := $(HANDOFF_FINAL_DIR)/$(TOP).v
HANDOFF_RELEASED_LEF := $(RELEASE_BUILD)/eco2/handoff/$(TOP).lef
HANDOFF_LEF_COMPARE := python3 flow/handoff_lef_compare.py --pin-order --implants-may-differ
else ifdef HANDOFF_ECO3
# Release 3.3 is ECO 3 on release 3.2's block in metal alone, a drop-in
# for release 3.2 with the same abstract
HANDOFF_DIR := $(ECO3_DIR)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_LAYOUT_DIR := $(ECO3_DIR)/layout
HANDOFF_STAGE := 12_eco2_final
HANDOFF_FINAL_DIR := $(ECO3_DIR)/final
HANDOFF_FINAL_DEF := $(HANDOFF_FINAL_DIR)/$(TOP).def
HANDOFF_FINAL_NETLIST := $(HANDOFF_FINAL_DIR)/$(TOP).v
HANDOFF_RELEASED_LEF := $(RELEASE_BUILD)/wide_cts/handoff/$(TOP).lef
HANDOFF_LEF_COMPARE := python3 flow/handoff_lef_compare.py --pin-order
else ifdef HANDOFF_WIDE_CTS
# Release 3.2 is a drop-in for release 3.1, with the same abstract
HANDOFF_RELEASED_LEF := $(RELEASE_BUILD)/wide/handoff/$(TOP).lef
HANDOFF_LEF_COMPARE := python3 flow/handoff_lef_compare.py --pin-order
else ifdef HANDOFF_WIDE
# Release 3.1 is a drop-in for release 3.0: outline, pins, their order and
# the obstructions must all equal release 3.0's.
HANDOFF_RELEASED_LEF := $(RELEASE_BUILD)/compact/handoff/$(TOP).lef
HANDOFF_LEF_COMPARE := python3 flow/handoff_lef_compare.py --pin-order
else ifdef HANDOFF_COMPACT
# Release 3.0's pins are placed anew on its smaller L, so its SIZE,
# outline, obstructions and pin positions differ from release 1.3's. The
# pins must equal release 1.3's in name, direction, use, layer and shape
# size. The abstract lists the pins in name order whatever their
# placement, so their order is held too.
HANDOFF_RELEASED_LEF := $(RELEASE_BUILD)/eco2/handoff/$(TOP).lef
HANDOFF_LEF_COMPARE := python3 flow/handoff_lef_compare.py --pin-order --pins-may-move
else
# The grade's repairs may place SLVT cells, which add SLVTN and SLVTP
# obstructions to the abstract. Those implant layers are listed, and every
# other layer, the pins and their order must equal release 1.1's.
HANDOFF_RELEASED_LEF := $(RELEASE_BUILD)/handoff/$(TOP).lef
HANDOFF_LEF_COMPARE := python3 flow/handoff_lef_compare.py --pin-order --implants-may-differ
endif

ifndef CORE_PERIOD_PS
$(error the hand-off of a level laid out afresh needs CORE_PERIOD_PS in the environment)
endif
HANDOFF_CLOCK_PERIOD := $(shell awk 'BEGIN { printf "%.4f", $(CORE_PERIOD_PS) }')
HANDOFF_FAST_PERIOD := $(shell awk 'BEGIN { printf "%.4f", 0.9 * $(CORE_PERIOD_PS) }')
endif
HANDOFF_FINAL_ODB := $(HANDOFF_LAYOUT_DIR)/$(HANDOFF_STAGE).odb

HANDOFF_COPIES := $(addprefix $(HANDOFF_DIR)/$(TOP).,gds v def)
HANDOFF_LEF := $(HANDOFF_DIR)/$(TOP).lef
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(TOP)_$(mode).sdc) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/constraints/$(mode).sdc)
HANDOFF_VT_MIX := $(HANDOFF_DIR)/$(TOP)_vt_mix.txt

.PHONY: handoff handoff-views handoff-lef-check handoff-lef-check-fails handoff-sdc-check-fails
.PHONY: handoff-lef-same handoff-lef-same-fails

# Every view is checked, and each check is also shown to fail on a bad
# copy of its view, so that a check that has stopped looking is noticed.
handoff: handoff-views

handoff-views: $(HANDOFF_COPIES) $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_VT_MIX)
	$(HANDOFF_LEF_CHECK) --lef $(HANDOFF_LEF)
	$(MAKE) --no-print-directory handoff-lef-same handoff-lef-check-fails handoff-sdc-check-fails handoff-lef-same-fails
	tail -n 1 $(HANDOFF_VT_MIX)
	@ls -l $(filter $(HANDOFF_DIR)/%,$^)

# A handoff session: script, log name, environment. It fails on a
# constraint that matches nothing, as the layout stages do.
define handoff_session
	@mkdir -p $(HANDOFF_WORK)
	LAYOUT_RESULTS=$(HANDOFF_LAYOUT_DIR) HANDOFF_STAGE=$(HANDOFF_STAGE) HANDOFF_THREADS=$(HANDOFF_THREADS) $(3) \
	    $(PNR) -exit flow/$(1).tcl > $(HANDOFF_WORK)/$(2).log 2>&1 \
	    || { tail -n 30 $(HANDOFF_WORK)/$(2).log; exit 1; }
	@if grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(HANDOFF_WORK)/$(2).log; then \
	    echo "$(2): a constraint matches nothing"; exit 1; fi
endef

# The final stage writes its database beside the DEF
$(HANDOFF_FINAL_ODB): $(HANDOFF_FINAL_DEF) ;

# Layout, netlist and DEF as routed

$(HANDOFF_DIR)/$(TOP).%: $(HANDOFF_FINAL_DIR)/$(TOP).%
	@mkdir -p $(@D)
	cp $< $@

# Vt mix and slow-corner leakage of the signed-off netlist

$(HANDOFF_VT_MIX): $(HANDOFF_FINAL_NETLIST) scripts/check_vt.py
	@mkdir -p $(@D)
	$(VT_CHECK) $(HANDOFF_FINAL_NETLIST) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

# Abstract LEF with the L-shaped outline and the notch left free. M9 holds
# only the supply pins, where the chip grid lands, so it is not blocked.

$(HANDOFF_WORK)/$(TOP).abstract.lef: $(HANDOFF_FINAL_ODB) flow/handoff_lef.tcl
	$(call handoff_session,handoff_lef,lef,HANDOFF_RAW_LEF=$@)

$(HANDOFF_LEF): $(HANDOFF_WORK)/$(TOP).abstract.lef flow/handoff_lef.py $(LAYOUT_OUTLINE)
	python3 flow/handoff_lef.py --raw $< --outline $(LAYOUT_OUTLINE) --free-layer M9 --out $@

HANDOFF_LEF_CHECK = python3 flow/handoff_check_lef.py --def $(HANDOFF_FINAL_DEF) --outline $(LAYOUT_OUTLINE)

# Release 1.0's LEF, from its own final database, and the comparison of
# pins, outline and obstructions with it. The comparison must fail on a
# copy of the new LEF with one pin moved. The grade takes release 1.1's
# LEF as it stands and never rebuilds it.

ifeq ($(LEVEL_AFRESH)$(HANDOFF_ECO2),)
$(HANDOFF_WORK)/release_1_0/$(TOP).abstract.lef: HANDOFF_LAYOUT_DIR := $(LAYOUT_DIR)
$(HANDOFF_WORK)/release_1_0/$(TOP).abstract.lef: HANDOFF_STAGE := 10_final
$(HANDOFF_WORK)/release_1_0/$(TOP).abstract.lef: $(LAYOUT_FINAL_DEF) flow/handoff_lef.tcl
	@mkdir -p $(@D)
	$(call handoff_session,handoff_lef,release_1_0_lef,HANDOFF_RAW_LEF=$@)

$(HANDOFF_RELEASED_LEF): $(HANDOFF_WORK)/release_1_0/$(TOP).abstract.lef flow/handoff_lef.py flow/outline.tcl
	python3 flow/handoff_lef.py --raw $< --outline flow/outline.tcl --free-layer M9 --out $@
else
$(HANDOFF_RELEASED_LEF):
	@echo "$@ is missing: the released LEF is written by make handoff in $(or $(RELEASE_BUILD),the parent build folder)"; exit 1
endif

handoff-lef-same: $(HANDOFF_LEF) $(HANDOFF_RELEASED_LEF)
	$(HANDOFF_LEF_COMPARE) $(HANDOFF_RELEASED_LEF) $(HANDOFF_LEF)

# Release 3.0's pins may move, so there the comparison must fail on a
# renamed pin and on a resized one in place of the moved one.
ifdef HANDOFF_COMPACT
# A copy of the new LEF with one pin changed, and the line that the
# comparison must print on it: case, FAIL line
define handoff_lef_same_fails
	python3 tests/cases/lef_$(1).py $(HANDOFF_LEF) $(HANDOFF_WORK)/$(1).lef
	$(HANDOFF_LEF_COMPARE) $(HANDOFF_RELEASED_LEF) $(HANDOFF_WORK)/$(1).lef \
	    > $(HANDOFF_WORK)/$(1).log; status=$$?; cat $(HANDOFF_WORK)/$(1).log; \
	    test $$status -eq 1 && grep -q '^FAIL $(2)' $(HANDOFF_WORK)/$(1).log
endef

handoff-lef-same-fails: $(HANDOFF_LEF) $(HANDOFF_RELEASED_LEF)
	$(call handoff_lef_same_fails,pin_renamed,pin coef_valid is missing)
	$(call handoff_lef_same_fails,pin_resized,pin coef_valid differs in layer or shape size)
else
handoff-lef-same-fails: $(HANDOFF_LEF) $(HANDOFF_RELEASED_LEF)
	python3 tests/cases/lef_pin_moved.py $(HANDOFF_LEF) $(HANDOFF_WORK)/pin_moved.lef
	$(HANDOFF_LEF_COMPARE) $(HANDOFF_RELEASED_LEF) $(HANDOFF_WORK)/pin_moved.lef \
	    > $(HANDOFF_WORK)/pin_moved.log; status=$$?; cat $(HANDOFF_WORK)/pin_moved.log; \
	    test $$status -eq 1 && grep -q '^FAIL pin coef_valid' $(HANDOFF_WORK)/pin_moved.log
endif

handoff-lef-check: $(HANDOFF_LEF)
	$(HANDOFF_LEF_CHECK) --lef $(HANDOFF_LEF)

# The check must fail on a copy without the outline and with an
# obstruction in the notch, and name both faults.
handoff-lef-check-fails: $(HANDOFF_LEF)
	python3 tests/cases/lef_notch_blocked.py $(HANDOFF_LEF) $(HANDOFF_WORK)/notch_blocked.lef
	$(HANDOFF_LEF_CHECK) --lef $(HANDOFF_WORK)/notch_blocked.lef > $(HANDOFF_WORK)/notch_blocked.log; \
	    status=$$?; cat $(HANDOFF_WORK)/notch_blocked.log; \
	    test $$status -eq 1 \
	    && grep -q '^FAIL 0 OVERLAP polygons' $(HANDOFF_WORK)/notch_blocked.log \
	    && grep -q '^FAIL obstruction on M3 covers' $(HANDOFF_WORK)/notch_blocked.log

# Timing views and parasitics
#
# The views are written from the functional constraints without their
# set_driving_cell lines, because the model would otherwise count the
# driver of the clock port into every arc. The copy fails if the SDC has
# no such line left to take out, or one that the filter misses.

$(HANDOFF_WORK)/func_model.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -q '^set_driving_cell ' $<
	grep -v '^set_driving_cell ' $< > $@
	! grep -q 'set_driving_cell' $@

$(HANDOFF_DIR)/$(TOP)_%.lib $(HANDOFF_DIR)/$(TOP)_%.spef: $(HANDOFF_FINAL_ODB) $(HANDOFF_WORK)/func_model.sdc flow/handoff_views.tcl
	$(call handoff_session,handoff_views,views_$*,HANDOFF_CORNER=$(subst ss,SS,$(subst ff,FF,$*)) \
	    HANDOFF_SDC=$(HANDOFF_WORK)/func_model.sdc HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP)_$*.spef \
	    HANDOFF_LIB=$(HANDOFF_DIR)/$(TOP)_$*.lib)
	@test -s $(HANDOFF_DIR)/$(TOP)_$*.lib -a -s $(HANDOFF_DIR)/$(TOP)_$*.spef
	sed -n '/^view /,/^Clock/p' $(HANDOFF_WORK)/views_$*.log

# Constraints
#
# The mode files as kept take their port reference pins from a procedure
# file of the sign-off installation. The stand-alone copies are written from the routed block
# with those pins named, and read back: their slack at both corners must
# equal that of the source.

$(HANDOFF_DIR)/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# Slack lines of two sessions' logs: first log, second log
define handoff_same_slack
grep -E '^(worst slack|tns) ' $(1) > $(1).slack; grep -E '^(worst slack|tns) ' $(2) > $(2).slack; \
	    test $$(wc -l < $(1).slack) -eq 4 || { echo "$(1): expected four slack lines"; exit 1; }; \
	    cmp -s $(1).slack $(2).slack || { paste $(1).slack $(2).slack; echo "$(2): slack differs from $(1)"; exit 1; }
endef

$(HANDOFF_DIR)/$(TOP)_%.sdc: constraints/%.sdc $(HANDOFF_FINAL_ODB) $(HANDOFF_DIR)/$(TOP)_ss.spef flow/handoff_sdc.tcl
	$(call handoff_session,handoff_sdc,sdc_$*,HANDOFF_MODE_SDC=$< \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP)_ss.spef HANDOFF_OUT=$(HANDOFF_WORK)/$(TOP)_$*.sdc)
	@if grep -nE '^\s*source |at_mean_arrival|clock_arrival' $(HANDOFF_WORK)/$(TOP)_$*.sdc; then \
	    echo "$(HANDOFF_WORK)/$(TOP)_$*.sdc does not stand alone"; exit 1; fi
	$(call handoff_session,handoff_sdc,sdc_$*_read_back,HANDOFF_MODE_SDC=$(HANDOFF_WORK)/$(TOP)_$*.sdc \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP)_ss.spef)
	$(call handoff_same_slack,$(HANDOFF_WORK)/sdc_$*.log,$(HANDOFF_WORK)/sdc_$*_read_back.log)
	cat $(HANDOFF_WORK)/sdc_$*.log.slack
	cp $(HANDOFF_WORK)/$(TOP)_$*.sdc $@

# The comparison must fail on a stand-alone copy whose core clock is 10%
# faster than the source's.
handoff-sdc-check-fails: $(HANDOFF_DIR)/$(TOP)_func.sdc
	sed 's/^create_clock -name clk -period $(HANDOFF_CLOCK_PERIOD) /create_clock -name clk -period $(HANDOFF_FAST_PERIOD) /' $< \
	    > $(HANDOFF_WORK)/fast_clock.sdc
	! cmp -s $< $(HANDOFF_WORK)/fast_clock.sdc
	$(call handoff_session,handoff_sdc,sdc_fast_clock,HANDOFF_MODE_SDC=$(HANDOFF_WORK)/fast_clock.sdc \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP)_ss.spef)
	( $(call handoff_same_slack,$(HANDOFF_WORK)/sdc_func.log,$(HANDOFF_WORK)/sdc_fast_clock.log) ) \
	    > $(HANDOFF_WORK)/fast_clock.log 2>&1; \
	    status=$$?; cat $(HANDOFF_WORK)/fast_clock.log; \
	    test $$status -ne 0 && grep -q 'slack differs' $(HANDOFF_WORK)/fast_clock.log

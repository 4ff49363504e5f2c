# The project's own sign-off checks, included by the top-level Makefile
#
# Each check reads the final netlist or DEF, prints one verdict line with
# its figure and fails when it can't run. FINAL_NETLIST and FINAL_DEF may
# be pointed at the placed outputs while the final layout does not exist.
#
# Clock-pin slew is not checked here. The statement of work asks for our
# own measurement only where the SDC limits clock-path slew with
# set_max_transition -clock_path, and neither constraints/func.sdc nor
# constraints/shift.sdc does.

FINAL_NETLIST ?= $(BUILD)/final/$(TOP).v
FINAL_DEF ?= $(BUILD)/final/$(TOP).def
FINAL_START_DEF ?= $(LAYOUT_DIR)/3_scan_swap.def
# The placed DEF carries no wires: give FINAL_ROUTED= for it
FINAL_ROUTED ?= --routed
LAYOUT_CHECK_ARGS ?=

CHECKS_DIR := $(BUILD)/checks
CHECK_THREADS := 4
CHECK_TIMEOUT_S := 900
SCAN_DIR ?= $(CHECKS_DIR)/scan
XSTATE_DIR ?= $(CHECKS_DIR)/xstate
# Plusargs of the four-state run: +period_ns=0.8138 for the speed grade
XSTATE_ARGS ?=

CHECK_LEFS = $(LAYOUT_LEFS)
CHECK_MODELS := $(CHECKS_DIR)/models/cells.f
MACRO_MODELS := $(abspath $(MACRO_MODEL_FILES))

.PHONY: own-checks check-scan check-xstate check-vt check-layout
.PHONY: check-scan-fails check-xstate-fails check-vt-fails check-layout-fails

define need_file
	@test -s $(1) || { echo "$(2): FAIL, no $(1)"; exit 1; }
endef

# Kit cell models for every Vt flavour, outside the repository
$(CHECK_MODELS): scripts/kit_cell_models.py
	python3 scripts/kit_cell_models.py $(PLATFORM_DIR)/verilog/stdcell $(@D) --list $@

# File list of a gate-level run: cell and macro models, netlist, bench
define sim_list
	mkdir -p $(2)
	{ cat $(CHECK_MODELS); $(foreach model,$(MACRO_MODELS),echo '-v $(model)';) \
	  echo '$(abspath $(1))'; echo '$(abspath $(3))'; } > $(2)/sim.f
endef

# A time-out (status 124) or a crash of the simulator is a failure
define gate_sim
	timeout $(CHECK_TIMEOUT_S) tools/gate_sim.sh $(1)/sim.f $(2) $(CHECK_THREADS) $(3) > $(1)/sim.log 2>&1; \
	    status=$$?; if [ $$status -ne 0 ]; then tail -n 20 $(1)/sim.log; \
	    echo "$(4): FAIL, the simulator stopped with status $$status"; exit 1; fi
endef

# Scan shift
#
# The chains are traced in the netlist first, for their lengths and the
# inversion of each (SDFH has QN only). The shift run then has to show
# each scan_in at its scan_out with exactly that delay and polarity.
#
# A layout with spare cells (LAYOUT_SPARES=1) has spare flops that stand
# on no chain. The trace leaves out those that match SCAN_SPARES and are
# idle (D, SI and SE tied, QN open), and names their count. Every other
# scan flop must still be on a chain.

SCAN_SPARES ?= $(if $(filter 1,$(LAYOUT_SPARES)),spare_*)

check-scan: $(CHECK_MODELS)
	$(call need_file,$(FINAL_NETLIST),check-scan)
	mkdir -p $(SCAN_DIR)
	python3 scripts/scan_chains.py trace $(FINAL_NETLIST) $(addprefix --lef ,$(CHECK_LEFS)) \
	    $(if $(SCAN_SPARES),--spares '$(SCAN_SPARES)') --out $(SCAN_DIR)/chains.json > $(SCAN_DIR)/trace.log; \
	    status=$$?; cat $(SCAN_DIR)/trace.log; \
	    if [ $$status -ne 0 ]; then echo "check-scan: FAIL, the chains could not be traced"; exit 1; fi
	$(call sim_list,$(FINAL_NETLIST),$(SCAN_DIR),tb/gate/scan_shift_tb.sv)
	cycles=$$(python3 -c 'import json, sys; print(max(row["length"] for row in json.load(open(sys.argv[1])).values()) + 160)' \
	    $(SCAN_DIR)/chains.json) || { echo "check-scan: FAIL, no chain lengths"; exit 1; }; \
	$(call gate_sim,$(SCAN_DIR),scan_shift_tb,+cycles=$$cycles,check-scan)
	@grep '^SCAN clocks' $(SCAN_DIR)/sim.log || { echo "check-scan: FAIL, the bench printed no clocks"; exit 1; }
	python3 scripts/scan_chains.py judge $(SCAN_DIR)/chains.json $(SCAN_DIR)/sim.log

# The second and third cases take one functional flop off its chain, the
# third also under a spare's name, and run with the spare pattern given,
# so that neither can pass as a spare.
SCAN_UNCHAINED = $(CHECKS_DIR)/scan_unchained
SCAN_UNCHAINED_SPARE = $(CHECKS_DIR)/scan_unchained_spare

check-scan-fails: $(CHECK_MODELS)
	$(call need_file,$(FINAL_NETLIST),check-scan-fails)
	mkdir -p $(CHECKS_DIR)/scan_fails $(SCAN_UNCHAINED) $(SCAN_UNCHAINED_SPARE)
	python3 tests/cases/checks/scan_enable_cut.py $(FINAL_NETLIST) $(CHECKS_DIR)/scan_fails/netlist.v
	$(MAKE) --no-print-directory check-scan FINAL_NETLIST=$(CHECKS_DIR)/scan_fails/netlist.v \
	    SCAN_DIR=$(CHECKS_DIR)/scan_fails > $(CHECKS_DIR)/scan_fails/check.log 2>&1; \
	    status=$$?; grep -E '^(FAIL|SCAN clocks|check-scan)' $(CHECKS_DIR)/scan_fails/check.log; \
	    test $$status -ne 0 && grep -qE '^FAIL chain [0-9]+ on \S+: traced' $(CHECKS_DIR)/scan_fails/check.log
	python3 tests/cases/checks/scan_flop_unchained.py $(FINAL_NETLIST) $(SCAN_UNCHAINED)/netlist.v \
	    $(addprefix --lef ,$(CHECK_LEFS))
	$(MAKE) --no-print-directory check-scan FINAL_NETLIST=$(SCAN_UNCHAINED)/netlist.v \
	    SCAN_DIR=$(SCAN_UNCHAINED) SCAN_SPARES='spare_*' > $(SCAN_UNCHAINED)/check.log 2>&1; \
	    status=$$?; grep -E '^(FAIL|check-scan)' $(SCAN_UNCHAINED)/check.log; \
	    test $$status -ne 0 && grep -qE '^FAIL 1 scan flops are on no chain' $(SCAN_UNCHAINED)/check.log
	python3 tests/cases/checks/scan_flop_unchained.py $(FINAL_NETLIST) $(SCAN_UNCHAINED_SPARE)/netlist.v \
	    $(addprefix --lef ,$(CHECK_LEFS)) --rename spare_unchained_sdfh_0
	$(MAKE) --no-print-directory check-scan FINAL_NETLIST=$(SCAN_UNCHAINED_SPARE)/netlist.v \
	    SCAN_DIR=$(SCAN_UNCHAINED_SPARE) SCAN_SPARES='spare_*' > $(SCAN_UNCHAINED_SPARE)/check.log 2>&1; \
	    status=$$?; grep -E '^(FAIL|check-scan)' $(SCAN_UNCHAINED_SPARE)/check.log; \
	    test $$status -ne 0 && grep -qE '^FAIL spare_unchained_sdfh_0 matches the spare pattern .* but is in use' \
	        $(SCAN_UNCHAINED_SPARE)/check.log

# Four-state reset
#
# The valid outputs must be known from the third edge after each reset
# falls. The data beside them (coef_data, coef_index, coef_branch,
# ring_out_data) must be known whenever their valid is high and may be
# unknown while it is low, because the interface description gives them a
# meaning only with their valid.

check-xstate: $(CHECK_MODELS)
	$(call need_file,$(FINAL_NETLIST),check-xstate)
	$(call sim_list,$(FINAL_NETLIST),$(XSTATE_DIR),tb/gate/xstate_tb.sv)
	$(call gate_sim,$(XSTATE_DIR),xstate_tb,$(XSTATE_ARGS),check-xstate)
	@grep '^XSTATE' $(XSTATE_DIR)/sim.log
	@clocks=$$(sed -n 's/^XSTATE clocks: \(clk [0-9.]* ns, ring_clk [0-9.]* ns\), rst_n held \([0-9.]* ns\).*/\1, rst_n \2/p' \
	    $(XSTATE_DIR)/sim.log); \
	if [ -z "$$clocks" ]; then echo "check-xstate: FAIL, the bench printed no clocks"; exit 1; fi; \
	if [ "$$(grep -E '^XSTATE (PASS|FAIL)' $(XSTATE_DIR)/sim.log | tail -n 1)" = "XSTATE PASS" ] \
	    && ! grep -q 'XSTATE FAIL' $(XSTATE_DIR)/sim.log; then \
	    echo "check-xstate: pass, $$(grep -o '[0-9]* coefficients and [0-9]* ring bytes' $(XSTATE_DIR)/sim.log) offered after both resets, valids never unknown ($$clocks)"; \
	else echo "check-xstate: FAIL, $$(grep -o '[0-9]* faults' $(XSTATE_DIR)/sim.log || echo 'no verdict from the bench') ($$clocks)"; exit 1; fi

check-xstate-fails: $(CHECK_MODELS)
	$(call need_file,$(FINAL_NETLIST),check-xstate-fails)
	mkdir -p $(CHECKS_DIR)/xstate_fails
	python3 tests/cases/checks/xstate_valid_loop.py $(FINAL_NETLIST) $(CHECKS_DIR)/xstate_fails/netlist.v \
	    $(addprefix --lef ,$(CHECK_LEFS))
	$(MAKE) --no-print-directory check-xstate FINAL_NETLIST=$(CHECKS_DIR)/xstate_fails/netlist.v \
	    XSTATE_DIR=$(CHECKS_DIR)/xstate_fails XSTATE_ARGS='$(XSTATE_ARGS)' > $(CHECKS_DIR)/xstate_fails/check.log 2>&1; \
	    status=$$?; grep -E '^(XSTATE (FAIL|clocks)|check-xstate)' $(CHECKS_DIR)/xstate_fails/check.log; \
	    test $$status -ne 0 && grep -q 'ring_out_valid is unknown' $(CHECKS_DIR)/xstate_fails/check.log

# Vt mix and slow-corner leakage

VT_CHECK = python3 scripts/check_vt.py $(addprefix --liberty ,$(EQUIV_LIBS)) $(addprefix --macro ,$(MACROS))

check-vt:
	$(call need_file,$(FINAL_NETLIST),check-vt)
	$(VT_CHECK) $(FINAL_NETLIST)

check-vt-fails:
	$(call need_file,$(FINAL_NETLIST),check-vt-fails)
	mkdir -p $(CHECKS_DIR)/vt_fails
	python3 tests/cases/checks/vt_logic_slvt.py $(FINAL_NETLIST) $(CHECKS_DIR)/vt_fails/netlist.v
	$(VT_CHECK) $(CHECKS_DIR)/vt_fails/netlist.v > $(CHECKS_DIR)/vt_fails/check.log; \
	    status=$$?; tail -n 1 $(CHECKS_DIR)/vt_fails/check.log; \
	    test $$status -eq 1 && grep -q '^check-vt: FAIL, SLVT .* above 25%' $(CHECKS_DIR)/vt_fails/check.log

# Floorplan targets on the final layout

LAYOUT_CHECK = python3 scripts/check_floorplan.py --outline $(LAYOUT_OUTLINE) --start-def $(FINAL_START_DEF) \
    $(addprefix --lef ,$(CHECK_LEFS)) --verdict check-layout $(if $(SCAN_SPARES),--spares '$(SCAN_SPARES)') \
    $(LAYOUT_CHECK_ARGS)

check-layout:
	$(call need_file,$(FINAL_DEF),check-layout)
	$(call need_file,$(FINAL_START_DEF),check-layout)
	$(LAYOUT_CHECK) $(FINAL_ROUTED) --def $(FINAL_DEF)

check-layout-fails:
	$(call need_file,$(FINAL_DEF),check-layout-fails)
	mkdir -p $(CHECKS_DIR)/layout_fails
	python3 tests/cases/checks/layout_wire_m8.py $(FINAL_DEF) $(CHECKS_DIR)/layout_fails/wire_m8.def
	$(LAYOUT_CHECK) --def $(CHECKS_DIR)/layout_fails/wire_m8.def > $(CHECKS_DIR)/layout_fails/check.log; \
	    status=$$?; grep -E '^(FAIL|check-layout)' $(CHECKS_DIR)/layout_fails/check.log; \
	    test $$status -eq 1 && grep -q '^FAIL 1 signal nets are routed above M7' $(CHECKS_DIR)/layout_fails/check.log

# All four, one after the other

OWN_CHECKS := check-scan check-xstate check-vt check-layout

own-checks:
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	    echo "== $$check"; \
	    $(MAKE) --no-print-directory $$check || { failed=$$((failed + 1)); echo "== $$check FAILED"; }; \
	done; \
	echo "own-checks: $$failed of $(words $(OWN_CHECKS)) failed"; \
	test $$failed -eq 0

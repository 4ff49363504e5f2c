# ECO 2 on release 1.2's routed block, included by the top-level Makefile
#
# Release 1.3 is release 1.2 with eco/eco2.patch, made in metal alone. The
# patch is applied to a copy of release 1.2's sources together with the
# reference model, and the patched RTL is synthesized as ECO 1's was. The
# layout stages on release 1.2's final database are in flow/eco2_layout.mk.

ifndef LEVEL_AFRESH

ECO2_DIR := $(BUILD)/eco2
ECO2_PATCH := eco/eco2.patch
ECO2_SOURCE_DIR := $(ECO2_DIR)/src
ECO2_DESIGN := $(ECO2_DIR)/design.json
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_SYNTH_NETLIST := $(ECO2_SYNTH_DIR)/$(TOP).v
ECO2_MODEL := $(sort $(wildcard model/*.py))

.PHONY: eco2-sources eco2-unit-test eco2-synth function-eco2 eco2-function-full early-eco2
.PHONY: eco2-port-trace eco2-port-trace-fails eco2-faults

# Patched sources
#
# The copy takes release 1.2's design file, RTL, bench and cases, and the
# model, which the patch changes too. It is made beside the old one and
# moved into place, as release 1.2's is.

$(ECO2_DIR)/sources.sha256: $(LP_DESIGN) FORCE
	$(call content_stamp,$(LP_DIR)/sources.sha256 $(ECO2_PATCH) $(ECO2_MODEL) scripts/eco_design.py,eco2 sources)

$(ECO2_DESIGN): $(ECO2_DIR)/sources.sha256
	rm -rf $(ECO2_SOURCE_DIR).new
	mkdir -p $(ECO2_SOURCE_DIR).new/model
	cp -r $(addprefix $(LP_SOURCE_DIR)/,design.json rtl tb tests) $(ECO2_SOURCE_DIR).new/
	cp $(ECO2_MODEL) $(ECO2_SOURCE_DIR).new/model/
	patch -p1 -s -d $(ECO2_SOURCE_DIR).new --no-backup-if-mismatch < $(ECO2_PATCH)
	rm -rf $(ECO2_SOURCE_DIR)
	mv $(ECO2_SOURCE_DIR).new $(ECO2_SOURCE_DIR)
	python3 scripts/eco_design.py $(ECO2_SOURCE_DIR) > $@.new
	mv $@.new $@

eco2-sources: $(ECO2_DESIGN)

# Unit benches of the ring node, crossing and sequencer in the patched
# copy. The patch leaves the front end and the solver alone.
eco2-unit-test: $(ECO2_DESIGN)
	ln -sfn $(CURDIR)/tools $(ECO2_SOURCE_DIR)/tools
	bash $(ECO2_SOURCE_DIR)/tb/unit/run_control.sh

# Synthesis of the patched RTL, with the script and settings of ECO 1

eco2-synth: $(ECO2_SYNTH_NETLIST)

$(ECO2_SYNTH_DIR)/inputs.sha256: $(ECO2_DESIGN) FORCE
	$(call content_stamp,$(ECO2_DESIGN) $$(python3 scripts/eco_design.py --list $(ECO2_DESIGN)) $(FUNC_SDC) tools/synth.tcl tools/eco2.mk $(SYNTH_LIBS),$(SYNTH_TOOL))

# Function checks of sign-off on the patched copy. Coverage and mutants
# take too long for CI and run in make signoff.

function-eco2: $(ECO2_DESIGN)
	signoff run signoff/$(TOP)_eco2.toml -j $(SIGNOFF_CORES) --only lock,design,bench \
	    -D build=$(BUILD) --out $(BUILD)/signoff/function_eco2

eco2-function-full: $(ECO2_DESIGN)
	signoff run signoff/$(TOP)_eco2.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	    -D build=$(BUILD) --out $(BUILD)/signoff/function_eco2_full

# Constraints judged on the synthesized netlist, before any layout
early-eco2: $(ECO2_SYNTH_NETLIST)
	signoff run signoff/$(TOP)_eco2.toml -j $(SIGNOFF_CORES) -D build=$(BUILD) --early $(ECO2_SYNTH_NETLIST) \
	    --out $(BUILD)/signoff/early_eco2

# Port traces against release 1.2
#
# The eleven runs of release 1.2's design file are traced on both design
# files. Only two read bits may differ: the version byte of ID (read word
# bits 23:16) and COEF_WAIT, bit 6 of STATUS. The twelfth run is ECO 2's
# own and has nothing to compare with. The failing copy forces STATUS bit
# 5 in every read, next to the allowed bit.

ECO2_TRACE_RUNS = $(shell python3 -c 'import json, sys; \
    print(" ".join(text.split("=", 1)[1] for text in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(LP_DESIGN))
ECO2_TRACE_MAKE = $(MAKE) --no-print-directory TRACE_DIR=$(ECO2_DIR)/trace TRACE_REFERENCE_DESIGN=$(LP_DESIGN) \
    TRACE_DESIGN=$(ECO2_DESIGN) TRACE_RUNS='$(ECO2_TRACE_RUNS)' TRACE_ALLOW='00:2:ff 09:0:40' \
    TRACE_FAULT=forced TRACE_PATCH=tests/cases/eco2_trace/force_status_bit5.patch TRACE_PATCH_PORTS=ring_out_data

eco2-port-trace: $(LP_DESIGN) $(ECO2_DESIGN)
	@test -n "$(ECO2_TRACE_RUNS)" || { echo "eco2 port trace: no runs in $(LP_DESIGN)"; exit 1; }
	$(ECO2_TRACE_MAKE) port-trace

eco2-port-trace-fails: $(LP_DESIGN) $(ECO2_DESIGN)
	@test -n "$(ECO2_TRACE_RUNS)" || { echo "eco2 port trace: no runs in $(LP_DESIGN)"; exit 1; }
	$(ECO2_TRACE_MAKE) port-trace-fails

# Faulty copies of ECO 2
#
# Each patch in tests/cases/eco2 breaks the patched RTL, and the bench's
# twelfth run, which passes on ECO 2's own copy, must fail on it with the
# messages that the README there gives for that run. The copy takes the
# project's own cases, which the bench reads and the design file must
# match.

ECO2_FAULT_CASES := tests/cases/eco2
ECO2_FAULT_RUN := coef_wait
ECO2_FAULT_DIR := $(ECO2_DIR)/faults
ECO2_FAULT_PATCHES = $(sort $(wildcard $(ECO2_FAULT_CASES)/*.patch))

eco2-faults: $(ECO2_DESIGN)
	@test -n "$(ECO2_FAULT_PATCHES)" || { echo "eco2 faults: no patches in $(ECO2_FAULT_CASES)"; exit 1; }
	BENCH_DESIGN=$(ECO2_DESIGN) BENCH_BUILD=$(ECO2_DIR)/tb bash tb/run.sh $(ECO2_FAULT_RUN) \
	    || { echo "eco2 faults: $(ECO2_FAULT_RUN) fails on ECO 2's own copy"; exit 1; }
	@failed=0; \
	for patch in $(ECO2_FAULT_PATCHES); do \
	    case=$$(basename $$patch .patch); folder=$(ECO2_FAULT_DIR)/$$case; \
	    rm -rf $$folder; mkdir -p $$folder/src; \
	    cp -r $(addprefix $(ECO2_SOURCE_DIR)/,design.json model rtl tb tests) $$folder/src/; \
	    cp -r tests/cases/. $$folder/src/tests/cases/; \
	    patch -p1 -s -d $$folder/src --no-backup-if-mismatch < $$patch || exit 1; \
	    python3 scripts/eco_design.py $$folder/src > $$folder/design.json || exit 1; \
	    BENCH_DESIGN=$$folder/design.json BENCH_BUILD=$$folder/tb bash tb/run.sh $(ECO2_FAULT_RUN) > $$folder/bench.log 2>&1; \
	    status=$$?; \
	    if [ $$status -ne 0 ] && grep -Eq '^$(ECO2_FAULT_RUN) +FAIL' $$folder/bench.log \
	            && python3 scripts/case_messages.py $(ECO2_FAULT_CASES)/README.rst $$case.patch $(ECO2_FAULT_RUN) \
	                $$folder/tb/logs/$(ECO2_FAULT_RUN).log > $$folder/messages.txt; then \
	        echo "eco2 faults: $(ECO2_FAULT_RUN) fails on $$case"; \
	    else \
	        echo "eco2 faults: $(ECO2_FAULT_RUN) does not fail as listed on $$case (bench status $$status, log $$folder/bench.log)"; \
	        failed=1; \
	    fi; \
	    sed 's/^/    /' $$folder/messages.txt 2>/dev/null; \
	done; \
	test $$failed -eq 0

# Three of the faulty copies are also listed with a unit bench that finds
# them: each such bench must fail in that copy, with the README's messages
# where it gives any.
ECO2_UNIT_FAULTS := coef_wait_other_bit:dpd_ring_tb coef_wait_not_crossed:dpd_cdc_tb id_version_2:dpd_ring_tb

.PHONY: eco2-unit-faults
eco2-unit-faults: $(ECO2_DESIGN)
	@failed=0; \
	for entry in $(ECO2_UNIT_FAULTS); do \
	    case=$${entry%%:*}; bench=$${entry#*:}; folder=$(ECO2_FAULT_DIR)/unit_$$case; \
	    rm -rf $$folder; mkdir -p $$folder/src; \
	    cp -r $(addprefix $(ECO2_SOURCE_DIR)/,design.json model rtl tb tests) $$folder/src/; \
	    ln -sfn $(CURDIR)/tools $$folder/src/tools; \
	    patch -p1 -s -d $$folder/src --no-backup-if-mismatch < $(ECO2_FAULT_CASES)/$$case.patch || exit 1; \
	    bash $$folder/src/tb/unit/run_control.sh > $$folder/unit.log 2>&1; \
	    cat $$folder/src/build/control/unit/$$bench*.log > $$folder/$$bench.log 2>/dev/null; \
	    if grep -q "^FAIL  $$bench" $$folder/unit.log \
	            && python3 scripts/case_messages.py --unit $(ECO2_FAULT_CASES)/README.rst $$case.patch $$bench \
	                $$folder/$$bench.log > $$folder/messages.txt; then \
	        echo "eco2 unit faults: $$bench fails on $$case"; \
	    else \
	        echo "eco2 unit faults: $$bench does not fail as listed on $$case (log $$folder/unit.log)"; \
	        failed=1; \
	    fi; \
	    sed 's/^/    /' $$folder/messages.txt 2>/dev/null; \
	done; \
	test $$failed -eq 0

-include flow/eco2_layout.mk

# The synthesis rules name the layout's mapped logic, so they come last
include tools/eco2.mk

endif

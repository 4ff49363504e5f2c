# Port traces of the top-level bench, included by the top-level Makefile
#
# Every bench run is traced on two design files, and every port must change
# in the same cycle to the same value in both. The reference is release 1.1
# and the design release 1.2, whose clock gates must leave the ports as they
# were. make -j2 builds the two benches at once.

TRACE_DIR ?= $(BUILD)/trace
TRACE_REFERENCE_DESIGN ?= $(BUILD)/eco1/design.json
TRACE_DESIGN ?= $(BUILD)/lp/design.json
TRACE_FAULT ?= delayed
TRACE_DELAYED_DIR := $(TRACE_DIR)/$(TRACE_FAULT)
TRACE_PATCH := tests/cases/lp/delay_response.patch
TRACE_PATCH_PORTS := ring_out_valid|ring_out_data

# A later release names the runs that it shares with its reference (all
# of the design's by default), the read bits that it may change, as
# ADDRESS:BYTE:MASK of the read word, and its own faulty copy
TRACE_RUNS ?=
TRACE_ALLOW ?=

trace_compare = python3 scripts/port_trace_compare.py --design-file $(TRACE_REFERENCE_DESIGN) --labels reference,$(3) \
    $(addprefix --allow-read ,$(TRACE_ALLOW)) $(TRACE_DIR)/reference/traces $(1) > $(2) 2>&1

.PHONY: port-trace port-trace-fails port-trace-reference port-trace-design

port-trace-reference:
	bash scripts/port_trace.sh --require-pass $(TRACE_REFERENCE_DESIGN) $(TRACE_DIR)/reference

port-trace-design:
	bash scripts/port_trace.sh $(TRACE_DESIGN) $(TRACE_DIR)/design $(TRACE_RUNS)

port-trace: port-trace-reference port-trace-design
	$(call trace_compare,$(TRACE_DIR)/design/traces,$(TRACE_DIR)/compare.log,design); \
	    status=$$?; cat $(TRACE_DIR)/compare.log; exit $$status

# A copy of the design's sources whose ring output leaves a cycle late. The
# comparison must fail on it and name the delayed port. The copy takes the
# project's own cases, which the bench reads and the design file must match.
port-trace-fails: port-trace-reference
	@test -f $(TRACE_DESIGN) || { echo "port trace: no design file $(TRACE_DESIGN)"; exit 1; }
	rm -rf $(TRACE_DELAYED_DIR)
	mkdir -p $(TRACE_DELAYED_DIR)/src
	files=$$(python3 scripts/eco_design.py --list $(TRACE_DESIGN)) || exit 1; \
	    source=$$(dirname $$(dirname $${files%% *})); \
	    test -f $$source/design.json || { echo "port trace: no design.json beside the RTL of $(TRACE_DESIGN)"; exit 1; }; \
	    cp -r $$source/design.json $$source/rtl $$source/tb $$source/tests $(TRACE_DELAYED_DIR)/src/
	cp -r tests/cases/. $(TRACE_DELAYED_DIR)/src/tests/cases/
	patch -p1 -s -d $(TRACE_DELAYED_DIR)/src --no-backup-if-mismatch < $(TRACE_PATCH)
	python3 scripts/eco_design.py $(TRACE_DELAYED_DIR)/src > $(TRACE_DELAYED_DIR)/design.json
	bash scripts/port_trace.sh $(TRACE_DELAYED_DIR)/design.json $(TRACE_DELAYED_DIR) $(TRACE_RUNS)
	$(call trace_compare,$(TRACE_DELAYED_DIR)/traces,$(TRACE_DELAYED_DIR)/compare.log,$(TRACE_FAULT)); \
	    status=$$?; cat $(TRACE_DELAYED_DIR)/compare.log; \
	    test $$status -ne 0 && grep -q ' 0 missing, 0 unreadable$$' $(TRACE_DELAYED_DIR)/compare.log \
	    && grep -Eq 'first difference at .*: .*($(TRACE_PATCH_PORTS))' $(TRACE_DELAYED_DIR)/compare.log

# Synthesis rules of ECO 2, included by flow/eco2.mk

# Synthesis of ECO 2's patched RTL, as ECO 1's

$(ECO2_SYNTH_NETLIST): export SYNTH_LIBS := $(SYNTH_LIBS)
$(ECO2_SYNTH_NETLIST): $(ECO2_SYNTH_DIR)/inputs.sha256
	rm -rf $(ECO2_SYNTH_DIR)/stages
	$(GATESYN) tools/synth.tcl $(ECO2_DESIGN) $(FUNC_SDC) $(ECO2_SYNTH_DIR) \
	    > $(ECO2_SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(ECO2_SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|FLOW-046|^worst|^total' $(ECO2_SYNTH_DIR)/synth.log

# ECO 2's logic mapped onto the spare masters alone: every other cell of
# the libraries named is left out of the mapping

$(ECO2_MAPPED): $(ECO2_LOGIC) tools/eco2.mk
	mkdir -p $(@D)
	dont_use=$$(zcat -f $(ECO2_SPARE_LIBS) | sed -nE 's/^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\).*/\1/p' \
	    | grep -vxF $(addprefix -e ,$(ECO2_SPARE_MASTERS)) | sed 's/^/--dont-use /') || exit 1; \
	$(GATESYN) --top eco2_logic $(addprefix --lib ,$(ECO2_SPARE_LIBS)) $$dont_use -o $@.new $(ECO2_LOGIC) \
	    > $(@D)/map.log 2>&1 || { tail -n 20 $(@D)/map.log; exit 1; }
	grep -E 'FLOW-040' $(@D)/map.log
	mv $@.new $@

# Synthesis rule of ECO 3, included by flow/eco3.mk

# ECO 3's logic mapped onto the spare masters alone: every other cell of
# the libraries named is left out of the mapping

$(ECO3_MAPPED): $(ECO3_LOGIC) tools/eco3.mk
	mkdir -p $(@D)
	dont_use=$$(zcat -f $(ECO3_SPARE_LIBS) | sed -nE 's/^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\).*/\1/p' \
	    | grep -vxF $(addprefix -e ,$(ECO3_SPARE_MASTERS)) | sed 's/^/--dont-use /') || exit 1; \
	$(GATESYN) --top eco3_logic $(addprefix --lib ,$(ECO3_SPARE_LIBS)) $$dont_use -o $@.new $(ECO3_LOGIC) \
	    > $(@D)/map.log 2>&1 || { tail -n 20 $(@D)/map.log; exit 1; }
	grep -E 'FLOW-040' $(@D)/map.log
	mv $@.new $@

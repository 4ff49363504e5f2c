# Synthesis rule of ECO 4, included by flow/eco4.mk

# ECO 4's logic mapped onto the spare masters alone: every other cell of
# the libraries named is left out of the mapping

$(ECO4_MAPPED): $(ECO4_LOGIC) tools/eco4.mk
	mkdir -p $(@D)
	dont_use=$$(zcat -f $(ECO4_SPARE_LIBS) | sed -nE 's/^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\).*/\1/p' \
	    | grep -vxF $(addprefix -e ,$(ECO4_SPARE_MASTERS)) | sed 's/^/--dont-use /') || exit 1; \
	$(GATESYN) --top eco4_logic $(addprefix --lib ,$(ECO4_SPARE_LIBS)) $$dont_use -o $@.new $(ECO4_LOGIC) \
	    > $(@D)/map.log 2>&1 || { tail -n 20 $(@D)/map.log; exit 1; }
	grep -E 'FLOW-040' $(@D)/map.log
	mv $@.new $@

# Lint of every released level, included by the top-level Makefile
#
# Each level's design file is linted with the RAM and kit cell models of
# the tree that holds its RTL (scripts/lint.sh). A level that names the
# same top, RTL files and RAM masters as a level before it is not linted
# again, and the log says which level it shares them with.

ifndef LEVEL_AFRESH

LINT_LEVELS_DIR := $(BUILD)/lint_levels

# Release and design file, in order of release
LINT_LEVELS := 1.0:design.json 1.1:$(ECO_DESIGN) 2.0:$(GRADE_DESIGN) 1.2:$(LP_DESIGN) 1.3:$(ECO2_DESIGN) \
    3.0:$(COMPACT_DESIGN) 3.1:$(WIDE_DESIGN) 3.2:$(WIDE_DESIGN) 3.3:$(ECO3_DESIGN) 1.4:$(ECO4_DESIGN) \
    2.1:$(GRADE_PIVOT_DESIGN)

lint_sources_key = python3 -c 'import hashlib, json, sys; design = json.load(open(sys.argv[1])); \
    print(hashlib.sha256(json.dumps([design["top"], design["files"], design["macros"]]).encode()).hexdigest())' $(1)

.PHONY: lint-levels lint-levels-fails

lint-levels: design.json $(ECO_DESIGN) $(GRADE_DESIGN) $(LP_DESIGN) $(ECO2_DESIGN) $(COMPACT_DESIGN) $(WIDE_DESIGN) \
    $(ECO3_DESIGN) $(ECO4_DESIGN) $(GRADE_PIVOT_DESIGN)
	@rm -rf $(LINT_LEVELS_DIR)/levels
	@mkdir -p $(LINT_LEVELS_DIR)/levels
	@failed=0; \
	for level in $(LINT_LEVELS); do \
	    release=$${level%%:*}; design=$${level#*:}; folder=$(LINT_LEVELS_DIR)/levels; \
	    key=$$($(call lint_sources_key,$$design)) || { echo "lint levels: cannot read $$design"; exit 1; }; \
	    same=$$(grep -lx "$$key" $$folder/*.key 2>/dev/null | head -n 1); \
	    if [ -n "$$same" ]; then \
	        echo "lint levels: release $$release ($$design) has the sources and models of release $$(basename $$same .key), linted above"; \
	        continue; \
	    fi; \
	    echo "$$key" > $$folder/$$release.key; \
	    if bash scripts/lint.sh $$design > $$folder/$$release.log 2>&1; then \
	        echo "lint levels: release $$release ($$design) passes"; \
	    else \
	        cat $$folder/$$release.log; \
	        echo "lint levels: release $$release ($$design) FAILS"; \
	        failed=1; \
	    fi; \
	done; \
	test $$failed -eq 0

# A copy of release 3.1's sources whose capture RAM macro takes seven of
# its eight address bits must fail, with verilator's width warning on
# that pin. The warning needs the macro's own model, which release 1.0's
# models lack.
LINT_FAIL_PATCH := tests/cases/lint/ram_address_narrowed.patch
LINT_FAIL_DIR := $(LINT_LEVELS_DIR)/fails

lint-levels-fails: $(WIDE_DESIGN) $(LINT_FAIL_PATCH)
	rm -rf $(LINT_FAIL_DIR)
	mkdir -p $(LINT_FAIL_DIR)/src
	cp -r $(addprefix $(WIDE_SOURCE_DIR)/,$(WIDE_COPY_PARTS)) $(LINT_FAIL_DIR)/src/
	patch -p1 -s -d $(LINT_FAIL_DIR)/src --no-backup-if-mismatch < $(LINT_FAIL_PATCH)
	python3 scripts/eco_design.py $(LINT_FAIL_DIR)/src > $(LINT_FAIL_DIR)/design.json
	bash scripts/lint.sh $(LINT_FAIL_DIR)/design.json > $(LINT_FAIL_DIR)/lint.log 2>&1; \
	    status=$$?; cat $(LINT_FAIL_DIR)/lint.log; \
	    test $$status -ne 0 && grep -q '^lint: FAIL$$' $(LINT_FAIL_DIR)/lint.log \
	        && grep -Fq "rtl/sram_256x256.sv:34:10: Input port connection 'addr_in' expects 8 bits" $(LINT_FAIL_DIR)/lint.log

endif

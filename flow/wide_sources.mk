# Release 3.1's sources, included by the top-level Makefile
#
# Release 3.1 is release 3.0 with its four capture RAMs in one
# fakeram7_256x256. Its sources are ECO 2's copy, which release 3.0 has
# checked against release 1.3's digests, with eco/wide.patch applied.

ifndef LEVEL_AFRESH

WIDE_NAME := $(TOP)_wide
WIDE_DIR := $(BUILD)/wide
WIDE_SOURCE_DIR := $(WIDE_DIR)/src
WIDE_DESIGN := $(WIDE_DIR)/design.json
WIDE_PATCH := eco/wide.patch
WIDE_COPY_PARTS := design.json rtl tb tests model

# The files that the patch changes or adds
WIDE_PATCH_FILES := design.json rtl/dpd_capture.sv rtl/macros/fakeram7_256x256.sv rtl/reset_mux.sv \
    rtl/reset_sync.sv rtl/sram_256x256.sv tb/models/AO22x1_ASAP7_75t_R.sv tb/unit/control.f tb/unit/front.f

.PHONY: wide-sources wide-sources-check wide-sources-check-fails wide-unit-test wide-bench

# Source check
#
# The patch must name exactly WIDE_PATCH_FILES, and every one of them must
# differ from release 1.3 or be new. Every other file of the digested
# parts must equal its digest in release 1.3's list, no file may be added
# or removed, and the cases must equal those of ECO 2's copy, which the
# digests do not cover.

wide_source_check = patched="$$(sed -n 's|^+++ b/\([^\t]*\).*|\1|p' $(WIDE_PATCH) | sort)"; \
    test -n "$$patched" && test "$$patched" = "$$(printf '%s\n' $(WIDE_PATCH_FILES) | sort)" \
        || { echo "wide: $(WIDE_PATCH) does not name exactly the files of WIDE_PATCH_FILES"; exit 1; }; \
    grep -v '^\#' $(COMPACT_SOURCE_DIGESTS) \
        | awk -v patched="$$patched" 'BEGIN { split(patched, names, "\n"); for (i in names) skip[names[i]] = 1 } !($$2 in skip)' \
        | (cd $(1) && sha256sum --check --strict --quiet) \
        || { echo "wide: files of $(1) outside the patch are not release 1.3's"; exit 1; }; \
    digests="$$(cd $(1) && sha256sum $$patched)" \
        || { echo "wide: files of the patch are missing from $(1)"; exit 1; }; \
    unchanged="$$(printf '%s\n' "$$digests" | grep -Fx -f $(COMPACT_SOURCE_DIGESTS) | awk '{print $$2}')"; \
    test -z "$$unchanged" || { echo "wide: the patch leaves $$unchanged as in release 1.3"; exit 1; }; \
    test "$$(cd $(1) && find $(COMPACT_SOURCE_PARTS) -type f | sort)" = \
        "$$({ grep -v '^\#' $(COMPACT_SOURCE_DIGESTS) | awk '{print $$2}'; printf '%s\n' $$patched; } | sort -u)" \
        || { echo "wide: $(1) has files added or removed beside the patch"; exit 1; }; \
    diff -r -q $(ECO2_SOURCE_DIR)/tests $(1)/tests \
        || { echo "wide: the cases in $(1) are not ECO 2's"; exit 1; }

# Patched sources
#
# The copy is patched and checked beside the old one, then moved into place.

$(WIDE_DIR)/sources.sha256: $(COMPACT_DESIGN) FORCE
	$(call content_stamp,$(ECO2_DIR)/sources.sha256 $(WIDE_PATCH) $(COMPACT_SOURCE_DIGESTS) scripts/eco_design.py,wide sources)

$(WIDE_DESIGN): $(WIDE_DIR)/sources.sha256
	rm -rf $(WIDE_SOURCE_DIR).new
	mkdir -p $(WIDE_SOURCE_DIR).new
	cp -r $(addprefix $(ECO2_SOURCE_DIR)/,$(WIDE_COPY_PARTS)) $(WIDE_SOURCE_DIR).new/
	patch -p1 -s -d $(WIDE_SOURCE_DIR).new --no-backup-if-mismatch < $(WIDE_PATCH)
	$(call wide_source_check,$(WIDE_SOURCE_DIR).new)
	rm -rf $(WIDE_SOURCE_DIR)
	mv $(WIDE_SOURCE_DIR).new $(WIDE_SOURCE_DIR)
	python3 scripts/eco_design.py $(WIDE_SOURCE_DIR) > $@.new
	mv $@.new $@

wide-sources: $(WIDE_DESIGN)

wide-sources-check: $(WIDE_DESIGN)
	$(call wide_source_check,$(WIDE_SOURCE_DIR))
	@echo "wide: $(WIDE_SOURCE_DIR) is release 1.3 with $(WIDE_PATCH)"

# The check must fail on a copy with one byte of an untouched RTL file changed
wide-sources-check-fails: $(WIDE_DESIGN)
	rm -rf $(WIDE_DIR)/sources_fails
	mkdir -p $(WIDE_DIR)/sources_fails
	cp -r $(addprefix $(WIDE_SOURCE_DIR)/,$(WIDE_COPY_PARTS)) $(WIDE_DIR)/sources_fails/
	printf ' ' | dd of=$(WIDE_DIR)/sources_fails/rtl/dpd_ring.sv bs=1 seek=0 conv=notrunc status=none
	( $(call wide_source_check,$(WIDE_DIR)/sources_fails) ) > $(WIDE_DIR)/sources_fails/check.log 2>&1; \
	    status=$$?; cat $(WIDE_DIR)/sources_fails/check.log; \
	    test $$status -ne 0 && grep -q '^rtl/dpd_ring.sv: FAILED$$' $(WIDE_DIR)/sources_fails/check.log

# Unit benches of the front end, and of the ring node, crossing and
# sequencer, whose reset synchronizer the patch changes
wide-unit-test: $(WIDE_DESIGN)
	ln -sfn $(CURDIR)/tools $(WIDE_SOURCE_DIR)/tools
	bash $(WIDE_SOURCE_DIR)/tb/unit/run_front.sh
	bash $(WIDE_SOURCE_DIR)/tb/unit/run_control.sh

wide-bench: $(WIDE_DESIGN)
	BENCH_DESIGN=$(WIDE_DESIGN) BENCH_BUILD=$(WIDE_DIR)/tb bash tb/run.sh

endif

# ECO revision sources
#
# The revision's RTL, testbench and model changes stand as patches in eco/.
# They are applied to a copy of the sources in the build folder, so that the
# base's sources, and the layout that make rebuilds from them, stay as frozen.

REVISION_SRC = $(FLOW_DIR)/revision
REVISION_TREES = rtl tb model sim tests
REVISION_PATCHES ?= $(sort $(wildcard eco/*.patch))
REVISION_DESIGN = $(REVISION_SRC)/design.json

.PHONY: revision-sources revision-model-tests revision-bench-base

# Copy the sources again when they, a patch or this file change
$(STAMP_DIR)/revision.sha: FORCE
	$(call stamp,$(shell find $(REVISION_TREES) -type f -not -name '*.pyc' | sort) design.json $(REVISION_PATCHES) revision.mk scripts/revision_design.py)

$(REVISION_DESIGN): $(STAMP_DIR)/revision.sha
	rm -rf $(addprefix $(REVISION_SRC)/,$(REVISION_TREES)) $@
	mkdir -p $(REVISION_SRC)
	cp -r $(REVISION_TREES) $(REVISION_SRC)/
	@test -n "$(REVISION_PATCHES)" || { echo "revision: FAIL: eco/ holds no patch"; exit 1; }
	@for patch in $(REVISION_PATCHES); do \
		echo "revision: applying $$patch"; \
		patch -p1 -d $(REVISION_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch \
			|| { echo "revision: FAIL: $$patch does not apply to the sources"; exit 1; }; \
	done
	python3 scripts/revision_design.py --design design.json --folder $(REVISION_SRC) --out $@

revision-sources: $(REVISION_DESIGN)

# Test the patched reference model with its patched tests
REVISION_MODEL_TESTS = $(notdir $(shell grep -l '^from model\|^import model' tests/test_*.py))

revision-model-tests: $(REVISION_DESIGN)
	cd $(REVISION_SRC)/tests && python3 -m pytest -q -p no:cacheprovider $(REVISION_MODEL_TESTS)

# Run the patched testbench on the base RTL, where each of its named checks must fail
REVISION_THREADS ?= 4

revision-bench-base: $(REVISION_DESIGN)
	python3 scripts/revision_bench_base.py --base design.json --revision $(REVISION_DESIGN) \
		--work $(REVISION_SRC)/bench-base --flow $(FLOW_DIR) --threads $(REVISION_THREADS)

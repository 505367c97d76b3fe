# Bielefeld-SRU

include tools/tools.mk
include flow/flow.mk
-include formal/model.mk

SIGNOFF_THREADS ?= 8

.DEFAULT_GOAL := ci

.PHONY: ci model-tests bench mutants picture scan-flush

# Run every check that a landing must pass
ci: model-tests bench mutants ci-flow
	@echo "ci: model tests, bench, mutants and the flow through the trial tree passed"

# Test the reference model
model-tests:
	python3 -m pytest -q tests

# Run the testbench on the RTL under sign-off
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_THREADS)

# Draw mutants into the RTL and run the testbench against each
mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants -j $(SIGNOFF_THREADS)

# Draw the layout of the last trial tree
picture: $(CTS_DIR)/$(DESIGN_TOP).odb
	FLOW_SETUP_DIR=$(SETUP_DIR) PICTURE_DEF=$(CTS_DIR)/$(DESIGN_TOP).def PICTURE_PNG=$(FLOW_DIR)/layout.png PICTURE_RESOLUTION=0.25 \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/layout_picture.tcl > $(FLOW_DIR)/picture.log 2>&1

# Shift a pattern through every scan chain of the placed netlist
scan-flush: $(PLACE_DIR)/$(DESIGN_TOP).odb
	python3 scripts/scan_flush.py --netlist $(PLACE_DIR)/$(DESIGN_TOP).v --report $(PLACE_DIR)/scan_chains.rpt --out build/scan-flush --threads 4

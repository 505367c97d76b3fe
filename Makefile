# Bielefeld-SRU

include tools/tools.mk
include flow/flow.mk
include flow/views.mk
-include formal/model.mk
include verify.mk
include revision.mk
include flow/eco.mk

SIGNOFF_THREADS ?= 8

.DEFAULT_GOAL := ci

.PHONY: ci ci-revision model-tests bench mutants coverage picture eco-picture scan-flush

# Run every check that a landing must pass
ci: model-tests bench mutants coverage reset-x handshake-reset ci-flow
	$(MAKE) --no-print-directory equivalence NETLIST=$(ECO_DIR)/$(DESIGN_TOP).v
	$(MAKE) --no-print-directory equivalence-frozen
	$(MAKE) --no-print-directory gating-lockstep
	$(MAKE) --no-print-directory reset-x NETLIST=$(ECO_DIR)/$(DESIGN_TOP).v
	$(MAKE) --no-print-directory ci-revision
	@echo "ci: model tests, bench, mutants, coverage, reset, the handshakes across resets, the flow through the ECO, its equivalence, the synthesis against the frozen RTL and the metal-only ECO revision passed"

# The ECO revision: its model and bench, its new tests against the base RTL, the metal-only ECO through
# detailed routing with its proof against the revised RTL, and its lock, design, bench and frozen checks
ci-revision:
	$(MAKE) --no-print-directory revision-model-tests
	$(MAKE) --no-print-directory revision-bench-base
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory equivalence NETLIST=$(REVISION_DIR)/$(DESIGN_TOP).v DESIGN_JSON=$(REVISION_DESIGN) \
		EQ_HINTS=$(REVISION_SYNTH_DIR)/stages
	signoff run signoff/sru_eco.toml --only lock,design,bench,frozen --out build/signoff/eco-ci -j $(SIGNOFF_THREADS)

# Test the reference model
model-tests:
	python3 -m pytest -q tests

# Run the testbench on the RTL under sign-off
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_THREADS)

# Draw mutants into the RTL and run the testbench against each
mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants -j $(SIGNOFF_THREADS)

# Measure line and branch coverage of the testbench on the frozen RTL
coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage -j $(SIGNOFF_THREADS)

# Draw a stage's layout: the final one unless PICTURE_STAGE names another
PICTURE_STAGE ?= 7_eco

picture: $(FLOW_DIR)/$(PICTURE_STAGE)/$(DESIGN_TOP).odb
	FLOW_SETUP_DIR=$(SETUP_DIR) PICTURE_DEF=$(FLOW_DIR)/$(PICTURE_STAGE)/$(DESIGN_TOP).def PICTURE_PNG=$(FLOW_DIR)/$(PICTURE_STAGE)/layout.png \
		PICTURE_RESOLUTION=0.23 PICTURE_WIRES=$(if $(filter 5_route 6_droute 7_eco,$(PICTURE_STAGE)),1,0) \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/layout_picture.tcl > $(FLOW_DIR)/$(PICTURE_STAGE)/picture.log 2>&1

# Draw the ECO revision with only the nets whose pins the ECO changed
eco-picture:
	@test -f $(REVISION_DIR)/$(DESIGN_TOP).def || { echo "eco-picture: FAIL: no $(REVISION_DIR)/$(DESIGN_TOP).def; run make eco"; exit 1; }
	python3 scripts/def_nets.py --def $(REVISION_DIR)/$(DESIGN_TOP).def --nets $(REVISION_CHANGED_NETS) --out $(REVISION_DIR)/changed_nets.def
	FLOW_SETUP_DIR=$(SETUP_DIR) PICTURE_DEF=$(REVISION_DIR)/changed_nets.def PICTURE_PNG=$(REVISION_DIR)/layout.png \
		PICTURE_RESOLUTION=0.23 PICTURE_WIRES=1 PICTURE_SIGNALS=1 \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/layout_picture.tcl > $(REVISION_DIR)/picture.log 2>&1

# Shift a pattern through every scan chain of a netlist, the placed one unless SCAN_NETLIST names another
SCAN_NETLIST ?= $(PLACE_DIR)/$(DESIGN_TOP).v
SCAN_FLUSH_DIR ?= $(FLOW_DIR)/scan-flush

scan-flush: $(PLACE_DIR)/$(DESIGN_TOP).odb
	python3 scripts/scan_flush.py --netlist $(SCAN_NETLIST) --report $(PLACE_DIR)/scan_chains.rpt --out $(SCAN_FLUSH_DIR) \
		--liberty $(KIT)/lib/NLDM --threads 4

# Routing of a metal-only ECO, which flow/eco.mk includes where the checkout has it
-include flow/eco_route.mk

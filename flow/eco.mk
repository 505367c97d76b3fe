# Metal-only ECO of the final layout
#
# The revised RTL is synthesized as the base was, its changed logic is found by
# register name and mapped onto the base's free spare cells, and the base's final
# database is edited to connect them. No cell is added, removed, moved or resized.

REVISION_DIR = $(FLOW_DIR)/8_revision
REVISION_DESIGN ?= $(FLOW_DIR)/revision/design.json
REVISION_SYNTH_DIR = $(FLOW_DIR)/revision/1_synth
REVISION_CHANGES = $(REVISION_DIR)/changes
REVISION_EDIT_ODB = $(REVISION_DIR)/edited.odb
REVISION_EDIT_DEF = $(REVISION_DIR)/edited.def
REVISION_EDIT_NETLIST = $(REVISION_DIR)/edited.v
REVISION_CHANGED_NETS = $(REVISION_DIR)/changed_nets.tsv

# The base: the final layout of this flow folder, or a copy of one given as ECO_BASE_DIR
ECO_BASE_DIR ?= $(ECO_DIR)
ECO_BASE_ODB = $(ECO_BASE_DIR)/$(DESIGN_TOP).odb
ECO_BASE_NETLIST = $(ECO_BASE_DIR)/$(DESIGN_TOP).v

# Spares and the largest distance from a mapped cell's pins to its spare, as the layout plans them
ECO_SPARE_PATTERN = spare_*
ECO_SPARE_DISTANCE ?= $(shell sed -n 's/^set spare_distance //p' flow/spares.tcl 2>/dev/null)

# Loads that a data net may drive, as every stage holds them
ECO_FANOUT = $(shell sed -n 's/^set fanout_limit //p' flow/fanout.tcl)

# Endpoints that the comparison leaves out, and inputs held as in the equivalence proof
ECO_IGNORED = scan_out* $(ECO_SPARE_PATTERN)
ECO_HELD = scan_en=0 test_mode=0

REVISION_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REVISION_DESIGN) 2>/dev/null)
REVISION_INCLUDES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["inc"] or []))' $(REVISION_DESIGN) 2>/dev/null)
METAL_ECO_SCRIPTS = flow/fanout.tcl scripts/netlist_sim.py scripts/eco_diff.py scripts/eco_assign.py flow/eco_query.tcl flow/eco_edit.tcl tools/eco_map.tcl

.PHONY: eco eco-synth eco-edit eco-equivalence eco-report

# Synthesis of the revised RTL with the base's script and settings
$(STAMP_DIR)/revision_synth.sha: FORCE | $(REVISION_DESIGN) $(SETUP_DIR)/setup.tcl
	@test -n "$(REVISION_RTL)" || { echo "eco: FAIL: $(REVISION_DESIGN) lists no RTL files"; exit 1; }
	$(call stamp,$(REVISION_DESIGN) $(REVISION_RTL) tools/synth.tcl $(SDC_FILES) $(SETUP_OUTPUTS),$(REVISION_RTL) $(REVISION_INCLUDES) $(ASYNC_INPUTS))

$(REVISION_SYNTH_DIR)/$(DESIGN_TOP).v: $(STAMP_DIR)/revision_synth.sha
	rm -rf $(REVISION_SYNTH_DIR) && mkdir -p $(REVISION_SYNTH_DIR)
	SYNTH_OUT_DIR=$(REVISION_SYNTH_DIR) SYNTH_RTL="$(REVISION_RTL)" SYNTH_INCLUDES="$(REVISION_INCLUDES)" SYNTH_SDC=constraints/func.sdc \
		SYNTH_ASYNC_INPUTS="$(ASYNC_INPUTS)" $(RUN_SYNTH) > $(REVISION_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(REVISION_SYNTH_DIR)/synth.log; exit 1; }
	@tail -4 $(REVISION_SYNTH_DIR)/synth.log

eco-synth: $(REVISION_SYNTH_DIR)/$(DESIGN_TOP).v

# Changed logic, its mapping onto free spares and the edits of the base's database
$(REVISION_EDIT_ODB): $(REVISION_SYNTH_DIR)/$(DESIGN_TOP).v $(ECO_BASE_ODB) $(METAL_ECO_SCRIPTS)
	@test -n "$(ECO_SPARE_DISTANCE)" || { echo "eco: FAIL: no spare distance; flow/spares.tcl sets none, give ECO_SPARE_DISTANCE"; exit 1; }
	rm -rf $(REVISION_CHANGES) $(REVISION_EDIT_ODB) && mkdir -p $(REVISION_CHANGES)
	python3 scripts/eco_diff.py --base $(ECO_BASE_NETLIST) --revision $(REVISION_SYNTH_DIR)/$(DESIGN_TOP).v --setup $(SETUP_DIR)/setup.tcl \
		--hold $(ECO_HELD) --ignore $(ECO_IGNORED) --out $(REVISION_CHANGES)
	ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_SPARE_PATTERN='$(ECO_SPARE_PATTERN)' ECO_QUERY_LIST=$(REVISION_CHANGES)/query.txt \
		ECO_QUERY_OUT=$(REVISION_CHANGES) $(RUN_LAYOUT) flow/eco_query.tcl > $(REVISION_CHANGES)/query.log 2>&1 \
		|| { tail -20 $(REVISION_CHANGES)/query.log; exit 1; }
	@grep '^eco query:' $(REVISION_CHANGES)/query.log
	ECO_MAP_CELLS="$$(awk -F'\t' 'NR > 1 && $$5 == 1 {print $$2}' $(REVISION_CHANGES)/spares.tsv | sort -u)" \
		ECO_MAP_RTL=$(REVISION_CHANGES)/new_logic.v ECO_MAP_OUT=$(REVISION_CHANGES)/mapped.v \
		$(RUN_ECO_MAP) > $(REVISION_CHANGES)/map.log 2>&1 || { tail -20 $(REVISION_CHANGES)/map.log; exit 1; }
	python3 scripts/eco_assign.py --changes $(REVISION_CHANGES)/changes.json --mapped $(REVISION_CHANGES)/mapped.v \
		--setup $(SETUP_DIR)/setup.tcl --spares $(REVISION_CHANGES)/spares.tsv --pins $(REVISION_CHANGES)/pins.tsv \
		--distance $(ECO_SPARE_DISTANCE) --fanout $(ECO_FANOUT) --out $(REVISION_CHANGES)
	ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_EDITS=$(REVISION_CHANGES)/edits.tsv ECO_EDIT_OUT=$(REVISION_DIR) \
		$(RUN_LAYOUT) flow/eco_edit.tcl > $(REVISION_DIR)/edit.log 2>&1 || { tail -20 $(REVISION_DIR)/edit.log; exit 1; }
	@grep '^eco edit:' $(REVISION_DIR)/edit.log
	cp $(REVISION_CHANGES)/spares_used.tsv $(REVISION_DIR)/spares_used.tsv

eco-edit: $(REVISION_EDIT_ODB)

# Files that the edit writes beside its database
$(REVISION_EDIT_DEF) $(REVISION_EDIT_NETLIST) $(REVISION_CHANGED_NETS): $(REVISION_EDIT_ODB)
	@test -f $@ || { echo "eco: FAIL: the edit wrote no $@"; exit 1; }

# Proof of the edited netlist against the revised RTL
eco-equivalence: $(REVISION_EDIT_ODB)
	$(MAKE) --no-print-directory equivalence NETLIST=$(REVISION_EDIT_NETLIST) DESIGN_JSON=$(REVISION_DESIGN) \
		EQ_HINTS=$(REVISION_SYNTH_DIR)/stages

# The ECO record's logic part: changed endpoints, new logic, spares used and nets changed
ECO_LIMITS = signoff/sru_eco.toml

eco-report: eco-equivalence
	python3 scripts/eco_report.py --changes $(REVISION_CHANGES) --changed-nets $(REVISION_CHANGED_NETS) \
		--proof $(VERIFY_DIR)/equivalence/$(notdir $(REVISION_DIR))/report.json --config $(ECO_LIMITS) \
		--distance $(ECO_SPARE_DISTANCE) --out $(REVISION_DIR)/eco_logic.rpt

# Routing of the changed nets, where the checkout has it
-include flow/eco_route.mk
ECO_ROUTE = $(if $(wildcard flow/eco_route.mk),eco-route)

eco: eco-report $(ECO_ROUTE)
	@test -n "$(ECO_ROUTE)" || { echo "eco: FAIL: flow/eco_route.mk is missing, so the changed nets were not routed"; exit 1; }
	@echo "eco: the revision's edits, proof, record and routing are done in $(REVISION_DIR)"

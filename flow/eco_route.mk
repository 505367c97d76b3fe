# ECO route and the revision's views
#
# flow/eco.mk includes this file, and the guard lets the Makefile include it as well.

ifndef ECO_ROUTE_MK
ECO_ROUTE_MK := 1

REVISION_DIR ?= $(FLOW_DIR)/8_revision
REVISION_EDIT_ODB ?= $(REVISION_DIR)/edited.odb
REVISION_EDIT_DEF ?= $(REVISION_DIR)/edited.def
REVISION_CHANGED_NETS ?= $(REVISION_DIR)/changed_nets.tsv
ECO_BASE_DIR ?= $(ECO_DIR)
ECO_BASE_DEF ?= $(ECO_BASE_DIR)/$(DESIGN_TOP).def
REVISION_STAGE = $(notdir $(REVISION_DIR))
ECO_ROUTE_DIR = $(REVISION_DIR)/route

# Layers of the changed nets, the lowest that serve; ECO_ROUTE_WHOLE=1 routes each changed net anew
ECO_ROUTE_LAYERS ?= M2 M4
ECO_ROUTE_WHOLE ?= 0
ECO_ROUTE_SCRIPTS = flow/eco_route.tcl flow/eco_route_check.tcl flow/eco_route_hooks.tcl flow/eco_splice.py flow/def_nets.py \
	scripts/check_eco_route.py $(ROUTED_SCRIPTS) $(COMMON_SCRIPTS)

# Masks that a metal-only revision must leave as they are: the supply layers and their vias
ECO_KEPT_MASKS = M8,M9,V7,V8

.PHONY: eco-route eco-gds eco-masks eco-views eco-views-check eco-timing eco-route-trial

# Route the changed nets in a scratch session, splice them into the edited layout, check the
# result against the base, then extract and time it as the base's final stage
$(REVISION_DIR)/$(DESIGN_TOP).odb: $(REVISION_EDIT_ODB) $(REVISION_EDIT_DEF) $(REVISION_CHANGED_NETS) $(ECO_BASE_DEF) \
		$(ECO_ROUTE_SCRIPTS) | $(SETUP_DIR)/setup.tcl
	rm -rf $(ECO_ROUTE_DIR) $@ && mkdir -p $(ECO_ROUTE_DIR)
	ECO_ROUTE_DIR=$(ECO_ROUTE_DIR) ECO_ROUTE_DEF=$(REVISION_EDIT_DEF) ECO_ROUTE_NETS=$(REVISION_CHANGED_NETS) \
		ECO_ROUTE_LAYERS="$(ECO_ROUTE_LAYERS)" ECO_ROUTE_WHOLE=$(ECO_ROUTE_WHOLE) \
		$(RUN_LAYOUT) flow/eco_route.tcl > $(ECO_ROUTE_DIR)/route.log 2>&1 || { tail -20 $(ECO_ROUTE_DIR)/route.log; exit 1; }
	@grep '^flow:' $(ECO_ROUTE_DIR)/route.log
	python3 flow/eco_splice.py --edited $(REVISION_EDIT_DEF) --scratch $(ECO_ROUTE_DIR)/scratch.def \
		--changed $(REVISION_CHANGED_NETS) --freed $(ECO_ROUTE_DIR)/freed_nets.txt --out $(ECO_ROUTE_DIR)/spliced.def
	ECO_STAGE=$(REVISION_STAGE) ECO_EDIT_ODB=$(REVISION_EDIT_ODB) ECO_ROUTE_SPLICED=$(ECO_ROUTE_DIR)/spliced.def \
		$(RUN_LAYOUT) flow/eco_route_check.tcl > $(ECO_ROUTE_DIR)/check.log 2>&1 || { tail -20 $(ECO_ROUTE_DIR)/check.log; exit 1; }
	@grep '^flow:' $(ECO_ROUTE_DIR)/check.log
	python3 scripts/check_eco_route.py --base $(ECO_BASE_DEF) --edited $(REVISION_EDIT_DEF) \
		--revision $(REVISION_DIR)/$(DESIGN_TOP).def --changed $(REVISION_CHANGED_NETS) \
		--freed $(ECO_ROUTE_DIR)/freed_nets.txt --out $(REVISION_DIR)/eco_route.rpt
	$(call extract_and_time,$(REVISION_STAGE))

eco-route: $(REVISION_DIR)/$(DESIGN_TOP).odb

# GDS of the revision, merged as the base's
$(REVISION_DIR)/$(DESIGN_TOP).gds: $(REVISION_DIR)/$(DESIGN_TOP).odb flow/gds.py
	$(PYTHON) flow/gds.py --def $(REVISION_DIR)/$(DESIGN_TOP).def --setup $(SETUP_DIR)/setup.tcl --top $(DESIGN_TOP) --out $@

eco-gds: $(REVISION_DIR)/$(DESIGN_TOP).gds

# Masks changed against the base's GDS, layer by layer
$(REVISION_DIR)/masks.rpt: $(ECO_BASE_DIR)/$(DESIGN_TOP).gds $(REVISION_DIR)/$(DESIGN_TOP).gds scripts/mask_diff.py
	$(PYTHON) scripts/mask_diff.py --base $(ECO_BASE_DIR)/$(DESIGN_TOP).gds --revision $(REVISION_DIR)/$(DESIGN_TOP).gds \
		--top $(DESIGN_TOP) --technology $(KIT)/KLayout/asap7.lyt --keep $(ECO_KEPT_MASKS) --out $@

eco-masks: $(REVISION_DIR)/masks.rpt

# The revision's hand-off views, built and checked as the base's
REVISION_VIEWS_DIR = $(REVISION_DIR)/views
REVISION_VIEWS_WORK_DIR = $(REVISION_DIR)/views_work

eco-views: $(REVISION_DIR)/$(DESIGN_TOP).gds
	$(call build_views,$(REVISION_STAGE),$(REVISION_VIEWS_DIR),$(REVISION_VIEWS_WORK_DIR))
	$(MAKE) --no-print-directory eco-views-check

eco-views-check:
	$(call check_views,$(REVISION_STAGE),$(REVISION_VIEWS_DIR),$(REVISION_VIEWS_WORK_DIR))

# Setup and hold of every path through a changed or freed net at each corner and mode, one session
# each on the revision's extraction, and the worst slack of the same endpoints on the base's. The
# sessions run in OpenROAD, as the views' check does, so that the figures follow sign-off's timer.
ECO_TIMING_DIR = $(REVISION_DIR)/timing
ECO_TIMING_SESSIONS = $(foreach corner,ss tt ff,$(foreach mode,func shift,$(corner)_$(mode)))
RUN_TIMING = openroad -exit -no_init -threads 1

define eco_timing_sessions
	printf '%s\n' $(ECO_TIMING_SESSIONS) | xargs -P $(FLOW_THREADS) -I{} sh -c 'session=$$1; \
		TIMING_CORNER=$${session%_*} TIMING_MODE=$${session#*_} TIMING_DEF=$(2) TIMING_SPEF=$(3) $(4) \
		TIMING_CONSTRAINTS=constraints TIMING_OUT=$(ECO_TIMING_DIR)/$(1)_$$session.tsv \
		$(RUN_TIMING) scripts/eco_timing.tcl > $(ECO_TIMING_DIR)/$(1)_$$session.log 2>&1 \
		|| { tail -20 $(ECO_TIMING_DIR)/$(1)_$$session.log; exit 255; }; grep "^eco timing:" $(ECO_TIMING_DIR)/$(1)_$$session.log' _ {}
endef

eco-timing: $(REVISION_DIR)/$(DESIGN_TOP).odb
	rm -rf $(ECO_TIMING_DIR) && mkdir -p $(ECO_TIMING_DIR)
	{ tail -n +2 $(REVISION_CHANGED_NETS) | cut -f1; cat $(ECO_ROUTE_DIR)/freed_nets.txt; echo; } | sed '/^$$/d' | sort -u \
		> $(ECO_TIMING_DIR)/nets.txt
	$(call eco_timing_sessions,revision,$(REVISION_DIR)/$(DESIGN_TOP).def,$(REVISION_DIR)/$(DESIGN_TOP).spef,TIMING_NETS=$(ECO_TIMING_DIR)/nets.txt)
	python3 scripts/eco_timing.py endpoints --out $(ECO_TIMING_DIR)/endpoints.txt $(ECO_TIMING_DIR)/revision_*.tsv
	$(call eco_timing_sessions,base,$(ECO_BASE_DEF),$(ECO_BASE_DIR)/$(DESIGN_TOP).spef,TIMING_ENDPOINTS=$(ECO_TIMING_DIR)/endpoints.txt)
	python3 scripts/eco_timing.py table --dir $(ECO_TIMING_DIR) --out $(REVISION_DIR)/eco_timing.rpt

# Route a trial edit of the base (pins moved and swapped between nearby nets, long and wide nets
# among them) in a folder of its own, to try the route on a layout without spares
ECO_TRIAL_DIR = $(FLOW_DIR)/8_trial

eco-route-trial: $(ECO_BASE_DIR)/$(DESIGN_TOP).odb | $(SETUP_DIR)/setup.tcl
	rm -rf $(ECO_TRIAL_DIR) && mkdir -p $(ECO_TRIAL_DIR)
	TRIAL_BASE=$(ECO_BASE_DIR)/$(DESIGN_TOP).odb TRIAL_DIR=$(ECO_TRIAL_DIR) $(RUN_LAYOUT) scripts/eco_route_trial.tcl \
		> $(ECO_TRIAL_DIR)/trial.log 2>&1 || { tail -20 $(ECO_TRIAL_DIR)/trial.log; exit 1; }
	@grep '^trial:' $(ECO_TRIAL_DIR)/trial.log
	$(MAKE) --no-print-directory eco-route REVISION_DIR=$(ECO_TRIAL_DIR) -o $(ECO_TRIAL_DIR)/edited.odb

endif

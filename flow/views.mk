# Hand-off views

VIEWS_DIR = $(FLOW_DIR)/views
VIEWS_WORK_DIR = $(FLOW_DIR)/8_views
VIEW_CORNERS = ss tt ff
VIEW_MODES = func shift

.PHONY: views views-check

# Build every view of a stage's layout, each timing view in a session of its own: stage, views and work folder
define build_views
	rm -rf $(2) $(3) && mkdir -p $(2) $(3)
	cp $(FLOW_DIR)/$(1)/$(DESIGN_TOP).gds $(FLOW_DIR)/$(1)/$(DESIGN_TOP).v $(2)/
	EXTRACT_DEF=$(FLOW_DIR)/$(1)/$(DESIGN_TOP).def EXTRACT_SPEF=$(2)/$(DESIGN_TOP).spef \
		$(RUN_EXTRACT) flow/extract.tcl > $(3)/spef.log 2>&1 \
		|| { tail -20 $(3)/spef.log; exit 1; }
	@grep '^flow:' $(3)/spef.log
	for mode in $(VIEW_MODES); do \
		VIEW_MODE=$$mode VIEW_STAGE=$(1) VIEWS_DIR=$(2) VIEWS_WORK_DIR=$(3) $(RUN_EXTRACT) flow/views.tcl > $(3)/$$mode.log 2>&1 \
			|| { tail -20 $(3)/$$mode.log; exit 1; }; \
		grep '^flow:' $(3)/$$mode.log; \
	done
	for corner in $(VIEW_CORNERS); do \
		FLOW_CORNERS=$$corner VIEW_STAGE=$(1) VIEWS_DIR=$(2) $(RUN_LAYOUT) flow/abstract.tcl > $(3)/$$corner.log 2>&1 \
			|| { tail -20 $(3)/$$corner.log; exit 1; }; \
		grep '^flow:' $(3)/$$corner.log; \
	done
endef

# Hold a stage's views together: ports, corner order, and the same timing as the layout
define check_views
	python3 scripts/check_views.py --top $(DESIGN_TOP) --lef $(2)/$(DESIGN_TOP).lef \
		--netlist $(2)/$(DESIGN_TOP).v --logic-netlist $(2)/$(DESIGN_TOP)_logic.v \
		$(foreach mode,$(VIEW_MODES),--sdc $(mode)=$(2)/$(DESIGN_TOP)_$(mode).sdc) \
		$(foreach port,$(ASYNC_INPUTS),--untimed $(port)) --spef $(2)/$(DESIGN_TOP).spef \
		--layout $(FLOW_DIR)/$(1)/$(DESIGN_TOP).def --setup $(SETUP_DIR)/setup.tcl --constraints constraints \
		--work $(3)/timing --jobs $(FLOW_THREADS) \
		$(foreach corner,$(VIEW_CORNERS),$(2)/$(DESIGN_TOP)_$(corner).lib)
endef

views: $(ECO_DIR)/$(DESIGN_TOP).gds
	$(call build_views,$(notdir $(ECO_DIR)),$(VIEWS_DIR),$(VIEWS_WORK_DIR))
	$(MAKE) --no-print-directory views-check

views-check:
	$(call check_views,$(notdir $(ECO_DIR)),$(VIEWS_DIR),$(VIEWS_WORK_DIR))

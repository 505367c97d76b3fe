# Hand-off views

VIEWS_DIR = $(FLOW_DIR)/views
VIEWS_WORK_DIR = $(FLOW_DIR)/8_views
VIEW_CORNERS = ss tt ff
VIEW_MODES = func shift

.PHONY: views views-check

# Build every view of the final layout, each timing view in a session of its own
views: $(ECO_DIR)/$(DESIGN_TOP).gds
	rm -rf $(VIEWS_DIR) $(VIEWS_WORK_DIR) && mkdir -p $(VIEWS_DIR) $(VIEWS_WORK_DIR)
	cp $(ECO_DIR)/$(DESIGN_TOP).gds $(ECO_DIR)/$(DESIGN_TOP).v $(VIEWS_DIR)/
	EXTRACT_DEF=$(ECO_DIR)/$(DESIGN_TOP).def EXTRACT_SPEF=$(VIEWS_DIR)/$(DESIGN_TOP).spef \
		$(RUN_EXTRACT) flow/extract.tcl > $(VIEWS_WORK_DIR)/spef.log 2>&1 \
		|| { tail -20 $(VIEWS_WORK_DIR)/spef.log; exit 1; }
	@grep '^flow:' $(VIEWS_WORK_DIR)/spef.log
	for mode in $(VIEW_MODES); do \
		VIEW_MODE=$$mode $(RUN_EXTRACT) flow/views.tcl > $(VIEWS_WORK_DIR)/$$mode.log 2>&1 \
			|| { tail -20 $(VIEWS_WORK_DIR)/$$mode.log; exit 1; }; \
		grep '^flow:' $(VIEWS_WORK_DIR)/$$mode.log; \
	done
	for corner in $(VIEW_CORNERS); do \
		FLOW_CORNERS=$$corner $(RUN_LAYOUT) flow/abstract.tcl > $(VIEWS_WORK_DIR)/$$corner.log 2>&1 \
			|| { tail -20 $(VIEWS_WORK_DIR)/$$corner.log; exit 1; }; \
		grep '^flow:' $(VIEWS_WORK_DIR)/$$corner.log; \
	done
	$(MAKE) --no-print-directory views-check

# Hold the views together: ports, corner order, and the same timing as the layout
views-check:
	python3 scripts/check_views.py --top $(DESIGN_TOP) --lef $(VIEWS_DIR)/$(DESIGN_TOP).lef \
		--netlist $(VIEWS_DIR)/$(DESIGN_TOP).v --logic-netlist $(VIEWS_DIR)/$(DESIGN_TOP)_logic.v \
		$(foreach mode,$(VIEW_MODES),--sdc $(mode)=$(VIEWS_DIR)/$(DESIGN_TOP)_$(mode).sdc) \
		$(foreach port,$(ASYNC_INPUTS),--untimed $(port)) --spef $(VIEWS_DIR)/$(DESIGN_TOP).spef \
		--layout $(ECO_DIR)/$(DESIGN_TOP).def --setup $(SETUP_DIR)/setup.tcl --constraints constraints \
		--work $(VIEWS_WORK_DIR)/timing --jobs $(FLOW_THREADS) \
		$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).lib)

# Flow stages
#
# Each stage restarts from the checkpoint of the one before it. A stage reruns when
# the content of its inputs changes: its stamp holds their hashes and is rewritten
# only when they differ, so a rebuilt file with the same bytes reruns nothing.

DESIGN_TOP ?= sru
FLOW_DIR ?= build/flow
FLOW_THREADS ?= 6

# Kit of the installed flow. A recipe that reads it stops on the spot when FLOW_HOME is unset or
# the folder is missing, because the set-up script would otherwise fail later on a missing library.
ifndef KIT_DIR
KIT_DIR = $(if $(FLOW_HOME),$(FLOW_HOME)/platforms/asap7,$(error FLOW_HOME is not set; set it to the flow installation that holds platforms/asap7, or give KIT_DIR))
endif
KIT = $(if $(wildcard $(KIT_DIR)/lib),$(KIT_DIR),$(error the kit folder $(KIT_DIR) does not exist or has no lib folder; check FLOW_HOME or KIT_DIR))

STAMP_DIR = $(FLOW_DIR)/stamps
SETUP_DIR = $(FLOW_DIR)/0_setup
SYNTH_DIR = $(FLOW_DIR)/1_synth
FLOORPLAN_DIR = $(FLOW_DIR)/2_floorplan
PLACE_DIR = $(FLOW_DIR)/3_place
CTS_DIR = $(FLOW_DIR)/4_cts
ROUTE_DIR = $(FLOW_DIR)/5_route
DROUTE_DIR = $(FLOW_DIR)/6_droute
ECO_DIR = $(FLOW_DIR)/7_eco
EARLY_DIR = $(FLOW_DIR)/early
SIGNOFF_CONFIG = signoff/sru.toml

# Sources of the design, as the design description lists them
DESIGN_JSON ?= design.json
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
RTL_INCLUDES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["inc"] or []))' 2>/dev/null)

# Asynchronous reset ports, bounded by the constraints rather than by a clock
ASYNC_INPUTS = rst_n hresetn

SDC_FILES = $(filter-out constraints/abstract.sdc,$(wildcard constraints/*.sdc))
# The router's own hooks count as scripts of every stage
COMMON_SCRIPTS = flow/common.tcl flow/fanout.tcl flow/load_delay.tcl flow/units.tcl $(sort $(wildcard $(FLOW_HOOKS)/*.tcl))
SETUP_OUTPUTS = $(SETUP_DIR)/setup.tcl $(SETUP_DIR)/rc.tcl $(SETUP_DIR)/rc_clock.tcl $(SETUP_DIR)/rc_trunk.tcl $(SETUP_DIR)/tracks.tcl

export DESIGN_TOP FLOW_DIR FLOW_THREADS FLOW_HOOKS
export FLOW_SETUP_DIR = $(SETUP_DIR)
export FLOW_SDC = constraints/flow.sdc

.PHONY: setup synth floorplan place cts route droute timing-eco gds signoff layout-checks spare-cells rc-fit correlation-droute correlation-paths correlation-eco recovery-floor power-idle sensitivity sensitivity-route extraction-compare clock-gating ci-flow eco-signoff flow-clean FORCE

# Write a stage's stamp from its inputs, replacing it only when the content changed
define stamp
	@mkdir -p $(STAMP_DIR)
	@{ sha256sum $(1) || echo missing; echo '$(TOOL_VERSIONS)'; echo '$(2)'; } > $@.new 2>&1
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(notdir $(basename $@)) changed"; fi
endef

# Technology set-up, with the RC table fitted to an earlier run's extraction
RC_TABLE ?= flow/rc_fit.tcl
RC_CLOCK_TABLE ?= flow/rc_fit_clock.tcl
RC_TRUNK_TABLE ?= flow/rc_fit_trunk.tcl

$(STAMP_DIR)/0_setup.sha: FORCE
	$(call stamp,flow/setup.py $(RC_TABLE) $(RC_CLOCK_TABLE) $(RC_TRUNK_TABLE),$(KIT))

$(SETUP_DIR)/setup.tcl: $(STAMP_DIR)/0_setup.sha
	rm -rf $(SETUP_DIR)
	python3 flow/setup.py --kit $(KIT) --out $(SETUP_DIR) --fitted $(RC_TABLE) \
		--fitted-clock $(RC_CLOCK_TABLE) --fitted-trunk $(RC_TRUNK_TABLE)

setup: $(SETUP_DIR)/setup.tcl

# Synthesis
$(STAMP_DIR)/1_synth.sha: FORCE | $(SETUP_DIR)/setup.tcl
	@test -n "$(RTL_FILES)" || { echo "flow: no RTL files; $(DESIGN_JSON) lists none"; exit 1; }
	$(call stamp,$(RTL_FILES) tools/synth.tcl $(SDC_FILES) $(SETUP_OUTPUTS),$(RTL_FILES) $(RTL_INCLUDES) $(ASYNC_INPUTS))

$(SYNTH_DIR)/$(DESIGN_TOP).v: $(STAMP_DIR)/1_synth.sha
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	SYNTH_OUT_DIR=$(SYNTH_DIR) SYNTH_RTL="$(RTL_FILES)" SYNTH_INCLUDES="$(RTL_INCLUDES)" SYNTH_SDC=constraints/func.sdc SYNTH_ASYNC_INPUTS="$(ASYNC_INPUTS)" \
		$(RUN_SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@tail -4 $(SYNTH_DIR)/synth.log

synth: $(SYNTH_DIR)/$(DESIGN_TOP).v

# Floorplan, pins, power grid and scan flops
FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl

$(STAMP_DIR)/2_floorplan.sha: FORCE | $(SYNTH_DIR)/$(DESIGN_TOP).v
	$(call stamp,$(SYNTH_DIR)/$(DESIGN_TOP).v $(FLOORPLAN_SCRIPTS) $(COMMON_SCRIPTS) $(SDC_FILES) $(SETUP_OUTPUTS))

$(FLOORPLAN_DIR)/$(DESIGN_TOP).odb: $(STAMP_DIR)/2_floorplan.sha
	rm -rf $(FLOORPLAN_DIR) && mkdir -p $(FLOORPLAN_DIR)
	SYNTH_NETLIST=$(SYNTH_DIR)/$(DESIGN_TOP).v $(RUN_LAYOUT) flow/floorplan.tcl > $(FLOORPLAN_DIR)/floorplan.log 2>&1 \
		|| { tail -20 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }
	@grep '^flow:' $(FLOORPLAN_DIR)/floorplan.log

floorplan: $(FLOORPLAN_DIR)/$(DESIGN_TOP).odb

# Placement, scan chains and timing repair
PLACE_SCRIPTS = flow/place.tcl flow/scan_stitch.tcl flow/clock_gates.tcl

$(STAMP_DIR)/3_place.sha: FORCE | $(FLOORPLAN_DIR)/$(DESIGN_TOP).odb
	$(call stamp,$(FLOORPLAN_DIR)/$(DESIGN_TOP).odb $(PLACE_SCRIPTS) $(COMMON_SCRIPTS) $(SDC_FILES) $(SETUP_OUTPUTS))

$(PLACE_DIR)/$(DESIGN_TOP).odb: $(STAMP_DIR)/3_place.sha
	rm -rf $(PLACE_DIR) && mkdir -p $(PLACE_DIR)
	$(RUN_LAYOUT) flow/place.tcl > $(PLACE_DIR)/place.log 2>&1 || { tail -20 $(PLACE_DIR)/place.log; exit 1; }
	@grep '^flow:' $(PLACE_DIR)/place.log

place: $(PLACE_DIR)/$(DESIGN_TOP).odb

# Trial clock tree and its measurement at every corner
CTS_SCRIPTS = flow/cts.tcl flow/macro_clock.tcl flow/spares.tcl scripts/clock_tree.tcl

$(STAMP_DIR)/4_cts.sha: FORCE | $(PLACE_DIR)/$(DESIGN_TOP).odb
	$(call stamp,$(PLACE_DIR)/$(DESIGN_TOP).odb $(CTS_SCRIPTS) $(COMMON_SCRIPTS) $(SDC_FILES) $(SETUP_OUTPUTS))

$(CTS_DIR)/$(DESIGN_TOP).odb: $(STAMP_DIR)/4_cts.sha
	rm -rf $(CTS_DIR) && mkdir -p $(CTS_DIR)
	$(RUN_LAYOUT) flow/cts.tcl > $(CTS_DIR)/cts.log 2>&1 || { tail -20 $(CTS_DIR)/cts.log; exit 1; }
	@grep '^flow:' $(CTS_DIR)/cts.log
	FLOW_CORNERS="ss tt ff" CLOCK_STAGE=4_cts $(RUN_LAYOUT) scripts/clock_tree.tcl > $(CTS_DIR)/clock_tree.log 2>&1 \
		|| { tail -20 $(CTS_DIR)/clock_tree.log; exit 1; }
	@cat $(CTS_DIR)/clock_tree.rpt

cts: $(CTS_DIR)/$(DESIGN_TOP).odb

# Global routing with repair on the routes
$(STAMP_DIR)/5_route.sha: FORCE | $(CTS_DIR)/$(DESIGN_TOP).odb
	$(call stamp,$(CTS_DIR)/$(DESIGN_TOP).odb flow/route.tcl flow/spares.tcl flow/row_ends.tcl $(COMMON_SCRIPTS) $(SDC_FILES) $(SETUP_OUTPUTS))

$(ROUTE_DIR)/$(DESIGN_TOP).odb: $(STAMP_DIR)/5_route.sha
	rm -rf $(ROUTE_DIR) && mkdir -p $(ROUTE_DIR)
	$(RUN_LAYOUT) flow/route.tcl > $(ROUTE_DIR)/route.log 2>&1 || { tail -20 $(ROUTE_DIR)/route.log; exit 1; }
	@grep '^flow:' $(ROUTE_DIR)/route.log

route: $(ROUTE_DIR)/$(DESIGN_TOP).odb

# Extract a routed stage as sign-off does, then time it on that extraction
RUN_EXTRACT = openroad -exit -no_init -threads $(FLOW_THREADS)
ROUTED_SCRIPTS = flow/route_checks.tcl flow/extract.tcl flow/extracted_timing.tcl

define extract_and_time
	EXTRACT_DEF=$(FLOW_DIR)/$(1)/$(DESIGN_TOP).def EXTRACT_SPEF=$(FLOW_DIR)/$(1)/$(DESIGN_TOP).spef \
		$(RUN_EXTRACT) flow/extract.tcl > $(FLOW_DIR)/$(1)/extract.log 2>&1 || { tail -20 $(FLOW_DIR)/$(1)/extract.log; exit 1; }
	@grep '^flow:' $(FLOW_DIR)/$(1)/extract.log
	TIMING_STAGE=$(1) $(RUN_LAYOUT) flow/extracted_timing.tcl > $(FLOW_DIR)/$(1)/timing.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/$(1)/timing.log; exit 1; }
	@grep '^flow:' $(FLOW_DIR)/$(1)/timing.log
endef

# Fill and detailed routing, with the extracted timing of the result
DROUTE_SCRIPTS = flow/detail_route.tcl flow/spares.tcl $(ROUTED_SCRIPTS)

$(STAMP_DIR)/6_droute.sha: FORCE | $(ROUTE_DIR)/$(DESIGN_TOP).odb
	$(call stamp,$(ROUTE_DIR)/$(DESIGN_TOP).odb $(DROUTE_SCRIPTS) $(COMMON_SCRIPTS) $(SDC_FILES) $(SETUP_OUTPUTS))

$(DROUTE_DIR)/$(DESIGN_TOP).odb: $(STAMP_DIR)/6_droute.sha
	rm -rf $(DROUTE_DIR) && mkdir -p $(DROUTE_DIR)
	$(RUN_LAYOUT) flow/detail_route.tcl > $(DROUTE_DIR)/droute.log 2>&1 || { tail -20 $(DROUTE_DIR)/droute.log; exit 1; }
	@grep '^flow:' $(DROUTE_DIR)/droute.log
	$(call extract_and_time,6_droute)

droute: $(DROUTE_DIR)/$(DESIGN_TOP).odb

# Repair of the last violations on the routed layout
ECO_SCRIPTS = flow/eco.tcl flow/recover.tcl flow/row_ends.tcl flow/hold_touchup.tcl flow/spares.tcl $(ROUTED_SCRIPTS)

$(STAMP_DIR)/7_eco.sha: FORCE | $(DROUTE_DIR)/$(DESIGN_TOP).odb
	$(call stamp,$(DROUTE_DIR)/$(DESIGN_TOP).odb $(ECO_SCRIPTS) $(COMMON_SCRIPTS) $(SDC_FILES) $(SETUP_OUTPUTS))

$(ECO_DIR)/$(DESIGN_TOP).odb: $(STAMP_DIR)/7_eco.sha
	rm -rf $(ECO_DIR) && mkdir -p $(ECO_DIR)
	$(RUN_LAYOUT) flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 || { tail -20 $(ECO_DIR)/eco.log; exit 1; }
	@grep '^flow:' $(ECO_DIR)/eco.log
	$(call extract_and_time,7_eco)
	$(RUN_LAYOUT) flow/hold_touchup.tcl > $(ECO_DIR)/touchup.log 2>&1 || { tail -20 $(ECO_DIR)/touchup.log; exit 1; }
	@grep '^flow:' $(ECO_DIR)/touchup.log
	@grep -h '^flow: router violations' $(ECO_DIR)/eco.log $(ECO_DIR)/touchup.log | tail -1 > $(ECO_DIR)/route_check.log
	$(call extract_and_time,7_eco)

timing-eco: $(ECO_DIR)/$(DESIGN_TOP).odb

# GDS of the final layout, merged with the cells' own layouts
PYTHON ?= $(or $(PYTHON_EXE),python3)

$(ECO_DIR)/$(DESIGN_TOP).gds: $(ECO_DIR)/$(DESIGN_TOP).odb flow/gds.py
	$(PYTHON) flow/gds.py --def $(ECO_DIR)/$(DESIGN_TOP).def --setup $(SETUP_DIR)/setup.tcl --top $(DESIGN_TOP) --out $@

gds: $(ECO_DIR)/$(DESIGN_TOP).gds

# Per-layer RC fit from the extraction, and the estimate against the extraction
define wire_dump
	mkdir -p $(FLOW_DIR)/$(1)/rc
	FLOW_CORNERS=ss RC_STAGE=$(1) RC_OUT=$(FLOW_DIR)/$(1)/rc $(RUN_LAYOUT) scripts/rc_fit.tcl > $(FLOW_DIR)/$(1)/rc/wires.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/$(1)/rc/wires.log; exit 1; }
endef

define correlate
	$(call wire_dump,$(2))
	FLOW_CORNERS=ss CORRELATION_STAGE=$(1) CORRELATION_SPEF=$(FLOW_DIR)/$(2)/$(DESIGN_TOP).spef CORRELATION_OUT=$(FLOW_DIR)/$(2)/rc \
		$(RUN_LAYOUT) scripts/correlation.tcl > $(FLOW_DIR)/$(2)/rc/correlation.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/$(2)/rc/correlation.log; exit 1; }
	python3 scripts/correlation_terms.py --nets $(FLOW_DIR)/$(2)/rc/nets.txt --routes $(FLOW_DIR)/$(2)/rc/routes.txt \
		--estimate $(FLOW_DIR)/$(2)/rc/estimate.spef --extraction $(FLOW_DIR)/$(2)/$(DESIGN_TOP).spef \
		--rc $(SETUP_DIR)/rc.tcl --out $(FLOW_DIR)/$(2)/rc/terms.rpt > /dev/null
	python3 scripts/correlation.py --nets $(FLOW_DIR)/$(2)/rc/nets.txt --spef $(FLOW_DIR)/$(2)/$(DESIGN_TOP).spef \
		--dump $(FLOW_DIR)/$(2)/rc --out $(FLOW_DIR)/$(2) --stage $(3)
endef

# Signal nets are fitted on their drawn wire. The clock tables are fitted on the lengths that the
# estimate prices, each group measured as its estimate measures it: the leaves and gated nets on M4
# to M7, where global routing holds them, and the trunk on M6 and M7, from its nets of 20 um and more.
# The clock network has about 1,200 nets and the trunk about 50, so fewer of them run mostly on one layer.
rc-fit: droute
	$(call wire_dump,6_droute)
	mkdir -p $(ROUTE_DIR)/rc $(ROUTE_DIR)/rc_trunk
	FLOW_CORNERS=ss RC_STAGE=5_route RC_OUT=$(ROUTE_DIR)/rc RC_ESTIMATE=1 $(RUN_LAYOUT) scripts/rc_fit.tcl \
		> $(ROUTE_DIR)/rc/estimate.log 2>&1 || { tail -20 $(ROUTE_DIR)/rc/estimate.log; exit 1; }
	FLOW_CORNERS=ss RC_STAGE=5_route RC_OUT=$(ROUTE_DIR)/rc_trunk RC_ESTIMATE=1 RC_ESTIMATE_HOOK=trunk_estimate \
		$(RUN_LAYOUT) scripts/rc_fit.tcl > $(ROUTE_DIR)/rc_trunk/estimate.log 2>&1 \
		|| { tail -20 $(ROUTE_DIR)/rc_trunk/estimate.log; exit 1; }
	python3 scripts/rc_fit.py --nets $(DROUTE_DIR)/rc/nets.txt --spef $(DROUTE_DIR)/$(DESIGN_TOP).spef \
		--rc $(SETUP_DIR)/rc_kit.tcl --pin-term --out $(DROUTE_DIR)/rc_fit.tcl --report $(DROUTE_DIR)/rc_fit.rpt
	python3 scripts/rc_fit.py --nets $(DROUTE_DIR)/rc/nets.txt --spef $(DROUTE_DIR)/$(DESIGN_TOP).spef \
		--estimate $(ROUTE_DIR)/rc/estimate.txt --rc $(SETUP_DIR)/rc_kit.tcl --rules $(DROUTE_DIR)/rc/rules.txt \
		--net-class clock --layers M4-M7 --fixed $(RC_TABLE) --min-nets 20 \
		--out $(DROUTE_DIR)/rc_fit_clock.tcl --report $(DROUTE_DIR)/rc_fit_clock.rpt
	python3 scripts/rc_fit.py --nets $(DROUTE_DIR)/rc/nets.txt --spef $(DROUTE_DIR)/$(DESIGN_TOP).spef \
		--estimate $(ROUTE_DIR)/rc_trunk/estimate.txt --rc $(SETUP_DIR)/rc_kit.tcl --rules $(DROUTE_DIR)/rc/rules.txt \
		--net-class trunk --layers M6-M7 --fixed $(DROUTE_DIR)/rc_fit_clock.tcl --min-nets 3 --min-length 20 --share 0.5 \
		--out $(DROUTE_DIR)/rc_fit_trunk.tcl --report $(DROUTE_DIR)/rc_fit_trunk.rpt

correlation-droute: droute
	$(call correlate,5_route,6_droute,route)

# Stage split of the worst extracted paths, timed through the same pins on the estimate, at the
# route stage (its estimate against the detailed routes) and at the ECO stage
define path_split
	$(call wire_dump,$(2))
	FLOW_CORNERS=ss CORRELATION_STAGE=$(1) CORRELATION_SPEF=$(FLOW_DIR)/$(2)/$(DESIGN_TOP).spef CORRELATION_OUT=$(FLOW_DIR)/$(2)/rc \
		$(RUN_LAYOUT) scripts/correlation_paths.tcl > $(FLOW_DIR)/$(2)/rc/correlation_paths.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/$(2)/rc/correlation_paths.log; exit 1; }
	python3 scripts/correlation_paths.py --dump $(FLOW_DIR)/$(2)/rc --nets $(FLOW_DIR)/$(2)/rc/nets.txt --out $(FLOW_DIR)/$(2)
endef

correlation-paths: timing-eco
	$(call path_split,5_route,6_droute)
	$(call path_split,7_eco,7_eco)

correlation-eco: timing-eco
	$(call correlate,7_eco,7_eco,eco)

# The power recovery's setup floor: the worst endpoints' spread and the estimate's error by slack
# band at the route stage, the final shift of the endpoints that the recovery brought near its
# floor, and the spread at the ECO stage. Reads the tables of both correlation targets.
recovery-floor: timing-eco
	python3 scripts/recovery_floor.py --route $(DROUTE_DIR)/rc/endpoints.txt --eco $(ECO_DIR)/rc/endpoints.txt \
		--recovered $(ECO_DIR)/recover_endpoints.txt --out $(ECO_DIR)/recovery_floor.rpt

# Power of the final layout at TT with both clocks running and no traffic, from a simulation of
# POWER_NETLIST. It reads the ECO stage as it stands and builds none of it, so that it also runs on a
# copied stage; a missing input fails it.
POWER_NETLIST ?= $(ECO_DIR)/$(DESIGN_TOP).v
POWER_DIR = $(FLOW_DIR)/power
RUN_POWER = openroad -exit -no_init -threads 1

power-idle:
	@for file in $(POWER_NETLIST) $(ECO_DIR)/$(DESIGN_TOP).def $(ECO_DIR)/$(DESIGN_TOP).spef $(SETUP_DIR)/setup.tcl; do \
		test -f $$file || { echo "power-idle: FAIL: no file $$file"; exit 1; }; done
	python3 scripts/power_activity.py --activity idle --netlist $(POWER_NETLIST) --out $(POWER_DIR) \
		--liberty $(KIT)/lib/NLDM --verilator "$(RUN_VERILATE)" --threads 4
	POWER_DEF=$(ECO_DIR)/$(DESIGN_TOP).def POWER_SPEF=$(ECO_DIR)/$(DESIGN_TOP).spef POWER_SDC=constraints/func.sdc \
		POWER_DUMP=$(POWER_DIR)/idle/idle.vcd POWER_SCOPE=$$(sed -n 's/^scope //p' $(POWER_DIR)/idle/window.txt) \
		$(RUN_POWER) scripts/power.tcl > $(POWER_DIR)/idle/power.log 2>&1 || { tail -20 $(POWER_DIR)/idle/power.log; exit 1; }
	python3 scripts/power_report.py --log $(POWER_DIR)/idle/power.log --window $(POWER_DIR)/idle/window.txt \
		--limits signoff/sru.limits.toml --out $(ECO_DIR)/power_idle.rpt

# Driver slew, delay per fF and load delay of the data nets on the estimate and on the extraction,
# with the misses that the estimate's scatter predicts as laid out and under the load delay bound.
# sensitivity-route judges the route stage before detailed routing, drawing on the scatter of an
# earlier layout's table in SCATTER_TABLE.
LOAD_DELAY_BOUND = $(shell sed -n 's/^set load_delay_bound //p' flow/load_delay.tcl)
SCATTER_TABLE ?=

define sensitivity
	mkdir -p $(FLOW_DIR)/$(2)/rc
	FLOW_CORNERS=ss CORRELATION_STAGE=$(1) CORRELATION_SPEF=$(3) CORRELATION_OUT=$(FLOW_DIR)/$(2)/rc \
		$(RUN_LAYOUT) scripts/sensitivity.tcl > $(FLOW_DIR)/$(2)/rc/sensitivity.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/$(2)/rc/sensitivity.log; exit 1; }
	python3 scripts/sensitivity.py --table $(FLOW_DIR)/$(2)/rc/sensitivity.txt \
		--estimate-paths $(FLOW_DIR)/$(2)/rc/sensitivity_estimate_paths.txt \
		$(if $(3),--paths $(FLOW_DIR)/$(2)/rc/sensitivity_paths.txt,--scatter $(SCATTER_TABLE)) \
		--bound-ps $(LOAD_DELAY_BOUND) --out $(FLOW_DIR)/$(2)/sensitivity.rpt
endef

sensitivity: timing-eco
	$(call sensitivity,5_route,6_droute,$(DROUTE_DIR)/$(DESIGN_TOP).spef)
	$(call sensitivity,7_eco,7_eco,$(ECO_DIR)/$(DESIGN_TOP).spef)

sensitivity-route: route
	@test -n "$(SCATTER_TABLE)" || { echo "flow: give SCATTER_TABLE, the sensitivity.txt of a layout with its extraction"; exit 1; }
	$(call sensitivity,5_route,5_route,)

# The router's own extraction of the final layout against the flow's, net by net
ROUTER_EXTRACT_ARGS ?=

extraction-compare: timing-eco
	$(call wire_dump,7_eco)
	FLOW_CORNERS=ss EXTRACT_STAGE=7_eco EXTRACT_SPEF=$(ECO_DIR)/rc/router.spef EXTRACT_ARGS="$(ROUTER_EXTRACT_ARGS)" \
		$(RUN_LAYOUT) scripts/router_extraction.tcl > $(ECO_DIR)/rc/router_extraction.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/rc/router_extraction.log; exit 1; }
	python3 scripts/extraction_compare.py --nets $(ECO_DIR)/rc/nets.txt --reference $(ECO_DIR)/$(DESIGN_TOP).spef \
		--candidate $(ECO_DIR)/rc/router.spef --out $(ECO_DIR)/extraction_compare.rpt

# Registers by clock source with their clock-pin and feedback-cell power at TT, and the groups
# of enable registers that pay for a clock gate. Reads a whole sign-off run's layout, its TT
# extraction and its workload activity.
SIGNOFF_OUT ?= build/signoff/sru
GATING_DIR = $(FLOW_DIR)/gating
GATING_INPUTS = $(SIGNOFF_OUT)/layout/final.def $(SIGNOFF_OUT)/parasitics/TT.spef $(SIGNOFF_OUT)/activity/activity.tcl

clock-gating: $(SETUP_DIR)/setup.tcl
	@for file in $(GATING_INPUTS); do test -f $$file || { echo "clock gating: FAIL: no $$file"; exit 1; }; done
	mkdir -p $(GATING_DIR)
	FLOW_SETUP_DIR=$(SETUP_DIR) GATING_DEF=$(word 1,$(GATING_INPUTS)) GATING_SPEF=$(word 2,$(GATING_INPUTS)) \
		GATING_ACTIVITY=$(word 3,$(GATING_INPUTS)) GATING_TABLE=$(GATING_DIR)/registers.tsv GATING_GATES=$(GATING_DIR)/gates.tsv \
		openroad -exit -no_init -threads 4 scripts/clock_gating.tcl > $(GATING_DIR)/clock_gating.log 2>&1 \
		|| { tail -20 $(GATING_DIR)/clock_gating.log; exit 1; }
	python3 scripts/clock_gating.py --registers $(GATING_DIR)/registers.tsv --gates $(GATING_DIR)/gates.tsv \
		--report $(GATING_DIR)/clock_gating.rpt

# Whole sign-off of the final layout, then the project's own checks of it.
# Every check runs even after one fails, so that a run lists all misses.
SIGNOFF_JOBS ?= 4
SIGNOFF_ARGS ?=
CORE_PERIOD_PS = 900.9

signoff: gds
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_DIR) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory layout-checks || status=1; \
	$(MAKE) --no-print-directory spare-cells || status=1; \
	$(MAKE) --no-print-directory correlation-droute || status=1; \
	$(MAKE) --no-print-directory correlation-eco || status=1; \
	$(MAKE) --no-print-directory recovery-floor || status=1; \
	$(MAKE) --no-print-directory correlation-paths || status=1; \
	$(MAKE) --no-print-directory sensitivity || status=1; \
	$(MAKE) --no-print-directory power-idle || status=1; \
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(ECO_DIR)/$(DESIGN_TOP).v || status=1; \
	$(MAKE) --no-print-directory reset-x NETLIST=$(ECO_DIR)/$(DESIGN_TOP).v || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	exit $$status

# The metal-only ECO revision on the final layout, its whole sign-off, then the project's own checks of it
ECO_SIGNOFF_CONFIG = signoff/sru_eco.toml

eco-signoff: gds
	@status=0; \
	$(MAKE) --no-print-directory eco eco-gds || exit 1; \
	signoff run $(ECO_SIGNOFF_CONFIG) -D flow=$(FLOW_DIR) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco-masks || status=1; \
	$(MAKE) --no-print-directory eco-timing || status=1; \
	$(MAKE) --no-print-directory eco-views eco-views-check || status=1; \
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(REVISION_DIR)/$(DESIGN_TOP).v SCAN_FLUSH_DIR=$(REVISION_DIR)/scan-flush || status=1; \
	$(MAKE) --no-print-directory reset-x NETLIST=$(REVISION_DIR)/$(DESIGN_TOP).v || status=1; \
	exit $$status

# The project's own checks of the placed, clock-tree and final layouts
layout-checks: timing-eco
	@status=0; \
	python3 scripts/check_floorplan.py --flow-dir $(FLOW_DIR) --stage 3_place --limits signoff/sru.limits.toml || status=1; \
	python3 scripts/check_slvt.py $(ECO_DIR)/$(DESIGN_TOP).def || status=1; \
	python3 scripts/check_margin.py --stage place --period $(CORE_PERIOD_PS) $(PLACE_DIR)/slack.rpt || status=1; \
	python3 scripts/check_margin.py --stage cts --period $(CORE_PERIOD_PS) $(CTS_DIR)/slack.rpt || status=1; \
	python3 scripts/check_margin.py --stage route --period $(CORE_PERIOD_PS) $(ECO_DIR)/slack.rpt || status=1; \
	python3 scripts/check_route.py $(ECO_DIR)/route_check.log $(ECO_DIR)/slack.rpt || status=1; \
	python3 scripts/fanout_table.py --flow-dir $(FLOW_DIR) --out $(ECO_DIR)/fanout_table.rpt || status=1; \
	python3 scripts/clock_tree.py $(CTS_DIR)/clock_tree.rpt || status=1; \
	FLOW_CORNERS="ss tt ff" CLOCK_STAGE=7_eco $(RUN_LAYOUT) scripts/clock_tree.tcl > $(ECO_DIR)/clock_tree.log 2>&1 \
		&& python3 scripts/clock_tree.py --extracted $(ECO_DIR)/clock_tree.rpt || status=1; \
	exit $$status

# Spare cells of a layout by type and region, and the distance from each unit's registers to the
# nearest free spare of each type. It reads the final layout, or the one that SPARE_DEF names.
SPARE_DEF ?= $(ECO_DIR)/$(DESIGN_TOP).def
SPARE_TABLE = $(dir $(SPARE_DEF))spare_cells.txt

spare-cells: $(SETUP_DIR)/setup.tcl
	@test -f $(SPARE_DEF) || { echo "spare cells: FAIL: no layout $(SPARE_DEF)"; exit 1; }
	SPARE_DEF=$(SPARE_DEF) SPARE_TABLE=$(SPARE_TABLE) $(RUN_LAYOUT) scripts/spare_cells.tcl > $(dir $(SPARE_DEF))spare_cells.log 2>&1 \
		|| { tail -20 $(dir $(SPARE_DEF))spare_cells.log; exit 1; }
	python3 scripts/spare_cells.py --table $(SPARE_TABLE) --out $(dir $(SPARE_DEF))spare_cells.rpt

# Flow at full size through the ECO with its own checks, as continuous integration runs it
ci-flow: timing-eco
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/$(DESIGN_TOP).def --out $(EARLY_DIR) -j $(FLOW_THREADS)
	$(MAKE) --no-print-directory layout-checks

flow-clean:
	rm -rf $(FLOW_DIR)

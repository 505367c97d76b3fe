# Equivalence and four-state reset checks

.PHONY: equivalence equivalence-frozen reset-x

VERIFY_DIR ?= build/verify
VERIFY_THREADS ?= 4
VERIFY_SETUP = $(VERIFY_DIR)/setup/setup.tcl
NETLIST ?=

$(VERIFY_SETUP): flow/setup.py
	rm -rf $(VERIFY_DIR)/setup && mkdir -p $(VERIFY_DIR)
	python3 flow/setup.py --kit $(KIT) --out $(VERIFY_DIR)/setup > $(VERIFY_DIR)/setup.log 2>&1 \
		|| { tail -20 $(VERIFY_DIR)/setup.log; exit 1; }

# Equivalence of a layout netlist to the RTL
# The chains are stitched in layout while the RTL ties scan_out low, so
# scan_out is taken off both sides and scan_en and test_mode are held at 0.
# The netlist copy loses its fill, decap and tap cells.
EQ_NETLIST = $(or $(NETLIST),$(PLACE_DIR)/$(DESIGN_TOP).v)
EQ_STAGE = $(notdir $(patsubst %/,%,$(dir $(EQ_NETLIST))))
EQ_WORK = $(VERIFY_DIR)/equivalence/$(EQ_STAGE)$(if $(BREAK),-break)

# Give the stages of the netlist's own synthesis as hints. Without them the
# proof of the placed netlist gave no answer within its 900 s budget.
EQ_HINTS ?= $(wildcard $(dir $(EQ_NETLIST))../1_synth/stages)
EQ_CLOCKS = clk hclk
EQ_HELD = scan_en=0 test_mode=0
EQ_REMOVED = scan_out
EQ_BUDGET_S ?= 900

equivalence: $(VERIFY_SETUP)
	@test -f $(EQ_NETLIST) || { echo "equivalence: FAIL: no netlist $(EQ_NETLIST)"; exit 1; }
	@test -n "$(EQ_HINTS)" || { echo "equivalence: FAIL: no synthesis stages beside $(EQ_NETLIST); give their folder as EQ_HINTS"; exit 1; }
	rm -rf $(EQ_WORK) && mkdir -p $(EQ_WORK)/inputs
	python3 scripts/equivalence_netlist.py --netlist $(EQ_NETLIST) --out $(EQ_WORK)/inputs/netlist.v \
		$(foreach port,$(EQ_REMOVED),--drop-output $(port)) $(if $(BREAK),--break)
	$(RUN_EQUIVALENCE) --top $(DESIGN_TOP) --work $(EQ_WORK) --netlist $(EQ_WORK)/inputs/netlist.v \
		--setup $(VERIFY_SETUP) --rtl $(RTL_FILES) $(if $(RTL_INCLUDES),--include $(RTL_INCLUDES)) \
		--clock $(EQ_CLOCKS) --hold $(EQ_HELD) --remove-output $(EQ_REMOVED) \
		--hints $(EQ_HINTS) --threads $(VERIFY_THREADS) --budget $(EQ_BUDGET_S)

# Equivalence of a synthesized netlist to the frozen RTL
# The frozen RTL is read from git, so the checkout needs its history back to
# the freeze. With scan_en at 0 a clock gate added after the freeze has to act
# as the enable of the frozen register that it replaced.
# The six arrays that the gates write under different clocks are declared
# packed since, so that the RTL's reader maps them to flip-flops. The frozen
# copy is read with the same declarations, so that their bits are named alike
# on both sides. The packing changes no behaviour, and make gating-lockstep
# compares the frozen RTL as it stands.
FROZEN_COMMIT = e2041af

# Repairs made to the RTL after the freeze, as patches on the frozen RTL,
# applied in name order to every copy of it that a check reads
FROZEN_PATCHES = $(sort $(wildcard freeze/*.patch))
FROZEN_WORK = $(VERIFY_DIR)/frozen
FROZEN_REFERENCE = $(FROZEN_WORK)/reference
FROZEN_BUDGET_S ?= 300

# Synthesize FROZEN_CANDIDATE, a folder with a design.json and the RTL it
# lists, in place of the flow's synthesis
FROZEN_CANDIDATE ?=
FROZEN_SYNTH = $(if $(FROZEN_CANDIDATE),$(VERIFY_DIR)/frozen-synth,$(SYNTH_DIR))
DESIGN_LIST = python3 -c 'import json, sys; folder, key = sys.argv[1:]; print(" ".join(folder + "/" + name for name in json.load(open(folder + "/design.json"))[key] or []))'

$(VERIFY_DIR)/frozen-synth/$(DESIGN_TOP).v: FORCE | $(SETUP_DIR)/setup.tcl
	@test -f $(FROZEN_CANDIDATE)/design.json || { echo "equivalence-frozen: FAIL: no design.json in $(FROZEN_CANDIDATE)"; exit 1; }
	@echo "equivalence-frozen: synthesizing the RTL of $(FROZEN_CANDIDATE)"
	rm -rf $(dir $@) && mkdir -p $(dir $@)
	SYNTH_OUT_DIR=$(dir $@) SYNTH_RTL="$$($(DESIGN_LIST) $(FROZEN_CANDIDATE) files)" SYNTH_INCLUDES="$$($(DESIGN_LIST) $(FROZEN_CANDIDATE) inc)" \
		SYNTH_SDC=constraints/func.sdc SYNTH_ASYNC_INPUTS="$(ASYNC_INPUTS)" \
		$(RUN_SYNTH) > $(dir $@)synth.log 2>&1 || { tail -20 $(dir $@)synth.log; exit 1; }

equivalence-frozen: $(VERIFY_SETUP) $(FROZEN_SYNTH)/$(DESIGN_TOP).v
	@echo "equivalence-frozen: reading the RTL of $(FROZEN_COMMIT) from git"
	@rm -rf $(FROZEN_WORK) && mkdir -p $(FROZEN_REFERENCE)
	@git show $(FROZEN_COMMIT):design.json > $(FROZEN_REFERENCE)/design.json 2> $(FROZEN_WORK)/git.log || { \
		sed 's/^/equivalence-frozen: git: /' $(FROZEN_WORK)/git.log; \
		echo "equivalence-frozen: FAIL: git cannot show the frozen commit $(FROZEN_COMMIT); the check needs a git checkout with its history back to that commit (git fetch --unshallow)"; \
		exit 1; }
	git archive $(FROZEN_COMMIT) $$(cd $(FROZEN_REFERENCE) && $(DESIGN_LIST) . files) $$(cd $(FROZEN_REFERENCE) && $(DESIGN_LIST) . inc) \
		| tar -x -C $(FROZEN_REFERENCE)
	@for repair in $(FROZEN_PATCHES); do \
		echo "equivalence-frozen: applying $$repair"; \
		patch --quiet --forward --no-backup-if-mismatch -p1 -d $(FROZEN_REFERENCE) < $$repair \
			|| { echo "equivalence-frozen: FAIL: $$repair does not apply to the frozen RTL"; exit 1; }; \
	done
	python3 scripts/frozen_declarations.py $(FROZEN_REFERENCE)
	mkdir -p $(FROZEN_WORK)/proof/inputs
	python3 scripts/equivalence_netlist.py --netlist $(FROZEN_SYNTH)/$(DESIGN_TOP).v --out $(FROZEN_WORK)/proof/inputs/netlist.v $(if $(BREAK),--break)
	$(RUN_EQUIVALENCE) --top $(DESIGN_TOP) --work $(FROZEN_WORK)/proof --netlist $(FROZEN_WORK)/proof/inputs/netlist.v \
		--setup $(VERIFY_SETUP) --rtl $$($(DESIGN_LIST) $(FROZEN_REFERENCE) files) --include $$($(DESIGN_LIST) $(FROZEN_REFERENCE) inc) \
		--clock $(EQ_CLOCKS) --hold $(EQ_HELD) --hints $(FROZEN_SYNTH)/stages --threads $(VERIFY_THREADS) --budget $(FROZEN_BUDGET_S)

# Four-state reset simulation of the RTL, or of NETLIST with the kit's cell models
RESET_X_WORK = $(VERIFY_DIR)/reset-x/$(if $(NETLIST),$(notdir $(patsubst %/,%,$(dir $(NETLIST)))),rtl)
RESET_X_SOURCES ?= $(RTL_FILES)
RESET_X_SEED ?= 1
RESET_X_TIMEOUT_S ?= 900
CELL_MODELS = $(wildcard $(KIT)/verilog/stdcell/asap7sc7p5t_*.v) $(KIT)/verilog/stdcell/empty.v
MACRO_MODELS = sim/fakeregfile_128x64.sv sim/fakeregfile_64x64.sv

reset-x:
	@test -z "$(NETLIST)" || test -f $(NETLIST) || { echo "reset-x: FAIL: no netlist $(NETLIST)"; exit 1; }
	@for model in $(CELL_MODELS) $(MACRO_MODELS) $(if $(NETLIST),$(NETLIST),$(RESET_X_SOURCES)); do \
		test -f $$model || { echo "reset-x: FAIL: no source $$model"; exit 1; }; done
	rm -rf $(RESET_X_WORK) && mkdir -p $(RESET_X_WORK)
	@echo "reset-x: giving the low and super-low threshold cells the regular cells' models"
	@for model in $(CELL_MODELS); do \
		for flavour in L SL; do \
			sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$flavour'/g' $$model > $(RESET_X_WORK)/$${flavour}_$$(basename $$model); \
		done; \
	done
	@printf '%s\n' $(abspath $(CELL_MODELS)) $(RESET_X_WORK)/L_*.v $(RESET_X_WORK)/SL_*.v $(abspath $(MACRO_MODELS)) \
		$(abspath $(if $(NETLIST),$(NETLIST),$(RESET_X_SOURCES))) $(abspath tb/reset_x_tb.sv) > $(RESET_X_WORK)/files.f

	@echo "reset-x: simulating $(if $(NETLIST),$(NETLIST),the RTL) with seed $(RESET_X_SEED)"
	@started=$$(date +%s); \
	timeout $(RESET_X_TIMEOUT_S) $(call RUN_FOUR_STATE,$(RESET_X_WORK)/files.f,reset_x_tb,$(RESET_X_SEED)) \
		> $(RESET_X_WORK)/simulate.log 2>&1; status=$$?; \
	grep '^reset-x:' $(RESET_X_WORK)/simulate.log; \
	test $$status -eq 0 || tail -5 $(RESET_X_WORK)/simulate.log; \
	echo "reset-x: simulation exit $$status after $$(( $$(date +%s) - started )) s, log $(RESET_X_WORK)/simulate.log"; \
	test $$status -eq 0 && grep -q '^reset-x: PASS' $(RESET_X_WORK)/simulate.log

# Resets of either domain across the status and command handshakes, four-state
# Each hclk period is run with its own seed: the nominal 2.0 ns, just over the
# lower limit of 1.4 clk periods, and a slow fabric clock.
HANDSHAKE_WORK = $(VERIFY_DIR)/handshake-reset
HANDSHAKE_HCLK_PS ?= 2000 1270 10000
HANDSHAKE_RESETS ?= 400
HANDSHAKE_SEED ?= 1
HANDSHAKE_TIMEOUT_S ?= 600
HANDSHAKE_SOURCES = rtl/sru_clock_gate.sv rtl/sru_sync.sv rtl/sru_reset_sync.sv rtl/sru_resets.sv rtl/sru_cdc.sv

.PHONY: handshake-reset

handshake-reset:
	rm -rf $(HANDSHAKE_WORK) && mkdir -p $(HANDSHAKE_WORK)
	@printf '%s\n' $(abspath $(CELL_MODELS) $(HANDSHAKE_SOURCES) tb/handshake_reset_tb.sv) > $(HANDSHAKE_WORK)/files.f
	@failed=0; \
	for period in $(HANDSHAKE_HCLK_PS); do \
		log=$(HANDSHAKE_WORK)/hclk_$$period.log; \
		echo "handshake-reset: simulating hclk at $$period ps with seed $(HANDSHAKE_SEED)"; \
		started=$$(date +%s); \
		timeout $(HANDSHAKE_TIMEOUT_S) $(call RUN_FOUR_STATE,$(HANDSHAKE_WORK)/files.f -GHCLK_PERIOD_PS=$$period -GRESETS=$(HANDSHAKE_RESETS),handshake_reset_tb,$(HANDSHAKE_SEED)) \
			> $$log 2>&1; status=$$?; \
		grep '^handshake-reset:' $$log; \
		test $$status -eq 0 || tail -5 $$log; \
		echo "handshake-reset: simulation exit $$status after $$(( $$(date +%s) - started )) s, log $$log"; \
		test $$status -eq 0 && grep -q '^handshake-reset: PASS' $$log || failed=1; \
	done; \
	test $$failed -eq 0

# Lockstep simulation of the RTL against the frozen RTL, four-state
# The frozen copy's modules take a frozen_ prefix so that both designs share
# one simulation. LOCKSTEP_RTL can name another copy of the RTL to compare.
LOCKSTEP_FROZEN ?= e2041af
LOCKSTEP_RTL ?= $(RTL_FILES)
LOCKSTEP_WORK = $(VERIFY_DIR)/gating-lockstep
LOCKSTEP_SEED ?= 1
LOCKSTEP_CYCLES ?= 100000
LOCKSTEP_TIMEOUT_S ?= 1800

.PHONY: gating-lockstep

gating-lockstep:
	rm -rf $(LOCKSTEP_WORK) && mkdir -p $(LOCKSTEP_WORK)/frozen
	@echo "gating-lockstep: taking the frozen RTL from $(LOCKSTEP_FROZEN)"
	@for file in $(RTL_FILES); do \
		mkdir -p $(LOCKSTEP_WORK)/frozen/$$(dirname $$file); \
		git show $(LOCKSTEP_FROZEN):$$file > $(LOCKSTEP_WORK)/frozen/$$file \
			|| { echo "gating-lockstep: FAIL: no $$file in $(LOCKSTEP_FROZEN)"; exit 1; }; \
	done
	@for repair in $(FROZEN_PATCHES); do \
		echo "gating-lockstep: applying $$repair"; \
		patch --quiet --forward --no-backup-if-mismatch -p1 -d $(LOCKSTEP_WORK)/frozen < $$repair \
			|| { echo "gating-lockstep: FAIL: $$repair does not apply to the frozen RTL"; exit 1; }; \
	done
	@for file in $(RTL_FILES); do \
		sed -i -E 's/\bsru(_[a-z0-9_]+)?\b/frozen_&/g' $(LOCKSTEP_WORK)/frozen/$$file; \
	done
	@printf '%s\n' $(abspath $(CELL_MODELS) $(MACRO_MODELS) $(LOCKSTEP_RTL)) \
		$(foreach file,$(RTL_FILES),$(abspath $(LOCKSTEP_WORK)/frozen/$(file))) \
		$(abspath sim/gating_lockstep_tb.sv) > $(LOCKSTEP_WORK)/files.f
	@echo "gating-lockstep: simulating with seed $(LOCKSTEP_SEED)"
	@started=$$(date +%s); \
	timeout $(LOCKSTEP_TIMEOUT_S) $(call RUN_FOUR_STATE,$(LOCKSTEP_WORK)/files.f -GCYCLES=$(LOCKSTEP_CYCLES),gating_lockstep_tb,$(LOCKSTEP_SEED)) \
		> $(LOCKSTEP_WORK)/simulate.log 2>&1; status=$$?; \
	grep '^gating-lockstep:' $(LOCKSTEP_WORK)/simulate.log; \
	test $$status -eq 0 || tail -5 $(LOCKSTEP_WORK)/simulate.log; \
	echo "gating-lockstep: simulation exit $$status after $$(( $$(date +%s) - started )) s, log $(LOCKSTEP_WORK)/simulate.log"; \
	test $$status -eq 0 && grep -q '^gating-lockstep: PASS' $(LOCKSTEP_WORK)/simulate.log

# Tool commands
#
# Every command that names a tool of the flow is set here, so that the rest of the
# project can move to other tools by changing this file and the scripts beside it.

# Synthesis runs a script, with its settings passed in the environment
RUN_SYNTH = gatesyn tools/synth.tcl

# Floorplan, placement and clock tree run OpenROAD scripts in the router
RUN_LAYOUT = laypnr -exit

# Hooks that hold the router's own commands, sourced by the stage scripts
FLOW_HOOKS = tools/hooks

# Versions go into every stage's input stamp, so a new tool reruns the flow
TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | tail -1; laypnr -version 2>&1 | tail -1)

# Equivalence of a netlist to the RTL: the reference, the job and the proof
RUN_EQUIVALENCE = python3 tools/equivalence.py

# Four-state simulation from X without cell delays or timing checks: file list, top, seed
RUN_FOUR_STATE = poppy sim -nospecify --timescale 1ns/1ps -f $(1) --top $(2) --seed $(3)

# Two-state netlist simulation from Verilator's options, for the activity of the power reports
RUN_VERILATE = poppy verilate

# Mapping of the ECO logic onto the spare cells' masters, those in ECO_MAP_CELLS
RUN_ECO_MAP = gatesyn tools/eco_map.tcl

# Tool commands of the flow

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# The power grid runs in OpenROAD, which reads and writes DEF: laypnr's
# pdngen left the pads of the north and south sides unconnected.
GRID_TOOL := openroad

# Synthesis: $(1) output folder, $(2) log
synth_run = $(SYNTH_TOOL) tools/synth.tcl $(1) > $(2) 2>&1

# A layout stage: $(1) script, $(2) log
pnr_run = $(PNR_TOOL) -exit -no_init -log $(2) $(1) > /dev/null 2>&1 || { tail -20 $(2); exit 1; }
grid_run = $(GRID_TOOL) -exit -no_init -log $(2) $(1) > /dev/null 2>&1 || { tail -20 $(2); exit 1; }

# Pictures come from OpenROAD's viewer, since laypnr draws none
picture_run = QT_QPA_PLATFORM=offscreen $(GRID_TOOL) -exit -no_init -log $(2) $(1) > /dev/null 2>&1

# Equivalence of a layout database with the RTL: $(1) database
equiv_run = python3 tools/equiv.py $(1) --threads 8

# Netlist and layout checks: a batch layout session, the simulator with
# Verilator's options, and the four-state simulator
CHECK_LAYOUT := $(PNR_TOOL) -exit -no_init
CHECK_VERILATE := $(SIM_TOOL) verilate
CHECK_FOUR_STATE := $(SIM_TOOL) sim

# Versions of the tools, one role a line, for the hand-off manifest
TOOL_VERSIONS := sh tools/versions.sh

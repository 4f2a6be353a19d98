SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIMULATOR := poppy
EQUIVALENCE_TOOL := eqcheck

TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# synthesis: one run a level, from its own script
SYNTHESIZE = $(SYNTHESIS_TOOL) $(TOOLS_DIR)synth.tcl

# layout: OpenROAD scripts, with the hooks of tools/hooks
LAYOUT = $(LAYOUT_TOOL) -exit
export FLOW_HOOKS := $(abspath $(TOOLS_DIR)hooks)

# equivalence of a netlist with the RTL
EQUIVALENCE = $(TOOLS_DIR)equivalence.sh

# messages that name a constraint matching nothing
LOG_CHECK = $(TOOLS_DIR)check_log.sh

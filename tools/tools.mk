# Tool commands
#
# Every command line that names a tool of the implementation flow stands here, so
# that a change of tools touches this file alone.

SYNTH_TOOL   ?= gatesyn
PNR_TOOL     ?= laypnr
SIM_TOOL     ?= poppy
EQUIV_TOOL   ?= eqcheck

# synthesis: $(call synth_run,OUT_DIR,VT_LIST,FILES)
synth_run = $(SYNTH_TOOL) tools/synth.tcl $(1) "$(2)" $(3)

# place and route engine for the flow scripts
PNR_EXE := $(shell command -v $(PNR_TOOL))

# four-state simulation: $(call sim_run,FILE_LIST,TOP,PLUSARGS)
sim_run = $(SIM_TOOL) sim -f $(1) --top $(2) $(3)

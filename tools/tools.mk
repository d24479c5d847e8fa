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

# a macro definition on the simulator's command line: $(call sim_define,NAME,VALUE)
sim_define = -D$(1)=$(2)

# two-state build of a testbench from Verilator's options, for the scan shift and
# power ratio checks: the simulator's Verilator-compatible front end
verilate_cmd = $(SIM_TOOL) verilate

# four-state simulation of a netlist with the kit's cell models, timing off
sim_gate_run = $(SIM_TOOL) sim -nospecify --threads 3 --build-threads 3 -f $(1) --top $(2) $(3)

# equivalence of a netlist with the RTL: $(call equiv_run,KIND,SYNTH_DIR,INPUT,WORK_DIR)
# KIND synth takes the synthesized netlist, KIND layout a placed, routed or final DEF
# with its scan chains, checked with scan and test mode held off.
EQUIV_THREADS ?= 4
EQUIV_WALL_S  ?= 300
equiv_args_synth  = --netlist $(3) --vt "$(VT_LIST)"
equiv_args_layout = --def $(3) --vt "$(VT_LIST) SLVT" --remove-port scan_out \
  --constant scan_en=0 --constant test_mode=0
equiv_run = python3 tools/equiv.py $(1) --synth $(2) --work $(4) $(equiv_args_$(1)) \
  --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) --tool $(EQUIV_TOOL)

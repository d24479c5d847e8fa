# Packer flow settings

# design
export DESIGN_NAME          = hwp
export DESIGN_NICKNAME      = hwp
export PLATFORM             = asap7
export HWP_FLOW_DIR        := $(abspath $(dir $(DESIGN_CONFIG)))
export HWP_ROOT            := $(abspath $(HWP_FLOW_DIR)/..)
export WORK_HOME           ?= $(HWP_ROOT)/build/flow
export SYNTH_NETLIST_FILES ?= $(HWP_ROOT)/build/hwp/synth/hwp.v
export SDC_FILE             = $(HWP_ROOT)/constraints/hwp.sdc
export HWP_SDC_FILE         = $(SDC_FILE)
export ASAP7_USE_VT        ?= RVT LVT SLVT

# macros, with run-time Liberty copies that carry no power
HWP_MACROS                  = fakeregfile_128x64 fakeram7_64x256
HWP_MACRO_DIR               = $(WORK_HOME)/macros
export ADDITIONAL_LEFS     += $(foreach macro,$(HWP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS     += $(foreach macro,$(HWP_MACROS),$(HWP_MACRO_DIR)/$(macro).lib)
$(foreach macro,$(HWP_MACROS),$(if $(wildcard $(HWP_MACRO_DIR)/$(macro).lib),,$(info \
  $(shell mkdir -p $(HWP_MACRO_DIR) && tclsh $(HWP_FLOW_DIR)/macros/strip_power.tcl \
    $(FLOW_HOME)/platforms/$(PLATFORM)/lib/NLDM/$(macro).lib $(HWP_MACRO_DIR)/$(macro).lib))))
export GDS_ALLOW_EMPTY      = fake.*

# corners: slow for setup, fast for hold, both with the macro views
export CORNER               = WC
export CORNERS              = slow fast
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan: outline from the netlist, notch keep-out, scan flops
export PRE_FLOORPLAN_TCL    = $(HWP_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL   = $(HWP_FLOW_DIR)/floorplan_post.tcl
export REMOVE_ABC_BUFFERS   = 0

# macros
export MACRO_PLACEMENT_TCL  = $(HWP_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO     = 2 2

# taps, power grid, and the pins on the tracks that the grid leaves free
export TAPCELL_TCL          = $(HWP_FLOW_DIR)/tapcell.tcl
export PDN_TCL              = $(HWP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL         = $(HWP_FLOW_DIR)/pdn_post.tcl
export HWP_TOP_STRAP_WIDTH ?= 0.40
export HWP_TOP_STRAP_PITCH ?= 1.08

# routing layers: M8 and M9 carry power only
export MIN_ROUTING_LAYER    = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER    = M7

# placement
export PLACE_DENSITY        = 0.62
export GPL_TIMING_DRIVEN    = 1
export GPL_ROUTABILITY_DRIVEN = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
# Staging ports are held by their macros through global placement. The port
# density is the share of a region that the port's cells fill.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(HWP_FLOW_DIR)/place_regions.tcl
export HWP_PORT_DENSITY    ?= 0.50
export HWP_PORT_GAP        ?= 6.0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HWP_FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(HWP_FLOW_DIR)/place_release.tcl
export POST_DETAIL_PLACE_TCL = $(HWP_FLOW_DIR)/place_report.tcl
# Setup is repaired with ideal clocks at the end of placement, and again once
# the tree is built. Without the first repair the placed design misses by
# 146 ps (run rc4).
export HWP_PLACE_REPAIR    ?= 1
# Full adders on paths short of setup move to a faster Vt at placement, after
# the tree and after routing, slowest cell first, because timing repair never
# moves a two-output cell off its Vt.
export HWP_ADDER_VT        ?= 1
export HWP_ADDER_CELLS      = FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L FAx1_ASAP7_75t_SL

# clock tree
# The macro clock pins come off before the tree and hang on its register leaves
# after it. Timing repair waits for the post-tree hook, which reads the SDC again
# so that the port budgets follow the tree.
export PRE_CTS_TCL          = $(HWP_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL         = $(HWP_FLOW_DIR)/cts_post.tcl
export HWP_CLOCK_CELLS      = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ARGS             = -buf_list {$(HWP_CLOCK_CELLS)} -root_buf BUFx12_ASAP7_75t_L \
                              -max_skew 40 -max_slew 60
export HWP_CLOCK_SMALL_TREE_CELL = BUFx4_ASAP7_75t_L
export HWP_MACRO_CLOCK_CELL ?= BUFx16f_ASAP7_75t_L
# tree level that feeds the macro clock buffer: 1 is the input of the nearest
# register leaf, 2 one buffer further up
export HWP_MACRO_CLOCK_LEVEL ?= 1
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN   = 0
export HOLD_SLACK_MARGIN   ?= 5
# hold repair may use the kit's hold cells, which the platform bars
export HWP_HOLD_CELLS      ?= HB*xp67_ASAP7_75t_*
export SKIP_REPORT_METRICS  = 1

# global and detailed routing
export FASTROUTE_TCL        = $(HWP_FLOW_DIR)/route_layers.tcl
export PRE_GLOBAL_ROUTE_TCL = $(HWP_FLOW_DIR)/route_global_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(HWP_FLOW_DIR)/route_global_post.tcl
export POST_DETAIL_ROUTE_TCL = $(HWP_FLOW_DIR)/route_post.tcl
# further router calls while violations remain, ahead of the timing ECO
export HWP_ROUTE_ROUNDS    ?= 3
# setup slack in ps that the timing ECO aims for, over the gap between the
# flow's extraction and sign-off's
export HWP_ROUTE_SETUP_MARGIN ?= 5
# hold slack in ps that the timing ECO aims for, as placement and the tree do
# (HOLD_SLACK_MARGIN), so that a top that times the block flat keeps margin
export HWP_ROUTE_HOLD_MARGIN ?= $(HOLD_SLACK_MARGIN)
# delay cell on the core reset's asynchronous set, and the clock gate that takes
# over where an enable has less than HWP_GATE_SLACK ps of setup slack
export HWP_RESET_PAD_CELL  ?= HB4xp67_ASAP7_75t_R
export HWP_GATE_FAST_CELL  ?= ICGx1_ASAP7_75t_SL
export HWP_GATE_SLACK      ?= 10

# finishing: the platform has no antenna rules and no density rules, so fill is
# filler and decap cells alone
export PRE_FINAL_REPORT_TCL = $(HWP_FLOW_DIR)/layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(HWP_FLOW_DIR)/final_post.tcl

# IR analysis at the slow corner
export PWR_NETS_VOLTAGES    = VDD 0.63
export GND_NETS_VOLTAGES    = VSS 0.0

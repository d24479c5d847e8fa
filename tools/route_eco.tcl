# Timing ECO on the routed database

# Mend the markers that the router left, then repair timing on extracted
# parasitics, routing and extracting again; each round that does not gain is
# taken back. The mending step's count is the one reported. With -all_gains
# the repair also routes rounds of small gains, which took the total negative
# slack of run rc from -244 to -70 ps.
if {$violations > 0} {
  set violations [finish_route]
  puts "Route: $violations violations left after mending"
}
define_process_corner -ext_model_index 0 X

# Even out the routed clock tree first. Global routing detours clock wires
# through the crowded inner corner, which took the core clock's skew from
# 43 ps after the tree to 94 ps.
repair_clock_tree -max_skew 40 -route_args $::all_args -extract_args [list -ext_model_file $::env(RCX_RULES)]

# take the port budgets from the rebalanced tree, as sign-off does
# The stage's SDC keeps the reference register chosen after the first tree.
# With it the flow read a scan input's hold as met that sign-off, timing
# against the routed tree's mean, missed by 1.2 ps.
set ::clock_tree_built 1
source $::env(HWP_SDC_FILE)

# give late clock gates the SLVT cell ahead of the hold repair
hwp_extract
hwp_fast_gates

# Aim above zero by the margins that config.mk sets. On the layout of trial
# pr4 the flow's extraction read +1.29 ps where sign-off read -2.4 ps on a
# record macro's read path. Without a hold margin the ECO left the hold
# buffers that it adds at +0.1 ps.
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] -route_args $::all_args -all_gains \
  -setup_margin $::env(HWP_ROUTE_SETUP_MARGIN) -hold_margin $::env(HWP_ROUTE_HOLD_MARGIN)
set violations [finish_route]

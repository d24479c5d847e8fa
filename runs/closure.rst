======================================
Closure on the routed layout (run rc4)
======================================

Sign-off run 2 on run rc3 left two kinds of timing miss. Both are now fixed in
the route stage, after detailed routing and ahead of the routed-layout ECO, so
that ``make final`` rebuilds the fixed layout from the same placement and tree.
Run rc4 redid the route stage from rc3's global route with these changes.

Reset removal in shift mode
===========================

In shift mode the tester drives ``rst_n`` like any test input, and sign-off
checks its removal at the asynchronous set of the core reset synchronizer::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_core_reset.stages[0]$_DFF_PN1_
             (removal check against rising-edge clock clk)
      0.3590   data arrival time
      0.4108   data required time
     -0.0518   slack (VIOLATED)

The port's budget starts at the mean clock arrival (311 ps), and the
synchronizer sits on a leaf clocked at 354 ps, with 48 ps of removal time
and 8 ps of uncertainty, so ``rst_n`` needs about 60 ps more wire than it
has. The implementation view false-paths both reset pins for hold, because
in the functional modes each enters through its synchronizer, so hold repair
never saw the path. The route stage now inserts one HB4xp67 between the
input buffer and the two set pins. In the flow's analysis with the shift
mode's constraints it adds 144 ps at SS and 53 ps at FF:

==========================  =============  =============
Removal slack, shift mode   SS             FF
==========================  =============  =============
rc3, sign-off run 2         -51.8 ps       -25.2 ps
rc3, flow's analysis        -50.6 ps       -28.2 ps
rc3 with the cell, flow     +68.3 ps       +25.3 ps
==========================  =============  =============

(The flow's figures were read with the sign-off run's shift-mode SDC and the
flow's slow and fast extraction, with the 8 ps uncertainty added by hand.)
Recovery in shift mode has nearly the whole 5 ns period, and in func and bist
the reset pins keep their 709 ps bound, of which the path now takes about
200 ps.

Setup into the staging ports' clock gates
=========================================

The four setup misses of sign-off run 2 all ended at the enable of a staging
port's row-read clock gate (``u_last_gate``). The gate is clocked at about
225 ps, high in the tree, because the 192 registers behind it need the rest
of the insertion delay, while the former's registers that start the path are
clocked at 364 ps. The RVT gate's enable setup is 67 ps at SS. The SLVT gate
of the same footprint needs about 35 ps. The route stage now swaps every gate
whose enable has under 10 ps of setup slack, once before the ECO (on a route
without violations) and once after it.

=====================  =========================  =========================
Gate (flow, rc3)       enable slack, RVT gate     enable slack, SLVT gate
=====================  =========================  =========================
port 7                 -20.3 ps                   +1.9 ps
port 2                 -13.5 ps                   +13.4 ps
port 0                 -12.9 ps                   +5.0 ps
port 3                 -9.5 ps                    +13.2 ps
=====================  =========================  =========================

The earlier gated clock costs the paths that start at the ports' registers a
few ps of hold (11.0 to 4.8 ps at the fast corner in this trial), and gives
them as much setup.

Run rc4
=======

============================  ===========  ===========
Figure (flow's final report)  run rc3      run rc4
============================  ===========  ===========
setup WNS                     -20.3 ps     +0.54 ps
setup TNS                     -67 ps       0 ps
hold WNS                      +3.9 ps      +3.92 ps
skew slow / fast              50.6 / 42.5  50.5 / 41.2
port registers slow / fast    18.0 / 25.1  19.4 / 24.6
router violations             0            0
cells                         149,491      149,466
SLVT share                                 9.31%
============================  ===========  ===========

Nine clock gates took the SLVT cell before the ECO and one more after it (the
eight row-read gates and the record buffer's two L1 response-buffer gates). The
routed netlist of rc4 is proved equal to the RTL (77 s), and the scan shift
passes through all 17 chains of its final netlist (31,028 flops, 9 minutes).

A trial of setup repair at placement, not kept (run pr)
=======================================================

The placed design of record misses setup by 146.4 ps (TNS -129,310 ps),
because the flow repairs setup only once the tree is built. Run pr added a
setup repair with ideal clocks at the end of detailed placement, on rc3's
placement, and went on through the same tree, route and ECO:

=============================  ====================  ====================
Figure                         rc3 and rc4           run pr
=============================  ====================  ====================
setup after placement          -146.4 ps             -41.5 ps
setup after the tree           -66.3 ps              -60.6 ps
router markers, first route    79                    125
setup, routed                  +0.54 ps (rc4)        +0.48 ps
hold, routed                   +3.92 ps (rc4)        +4.90 ps
skew slow                      50.5 ps               58.6 ps
port registers slow            19.4 ps               34.0 ps, 40 over 30
cells                          149,466               148,425
=============================  ====================  ====================

The placed figure came within 6.5 ps of the trial netlist's -35 ps target,
with the address units' index adders of lane 0 worst, but the routed tree
put 40 of lane 1's input registers more than 30 ps off the mean arrival,
the same detour round the inner corner that runs rc and split showed. The
repair at placement was taken out again, and the placed-timing target stays
open.

CI on a fresh clone
===================

``.ci/run`` ran on a fresh clone at commit af863f0 with an empty home folder
and passed all ten steps in 24 minutes 49 seconds, with no listed miss. Its
route stage rebuilt the layout of run rc4 from synthesis: 149,466 cells, no
router violation, nine and then one clock gate swapped, and on the route
stage's extraction setup +0.72 ps and hold +3.91 ps. The routed netlist was
proved equal to the RTL in 59 s. The route-check row has left the pending
list.

A second trial of setup repair at placement, with faster full adders (run pr4)
==============================================================================

The placement's setup repair resizes and swaps the Vt of single-output cells
but never moved a two-output full adder (FAx1) off the Vt that synthesis gave
it, and the address units' index adders, the worst placed paths of run pr,
are strings of them. Run pr4 (``make final VARIANT=pr4 FLOW_THREADS=4
HWP_PLACE_REPAIR=1 HWP_ADDER_VT=1``) moves the adders on paths with less than
20 ps of slack to a faster Vt before the placement's setup repair (55 of 257),
and those under 10 ps after it (9), after the tree (67) and after routing.

=============================  ====================  ====================
Figure                         rc4                   run pr4
=============================  ====================  ====================
setup after placement          -146.4 ps             -30.5 ps (TNS -816 ps)
setup after the tree           -66.3 ps              -58.5 ps
setup after global routing     -52.9 ps (route2)     -36.0 ps
router markers, first route    79                    133
router markers after the ECO   0                     32 (shorts in staging ports 0, 1, 4, 6, 7)
setup after the ECO            +0.54 ps              -5.9 ps
=============================  ====================  ====================

The placed figure meets the trial netlist's -35 ps; the worst placed paths
are then the former's ``out_attr[269]`` (-30.5 ps) and the binner's B1
match registers (-28.7 ps). The route failed: the ECO left 32 markers, and
extraction refused the layout for ten shorts. An earlier trial of the same
steps, before this machine was replaced and with code that was not kept,
routed clean (placed -30.4 ps, routed +0.68 ps) but put two port registers
33.5 ps off the mean clock arrival, over the 30 ps window. The two switches
are committed and off; the layout of record is rc4, and placed timing stays
in ``signoff/pending``.

Layout rc5: setup repair at placement, kept
===========================================

Run pr4 was repeated on a new machine and gave the same placement and the
same route to the last marker: 133 markers after the first route, 105 after
the further router calls and the reset pad, and 95 after the ECO's mending
step. The markers that outlasted every pass all lay at the staging macros'
M4 pins, on the pin edge, for example::

   violation type: Lef58SpacingEndOfLine
     srcs: net:u_staging.g_port\[1\].u_port/_0914_ inst:u_staging.g_port\[1\].u_port/g_slice\[1\].u_macro.u_macro
     bbox = (231.7080, 72.0080) - (231.7240, 72.1120) on Layer M4

The pins stand 0.144 µm apart on the macro's edge, and the router's repair
passes keep the wires that already reach a marked pin, so they retry the
same access. The route stage now takes up the wires of every net that a
marker names, with the nets on the macro pins within 0.3 µm of it, and routes
them again. On pr4 that was 161 nets, and the route came out with no marker
before the ECO.

Whole sign-off's timing check on that layout (``signoff run --only
slack,electrical``) then failed setup by 2.4 ps on one path, from a record
macro's read data through two weak inverters into the former's
``group_dword_equal[22]``, where the flow's extraction read +1.29 ps::

   fail setup/func/SS: -0.002385 ns (at least 0), u_record.g_macro[0].u_sram.u_macro/rd_out[203]
        to u_former.group_dword_equal[22]$_DFF_P_/D; 1 of 66727 endpoints miss

The routed-layout ECO aimed at zero slack. It now aims at 5 ps
(``HWP_ROUTE_SETUP_MARGIN``), and its first round reached +5.37 ps. With both
placement switches on, the marked nets routed again and the ECO's margin,
this is layout rc5, the layout of record, built by ``make final`` from an
empty build folder (the 4- and 8-thread runs give the same netlist):

=============================  ====================  ====================
Figure (flow's reports)        rc4                   rc5
=============================  ====================  ====================
setup after placement          -146.4 ps             -30.5 ps (TNS -816 ps)
setup after the tree           -66.3 ps              -58.5 ps
setup after global routing     -52.9 ps (route2)     -36.0 ps
global-route overflow          1,096 tracks          193 tracks
router markers, first route    79                    133
router markers before the ECO  0                     0 (161 nets routed again)
setup, final report            +0.54 ps              +5.39 ps
hold, final report             +3.92 ps              +5.94 ps
skew slow / fast               50.5 / 41.2 ps        54.5 / 54.2 ps
port registers slow / fast     19.4 / 24.6 ps        23.3 / 25.9 ps
SLVT clock gates               10                    6
cells                          149,466               147,828
utilization, routed            64.1%                 63.8%
=============================  ====================  ====================

The placed figure meets the trial netlist's -35 ps. The worst placed paths
are the former's ``out_attr[269]`` (-30.5 ps) and the binner's B1 match
registers (-28.7 ps). The routed tree is wider than rc4's, within the 60 ps
and 30 ps bounds.

Whole sign-off run 9 on a build of rc5 from an empty folder passed every
check, with setup +5.047 ps and hold +5.433 ps, where sign-off run 7 gave
rc4 +1.094 ps and +0.997 ps. The placed-timing item has left
``signoff/pending``, which is now empty and removed.

``.ci/run`` then ran on a fresh clone at commit 93203f0 with an empty home
folder, beside a first start of whole sign-off run 10 that the machine's
shutdown ended, and passed all ten steps in about 32 minutes with no listed
miss. Its route stage rebuilt rc5's route: the same
133, 131, 117 and 105 markers, 161 nets routed again, none left, and on the
route stage's extraction setup +5.35 ps and hold +5.89 ps on 147,828 cells.
The routed netlist was proved equal to the RTL in 73 s.

On the replacement machine, ``.ci/run`` ran again on a fresh clone at commit
2cd15b7 with an empty home folder and passed all ten steps in 28 minutes.
Its route stage gave the same figures to the last digit (161 nets routed
again, no marker left, setup +5.35 ps and hold +5.89 ps), and the routed
netlist was proved equal to the RTL in 69 s::

   PASS router_violations: 0
   PASS setup_slack: 5.35 ps after routing
   PASS hold_slack: 5.89 ps after routing
   equiv layout: PASS (69 s)
   10 passed, 0 failed

==========================================================================
Layouts rc7 and rc8: IDLE reset fix, hold margin in the ECO, reset pads
==========================================================================

The resets run showed that a STATUS read that the core performs in its first
cycle out of a core reset returned 0x00000000, because the IDLE copy of the
units' idle flags reset to 0. The register map gives 0x00000001. The IDLE
flop now resets to 1 (design review row S6), which is the only change to
the RTL since freeze. The resets run now fails on any other value, and
passed on the fixed RTL (16 of 16 bench items, sign-off command's bench
check). The new netlist has 114,759 cells after synthesis.

The flow of rc6 then built the layout from the new netlist three times,
each from an empty build folder inside a whole ``make signoff``. The first
two were stopped after the flow's final report, before the sign-off checks.

Hold after the routed ECO
=========================

The first build (rc7a) ended at +0.09 ps of hold at the fast corner, on
paths inside lane 1 and the binner's slots::

   0.09 Path Type: min Corner: fast Startpoint: g_lane[1].u_address.product_attr[121]$_DFF_P_
        Endpoint: g_lane[1].u_intake.head_entry[169]$_DFF_P_

The tree's rebalancing on the routed layout gave up 15 ps of hold for
skew, and the routed timing repair that follows mended hold only to zero,
while placement and the tree repair to a 5 ps margin (``HOLD_SLACK_MARGIN``).
The routed repair now takes the same margin (``HWP_ROUTE_HOLD_MARGIN``).

In the second build (rc7b) the repair reached +5.08 ps, but the final
report read +0.64 ps on registers of staging port 4::

   0.64 Path Type: min Corner: fast Startpoint: u_staging.g_port[4].u_port/last_attr[50]$_DFF_P_
        Endpoint: u_staging.g_port[4].u_port/g_wait[1].attr[46]$_DFF_P_

After the ECO, the route hook swapped three clock gates whose enables had
less than 10 ps of setup slack for the SLVT gate (the last-word gates of
ports 0, 2 and 4). The faster gate launches ``last_attr`` earlier, and no
hold repair followed. The swap now runs inside the ECO, after the tree's
rebalancing and ahead of the timing repair, which then mends the hold that
it costs. The third build is rc7.

==========  =========  =========  ========================================
Build       Setup      Hold       Change
==========  =========  =========  ========================================
rc7a        +6.15      +0.09      rc6's flow on the new netlist
rc7b        +6.15      +0.64      hold margin of 5 ps in the routed repair
rc7         +6.16      +5.08      clock gate swap inside the ECO
==========  =========  =========  ========================================

Slack in ps from the flow's final report on extracted parasitics, setup at
the slow corner and hold at the fast one.

Figures of rc7
==============

=====================================  ==============  ==============
Figure                                 rc6             rc7
=====================================  ==============  ==============
Placed WNS (ps)                        -25.12          -22.35
Tree WNS (ps)                          -39.16          -7.03
Global-route WNS (ps)                  -10.75          -14.00
Global-route overflow (tracks)         85, then 79     120, then 86
First detailed-route pass (markers)    14,973          15,526
Marked nets routed again               0               0
Router violations at the end           0               0
Final setup, hold (ps)                 +10.07, +5.24   +6.16, +5.08
Cells, cell area (um2), utilization    145,156 *       142,700, 21,146, 62.7%
=====================================  ==============  ==============

\* rc6's placement equals strap1's, whose count is given.

The clock tree and placement differ from rc6 everywhere, since the netlist
changed, so the overflow count moves with them: 120 tracks over the
adjusted capacity at the first global route, every edge with free tracks,
most of them at the meeting point of the staging ports' read words above
the shared channel of ports 5 and 6, as on rc6 (the map is drawn as in the
congestion record). The target of no overflow stays missed and listed
(``signoff/pending``).

.. image:: congestion_rc7.png
   :width: 640
   :alt: congestion map of rc7, the overflow at the top of the shared channel of ports 5 and 6

Sign-off run 12 on rc7, and layout rc8
======================================

Sign-off run 12 (``make signoff SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record`` from
a clean clone at commit 997f18e) failed its slack check on rc7 in two ways
that the flow's own report could not show::

   fail hold/func/FF: -0.001202 ns (at least 0), scan_in[7] to u_binner.g_order[12].g_pair[19].row_first$_DFFE_PP_/SI
   fail removal/shift/SS: -0.015809 ns (at least 0), reg_rst_n to u_reg_reset.stages[1]$_DFF_PN1_/SETN; 2 of 4 endpoints miss
   fail removal/shift/FF: -0.013572 ns (at least 0), reg_rst_n to u_reg_reset.stages[1]$_DFF_PN1_/SETN; 2 of 4 endpoints miss

The same hold miss stood in bist and shift at FF, and the removal miss at
TT too. Every other check that had ended by then passed, IR drop among
them, and the run was stopped.

* In shift mode the tester drives ``reg_rst_n`` like a test input, and
  sign-off checks its removal at the register reset's synchronizer. The
  implementation view gives both resets the crossing bound and no hold
  check, so the flow never repairs it. The core reset's synchronizer
  already had a delay cell on its set pins for the same check; rc5 and rc6
  met the register reset's check only by their wiring. The route hook now
  pads both synchronizers with the same cell.
* The port budgets follow the clock tree's mean arrival through a reference
  register that the SDC picks when it is read. The route stage's SDC still
  held the register picked after the first tree, while the routed ECO
  rebalances the tree, and sign-off picks its reference on the routed tree.
  The flow therefore read the scan input's hold as met by at least 5 ps.
  The ECO now reads the SDC again after the tree's rebalancing, so the
  hold repair that follows works on sign-off's budgets.

Layout rc8 is rc7 with both changes, routed again from rc7's global route.

==========================  ================  ================
Figure                      rc7               rc8
==========================  ================  ================
setup, flow's final report  +6.16 ps          +6.15 ps
hold, flow's final report   +5.08 ps          +4.59 ps
cells                       142,700           142,713
overflow, first route       120 tracks        120 tracks
router violations           0                 0
sign-off                    run 12 failed     runs 13 to 15 pass
==========================  ================  ================

Sign-off run 13 passed every check on rc8 and wrote the record, and the
release runs 14 and 15 compared it and passed (see Whole sign-off runs).
In run 13 the worst hold at the inputs reads +3.97 ps at FF (``scan_in[5]``),
and the register reset's removal in shift +36.8 ps at FF. Layout
rc8 is the layout of record.

======================
Power grid and IR drop
======================

The packer is fed from the 22 bumps whose centres lie over the L, 11 a rail,
at 159 feed points on the M9 straps of each rail. M9 and M8 carry straps
0.40 µm wide every 1.08 µm, with via arrays down to the M7, M6 and M5 straps
and the M1 and M2 rails, and the macros join the M5 straps through their M4
supply pins (specification, section Power grid and bumps). The M5 to M7
straps are laid at the dense pitch, and every second pair is taken out over
the record block, where the virus current is low. Since rc6 the grid also
takes every second M6 pair out over the 24 staging macros, whose own current
comes in on M5, and rc8 and the layout of record, rc10, keep that grid.

Virus test
==========

The testbench's virus run (``test=virus``) is the load for power and IR drop.
Every lane is valid in every cycle. Each lane sends two hits to a line and
then moves to the next, and the two lanes take the line's two records, so a
new L1 line is offered every other cycle. The data toggle as much as they
can. Each lane complements every attribute and index bit from one hit to the
next. The two records of each line share one shader identifier and carry
complementary arguments, so the argument half of every L1 response beat
flips every beat, the identifier half flips every line, and each bin leaves
as one wave. The L1 model is always ready and answers after 6 cycles, the
launcher has 16 slots, the bin timeout is 2 cycles and the table stride is
64 bytes. Power is measured over 2,500 cycles that start after 200 cycles of
traffic.

The packer takes 1.5 of the 2 hits offered in each cycle, so it fetches a new
line about every 2.7 cycles rather than every other one. Every macro is then
accessed as often as the design allows, and none in every cycle. The run
prints the access rate of each macro group:

==========================  ==============  ===============================
Access                      Rate per cycle  Counted as
==========================  ==============  ===============================
staging writes, each port   0.188           hits taken, over the 8 ports
staging row reads           0.750           wave beats
record fills                0.750           L1 response beats
record line reads           0.375           bins sent
==========================  ==============  ===============================

These are the virus run's figures in sign-off run 10 on rc5, on the RTL and
on the final netlist alike, and in the activity runs of sign-off run 13 on
the final netlist of rc8 and of sign-off run 17 on that of rc10. Lines from
the latter::

   hwp_tb: virus 3750 hits, 1876 beats, 938 waves, 1875 L1 beats in 2500 cycles
   hwp_tb: staging writes per port per cycle 0.188
   hwp_tb: staging row reads per cycle 0.750
   hwp_tb: record fills per cycle 0.750
   hwp_tb: record line reads per cycle 0.375

Because the macros' abstract Liberty carries only placeholder power, the
analysis charges each register file 1.4 mW and each SRAM 3.0 mW, the
specification's figures for an access in every cycle, whatever the rate
above. Every drop below therefore rests on that estimate.

Limit
=====

The specification's limit is 3% static drop on each rail, VDD and VSS, at
1.2 times the virus power. Static drop is linear in the current, so at the
virus power itself the limit is 2.5% of the supply, and sign-off judges each
rail against 2.5%.

Drop after each grid change
===========================

Each row gives the grid change made before the run, in time order, and the
worst static drop of each rail at the virus power. A cell says so where the
record gives no figure.

.. list-table::
   :header-rows: 1
   :widths: 16 34 11 13 13 13

   * - Run
     - Grid change
     - Virus power
     - VDD drop
     - VSS drop
     - Record
   * - stand-in, placed
     - starting grid, M8 and M9 straps 1.6 µm every 10.8 µm, fed under each
       bump pad
     - 134 mW
     - 5.41%, no mV figure
     - 4.46%, no mV figure
     - `Trial placement and the power grid <trial.rst>`__
   * - stand-in, placed
     - M8 and M9 pitch halved to 5.4 µm
     - 134 mW
     - 4.40%, no mV figure
     - 3.58%, no mV figure
     - `Trial placement and the power grid <trial.rst>`__
   * - stand-in, placed
     - M8 and M9 straps widened to 2.0 µm (the grid adopted)
     - 134 mW
     - 4.18%, no mV figure
     - 3.40%, no mV figure
     - `Trial placement and the power grid <trial.rst>`__
   * - stand-in
     - M8 straps of 3.2 µm tried
     - no figure, the grid generator refused straps over 2.0 µm
     - no figure
     - no figure
     - `Trial placement and the power grid <trial.rst>`__
   * - stand-in, full rebuild
     - none
     - 134 mW
     - 4.58%, no mV figure
     - 3.86%, no mV figure
     - `Trial placement and the power grid <trial.rst>`__
   * - trial, placed (four lanes)
     - none
     - 185 mW
     - 4.65%, no mV figure
     - 5.14%, no mV figure
     - `Trial placement and the power grid <trial.rst>`__
   * - route r5, placed (two lanes)
     - none
     - 135 mW
     - 5.97%, no mV figure
     - 3.52%, no mV figure
     - `Trial placement and the power grid <trial.rst>`__
   * - route r5, after the clock tree
     - none
     - 148 mW
     - 1.97%, no mV figure
     - 1.66%, no mV figure
     - `Trial placement and the power grid <trial.rst>`__
   * - route t1, after the clock tree
     - none
     - 148 mW
     - 1.97%, no mV figure
     - 1.56%, no mV figure
     - `Trial placement and the power grid <trial.rst>`__
   * - route2, sign-off run 1
     - * M8 and M9 straps 0.40 µm every 1.08 µm, the same share of metal
       * sparse M5 to M7 straps over the record block alone
       * the outline of the RTL freeze, with 22 bumps over the L
       * sign-off fed at the bump feed points, 159 a rail
     - no figure in the record
     - 1.34% (9.35 mV)
     - no figure, the run was stopped before the VSS analysis ended
     - `Whole sign-off runs <signoff.rst>`__
   * - rc3, sign-off run 2
     - none
     - no figure in the record
     - 1.34%, no mV figure
     - 1.09%, no mV figure
     - `Whole sign-off runs <signoff.rst>`__
   * - rc4, sign-off runs 5 and 7 (runs 4 and 8 the same)
     - none
     - 114.93 mW (run 7)
     - 1.34% (9.36 mV)
     - 1.09% (7.62 mV)
     - `Whole sign-off runs <signoff.rst>`__
   * - rc5, sign-off runs 9 and 10
     - none (virus lines that leave each bin as one wave)
     - 127.77 mW
     - 1.42% (9.95 mV)
     - 1.21% (8.46 mV)
     - `Whole sign-off runs <signoff.rst>`__
   * - rc6 (run notch3), no sign-off run finished
     - every second M6 strap pair taken out over the 24 staging macros (M5
       kept whole)
     - no figure, the log of sign-off run 11 was lost with the machine
     - 1.51% (10.6 mV), from the ir check of sign-off run 11, which the
       machine's shutdown stopped afterwards
     - 1.21% (8.47 mV), from the same check
     - `Whole sign-off runs <signoff.rst>`__
   * - rc7, sign-off run 12 (stopped)
     - none
     - no figure kept
     - passed in run 12, no figure kept
     - passed in run 12, no figure kept
     - `Layouts rc7 and rc8 <rc7.rst>`__
   * - rc8, sign-off run 13
     - none
     - 126.13 mW
     - 1.49% (10.44 mV)
     - 1.18% (8.26 mV)
     - `Whole sign-off runs <signoff.rst>`__
   * - rc10, sign-off run 17
     - none
     - 125.02 mW
     - 1.39% (9.70 mV)
     - 1.22% (8.52 mV)
     - `Whole sign-off runs <signoff.rst>`__

The rows up to route t1 come from the flow's own analysis (``flow/ir.tcl``)
of the placed design or the design with its clock tree, at the slow corner, with an
activity of 0.3 on every net and the macros' figures added. Its drops are
percent of 0.63 V, and its report gives no mV. The rows from route2 on come
from the sign-off command's analysis of the routed layout at the typical
corner, with the virus run's own activity on the final netlist and extracted
parasitics, fed at the feed points that ``flow/bumps.tcl`` writes from the
final grid. Those drops are percent of 0.70 V. Because corner, activity and
stage all changed between rows t1 and route2, the step between them is not
the effect of the new M8 and M9 straps alone.

Changes and their reasons
=========================

The stand-in started at 5.41% on VDD with M8 and M9 straps of 1.6 µm every
10.8 µm. Halving the pitch and widening the straps to 2.0 µm, the widest that
the grid generator takes on these layers, brought it to 4.18%. Every placed
run stayed above the limit, because before the tree each clock gate drives
its registers alone. With the tree built the two-lane netlist came to 1.97%
on VDD and 1.66% on VSS.

The 2.0 µm straps broke the spacing rules between them. Run u42's detailed
route left about 240 violations between the M8 and M9 straps (record Clock
tree and routing). With the floorplan rework of fp2 the straps became
0.40 µm every 1.08 µm, which keeps the share of metal and stays under the
0.5 µm width whose spacing rule is 40 nm. With the same rework the sparse
M5 to M7 area became the record block alone, where before the top of the
left arm away from the binner had sparse straps too. The outline of the RTL
freeze then brought the two bumps at x = 175 over the L, and sign-off has
been fed at the bump feed points from its first run.

Layouts rc3 and rc4 kept the grid, and so did rc5. Its drop rose from 1.34%
to 1.42% on VDD and from 1.09% to 1.21% on VSS with the power, which the new
virus lines raised from 114.93 to 127.77 mW.

In rc6 every second M6 strap pair comes out over the staging macros, with the
cut 1 µm past each macro, to give the signals that cross the macros on M6
more tracks. It took the M6 overflow at global route from 77 to 10 tracks
(run strap1). The macros take their current from the M5 straps, which stay
whole. No sign-off run finished on rc6. Sign-off run 11 measured 1.51% on
VDD and 1.21% on VSS in its ir check before the machine's shutdown stopped
it. Its log was lost with the machine, so its virus power is not known.
Sign-off run 12 on rc7 passed its ir check but was stopped after its slack
check failed, and its figures were not kept.

Layout rc8 keeps the grid of rc6. Sign-off run 13 measured 1.49% (10.44 mV)
on VDD and 1.18% (8.26 mV) on VSS at 126.13 mW, against 1.42% and 1.21% on
rc5 at 127.77 mW. The netlist, placement and clock tree changed as well, so
the step is not the effect of the M6 change alone. Lines from the IR report
of sign-off run 13::

   Net              : VDD
   Total power      : 1.26e-01 W
   Supply voltage   : 7.00e-01 V
   Worstcase IR drop: 1.04e-02 V
   Percentage drop  : 1.49 %

   Net              : VSS
   Worstcase IR drop: 8.26e-03 V
   Percentage drop  : 1.18 %

and from the IR map drawn after it::

   ir_map: VDD: worst drop 10.44 mV = 1.49% of 0.7 V at (326.2, 103.4) um (limit 2.5%)  ok
   ir_map: VSS: worst drop 8.26 mV = 1.18% of 0.7 V at (332.5, 34.0) um (limit 2.5%)  ok

Layout rc10 keeps the grid of rc8 with a new netlist, placement and clock
tree (record Layouts rc9 and rc10). Sign-off run 17 measured 1.39%
(9.70 mV) on VDD and 1.22% (8.52 mV) on VSS at 125.02 mW, against 1.49%
and 1.18% on rc8. Lines from its IR report::

   Net              : VDD
   Total power      : 1.25e-01 W
   Supply voltage   : 7.00e-01 V
   Worstcase IR drop: 9.70e-03 V
   Percentage drop  : 1.39 %

   Net              : VSS
   Worstcase IR drop: 8.52e-03 V
   Percentage drop  : 1.22 %

and from the IR map drawn after it::

   ir_map: VDD: worst drop 9.70 mV = 1.39% of 0.7 V at (315.5, 102.9) um (limit 2.5%)  ok
   ir_map: VSS: worst drop 8.52 mV = 1.22% of 0.7 V at (252.2, 103.1) um (limit 2.5%)  ok

Maps
====

``make ir-map`` draws the map of each rail from the node voltages of the
whole sign-off run, the worst drop in each 2 µm cell, red at the limit, and
gives the worst point against the limit. The maps ``ir_VDD.png`` and
``ir_VSS.png`` beside this record are those of rc10, drawn by ``make
ir-map`` after sign-off run 17. The worst VDD drop lies near the right end
of the bottom arm, just below the notch edge and far from the bumps over
the L, at a repair buffer (``rebuffer13930``). The worst VSS drop lies along
the same edge further left, at the macro clock buffer of staging port 1. On
rc8 both lay at the right end of the bottom arm, at the macro clock buffers
of staging ports 0 and 2.

.. image:: ir_VDD.png
   :width: 360
   :alt: VDD drop map of rc10, sign-off run 17

.. image:: ir_VSS.png
   :width: 360
   :alt: VSS drop map of rc10, sign-off run 17

Not analysed
============

* The drop of rc6 and rc7 beyond the figures above, since no sign-off run
  finished on rc6 and run 12 on rc7 kept no figures.
* Dynamic drop, and current density in the straps and vias, which the
  sign-off command writes for each segment but does not judge.
* The flow's own analysis after routing, and the sign-off command's analysis
  of any placed design or of the layouts before route2.
* The drop with the macros' real power, since their models are abstract.
* The chip grid and the package above the feed points, whose share of the
  3% is given in the integration notes, section Power and static drop.

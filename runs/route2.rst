=================================================
First clean route (runs h2, g, route2 and rc)
=================================================

The CI run of the port-region floorplan ended detailed routing with 770
violations and setup at -64.3 ps after global routing. This round started
from the same netlist, rebuilt on a new machine, and took the layout to a
clean route in four steps, each judged after the clock tree or at global
route before the next.

Clock and hold
==============

The clock report of the rebuilt run showed the macros clocked 123 ps after the
earliest register at the slow corner. Each macro hung on a copy of the
nearest leaf buffer, a BUFx4, which drove the two 25 fF clock pins through a
long wire in 117 ps. Hold repair then padded every macro input, and with a
15 ps hold margin it found 14,277 endpoints and inserted 18,512 hold buffers.

The macro clock buffer is now a BUFx16f beside the macro. Hold repair may use
the kit's hold cells (HB1xp67 to HB4xp67), which the platform bars with all
fractional drives, and the hold margin in the flow is 5 ps. The extracted
hold slack of the final layout is the check on that margin.

=========================  ==========  ===========  =============  =========
Run (after the tree)       WNS (ps)    TNS (ps)     hold buffers   cells
=========================  ==========  ===========  =============  =========
rebuilt fp3 j              -88.7       -12,148      not counted    149,264
macro clock BUFx16f        -79.0       -10,331      18,512         147,709
h1: + hold cells           -54.1       -3,617       13,739         143,278
h2: + hold margin 5 ps     -54.1       -3,614       8,082          137,621
=========================  ==========  ===========  =============  =========

A synthesis run with 60 ps of extra setup uncertainty (run m60) gave 1,220
more cells and -128.3 ps after the tree, so it was not kept.

Read words and granules
=======================

The congestion report of the CI run put the overflow in the column where the
middle channel meets the upper staging row, and the nets there were the port
read words on their way to the former's read mux in the left arm, one 192-bit
word per port. Three changes followed, judged together in run g:

* The row read joins the lanes along two chains of ports, one per staging
  row, so each row sends one word per lane towards the former.
* The granule array moved out of the ports into flops beside the former,
  written from the write stage. The granule read had been the worst setup
  class after the tree: the one-hot bin select crossed to the ports and the
  granules came back, about 600 ps of wire and buffers.
* The wave pins moved from under the record block to the span between the
  record block and the notch, so that the output registers stand above the
  lower staging row rather than 95 um above their pins.

The register-file write mask now follows the write enable, which removed
1,536 tie cells.

The read chains alone (run chain, with the old pins and granule array) made
the read path late: -86.8 ps and -36.1 ns after the tree and 2,006 tracks of
overflow, so that run was stopped at global route. With all three changes run
g reached -46.0 ps and -1.5 ns after the tree, 431 tracks of overflow, and
133 router violations after the first detailed route.

Router markers and the timing ECO
=================================

Further router calls on run g took the count to 2, but the final check then
showed 34 markers. Nearly all were spacing between the obstructions of two
macros: back-to-back staging macros stood 8 nm apart on the pin grid, under
the M1 to M3 spacing, and one wire ran between the two record levels. The
staging pairs now keep a track apart and the record levels six M4 tracks
apart, which keeps the upper macros' pins on the tracks (a gap of one row,
0.27 um, left 1,042 pins off the tracks and stopped global routing).

The route hook now calls the router up to three more times while violations
remain, mends what is left, and runs a timing ECO on extracted parasitics
that repairs, routes and extracts again and keeps a round only if it gains.
A trial of the ECO on run g took setup from -19.2 to +1.1 ps in 187 s, with
3,560 hold cells padded for coupling.

Lines from the reports of run route2 (variant base)::

   Route: 79 violations left, further call 1 of 3
   Route: 48 violations left, further call 2 of 3
   Route: 36 violations left, further call 3 of 3
   [INFO RCX-0911] Round 4 kept: setup slack -4.680, total -9.107, hold slack 4.476
   Route: 0 violations left
   stage 6_final
   cells 149233 (27185 buffers), cell area 21930 um2, utilization 64.1 %
   worst slack max -4.60
   tns max -9.17
   worst slack min 4.48

Results
=======

=============================  ===========  ===========  ============
Figure                         CI run       run g        run route2
=============================  ===========  ===========  ============
global-route overflow          786          431          1,096
router violations              770          34           0
setup WNS (ps)                 -64.3 (GRT)  -19.2 (ext)  -4.6 (ext)
setup TNS (ps)                 -10,643      -89          -9
hold WNS (ps)                  +8.7         +3.0         +4.5
cells                          156,954      143,033      149,233
=============================  ===========  ===========  ============

(GRT: after global routing on estimated parasitics; ext: the flow's final
report on extracted parasitics.)

The overflow of run route2 is higher than that of run g although only the
macro gaps changed, which shows how far placement moves on small changes;
the router closed it all the same. Setup still misses by 4.6 ps after the
ECO's last gaining round. The cell count, 149,233, lies above what the
sign-off machine is known to hold in one level; the whole sign-off run on
this layout is the test of that.

Routed clock tree (runs rc, rc2 and mc)
=======================================

The skew check on run route2 failed after routing, though the tree had
passed after it was built:

===========================  ============  ============  ===================
Stage of run route2          skew slow     skew fast     port registers slow
===========================  ============  ============  ===================
after the tree               43.1 ps       36.0 ps       19.1 ps, 0 over
after global routing         94.5 ps       75.1 ps       63.8 ps, 55 over
after routing and ECO        68.9 ps       44.5 ps       42.8 ps, 14 over
===========================  ============  ============  ===================

The late registers were the lane 1 input registers by the notch's
horizontal edge, where global routing detours clock wires around the
crowded inner corner. The ECO now evens out the routed tree under a 40 ps
bound before the timing repair. Run rc routed the global routes of run
route2 again with it.

==========================  ==========  ==========  ===========  ==========
Run                         setup WNS   setup TNS   skew slow    port regs
==========================  ==========  ==========  ===========  ==========
route2 (no tree repair)     -4.6 ps     -9 ps       68.9 ps      42.8 ps
rc (tree repair, 40 ps)     -20.3 ps    -244 ps     50.6 ps      18.1 ps
rc2 (rc, macro clock up)    -9.3 ps     -42 ps      112.7 ps     77.5 ps
==========================  ==========  ==========  ===========  ==========

A trial with a 55 ps bound on the routed design of route2 ended at
-26.0 ps and 61.8 ps of skew, so the bound stays at 40 ps. Run rc2 fed the
macro clock buffers one buffer further up the tree (run mc had shown that
this takes the read chains out of the worst paths) but the routed tree could
not be evened out again, so the default stays at the register leaf's input.
Run rc is the layout of record: its worst paths are 23 staging read words on
their chain to the former, then the former's row-read enable into the
ports' clock gates and the binner's match.

A trial after the RTL freeze, not kept (run split)
==================================================

To shorten the read chains, run split cut the bottom-edge chain in two
(ports 2 and 3, then ports 4 to 6), so that the far end's word passes two
gates less, at the cost of one more word per lane towards the former. The
RTL change was tried in a copy of the repository only. The flow of record
gave:

=========================  ===========  ===========
Figure                     run rc3      run split
=========================  ===========  ===========
overflow at global route   1,096        239
setup WNS, extracted       -20.3 ps     -17.3 ps
setup TNS, extracted       -67 ps       -83 ps
skew slow, routed          50.6 ps      78.3 ps
port registers slow        18.0 ps      50.9 ps
cells                      149,491      148,245
=========================  ===========  ===========

The routed-tree repair did not bring run split's skew back under 60 ps, so
the ECO's skew repair is not yet reliable from one placement to the next,
and the trial gains too little on setup to reopen the RTL.

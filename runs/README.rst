===========
Run records
===========

A run here is one pass of the packer through synthesis, the layout flow or a
check, kept in its own build folder under its own name. Each run that decided
something, or failed in a way worth keeping, has a short record in this
folder, with lines from its reports and a table of what changed. All figures
are at the slow corner unless a record says otherwise, and slack is in ps.
WNS, TNS and hold are those of the last stage that reported them (placement,
clock tree or global route), over all paths. The layout picture of a run, if
it has one, lies beside its record.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 12 18 9 11 8 10 7 16 9

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow (tracks)
     - DRC count
     - Area or cells
     - Record
   * - synth_trial
     - synthesis, four lanes
     - -50 (estimate)
     -
     -
     -
     -
     - 139,525 cells
     - `lanes <lanes.rst>`__
   * - synth_l4
     - synthesis, four lanes
     - -71 (estimate)
     -
     -
     -
     -
     - 141,818 cells
     - `lanes <lanes.rst>`__
   * - synth_l3
     - synthesis, three lanes
     - -23 (estimate)
     -
     -
     -
     -
     - 122,257 cells
     - `lanes <lanes.rst>`__
   * - synth_l2
     - synthesis, two lanes
     - -10 (estimate)
     -
     -
     -
     -
     - 103,518 cells
     - `lanes <lanes.rst>`__
   * - stand-in
     - placement and IR analysis
     - -352.1
     - -2,583,666
     - +2.3
     -
     -
     - stand-in netlist
     - `trial <trial.rst>`__
   * - trial
     - placement and IR analysis
     - -411.3
     - -6,475,428
     - -2.7
     -
     -
     - 63.9%, 27,803 µm² of cells
     - `trial <trial.rst>`__
   * - base
     - placement
     - -195.2
     - -10,569.5
     - +2.0
     -
     -
     - 61.6%, 103,518 cells
     - `base <base.rst>`__
   * - run1
     - placement
     - -82.6
     - -8,778.7
     - +4.0
     -
     -
     - 103,424 cells
     - `timing1 <timing1.rst>`__
   * - run2
     - placement
     - -86.2
     - -6,852.2
     - +0.3
     -
     -
     - 103,997 cells
     - `timing1 <timing1.rst>`__
   * - run3
     - placement
     - -100.0
     - -10,831.5
     - +0.6
     -
     -
     - 104,317 cells
     - `timing1 <timing1.rst>`__
   * - run4 (timing2 r0)
     - placement
     - -122.8
     - -12,945.2
     - -1.3
     -
     -
     - 103,224 cells
     - `timing1 <timing1.rst>`__
   * - timing2 r1
     - placement
     - -180.1
     - -1,433.4
     - -1.3
     -
     -
     - 104,094 cells
     - `timing2 <timing2.rst>`__
   * - timing2 r2
     - placement
     - -88.1
     - -2,265.7
     - -0.3
     -
     -
     - 104,786 cells
     - `timing2 <timing2.rst>`__
   * - timing2 r3
     - placement
     - -96.9
     - -6,944.6
     - +5.3
     -
     -
     - 107,461 cells
     - `timing2 <timing2.rst>`__
   * - timing2 r4
     - placement
     - -38.6
     - -663.0
     - +2.0
     -
     -
     - 108,814 cells
     - `timing2 <timing2.rst>`__
   * - timing2 r5
     - placement
     - -110.1
     - -2,797.7
     - +2.0
     -
     -
     - 107,244 cells
     - `timing2 <timing2.rst>`__
   * - route r1
     - clock tree, skew fails
     - -66.5
     - -6,764.6
     - +3.0
     -
     -
     - not kept
     - `route <route.rst>`__
   * - route r2
     - clock tree
     - -63.0
     - -4,374.1
     - +3.1
     -
     -
     - 64.2%, 137,229 cells (summary)
     - `route <route.rst>`__
   * - route r3
     - global route, fails
     - -67.5
     - -13,403.7
     - +4.5
     - 114,362
     -
     - 64.1%, 137,034 cells
     - `route <route.rst>`__
   * - route r4
     - global route, fails
     - -58.7
     - -2,521.5
     - +9.1
     - 56,881
     -
     - not kept
     - `route <route.rst>`__
   * - route r5
     - global route, fails
     - -71.2
     - -3,522.6
     - +8.9
     - 33,036
     -
     - 64.0%, 136,550 cells
     - `route <route.rst>`__
   * - route t1
     - global route, fails
     - -71.9
     - -9,093.9
     - +1.3
     - 31,380
     -
     - 64.3%, 137,880 cells
     - `route <route.rst>`__
   * - route trunk
     - clock tree, skew fails
     - not kept
     - not kept
     - not kept
     -
     -
     - not kept
     - `route <route.rst>`__
   * - route u42
     - detailed route, fails
     - -184.2
     - -59,593.0
     - +10.7
     - passes
     - 6,596
     - 45.0%, 137,036 cells after the tree
     - `route <route.rst>`__
   * - early
     - early sign-off, fails (sdc)
     -
     -
     -
     -
     -
     - 118,646 cells
     - `early <early.rst>`__
   * - early, CI
     - early sign-off on the CI placement, passes
     -
     -
     -
     -
     -
     - 121,462 cells
     - `early <early.rst>`__
   * - equiv base
     - equivalence, passes
     -
     -
     -
     -
     -
     - 28,844 scan flops
     - `equivalence <equivalence.rst>`__
   * - equiv final, rc5
     - equivalence of the final netlist, passes
     -
     -
     -
     -
     -
     - 147,828 cells
     - `equivalence <equivalence.rst>`__
   * - checks base
     - scan shift, Vt share and reset checks (netlist reset check open)
     -
     -
     -
     -
     -
     - 118,646 cells
     - `checks <checks.rst>`__
   * - fp2 a
     - global route, fails
     - -43.6
     - -2,030.0
     - +4.8
     - 12,605
     -
     - 64.4%, 137,443 cells
     - `fp2 <fp2.rst>`__
   * - fp2 e
     - global route, fails
     - -158.4
     - -16,713.6
     - +1.0
     - 44,355
     -
     - 65.0%, 141,933 cells
     - `fp2 <fp2.rst>`__
   * - fp2 f
     - global route, passes
     - -319.9
     - -61,377.2
     - -21.4
     - passes
     -
     - 66.5%, 151,240 cells
     - `fp2 <fp2.rst>`__
   * - fp2 g
     - global route, fails
     - -73.6
     - -10,046.6
     - +3.5
     - 19,600
     -
     - 64.5%, 136,331 cells
     - `fp2 <fp2.rst>`__
   * - fp2_u42
     - detailed route, fails
     - -228.8
     - -76,195.3
     - +1.4
     - passes
     - 9,924
     - 45.9%, 144,509 cells
     - `fp2 <fp2.rst>`__
   * - fp3 hierarchy
     - global route, overflows
     - -48.7
     - -1,145
     -
     - 831
     -
     - 112,126 cells after synthesis
     - `fp3 <fp3.rst>`__
   * - fp3 j
     - global route, overflows
     - -88.7
     - -12,148
     - +1.0
     - 764
     -
     - 64.5%, 149,264 cells
     - `fp3 <fp3.rst>`__
   * - ci
     - detailed route, 770 violations
     - -64.3
     - -10,643
     - +8.7
     - 786
     - 770
     - 65.8%, 156,954 cells
     - `ci <ci.rst>`__

   * - h2
     - clock tree
     - -54.1
     - -3,614
     - +5.0
     -
     -
     - 62.6%, 137,621 cells
     - `route2 <route2.rst>`__
   * - chain
     - global route, overflows, stopped
     - -78.8
     - -65,610
     - +3.9
     - 2,006
     -
     - 63.8%, 146,162 cells
     - `route2 <route2.rst>`__
   * - g
     - final report, 34 markers
     - -19.2
     - -89
     - +3.0
     - 431
     - 34
     - 63.3%, 143,033 cells
     - `route2 <route2.rst>`__
   * - route2
     - final report and GDS, routed clean
     - -4.6
     - -9
     - +4.5
     - 1,096
     - 0
     - 64.1%, 149,233 cells
     - `route2 <route2.rst>`__
   * - rc
     - final report and GDS, routed clean, skew met
     - -20.3
     - -244
     - +3.9
     - 1,096
     - 0
     - 64.1%, 149,451 cells
     - `route2 <route2.rst>`__
   * - rc2
     - final report, skew fails
     - -9.3
     - -42
     - +4.7
     - 1,096
     - 0
     - 64.4%, 150,771 cells
     - `route2 <route2.rst>`__
   * - rc3
     - final report and GDS, routed clean, skew met (layout of record)
     - -20.3
     - -67
     - +3.9
     - 1,096
     - 0
     - 64.1%, 149,491 cells
     - `route2 <route2.rst>`__
   * - split
     - final report, skew fails; RTL trial in a copy, not kept
     - -17.3
     - -83
     - +5.0
     - 239
     - 0
     - 63.9%, 148,245 cells
     - `route2 <route2.rst>`__
   * - rc4
     - final report and GDS, routed clean, skew met; rc3 with the reset pad and
       the SLVT clock gates (layout of record until rc5)
     - +0.54
     - 0
     - +3.92
     - 1,096
     - 0
     - 64.1%, 149,466 cells
     - `closure <closure.rst>`__
   * - pr
     - final report, port-register skew fails; setup repair at placement, not
       kept
     - +0.48
     - 0
     - +4.90
     - 227
     - 0
     - 63.9%, 148,425 cells
     - `closure <closure.rst>`__
   * - pr4
     - route stage failed: 32 router markers after the ECO, extraction
       refused; setup repair at placement with faster full adders, placed
       WNS -30.5, not kept
     - -5.9 (ECO)
     - -782 (global route)
     - +0.2 (ECO)
     - 
     - 32
     - 63.5%, 144,340 cells (global route)
     - `closure <closure.rst>`__
   * - pr4, again
     - final report and GDS on a new machine, with the marked nets routed
       again: routed clean, but sign-off's timing check missed setup by
       2.4 ps, not kept
     - +1.29
     - 0
     - +5.94
     - 193
     - 0
     - 63.8%, 147,828 cells
     - `closure <closure.rst>`__
   * - base
     - final report and GDS from an empty build folder; rc4 again, exactly,
       for sign-off runs 5 to 8 (runs 7 and 8 on a new machine)
     - +0.54
     - 0
     - +3.92
     - 1,096
     - 0
     - 64.1%, 149,466 cells
     - `signoff <signoff.rst>`__
   * - rc5
     - final report and GDS, routed clean, skew met; setup repair and faster
       full adders at placement (placed WNS -30.5), marked nets routed
       again, ECO aimed at +5 ps (layout of record)
     - +5.39
     - 0
     - +5.94
     - 193
     - 0
     - 63.8%, 147,828 cells
     - `closure <closure.rst>`__
   * - base
     - final report and GDS from an empty build folder; rc5, for sign-off
       runs 9 and 10
     - +5.39
     - 0
     - +5.94
     - 193
     - 0
     - 63.8%, 147,828 cells
     - `signoff <signoff.rst>`__
   * - pins1
     - global route; pins on tracks clear of the straps
     - -41.22
     - -1,063
     - +5.0
     - 128
     -
     - rc5's netlist
     - `congestion <congestion.rst>`__
   * - strap1
     - final report and GDS, routed clean; pins1 and every second M6 pair
       taken out over the staging macros
     - +6.35
     - 0
     - +5.01
     - 91
     - 0
     - 63.0%, 145,156 cells
     - `congestion <congestion.rst>`__
   * - gap1
     - global route; strap1 and a 6 um gap between neighbouring ports'
       slabs, not kept
     - -31.21
     - -296
     - +5.3
     - 90
     -
     - rc5's netlist
     - `congestion <congestion.rst>`__
   * - notch2
     - final report and GDS; strap1 with the notch-edge strip closed on
       every layer before routing, pins shorted to it, not kept
     - +5.46
     - 0
     - +5.27
     - 89
     - 908 before mending
     - strap1's placement
     - `congestion <congestion.rst>`__
   * - notch3
     - final report and GDS, routed clean without marked nets; strap1 with
       the strip closed but on each edge's pin layers (rc6)
     - +10.07
     - 0
     - +5.24
     - 85
     - 0
     - strap1's placement
     - `congestion <congestion.rst>`__
   * - rc7a
     - final report; notch3 on the netlist with the IDLE reset fix, stopped
       for its hold
     - +6.15
     - 0
     - +0.09
     - 120
     - 0
     - 142,629 cells
     - `rc7 <rc7.rst>`__
   * - rc7b
     - final report; rc7a with a 5 ps hold margin in the routed ECO, stopped
       for its hold
     - +6.15
     - 0
     - +0.64
     - 120
     - 0
     - 142,686 cells
     - `rc7 <rc7.rst>`__
   * - rc7
     - final report and GDS; rc7b with the clock gate swap inside the ECO,
       failed sign-off run 12 (scan input hold, register reset removal)
     - +6.16
     - 0
     - +5.08
     - 120
     - 0
     - 62.7%, 142,700 cells
     - `rc7 <rc7.rst>`__
   * - rc8
     - final report and GDS; rc7 with both reset synchronizers padded and
       the SDC read again in the routed ECO (layout of release 1.0, sign-off
       runs 13 to 15)
     - +6.15
     - 0
     - +4.59
     - 120
     - 0
     - 62.7%, 142,713 cells
     - `rc7 <rc7.rst>`__, `signoff <signoff.rst>`__
   * - rc9a
     - final report and GDS; rc8's flow on the RTL with the close latency,
       close order and reset repairs, without the first-port map
     - +5.61
     - 0
     - +7.18
     - 63
     - 0
     - 62.9%, 143,418 cells
     - `rc9 <rc9.rst>`__
   * - rc9 box
     - floorplan; the netlist with all five repairs sized a box of 76,236
       µm², over the die area limit, and the run was stopped
     -
     -
     -
     -
     -
     - 356.508 x 213.840 µm
     - `rc9 <rc9.rst>`__
   * - rc9
     - final report and GDS; all five repairs in the box of RTL freeze,
       failed sign-off run 16 (reset crossing, shift output setup)
     - +5.51
     - 0
     - +6.70
     - 63
     - 0
     - 63.3%, 145,617 cells
     - `rc9 <rc9.rst>`__, `signoff <signoff.rst>`__
   * - rc10
     - final report and GDS; rc9 with the reset bypass gate kept whole and
       the output gates open in test mode (layout of record and of release
       1.1, sign-off runs 17 and 18)
     - +5.30
     - 0
     - +6.68
     - 63
     - 0
     - 64.0%, 149,048 cells
     - `rc9 <rc9.rst>`__, `signoff <signoff.rst>`__

Records
=======

* `First synthesis and the lane count <lanes.rst>`__
* `Trial placement and the power grid <trial.rst>`__
* `First two-lane placement <base.rst>`__
* `Timing, first round <timing1.rst>`__
* `Timing, second round <timing2.rst>`__
* `Clock tree and routing <route.rst>`__
* `Early sign-off <early.rst>`__
* `Mutants of the testbench <mutants.rst>`__
* `Equivalence <equivalence.rst>`__
* `Scan shift, Vt share and reset checks <checks.rst>`__
* `Floorplan rework fp2 <fp2.rst>`__
* `Staging ports held by their macros <fp3.rst>`__
* `CI flow on a fresh clone <ci.rst>`__
* `First clean route <route2.rst>`__
* `Whole sign-off runs <signoff.rst>`__
* `Closure on the routed layout <closure.rst>`__
* `Hand-off views read back <views.rst>`__
* `Global-route congestion of rc5 and rc6 <congestion.rst>`__
* `DRC beyond one draw <drc.rst>`__
* `Power grid and IR drop <ir.rst>`__
* `Layouts rc7 and rc8: IDLE reset fix, hold margin in the ECO, reset pads <rc7.rst>`__
* `Layouts rc9 and rc10: close latency, close order, port map, reset repairs <rc9.rst>`__

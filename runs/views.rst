========================
Hand-off views read back
========================

``make views`` writes the hand-off views of a layout, and ``make
views-check`` reads them back as a top takes them. OpenROAD places the LEF
abstract in an empty floorplan under a generated top, the open timer times
the routed netlist with its SPEF and the SDC of each mode and then links the
Liberty model into the top, and KLayout reads the GDS. The check ran on the
views of rc5, of variant rc6, of rc6, of rc7, of rc8, the layout of
release 1.0, and of rc10, the layout of record. Its logs and tables are in ``build/views_check`` unless a run names
another folder, and each run there replaces those of the one before.

Views of rc5
============

The first read-back took the views that ``make views`` had written after
sign-off run 10, in 14 minutes on two threads at commit ea7f539.

============  ==========================================  =========================
Step          Read                                        Verdict
============  ==========================================  =========================
abstract      LEF, netlist header, pin order, bump list   15 of 16 pass, bump sites
timing        netlist, both SPEF files, SDC of each mode  8 of 8 pass in each mode
model         Liberty of each corner, top, flat figures   5 of 5 pass at each corner
GDS           GDS, pin order                              6 of 7 pass, notch
============  ==========================================  =========================

The abstract writer obstructed the Pad layer over the whole L, so the 22
bump sites were covered on the layer where the chip's bumps land. The GDS
entered the notch by up to 59 nm on M2, M3 and M5, because the flow's route
obstruction over the notch started 0.1 µm inside it, and it carried the
notch's placement blockage as one rectangle on layer 31/0, which is not in
the kit's layer list::

   FAIL bump_sites: bump sites free of obstructions on the Pad layer; covered: 22 {(25.0, 25.0)} ...
   GDS: layer 31/0 enters the notch with 1 shapes, at most 106650 nm deep
   FAIL notch: no shape in the notch from (177.768, 106.650); entering: ...

The scan chain order was not among the views, and the LEF marked ``clk``
and ``reg_clk`` as signals. The timing groups lay within 0.5 ps of sign-off
run 10 inside the block. At the outputs they differed by up to 7.7 ps,
because each run places the budgets' reference register on the mean arrival
of its own extraction.

The first link of the model into the top used ideal clocks and no derate,
and every input read about 313 ps short, the early insertion delay of
``clk``. The model carries the insertion delay as clock tree path arcs,
which only a propagated clock takes up, and its arcs carry no on-chip
variation. The top now propagates the clocks and derates the model by the
block's 5%:

==========================  ============  ============  ============  ============
Worst slack (ps)            ideal clock   propagated    and derated   flat block
==========================  ============  ============  ============  ============
hit inputs, SS setup        -274.61       39.16         37.74         38.31
wave outputs, SS setup      455.59        71.01         41.79         41.94
wave outputs, SS hold       -163.34       150.85        127.24        127.42
wave outputs, FF hold       -103.65       68.54         55.70         55.76
``wave_credit``, FF hold    267.71        33.51         32.39         30.26
==========================  ============  ============  ============  ============

The check on a bad input
------------------------

A copy of the views with ``hit_attr[383]`` moved into the notch in the LEF
and without ``hwp_fast.lib`` (``make views-check
VIEWS_IN=build/views_check/bad_views VIEWS_CHECK=build/views_check/bad
VIEWS_MODES=func``) failed as it should::

   FAIL views: 11 views expected in build/views_check/bad_views; missing or empty: hwp_fast.lib
   FAIL pin_edges: 2312 pins on their edges; wrong: {hit_attr[383] on inside}
   FAIL pin_order: 2312 rows of hwp_pins.tsv against 2312 pins of the LEF; differing: {hit_attr[383] (notch_horizontal 194.704 M7 against inside 200.016 M7)}
   FAIL notch: no pin, strap or obstruction in the notch; found: {pin hit_attr[383]}
   FAIL inputs: model of corner fast, top from the abstract, flat timing of mode func; missing: build/views_check/bad_views/hwp_fast.lib
   views-check: FAIL, logs in build/views_check/bad

Views of variant rc6
====================

The views script was then mended. It drops every obstruction above the top
metal of the power grid (M9), so the Pad layer is free, it marks the ports
of clock nets as clocks before it writes the abstract, and it writes the
scan chain order, ``hwp_scan_chains.tsv``, only after every link of the
stitch's order has been traced in the routed layout. Variant rc6, routed
before the flow closed the strip along the notch edges, was written with it
(``make views VARIANT=rc6``, into ``build/views_fix``) and read back:

==================  ==========================  ==========================
Step or view        Views of rc5                Views of variant rc6
==================  ==========================  ==========================
abstract            15 of 16 pass, bump sites   16 of 16 pass
Pad layer in LEF    obstructed over the L       free
clock pins in LEF   ``USE SIGNAL``              ``USE CLOCK``
scan chain order    not a view                  17 chains, 31,028 flops
timing              8 of 8 pass in each mode    8 of 8 pass in func and
                                                bist, 4 fail in shift
model               5 of 5 pass at each corner  5 of 5 pass at each corner
GDS                 6 of 7 pass, notch          6 of 7 pass, notch
==================  ==========================  ==========================

A copy of the stitch's order with flops 100 and 101 of chain 3 swapped
stopped the abstract view, and no order was written::

   Error: views.tcl, 69 views: scan chains of build/views_fix/results_bad/scan_chains.tsv differ from the layout: {3: SI of u_former.send_line\[957\]$_DFF_P_ from pin u_former.send_line\[185\]$_DFF_P_/QN through 0 inverters} {3: scan_out from pin u_staging.granule_store\[13\]\[26\]$_DFFE_PP_/QN through 0 inverters}

Mode shift lost the ``clk`` reference and the hit, L1 and wave groups,
because the SDC placed the mean arrival of ``clk`` on a register that no
timed path reaches in shift (see the next section)::

   FAIL reference_clk: no path from hit_valid[0] at slow max
   FAIL reference_clk: no path from hit_valid[0] at fast min

Views of rc6
============

Layout rc6 was run notch3. Its views (``make views VARIANT=notch3``, into
``build/hwp/notch3/views``) were read back before and after a mend of the
reference registers (commit 9aa59e7). The routing stayed out of the notch,
and the GDS failed only on the placement blockage on layer 31/0.

=============  ============================  ============================
Step           Before the mend               After the mend
=============  ============================  ============================
abstract       16 of 16 pass                 16 of 16 pass
timing, func   8 of 8 pass                   8 of 8 pass
timing, shift  8 pass, 4 fail (``clk``       8 of 8 pass
               reference)
timing, bist   8 of 8 pass                   8 of 8 pass
model          5 of 5 pass at each corner    5 of 5 pass at each corner
GDS            6 of 7 pass, layer 31/0       6 of 7 pass, layer 31/0
=============  ============================  ============================

Mode shift and the clock gates
------------------------------

The kit's clock gate cell has two falling arcs from CLK to GCLK with a
condition and one arc without, which alone carries the rising edge. In mode
shift ``scan_en`` holds SE at 1, so the condition ``(ENA) + (!ENA * SE)`` is
always true, and the open timer then disables the arc without a condition.
No register behind a clock gate gets a rising clock, and neither do the port
delays that count from one. The reference register of rc6,
``g_lane[0].u_intake.head_entry[8]$_DFF_P_``, sits behind ``u_head_gate``.
The router's timer, in which the views are written, passes the rising edge,
so its pick may land on a gated register.

================================  ====================================
Sequential libraries              ``clk`` registers with a rising clock
================================  ====================================
the kit's                         9,408 of 30,971
condition removed                 30,971 of 30,971
================================  ====================================

The sign-off command times with a copy of the kit's sequential libraries in
which that condition is removed, so sign-off clocks every register in shift.
``flow/views.tcl`` now keeps the constraints' mean over all registers and
moves each clock's reference to the register nearest that mean at both
corners among those that the clock reaches through buffers and inverters
alone, so a top that reads the kit's libraries times the ports in every
mode. On rc6 that moved the ``clk`` reference to
``u_record.u_bist_stage.pin_data[14]$_DFF_P_``, and mode shift then timed
16 setup groups where it had timed 10. A read of rc6 with the condition
removed gave mode shift the hold figures of mode func in every group and at
least 1,785 ps of setup in every group but the crossings.

Views of rc7
============

Layout rc7 (variant base) was written with ``make views`` and read back
with ``make views-check``. Every step passed, the GDS too, because
``flow/gds_pins.py`` now removes the notch's placement blockage, which the
merge writes as one rectangle on layer 31/0::

   Pins: 1 placement blockage shapes removed from layer 31/0
   PASS notch: no shape in the notch from (177.768, 106.650); entering: []

The timing step passes once every path group is timed, and it does not
judge the slack. Two groups of rc7 read negative:

================================  =========  =========  =====================================
Group                             SS         FF         Path
================================  =========  =========  =====================================
test inputs, hold (every mode)    11.60 ps   -0.21 ps   ``scan_in[7]`` to
                                                        ``u_binner.g_order[12].g_pair[19]``
                                                        ``.row_first$_DFFE_PP_/SI``
resets, removal (mode shift)      -15.51 ps  -13.55 ps  ``reg_rst_n`` to
                                                        ``u_reg_reset.stages[1]$_DFF_PN1_``
                                                        ``/SETN``
================================  =========  =========  =====================================

Sign-off run 12 on rc7 failed its slack check at the same two endpoints
(-1.202 ps of hold at FF in every mode, -15.809 ps of removal at SS in
shift), and the run was stopped. The record Layout rc7 gives the two fixes
that make rc8. The views and logs of rc7 were then replaced by those of
rc8.

Views of rc8 (layout of release 1.0)
====================================

Layout rc8 is variant base, complete through its final stage in
``build/flow/results/asap7/hwp/base`` (record Layout rc7, last section).
``make views`` wrote its views into ``build/hwp/base/views``, and ``make
views-check`` read them back into ``build/views_check`` with the kit's
libraries as they are. Every step passed, and no path group reads negative:

=============  ============================  ============================
Step           Views of rc7                  Views of rc8
=============  ============================  ============================
abstract       16 of 16 pass                 16 of 16 pass
timing, func   8 of 8 pass                   8 of 8 pass
timing, shift  8 of 8 pass                   8 of 8 pass
timing, bist   8 of 8 pass                   8 of 8 pass
model          5 of 5 pass at each corner    5 of 5 pass at each corner
GDS            7 of 7 pass                   7 of 7 pass
=============  ============================  ============================

The views script picked the reference registers as it did on rc6. The
``clk`` pick of the router's timer sat behind a clock gate and was moved,
and ``reg_clk``, which has no clock gate, kept its pick, the second flop of
its reset synchronizer. Every link of the scan chain order was traced, and
the GDS again lost its one blockage shape on layer 31/0::

   Views: clk reaches 9408 of 30971 registers through no clock gate
   Views: clk reference u_binner.g_tag[29].tag[10]$_DFF_P_/CLK is behind a clock gate, moved to u_binner.front_line[0][2][24]$_DFFE_PP_/CLK, 0.13 ps off the mean (322.00 ps at slow, 185.17 ps at fast)
   Views: reg_clk reaches 89 of 89 registers through no clock gate
   Views: reg_clk reference u_reg_reset.stages[1]$_DFF_PN1_/CLK is kept, no clock gate feeds it
   Views: 17 scan chains of 31028 flops traced in 6_final through 9978 buffers and 878 inverters
   Pins: 1 placement blockage shapes removed from layer 31/0

After sign-off run 15 the views of rc8 were written and read back once more
on the replacement machine, from a build whose DEF has the same checksum.
All 57 steps passed again, and the path groups gave the same slack (for
example 6.54 ps of setup for ``clk`` register to register at SS).

Lines of each step
------------------

The abstract (``abstract.log``)::

   PASS views: 11 views expected in build/hwp/base/views; missing or empty:
   PASS macro: MACRO hwp of class BLOCK
   PASS size: SIZE 355.536 x 213.3 um against the die box 355.536 x 213.300 um
   PASS supply_pins: VDD as POWER, VSS as GROUND
   PASS ports: 2312 netlist ports; only in the LEF: ; only in the netlist: ; direction differs:
   PASS pin_shapes: one shape a pin; otherwise:
   PASS pin_edges: 2312 pins on their edges; wrong:
   PASS pin_layers: pins on M4 to M7, across their edge; wrong:
   PASS pin_order: 2312 rows of hwp_pins.tsv against 2312 pins of the LEF; differing:
   PASS notch: no pin, strap or obstruction in the notch; found:
   PASS obstructions: M1 to M9 obstructed over the L (56876.9 um2); short: ; layers with obstructions: LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 RVTN RVTP SLVTN SLVTP
   PASS supply_layers: VDD 323 and VSS 324 shapes on M9
   PASS bumps: 22 bumps over the L, each over M9 pins of its rail; without:
   PASS feed_points: straps under the bumps: VDD 159, VSS 159; listed in hwp.sources.toml: VDD 159 VSS 159
   PASS bump_sites: bump sites free of obstructions on the Pad layer; covered: 0
   PASS top: u_hwp placed at (20.000, 20.000) to (375.536, 233.300) um in a 395.536 x 253.300 um top, 2312 of 2312 signal pins connected
   16 passed, 0 failed

The timing of mode func (``timing_func.log``)::

   PASS inputs: mode func, netlist, SDC and SPEF of both corners; missing:
   PASS link: hwp linked from hwp.v
   PASS spef_nets: 146567 nets in each corner's SPEF
   PASS annotation: 4 unannotated drivers, 4 on dangling nets; on loaded nets:
   PASS sdc: hwp_func.sdc read
   PASS paths_slow_setup: 16 path groups timed
   PASS paths_slow_hold: 14 path groups timed
   PASS paths_fast_hold: 14 path groups timed
   8 passed, 0 failed

Modes shift and bist (``timing_shift.log``, ``timing_bist.log``) passed the
same eight checks, with 16, 15 and 15 groups timed in shift and 16, 14 and
14 in bist. The model of each corner (``model_slow.log``,
``model_fast.log``)::

   PASS inputs: model of corner slow, top from the abstract, flat timing of mode func; missing:
   PASS clock_arcs: minimum period of clk 702.85272 ps and of reg_clk 773.01367 ps
   PASS link: u_hwp linked to hwp, 2312 pins against 2312 in the model
   PASS port_paths: every interface timed at the ports; without a path:
   PASS looser: model within 2.5 ps of the flat block or tighter; looser:
   5 passed, 0 failed
   PASS inputs: model of corner fast, top from the abstract, flat timing of mode func; missing:
   PASS clock_arcs: minimum period of clk 524.38342 ps and of reg_clk 373.86963 ps
   PASS link: u_hwp linked to hwp, 2312 pins against 2312 in the model
   PASS port_paths: every interface timed at the ports; without a path:
   PASS looser: model within 2.5 ps of the flat block or tighter; looser:
   5 passed, 0 failed

The GDS (``gds.log``)::

   PASS top_cell: top cells ['hwp']
   PASS bounding_box: (0.000, 0.000) to (355.536, 213.300) um against 355.536 x 213.3 um
   PASS metals: drawing of M1 to M9 present; absent: []
   PASS notch: no shape in the notch from (177.768, 106.650); entering: []
   PASS labels: 2312 ports of hwp_pins.tsv labelled on their metal; unlabelled or elsewhere: []
   PASS supply_labels: supply labels on layers VDD [90], VSS [90]
   PASS empty_cells: cells without geometry, allowed for the abstract macros only: ['fakeram7_64x256', 'fakeregfile_128x64']
   7 passed, 0 failed
   views-check: pass, logs in build/views_check

Besides the kit's layers the GDS holds layer 235/0, one shape over the die
box, which the check lists and does not judge.

Changes from rc6 and rc7
------------------------

=====================================  ===================  ===================  ===================
Figure of the views                    rc6                  rc7                  rc8
=====================================  ===================  ===================  ===================
``clk`` reference, off the mean        0.46 ps              0.08 ps              0.13 ps
``reg_clk`` reference register         ``xfer_wdata[28]``   ``stages[1]`` of     ``stages[1]`` of
                                                            ``u_reg_reset``      ``u_reg_reset``
``clk`` register to register, setup    9.81 ps              6.55 ps              6.54 ps
``clk`` register to register, hold FF  6.80 ps              4.97 ps              4.97 ps
worst input hold, FF                   5.01 ps (register    -0.21 ps (test       5.33 ps (register
                                       port)                inputs)              port)
test inputs, hold FF                   8.65 ps              -0.21 ps             6.77 ps
resets' removal in shift, SS and FF    16.48, 4.23 ps *     -15.51, -13.55 ps    99.34, 39.45 ps
worst output setup, SS (wave)          41.94 ps             55.17 ps             48.19 ps
crossings, to the 709 ps bound         399.26 ps            382.36 ps            382.36 ps
model's minimum period of ``clk``, SS  699.30 ps            702.84 ps            702.85 ps
model looser than the block, at most   1.14 ps SS, 1.88 ps  1.67 ps SS, 1.08 ps  1.68 ps SS, 1.42 ps
                                       FF                   FF                   FF
=====================================  ===================  ===================  ===================

Setup at SS and hold in mode func unless the row says otherwise. \* Read on
rc6 with the clock gate's condition removed, the others with the kit's
libraries.

On rc8 the model gives the flat block's slack at every interface within
2.35 ps. It is looser than the block at most by 1.68 ps at SS (hit inputs,
hold) and 1.42 ps at FF (test inputs, hold), and 2.35 ps tighter at the test
inputs' setup at SS.

Known gaps of the timing model
------------------------------

* The model writer leaves out exceptions given with ``-to`` or
  ``-through``, and warned so at each corner. Here these are the crossing
  bounds between ``clk`` and ``reg_clk``. An arc that such a bound relaxes
  is modelled tighter than the block, never looser. No port arc is affected
  on rc8 (register port inputs 1816.03 ps in the model against 1816.49 ps
  flat, at SS), and the crossings lie inside the block, where the model
  keeps only each clock's minimum period.
* ``rst_n`` and ``reg_rst_n`` carry only a setup arc, so their removal in
  shift is not in the model.
* ``scan_en``, ``test_mode`` and ``bist_en`` have no arcs, because the model
  holds them at 0, and neither have the constant ``l1_req_addr[6:0]``.

Not checked in the views of rc7 and rc8
---------------------------------------

* Mode shift was read only with the kit's libraries, so it timed the paths
  of the 9,408 registers on ``clk`` that no clock gate feeds. No read with
  the clock gate's condition removed was made.
* The model was not read without the top's derate.

Views of rc10 (layout of record)
================================

Layout rc10 is variant base, complete through its final stage in
``build/flow/results/asap7/hwp/base`` (record Layouts rc9 and rc10, last
section). Its DEF has the same checksum as that of the build of sign-off
run 17. ``make views`` wrote its views into ``build/hwp/base/views`` over
those of rc8, and ``make views-check`` read them back into
``build/views_check`` with the kit's libraries as they are. Both took
11 minutes together. Every step passed, and no path group reads negative:

=============  ============================  ============================
Step           Views of rc8                  Views of rc10
=============  ============================  ============================
abstract       16 of 16 pass                 16 of 16 pass
timing, func   8 of 8 pass                   8 of 8 pass
timing, shift  8 of 8 pass                   8 of 8 pass
timing, bist   8 of 8 pass                   8 of 8 pass
model          5 of 5 pass at each corner    5 of 5 pass at each corner
GDS            7 of 7 pass                   7 of 7 pass
=============  ============================  ============================

The ``clk`` pick of the router's timer again sat behind a clock gate, on a
staging port's wait register, and was moved. The ``reg_clk`` pick is now a
read data register of the bridge, where on rc8 it was the second flop of
the register reset's synchronizer, and no clock gate feeds it, so it was
kept. Every link of the scan chain order was traced::

   Views: clk reaches 9592 of 31167 registers through no clock gate
   Views: clk reference u_staging.g_port[3].u_port/g_wait[0].attr[23]$_DFF_P_/CLK is behind a clock gate, moved to u_record.g_slot[14].u_slot.filling$_SDFF_PP0_/CLK, 0.12 ps off the mean (335.12 ps at slow, 193.19 ps at fast)
   Views: reg_clk reaches 90 of 90 registers through no clock gate
   Views: reg_clk reference u_bridge.reg_rdata[28]$_SDFFE_PP0P_/CLK is kept, no clock gate feeds it
   Views: 17 scan chains of 31219 flops traced in 6_final through 12965 buffers and 1060 inverters
   Pins: 1 placement blockage shapes removed from layer 31/0

Lines of each step
------------------

The abstract gave the same lines as on rc8, since the outline, pins, grid
and bumps did not change::

   PASS pin_order: 2312 rows of hwp_pins.tsv against 2312 pins of the LEF; differing:
   PASS supply_layers: VDD 323 and VSS 324 shapes on M9
   PASS feed_points: straps under the bumps: VDD 159, VSS 159; listed in hwp.sources.toml: VDD 159 VSS 159
   PASS top: u_hwp placed at (20.000, 20.000) to (375.536, 233.300) um in a 395.536 x 253.300 um top, 2312 of 2312 signal pins connected
   16 passed, 0 failed

The timing of mode func::

   PASS spef_nets: 152912 nets in each corner's SPEF
   PASS annotation: 4 unannotated drivers, 4 on dangling nets; on loaded nets:
   PASS paths_slow_setup: 16 path groups timed
   PASS paths_slow_hold: 14 path groups timed
   PASS paths_fast_hold: 14 path groups timed
   8 passed, 0 failed

Modes shift and bist timed 16, 15 and 15 and 16, 14 and 14 groups, as on
rc8. The model of each corner::

   PASS clock_arcs: minimum period of clk 703.16559 ps and of reg_clk 727.41895 ps
   PASS looser: model within 2.5 ps of the flat block or tighter; looser:
   5 passed, 0 failed
   PASS clock_arcs: minimum period of clk 533.62775 ps and of reg_clk 359.84619 ps
   PASS looser: model within 2.5 ps of the flat block or tighter; looser:
   5 passed, 0 failed

The GDS::

   PASS notch: no shape in the notch from (177.768, 106.650); entering: []
   PASS labels: 2312 ports of hwp_pins.tsv labelled on their metal; unlabelled or elsewhere: []
   7 passed, 0 failed
   views-check: pass, logs in build/views_check

Changes from rc8
----------------

=====================================  =======================  =======================
Figure of the views                    rc8                      rc10
=====================================  =======================  =======================
``clk`` registers, without a clock     9,408 of 30,971          9,592 of 31,167
gate
flops in the scan chain order          31,028                   31,219
nets in the SPEF                       146,567                  152,912
``clk`` mean arrival, SS and FF        322.00, 185.17 ps        335.12, 193.19 ps
``clk`` reference, off the mean        0.13 ps                  0.12 ps
``reg_clk`` reference register         ``stages[1]`` of         ``reg_rdata[28]`` of
                                       ``u_reg_reset``          ``u_bridge``
worst setup inside the block           6.54 ps (``clk``         6.20 ps (macro outputs
                                       register to register)    to registers)
``clk`` register to register, setup    6.54 ps                  11.16 ps
``clk`` register to register, hold FF  4.97 ps                  7.70 ps
worst input hold, FF                   5.33 ps (register port)  7.33 ps (register port)
test inputs, hold FF                   6.77 ps                  15.37 ps
resets' removal in shift, SS and FF    99.34, 39.45 ps          118.26, 50.80 ps
worst output setup, SS (wave)          48.19 ps                 47.98 ps
crossings, to the 709 ps bound         382.36 ps                471.97 ps
model's minimum period of ``clk``, SS  702.85 ps                703.17 ps
model looser than the block, at most   1.68 ps SS, 1.42 ps FF   1.03 ps SS, 0.99 ps FF
model tighter than the block, at most  2.35 ps (test inputs,    5.71 ps (hit inputs,
                                       setup SS)                setup SS)
=====================================  =======================  =======================

Setup at SS and hold in mode func unless the row says otherwise.

The model is looser than the block at most by 1.03 ps at SS (test inputs,
hold) and 0.99 ps at FF (register port outputs, hold). At the hit inputs'
setup at SS it is 5.71 ps tighter, because its worst port is
``hit_valid[0]`` at 31.21 ps where the flat block's worst is
``hit_valid[1]`` at 36.92 ps. The flat slack of ``hit_valid[0]`` was not
read, so how the 5.71 ps divides between the two ports and the model is
not known. At the register port inputs the model reads 1914.15 ps against
1913.58 ps flat at SS, so no port arc is affected by the crossing bounds
that the model writer leaves out.

Not checked in the views of rc10
--------------------------------

As on rc7 and rc8, mode shift was read only with the kit's libraries, and
the model was not read without the top's derate.

Open points
===========

* The timing step of the views check does not judge slack, and it passed
  the two negative groups of rc7.
* The reference registers of the views are not those of sign-off, which
  places its own on the mean of each corner (on rc10
  ``u_staging.g_port[5].u_port/g_wait[1].attr[37]``,
  ``u_binner.g_order[21].g_pair[24].row_first`` and
  ``u_record.g_slot[42].u_slot.tag[39]`` for ``clk`` at SS, TT and FF).
  Port figures of the two runs differ on rc10 by up to 13.46 ps (recovery
  of the resets at SS, 394.17 ps in sign-off run 17 against 380.71 ps in
  the views) and 4.90 ps at the outputs (setup at SS, 52.88 ps against
  47.98 ps). How much of that the reference registers account for was not
  looked into.
* On the worst path inside the block, the same in both (staging port 2's
  macro read data to ``u_former.out_attr[306]``), sign-off run 17 reads
  9.67 ps of setup at SS where the views read 6.20 ps. Sign-off removes
  6.1 ps of clock reconvergence pessimism on it. The cause of the
  difference was not looked into further.
* No bump was connected at a top, so V9 vias onto the M9 supply pins, which
  the M9 obstruction also covers, are untried.
* The scan chain order was not simulated against the views.
* The GDS was not checked for DRC or LVS here, nor merged into a top.
* The notch's placement blockage on layer 31/0 is fixed: the views of rc7,
  rc8 and rc10 carry no 31/0 layer.

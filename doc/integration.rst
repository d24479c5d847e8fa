==========================================
Hit-group wave packer: integration notes
==========================================

The packer is delivered as one hard block, ``hwp``, with an L-shaped outline
whose top-right quarter is left free for the traversal unit's ray-state
storage. It has two asynchronous clocks, two resets, 2,312 signal pins on five
edge segments and 22 supply bumps. These notes give what you need to place,
power, time and test the block at the next level. The layout of record is
rc10 (flow variant base), and every figure is of rc10 and names the run that
gave it: the views of rc10 for what ``make views`` and ``make views-check``
give, sign-off run 17 for what the whole sign-off gives, and the project's
own checks that ran after sign-off run 17 on the same build. The behaviour
at the ports is specified in the interface document, and the design behind
it in the specification.

Hand-off views
==============

``make views`` writes the views of rc10 from the routed layout into
``build/hwp/base/views``, and ``make views-check`` reads them back as a top
would take them (see Checking the views below).

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - View
     - File
     - Content
   * - GDS
     - ``hwp.gds``
     - The routed layout with the standard cells merged in. The two macro
       cells (``fakeregfile_128x64``, ``fakeram7_64x256``) are empty, because
       the kit's macros are abstract.
   * - LEF
     - ``hwp.lef``
     - The abstract: class BLOCK, SIZE of the whole box, one shape for each
       signal pin, ``clk`` and ``reg_clk`` as clock pins, the supply pins on
       M9, and obstructions over the L on M1 to M9 and the implant layers.
       The Pad layer above M9 is left free for the bumps, and the notch is
       free on every layer.
   * - Liberty
     - ``hwp_slow.lib``, ``hwp_fast.lib``
     - Timing model of mode func at SS (0.63 V, 100 C) and FF (0.77 V, 0 C),
       with setup and hold arcs at the inputs, clock-to-output arcs, the
       insertion delay of each clock and its minimum period. See Timing with
       the model for its limits.
   * - Netlist
     - ``hwp.v``
     - The routed netlist, flat, with the scan chains stitched.
   * - SPEF
     - ``hwp_slow.spef``, ``hwp_fast.spef``
     - Parasitics of every net. One set of RC rules serves both corners, so
       the two files are the same.
   * - SDC
     - ``hwp_func.sdc``, ``hwp_shift.sdc``, ``hwp_bist.sdc``
     - The constraints of each mode, resolved against the netlist. Port
       budgets count from a reference register inside the block that no
       clock gate feeds (see Budgets).
   * - Pin order
     - ``hwp_pins.tsv``
     - One row a pin: edge, position along the edge in µm, layer and port,
       in the order of the pins along each edge.
   * - Scan chain order
     - ``hwp_scan_chains.tsv``
     - One row a flop: chain, position from ``scan_in`` and instance name as
       in the netlist (see Scan below).

Outline
=======

The die is a box of 355.536 x 213.300 µm, and the notch runs from
(177.768, 106.650) µm to the top-right corner. Coordinates are in µm from the
lower-left corner of the block. The LEF gives the whole box as its SIZE and
keeps every obstruction and pin out of the notch. The block owns every
routing layer over the L, so no wire of the top may cross it.

No wire or via of the routed layout enters the notch, because the flow
closes the strip along the notch edges before routing, on every layer but
the pin layers of each edge (views of rc10). The GDS view has no shape on
layer 31/0, since the notch's placement blockage is removed when the view
is written.

Pins
====

Every signal pin is one rectangle 0.5 µm deep at the block edge, on one of
two layers that cross the edge, alternating from pin to pin. Bits of a bus run
in ascending index order. A hit lane's pins run in this order:
``hit_valid``, ``hit_ready``, ``hit_terms`` (32 bits), ``hit_attr`` (192
bits). The first ``ceil(L / 2)`` lanes sit on the notch's vertical edge and
the others on its horizontal edge. ``hwp_pins.tsv`` gives the exact position
and layer of each pin.

.. list-table::
   :header-rows: 1
   :widths: 22 8 9 17 44

   * - Edge
     - Pins
     - Layers
     - Span (µm)
     - Order
   * - left (x = 0)
     - 564
     - M4, M6
     - y 2.304 to 95.880
     - upward: ``l1_req_valid``, ``l1_req_ready``, ``l1_rsp_valid``,
       ``l1_rsp_ready``, ``l1_req_addr``, ``l1_rsp_data``
   * - bottom (y = 0)
     - 1,170
     - M5, M7
     - x 94.656 to 176.736
     - rightward: ``wave_valid``, ``wave_first``, ``wave_last``,
       ``wave_beat``, ``wave_lane_valid``, ``wave_credit``,
       ``wave_shader_id``, ``wave_uniform``, ``wave_attr``, ``wave_args``
   * - notch vertical (x = 177.768)
     - 228
     - M4, M6
     - y 108.928 to 208.872
     - upward: ``clk``, ``rst_n``, hit lane 0
   * - notch horizontal (y = 106.650)
     - 226
     - M5, M7
     - x 178.848 to 194.712
     - rightward: hit lane 1
   * - top of the left arm (y = 213.300)
     - 124
     - M5, M7
     - x 13.056 to 166.624
     - rightward: ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``,
       ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, ``bist_en``,
       ``bist_done``, ``bist_fail``

The spans are those of the pin shapes in the LEF of rc10 (views of rc10).
The right edge and the notch corner carry no pins. The LEF marks ``clk`` and
``reg_clk`` as ``USE CLOCK``.

Power
=====

Supply and bumps
----------------

The block has one supply, VDD, and ground, VSS. It is signed off at 0.63 V
(SS) and 0.77 V (FF) for timing and at 0.70 V (TT) for power and IR drop.
VDD and VSS bumps alternate on a 50 µm checkerboard aligned to the block's
lower-left corner, VDD first at (25, 25), so VDD sits where
(x - 25) / 50 + (y - 25) / 50 is even. Each bump is a 16 µm pad. Only the 22
bumps whose centres lie over the L feed the block, and those over the notch
belong to the neighbour. Each pad feeds the M9 straps of its rail under the
part of it over the die, which the LEF gives as supply pins (0.40 µm straps
every 1.08 µm, 323 VDD and 324 VSS shapes). The pads at x = 175 overhang the
notch edge by 5.2 µm and reach 8 straps each (views of rc10).

====  ====  ====  ======  ====  ====  ====  ======
x     y     Rail  Straps  x     y     Rail  Straps
====  ====  ====  ======  ====  ====  ====  ======
25    25    VDD   15      25    75    VSS   15
75    25    VSS   15      75    75    VDD   15
125   25    VDD   15      125   75    VSS   15
175   25    VSS   15      175   75    VDD   15
225   25    VDD   15      225   75    VSS   16
275   25    VSS   15      275   75    VDD   15
325   25    VDD   16      325   75    VSS   15
25    125   VDD   15      25    175   VSS   15
75    125   VSS   15      75    175   VDD   15
125   125   VDD   15      125   175   VSS   15
175   125   VSS   8       175   175   VDD   8
====  ====  ====  ======  ====  ====  ====  ======

Each rail has 159 feed points, one where a strap of its rail passes under one
of its pads. The sign-off IR analysis fed the rails at exactly these points
(``signoff/hwp.sources.toml``, written by ``flow/bumps.tcl``). Sign-off
run 17 found that list equal to the final grid of rc10, and the views check
finds the same 159 a rail in the LEF of rc10.

The block draws nothing above M9, so the LEF leaves the Pad layer free over
the whole outline, and every bump site lies over M9 supply pins of its rail
(views of rc10). Land the bumps on the Pad layer and drop V9 vias onto those
pins. Note that the LEF also obstructs M9 over the whole L, pins included,
and no bump connection has yet been routed through it at a top.

Power and static drop
---------------------

============================================  =========  ======================================
Load                                          Power      Run
============================================  =========  ======================================
virus run, whole block at TT                  125.0 mW   sign-off run 17
of which the macros (estimate)                46.6 mW    sign-off run 17
virus run, standard cells at SS               73.5 mW    power ratio check after sign-off run 17
sustained run, standard cells at SS           51.1 mW    power ratio check after sign-off run 17
============================================  =========  ======================================

The macro power rests on the specification's estimate (1.4 mW for each register
file and 3.0 mW for each SRAM, each accessed in every cycle), so the totals
are estimates. The sustained run was not analysed with the macros or at TT.
The power ratio check reads the placement parasitics at the slow corner and
leaves the macros out.

The IR limit of 3% on each rail applies at 1.2 times the virus power, and in
a hierarchy the drops of the levels add, so the block's own drop is taken
out of the 3% and the rest is left to the chip grid and the package. Static
drop is linear in the current, so the block's drop at 1.2 times its virus
power is 1.2 times the measured drop.

====  ===================  ===================  ==========  ====================
Rail  Block, virus power   Block, 1.2 times     Limit       Left to the chip
====  ===================  ===================  ==========  ====================
VDD   9.70 mV, 1.385%      11.64 mV, 1.663%     21 mV, 3%   9.36 mV, 1.337%
VSS   8.52 mV, 1.217%      10.22 mV, 1.460%     21 mV, 3%   10.78 mV, 1.540%
====  ===================  ===================  ==========  ====================

The block's drop is from sign-off run 17 (static, at 0.70 V, with ideal
supplies at the 159 feed points of each rail under the bumps), on the grid
of rc10, which has every second M6 strap pair taken out over the staging
macros. The worst VDD drop lies at (315.5, 102.9) µm, near the right end of
the bottom arm just below the notch, and the worst VSS drop at (252.2,
103.1) µm, along the same edge of the notch.
The chip grid, the bumps and the package together must therefore keep their
drop at the block's feed points within 9.36 mV on VDD and 10.78 mV on VSS
at 1.2 times the block's virus current. The run record Power grid and IR
drop describes the virus run and gives the block's drop before and after
each change of its grid.

Clocks
======

The two clocks are asynchronous to each other. The block has no generated or
divided clock and drives no clock out. ``clk`` enters on the notch's vertical
edge near the inner corner, where the root of its tree sits, and ``reg_clk``
on the top edge beside the register port.

=========  =========  =========  =========
Clock      func       bist       shift
=========  =========  =========  =========
clk        709 ps     709 ps     5.0 ns
reg_clk    5.0 ns     5.0 ns     5.0 ns
=========  =========  =========  =========

The insertion delay runs from the block's clock pin to the clock pins of its
registers. The table gives the project's skew check on rc10 (``make skew
STAGE=6_final``, which ran after sign-off run 17, log ``skew_6_final.log``
among the flow's logs), with the flow's parasitics and without derating.
The registers on port paths are held within 30 ps of the mean arrival,
because the port budgets count from it.

================================  ===================  ===================
Figure (skew check on rc10)       SS                   FF
================================  ===================  ===================
``clk`` insertion delay           313.7 to 368.8 ps    178.5 to 214.5 ps
``clk`` mean arrival              335.1 ps             193.2 ps
``clk`` skew, 31,139 registers    55.1 ps              36.0 ps
``clk`` port registers (2,747)    within 21.5 ps       within 18.1 ps
                                  of the mean          of the mean
``reg_clk`` insertion delay       108.7 to 110.7 ps    57.5 to 59.3 ps
``reg_clk`` port registers (86)   within 1.0 ps        within 1.0 ps
================================  ===================  ===================

Sign-off run 17 gives the mean arrival of each clock on its own extraction,
and how far from it the registers on port paths of mode func lie at most:

=================================  ==============  ==============  ==============
Figure (sign-off run 17)           SS              TT              FF
=================================  ==============  ==============  ==============
``clk`` mean arrival               332.3 ps        242.8 ps        192.2 ps
``clk`` port registers (2,735)     within 23.4 ps  within 18.3 ps  within 17.3 ps
``reg_clk`` mean arrival           111.6 ps        78.2 ps         59.7 ps
``reg_clk`` port registers (86)    within 0.9 ps   within 0.9 ps   within 1.2 ps
=================================  ==============  ==============  ==============

The Liberty view carries the insertion delay as clock tree path arcs on
each clock pin, so a top with propagated clocks balances against it.

Resets and start-up
===================

Both resets are active low, asserted asynchronously and released through
two-flop synchronizers, one for the register port and four for the core
(the core itself and the output gates of the hit, L1 and wave ports). Each
leaves its domain two rising edges of its clock after the pin rises, and the
fall of ``rst_n`` closes ``hit_ready``, ``l1_req_valid``, ``l1_rsp_ready``
and ``wave_valid`` at once. Hold each reset low for at least two cycles of
its clock with that clock running, and keep ``test_mode``, ``scan_en`` and
``bist_en`` at 0 in normal operation. The interface document, section
Resets, says what a reset of one domain alone does at each port.

After each reset the partners may start in this order:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Partner
     - After ``rst_n`` rises (core reset, alone or with ``reg_rst_n``)
   * - L1 side
     - Must be reset with ``rst_n`` and may start with it. The packer raises
       ``l1_req_valid`` only for a bin, so no request comes before software
       has set CONTROL.ENABLE and hits arrive, and no response may come
       without a request.
   * - launcher
     - Must be reset with ``rst_n``. It sends its first ``wave_credit``
       pulse no earlier than the 8th rising ``clk`` edge after ``rst_n``
       rises, then one pulse for each slot (at most 255).
   * - register host
     - May raise ``reg_req`` from the rise of ``reg_rst_n`` on. The acknowledge
       waits until the core has left reset. Software must then write
       TABLE_BASE_LO, TABLE_BASE_HI and TABLE_STRIDE, and BIN_TIMEOUT if 256
       cycles does not suit, before it sets CONTROL.ENABLE, after every core
       reset.
   * - traversal unit
     - Has no reset requirement. ``hit_ready`` stays 0 until CONTROL.ENABLE
       is set.

After ``reg_rst_n`` alone the core and its registers keep running. The host
must hold ``reg_req`` low while ``reg_rst_n`` is asserted, and an access in
flight at the reset is performed once or not at all. The host may raise
``reg_req`` from the rise of ``reg_rst_n`` on.

Registers
=========

The register port holds nine 32-bit registers at byte offsets 0x00 to 0x20:
the table base and stride, the bin timeout, FLUSH, STATUS, the two BIST
results and CONTROL. The interface document, sections Register map and
Programming, gives every field, access type and reset value, and the
four-phase handshake. Addresses are 16 bits wide. Any other address reads 0
and is acknowledged, and the registers return to their reset values on a
core reset only.

Timing at the boundary
======================

Budgets
-------

Each port budget is the time that the logic outside the block may take,
counted from the mean arrival of the port's clock at the block's registers.
The SDC of each view places that mean on a reference register, the one
nearest it at both corners among the registers that no clock gate feeds
(``u_record.g_slot[14].u_slot.filling`` for ``clk``, 0.12 ps off the mean,
and ``u_bridge.reg_rdata[28]``, a read data register of the bridge, for
``reg_clk``, views of rc10). Every mode has the same
reference registers. Sign-off places its own reference on the mean of each
corner, and its port figures differ from those of the views (see Margins).
The minimum outside delay is 0 ps on every port, each input is driven by a
BUFx2_ASAP7_75t_R and each output drives 3 fF. Uncertainty is 25 ps for
setup and 8 ps for hold, and on-chip variation is 5% on cells and nets (10%
on the macros' own delays).

============================  ===========  ===================================
Ports                         Clock        Budget in func and bist
============================  ===========  ===================================
hit intake                    ``clk``      285 ps
L1 link                       ``clk``      320 ps
wave output and credit        ``clk``      390 ps
register port                 ``reg_clk``  2.5 ns
test ports                    ``clk``      half the period (``scan_in[16]``,
                                           ``scan_out[16]`` on ``reg_clk``)
============================  ===========  ===================================

In mode shift every data port takes half the 5 ns period. The resets take a
bound of 709 ps from the pin in func and bist, and no hold check, because
each enters through its own synchronizer. In shift they are timed like test
inputs. The crossings between ``clk`` and ``reg_clk`` are bounded inside the
block at 709 ps with ``set_max_delay`` and have no hold check.

Margins
-------

Sign-off run 17 times the block on its own extraction at SS, TT and FF,
with propagated clocks, the derates and uncertainty above, and every
register clocked in every mode. Its worst slack in mode func, at the ports
and inside the block:

==============================  =========  =========  =========
Worst slack (sign-off run 17)   SS         TT         FF
==============================  =========  =========  =========
setup, inputs to registers      9.54 ps    107.32 ps  162.35 ps
setup, registers to outputs     52.88 ps   132.34 ps  174.88 ps
setup, inside the block         9.67 ps    120.79 ps  177.59 ps
recovery of the resets          394.17 ps  501.84 ps  560.01 ps
hold, inputs to registers       26.45 ps   12.36 ps   6.77 ps
hold, registers to outputs      118.73 ps  75.23 ps   51.56 ps
hold, inside the block          18.97 ps   13.53 ps   7.57 ps
==============================  =========  =========  =========

The worst setup at the inputs runs from ``l1_rsp_valid`` to the enable of
the record buffer's clock gate ``u_record.u_high_gate`` at every corner.
The worst setup inside the block starts at a staging macro's read data at
every corner (at SS from staging port 2 to ``u_former.out_attr[306]``). The
worst hold at FF inside the block runs from ``u_record.last_alloc[6]`` to
``u_record.g_slot[7].u_slot.stale``. At the inputs it starts at
``reg_wdata[2]`` at FF and at ``reg_wdata[7]`` at SS and TT. Mode bist has
the same figures. In mode shift every path has at least 476.43 ps of setup
at SS (the crossings), hold is that of mode func at every corner, and the
resets keep 111.73 ps of removal at SS, 70.11 ps at TT and 47.36 ps at
FF.

The flow repairs hold to a margin of 5 ps, and sign-off run 17 leaves
7.57 ps inside the block and 6.77 ps at the inputs, both at FF. When you
time the block flat in the chip, expect the hold inside the block to read
4 to 6 ps worse than in the block alone, an effect that no run of this
project has measured. That is more than the margin, so check hold inside
the instance at FF in the chip's own timing and repair what fails there.
Setup inside the block keeps 9.67 ps at SS in sign-off run 17 and 6.20 ps
in the views (see below).

The views check times the hand-off netlist, SPEF and SDC with the open
timer and the kit's libraries (views of rc10, ``make views-check``). Its
worst slack of each path group in mode func, with setup at SS and hold at
SS and FF, is the following. Input groups run from the ports to the first
register, output groups from the last register to the ports.

====================================  ==========  =========  =========
Paths (views of rc10)                 Setup SS    Hold SS    Hold FF
====================================  ==========  =========  =========
hit inputs                            36.92 ps    56.14 ps   19.44 ps
L1 inputs                             10.03 ps    36.32 ps   20.62 ps
``wave_credit``                       94.33 ps    46.16 ps   27.41 ps
register port inputs                  1913.58 ps  26.95 ps   7.33 ps
test inputs                           22.90 ps    48.16 ps   15.37 ps
resets, to the 709 ps bound           380.71 ps
``hit_ready``                         148.92 ps   157.45 ps  75.43 ps
L1 outputs                            72.37 ps    155.62 ps  76.77 ps
wave outputs                          47.98 ps    122.60 ps  52.11 ps
register port outputs                 2153.53 ps  143.77 ps  64.24 ps
test outputs                          53.36 ps    119.37 ps  50.26 ps
``clk`` register to register          11.16 ps    18.73 ps   7.70 ps
macro outputs to registers            6.20 ps     146.76 ps  167.92 ps
registers to macro inputs             16.24 ps    73.99 ps   9.17 ps
``reg_clk`` register to register      4272.57 ps  58.27 ps   19.77 ps
crossings, to the 709 ps bound        471.97 ps
====================================  ==========  =========  =========

Mode bist gives the same figures but for registers to macro inputs, which
the BIST stages drive in this mode: 54.36 ps of setup and 70.67 and
11.54 ps of hold. The views check reads the kit's libraries as they are, so
in mode shift it times only the 9,592 registers on ``clk`` that no clock
gate feeds (see Timing with the netlist). There every group has at least
1.43 ns of setup but the crossings, which keep 471.97 ps, and the resets
keep 118.26 ps of removal at SS and 50.80 ps at FF.

The two runs set the worst figures of mode func side by side as follows.
The flow's own final report on rc10 gives +5.30 ps of setup and +6.68 ps of
hold.

===========================  ======================  ===============
Worst slack in mode func     Sign-off run 17         Views of rc10
===========================  ======================  ===============
setup, SS                    9.54 ps                 6.20 ps
setup at the outputs, SS     52.88 ps                47.98 ps
recovery of the resets, SS   394.17 ps               380.71 ps
hold, SS                     18.97 ps                18.73 ps
hold at the outputs, SS      118.73 ps               119.37 ps
hold, FF                     6.77 ps                 7.33 ps
hold at the outputs, FF      51.56 ps                50.26 ps
===========================  ======================  ===============

Hold agrees within 1.3 ps, and sign-off reads 3 to 5 ps more setup at SS
and 13.5 ps more recovery. Each run places the budgets' reference register
on the mean arrival of its own extraction. The views' worst path inside the
block (staging port 2's macro read data to ``u_former.out_attr[306]``) is
also sign-off's at SS, where sign-off reads 9.67 ps with 6.1 ps of clock
reconvergence pessimism removed. The difference inside the block was not
looked into further, so take the views' 6.20 ps as the setup margin inside
the block when you time it with the views.

Timing with the netlist
-----------------------

To time the block flat, read ``hwp.v`` under its instance, the SPEF of each
corner with ``read_spef -path``, and the block's SDC of the mode. The
budgets then become the top's own paths, and the block's exceptions (the
crossing bounds, the reset bounds and the case analysis of the mode) must be
kept with the instance path added. Apply the block's uncertainty and 5%
derate to its cells, or tighter values of the top.

In mode shift, mend the kit's clock gate first. Each clock gate cell of the
kit's sequential libraries (``ICG*_ASAP7_75t_*``) has two falling arcs from
CLK to GCLK with a condition and one arc without, which alone carries the
rising edge. While ``scan_en`` is held at 1, the condition ``(ENA) + (!ENA *
SE)`` of one falling arc is always true, and the open timer then disables
the arc without a condition, so no register behind a clock gate gets a
rising clock. Remove that condition from the arc in your copy of the
libraries, as the block's sign-off does, or the paths of 21,575 of the
31,167 registers on ``clk`` stay untimed in shift (views of rc10). The ports
keep their budgets either way, because the reference registers of the SDC
views have no clock gate.

Timing with the model
---------------------

The Liberty view is a model of mode func only. In a top that instantiates
``hwp`` as a cell:

* Propagate the clocks. The model brings each clock's insertion delay in its
  clock tree path arcs.
* Derate the model by 5% (``set_timing_derate -early 0.95 -late 1.05``),
  as you derate the top's cells. Its arcs carry no on-chip variation, so
  without the derate its outputs read more slack than the block has. The
  views of rc10 were not read without the derate, so these notes give no
  figure for that error.
* Give each input the budget plus the reference register's arrival as its
  maximum input delay and that arrival as its minimum, and each output the
  budget less the arrival as its maximum output delay and the negative
  arrival as its minimum. The arrivals, with the 5% derate, are in the table
  below (views of rc10).

===========  ======================  ======================
Clock        SS, early to late       FF, early to late
===========  ======================  ======================
``clk``      311.53 to 358.81 ps     180.18 to 205.95 ps
``reg_clk``  101.94 to 117.28 ps     54.82 to 62.81 ps
===========  ======================  ======================

Set up this way, the model gives the flat block's slack at every interface
within 5.71 ps (views of rc10). The largest difference is at the hit
inputs' setup at SS, where the model is the tighter. Where it is looser than
the block, mostly at hold, it is so by at most 1.03 ps at SS (test inputs)
and 0.99 ps at FF (register port outputs). The model's minimum period of
``clk`` is 703.17 ps at SS, which leaves 5.83 ps against the flat 6.20 ps
inside the block.

Note what the model leaves out:

* The model writer drops exceptions given with ``-to`` or ``-through``,
  which here are the crossing bounds between ``clk`` and ``reg_clk``. An arc that such a bound
  relaxes is modelled tighter than the block, never looser. On rc10 no port
  arc is affected (register port inputs 1914.15 ps in the model against
  1913.58 ps flat at SS, views of rc10), and the crossings themselves lie inside
  the block, where the model keeps only each clock's minimum period.
* ``rst_n`` and ``reg_rst_n`` carry only a setup arc against their clock.
  Bound them at the top as asynchronous inputs, with no hold check.
* ``scan_en``, ``test_mode`` and ``bist_en`` have no arcs, because the model
  holds them at 0. Modes shift and bist must be timed with the netlist.
* ``l1_req_addr[6:0]`` have no arcs, since they are constant 0.
* The macros' timing rests on abstract views, so every arc through them is
  an estimate.

Test modes
==========

=====  =========  =======  =======  =================  =================
Mode   test_mode  scan_en  bist_en  clk                reg_clk
=====  =========  =======  =======  =================  =================
func   0          0        0        1.41 GHz           200 MHz
bist   0          0        1        1.41 GHz           200 MHz
shift  1          1        0        200 MHz            200 MHz
=====  =========  =======  =======  =================  =================

Scan
----

The block has 17 chains, chain i from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 15 are on ``clk`` and hold 1,945 flops (chains 0, 2, 4, 8 and
12) or 1,946 flops (the others). Chain 16 is on ``reg_clk`` and holds 88
flops, for 31,219 in all (views of rc10, the stitch's chain order). Every stage takes its
scan input from the previous flop's inverted output, so each stage inverts
the shifted data.
``hwp_scan_chains.tsv`` gives the order your patterns must follow. Position 0
is the flop that ``scan_in[i]`` feeds. ``make views`` traces every link of
the order through the routed netlist, across the buffers and inverter pairs
that repair added, and writes no order that differs from the layout. The
clock gates pass the clock while ``scan_en`` is 1. With ``test_mode`` at 1
the reset pins reach the flops directly, so hold ``rst_n`` and ``reg_rst_n``
high unless a pattern asks for a reset. The two flops of each reset synchronizer and the
macros are in no chain.

#. Set ``test_mode`` to 1 and run both clocks at 200 MHz.
#. With ``scan_en`` at 1, shift for 1,946 cycles, the longest chain.
#. Set ``scan_en`` to 0 for the capture cycle, then shift out while the next
   pattern shifts in.

The project's scan shift check (``make scan-shift``, which ran after
sign-off run 17) shifted 2,146 cycles through the routed netlist of rc10 and
passed every chain.

Memory BIST
-----------

The memory BIST runs March C- over all 28 macros at the full clock. Change
``bist_en`` only while ``rst_n`` is asserted, because the test overwrites
lines that the record buffer may still hold as valid.

#. Assert ``rst_n``, set ``bist_en`` to 1 and release ``rst_n``.
#. Wait for ``bist_done``, which rises at the 1,290th rising ``clk`` edge
   after ``rst_n`` rises and stays high until the next core reset.
#. Read ``bist_fail``. To find a failing macro, read BIST_FAIL_MASK over the
   register port, which works in this mode. Bit 3q + s is slice s of staging
   port q, and bit 24 + g the record SRAM of granule g.
#. Assert ``rst_n``, set ``bist_en`` to 0 and release ``rst_n``. The core
   reset clears the result, so read it first.

BIST_RESULT (0x18) holds DONE in bit 0 and FAIL in bit 1. Leave
CONTROL.ENABLE at 0 during the test. The L1 and wave ports stay quiet.

Checking the views
==================

``make views-check`` reads the views in ``build/hwp/VARIANT/views`` (or
``VIEWS_IN``) and writes its logs and tables to ``build/views_check`` (or
``VIEWS_CHECK``). It places the LEF in an empty floorplan under a generated
top and checks the outline, the notch, every pin's edge and layer against
this document, the pin order file, the supply pins under each bump and the
feed points. It
times the netlist with both SPEF files in every mode and writes the path
groups above (``timing_MODE.tsv``). It links the Liberty views into the top,
applies the clocks and budgets and compares each interface with the flat
figures (``model_CORNER.tsv``). It reads the GDS for its top cell, box,
layers, labels and notch. It reads the kit's libraries as they are, so in
mode shift it times only the registers that no clock gate feeds. Run it
after every ``make views`` to refresh the figures in these notes. Its
timing step passes once every path group is timed, whatever the slack, so
read the figures as well as the verdict. The run record Hand-off views read
back gives its runs from rc5 to rc10 and what they found. On rc10 every step
passes and no path group reads a negative slack.

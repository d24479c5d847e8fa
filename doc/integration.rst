==========================================
Hit-group wave packer: integration notes
==========================================

The packer is delivered as one hard block, ``hwp``, with an L-shaped outline
whose top-right quarter is left free for the traversal unit's ray-state
storage. It has two asynchronous clocks, two resets, 2,312 signal pins on five
edge segments and 22 supply bumps. These notes give what you need to place,
power, time and test the block at the next level. The figures are those of
the layout of record, run rc5, and each names the run that gave it. The
behaviour at the ports is specified in the interface document, and the
design behind it in the specification.

Hand-off views
==============

``make views`` writes the views from the routed layout into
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
       budgets count from a reference register inside the block.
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

Note that the routed layout reaches a few tens of nanometres past the notch
edges. The flow obstructs routing only from 0.1 µm inside the notch, so that
pins on the notch edges keep their spacing, and 160 wire and via shapes on M2
to M7 lie in that strip, at most 59 nm deep (views check on rc5). The GDS also
carries the notch's placement blockage as one rectangle on layer 31/0, from
(175.608, 104.490) µm to the top-right corner. Keep the neighbour's shapes at
least 0.1 µm plus the layer's spacing from the notch edges, and drop layer
31/0 when you merge the GDS.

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
     - y 2.208 to 95.968
     - upward: ``l1_req_valid``, ``l1_req_ready``, ``l1_rsp_valid``,
       ``l1_rsp_ready``, ``l1_req_addr``, ``l1_rsp_data``
   * - bottom (y = 0)
     - 1,170
     - M5, M7
     - x 94.704 to 176.736
     - rightward: ``wave_valid``, ``wave_first``, ``wave_last``,
       ``wave_beat``, ``wave_lane_valid``, ``wave_credit``,
       ``wave_shader_id``, ``wave_uniform``, ``wave_attr``, ``wave_args``
   * - notch vertical (x = 177.768)
     - 228
     - M4, M6
     - y 108.864 to 209.120
     - upward: ``clk``, ``rst_n``, hit lane 0
   * - notch horizontal (y = 106.650)
     - 226
     - M5, M7
     - x 178.800 to 194.720
     - rightward: hit lane 1
   * - top of the left arm (y = 213.300)
     - 124
     - M5, M7
     - x 12.768 to 167.136
     - rightward: ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``,
       ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, ``bist_en``,
       ``bist_done``, ``bist_fail``

The spans are those of the pin shapes in the LEF of rc5 (views check on rc5).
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
notch edge by 5.2 µm and reach 8 straps each.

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
(``signoff/hwp.sources.toml``, written by ``flow/bumps.tcl``), and the views
check finds the same 159 a rail in the LEF.

The block draws nothing above M9, so the LEF leaves the Pad layer free over
the whole outline, and every bump site lies over M9 supply pins of its rail
(views of rc6). Land the bumps on the Pad layer and drop V9 vias onto those
pins. Note that the LEF also obstructs M9 over the whole L, pins included,
and no bump connection has yet been routed through it at a top.

Power and static drop
---------------------

============================================  =========  ==================================
Load                                          Power      Run
============================================  =========  ==================================
virus run, whole block at TT                  127.8 mW   sign-off run 10
of which the macros (estimate)                46.9 mW    sign-off run 10
virus run, standard cells at SS               74.7 mW    power ratio check on rc5
sustained run, standard cells at SS           51.4 mW    power ratio check on rc5
============================================  =========  ==================================

The macro power rests on the specification's estimate (1.4 mW for each register
file and 3.0 mW for each SRAM, each accessed in every cycle), so the totals
are estimates. The sustained run was not analysed with the macros or at TT.

The IR limit of 3% on each rail applies at 1.2 times the virus power, and in
a hierarchy the drops of the levels add, so the block's own drop is taken
out of the 3% and the rest is left to the chip grid and the package. Static
drop is linear in the current, so the block's drop at 1.2 times its virus
power is 1.2 times the measured drop.

====  ===================  ===================  ==========  ====================
Rail  Block, virus power   Block, 1.2 times     Limit       Left to the chip
====  ===================  ===================  ==========  ====================
VDD   9.95 mV, 1.422%      11.94 mV, 1.706%     21 mV, 3%   9.06 mV, 1.294%
VSS   8.46 mV, 1.208%      10.15 mV, 1.450%     21 mV, 3%   10.85 mV, 1.550%
====  ===================  ===================  ==========  ====================

The block's drop is from sign-off run 10 (static, at 0.70 V, with ideal
supplies at the 159 feed points of each rail under the bumps). The chip grid,
the bumps and the package together must therefore keep their drop at the
block's feed points within 9.06 mV on VDD and 10.85 mV on VSS at 1.2 times
the block's virus current. The run record Power grid and IR drop
describes the virus run and gives the block's drop before and after each
change of its grid.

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
registers. The table gives the project's skew check on rc5, with the
flow's parasitics and without derating. The registers on port paths are held
within 30 ps of the mean arrival, because the port budgets count from it.

================================  ===================  ===================
Figure (skew check on rc5)        SS                   FF
================================  ===================  ===================
``clk`` insertion delay           314.9 to 369.3 ps    172.7 to 226.9 ps
``clk`` mean arrival              337.7 ps             193.1 ps
``clk`` skew, 30,943 registers    54.5 ps              54.2 ps
``clk`` port registers (2,745)    within 23.3 ps       within 25.9 ps
                                  of the mean          of the mean
``reg_clk`` insertion delay       110.4 to 111.5 ps    64.8 to 66.5 ps
``reg_clk`` port registers (85)   within 0.7 ps        within 1.0 ps
================================  ===================  ===================

Sign-off run 10 gives the mean arrival of ``clk`` as 333.6 ps at SS,
242.7 ps at TT and 191.6 ps at FF, and of ``reg_clk`` as 112.9, 83.9 and
67.2 ps, on its own extraction. The Liberty view carries the insertion delay
as clock tree path arcs on each clock pin, so a top with propagated clocks
balances against it.

Resets and start-up
===================

Both resets are active low, asserted asynchronously and released through
their own two-flop synchronizer. Each leaves its domain two rising edges of
its clock after the pin rises. Hold each reset low for at least two cycles of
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
     - May raise ``reg_req`` once ``reg_rst_n`` is high. The acknowledge
       waits until the core has left reset. Software must then write
       TABLE_BASE_LO, TABLE_BASE_HI and TABLE_STRIDE, and BIN_TIMEOUT if 256
       cycles does not suit, before it sets CONTROL.ENABLE, after every core
       reset.
   * - traversal unit
     - Has no reset requirement. ``hit_ready`` stays 0 until CONTROL.ENABLE
       is set.

After ``reg_rst_n`` alone the core and its registers keep running. The host
must hold ``reg_req`` low while ``reg_rst_n`` is asserted, and an access in
flight at the reset is performed once or not at all. The host may start a
new access two ``reg_clk`` edges after ``reg_rst_n`` rises.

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
The SDC of each view places that mean on a reference register
(``g_lane[0].u_intake.in_attr[79]`` for ``clk``, ``u_bridge.u_ack_sync.q``
for ``reg_clk``). The minimum outside delay is 0 ps on every port, each input
is driven by a BUFx2_ASAP7_75t_R and each output drives 3 fF. Uncertainty is
25 ps for setup and 8 ps for hold, and on-chip variation is 5% on cells and
nets (10% on the macros' own delays).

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

The worst slack of each path group in mode func, from the views check on rc5
(``make views-check``, the open timer on the hand-off netlist, SPEF and SDC,
with the kit's libraries). Setup is at SS and hold at SS and FF. Input groups
run from the ports to the first register, output groups from the last
register to the ports.

====================================  ==========  =========  =========
Paths                                 Setup SS    Hold SS    Hold FF
====================================  ==========  =========  =========
hit inputs                            38.31 ps    39.94 ps   9.86 ps
L1 inputs                             27.57 ps    31.89 ps   8.90 ps
``wave_credit``                       64.33 ps    67.49 ps   30.26 ps
register port inputs                  1958.80 ps  33.19 ps   8.48 ps
test inputs                           19.79 ps    22.19 ps   14.01 ps
resets, to the 709 ps bound           504.09 ps
``hit_ready``                         184.95 ps   162.56 ps  66.12 ps
L1 outputs                            94.75 ps    152.48 ps  72.97 ps
wave outputs                          41.94 ps    127.42 ps  55.76 ps
register port outputs                 2179.49 ps  145.92 ps  64.80 ps
test outputs                          53.63 ps    129.89 ps  56.43 ps
``clk`` register to register          6.14 ps     17.04 ps   5.91 ps
macro outputs to registers            5.42 ps     152.26 ps  171.10 ps
registers to macro inputs             8.90 ps     95.14 ps   16.03 ps
``reg_clk`` register to register      4292.36 ps  58.25 ps   19.68 ps
crossings, to the 709 ps bound        447.93 ps
====================================  ==========  =========  =========

Mode bist gives the same figures but for two groups: ``clk`` register to
register 6.77 ps setup, and registers to macro inputs 49.76 ps setup and
87.69 and 10.11 ps hold, which the BIST stages drive in this mode. In mode
shift every group has at least 1.80 ns of setup but the crossings, which keep
447.93 ps, and hold differs in these groups:

=============================  =========  =========
Paths in mode shift            Hold SS    Hold FF
=============================  =========  =========
L1 inputs                      31.89 ps   14.53 ps
resets (removal)               36.83 ps   13.23 ps
L1 outputs                     157.12 ps  83.38 ps
wave outputs                   146.50 ps  75.72 ps
``clk`` register to register   23.20 ps   8.53 ps
macro outputs to registers     209.90 ps  187.29 ps
registers to macro inputs      107.97 ps  26.05 ps
=============================  =========  =========

Sign-off run 10 times the same layout on its own extraction and with its own
placement of the mean arrival. The worst figures of mode func compare as
follows.

===========================  ================  ===============
Worst slack in mode func     Sign-off run 10   Views check
===========================  ================  ===============
setup, SS                    5.05 ps           5.42 ps
setup at the outputs, SS     49.68 ps          41.94 ps
recovery of the resets, SS   511.31 ps         504.09 ps
hold, SS                     17.04 ps          17.04 ps
hold at the outputs, SS      122.54 ps         127.42 ps
hold, FF                     5.43 ps           5.91 ps
hold at the outputs, FF      54.48 ps          55.76 ps
===========================  ================  ===============

Inside the block the two agree within 0.5 ps. At the ports they differ by up
to 7.7 ps, because each run places the reference register on the mean
arrival of its own extraction.

Timing with the netlist
-----------------------

To time the block flat, read ``hwp.v`` under its instance, the SPEF of each
corner with ``read_spef -path``, and the block's SDC of the mode. The
budgets then become the top's own paths, and the block's exceptions (the
crossing bounds, the reset bounds and the case analysis of the mode) must be
kept with the instance path added. Apply the block's uncertainty and 5%
derate to its cells, or tighter values of the top.

Timing with the model
---------------------

The Liberty view is a model of mode func only. In a top that instantiates
``hwp`` as a cell:

* Propagate the clocks. The model brings each clock's insertion delay in its
  clock tree path arcs.
* Derate the model by 5% (``set_timing_derate -early 0.95 -late 1.05``),
  as you derate the top's cells. Its arcs carry no on-chip variation, and
  without the derate its outputs read 19 to 30 ps more setup slack and
  7 to 26 ps more hold slack than the block has.
* Give each input the budget plus the reference register's arrival as its
  maximum input delay and that arrival as its minimum, and each output the
  budget less the arrival as its maximum output delay and the negative
  arrival as its minimum. The arrivals, with the 5% derate, are in the table
  below (views check on rc5).

===========  ======================  ======================
Clock        SS, early to late       FF, early to late
===========  ======================  ======================
``clk``      313.29 to 361.46 ps     180.13 to 206.37 ps
``reg_clk``  103.15 to 118.97 ps     61.39 to 70.22 ps
===========  ======================  ======================

Set up this way, the model gives the flat block's slack at every interface
within 2.2 ps (views check on rc5). It is looser than the block only at
``wave_credit`` hold, by 1.2 ps at SS and 2.1 ps at FF. The model's minimum
period of ``clk`` is 703.64 ps at SS, which leaves 5.36 ps against the flat
5.42 ps inside the block.

Note what the model leaves out:

* The model writer drops exceptions given with ``-to``, which here are the
  crossing bounds between ``clk`` and ``reg_clk``. An arc that such a bound
  relaxes is modelled tighter than the block, never looser. On rc5 no port
  arc is affected (register port inputs 1958.46 ps in the model against
  1958.80 ps flat), and the crossings themselves lie inside the block, where
  the model keeps only each clock's minimum period.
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
Chains 0 to 15 are on ``clk`` and hold 1,933 flops (chains 0, 4 and 8) or
1,934 flops (the others). Chain 16 is on ``reg_clk`` and holds 87 flops, for
31,028 in all (run rc5). Every stage takes its scan input from the previous
flop's inverted output, so each stage inverts the shifted data.
``hwp_scan_chains.tsv`` gives the order your patterns must follow. Position 0
is the flop that ``scan_in[i]`` feeds. ``make views`` traces every link of
the order through the routed netlist, across the buffers and inverter pairs
that repair added, and writes no order that differs from the layout. The
clock gates pass the clock while ``scan_en`` is 1. With ``test_mode`` at 1
the reset pins reach the flops directly, so hold ``rst_n`` and ``reg_rst_n``
high unless a pattern asks for a reset. The two flops of each reset synchronizer and the
macros are in no chain.

#. Set ``test_mode`` to 1 and run both clocks at 200 MHz.
#. With ``scan_en`` at 1, shift for 1,934 cycles, the longest chain.
#. Set ``scan_en`` to 0 for the capture cycle, then shift out while the next
   pattern shifts in.

The project's scan shift check passes every chain on the routed netlist of
rc5 (``make scan-shift``).

Memory BIST
-----------

The memory BIST runs March C- over all 28 macros at the full clock. Change
``bist_en`` only while ``rst_n`` is asserted, because the test overwrites
lines that the record buffer may still hold as valid.

#. Assert ``rst_n``, set ``bist_en`` to 1 and release ``rst_n``.
#. Wait for ``bist_done``, which rises 1,288 ``clk`` cycles after the core
   leaves reset and stays high until the next core reset.
#. Read ``bist_fail``. To find a failing macro, read BIST_FAIL_MASK over the
   register port, which works in this mode. Bit 3q + s is slice s of staging
   port q, and bit 24 + g the record SRAM of granule g.
#. Assert ``rst_n``, set ``bist_en`` to 0 and release ``rst_n``. The core
   reset clears the result, so read it first.

BIST_RESULT (0x18) holds DONE in bit 0 and FAIL in bit 1. Leave
CONTROL.ENABLE at 0 during the test. The L1 and wave ports stay quiet.

Checking the views
==================

``make views-check`` reads the views in ``build/hwp/base/views`` (or
``VIEWS_IN``) and writes its logs and tables to ``build/views_check``. It
places the LEF in an empty floorplan under a generated top and checks the
outline, the notch, every pin's edge and layer against this document, the
pin order file, the supply pins under each bump and the feed points. It
times the netlist with both SPEF files in every mode and writes the path
groups above (``timing_MODE.tsv``). It links the Liberty views into the top,
applies the clocks and budgets and compares each interface with the flat
figures (``model_CORNER.tsv``). It reads the GDS for its top cell, box,
layers, labels and notch. Run it after every ``make views`` to refresh the
figures in these notes. The run record Hand-off views read back gives its
run on rc5 and what it found.

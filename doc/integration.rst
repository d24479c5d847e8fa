==========================================
Hit-group wave packer: integration notes
==========================================

The packer is delivered as one hard block, ``hwp``, an L-shaped outline
whose top-right quarter is left free for the traversal unit's ray-state
storage. It has two clocks, two resets, 3,661 signal pins on five edge
segments and 18 supply bumps. The outline and the macro placement are given
in the specification, section Floorplan, and the LEF abstract is the
reference for exact pin positions. Everything in these notes is given for
four hit lanes and the starting outline.

Pins
====

Pins sit on the edges below, in the order given, at two routing tracks a pin
(0.096 µm on M4 and M5, 0.128 µm on M6). Bits of a bus run in ascending
index order. A lane's pins run in this order: ``hit_valid``, ``hit_ready``,
``hit_terms`` (32 bits), ``hit_attr`` (192 bits).

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - Edge
     - Layer
     - Pins
     - Span
     - Order
   * - notch vertical edge, upward from the inner corner
     - M4
     - 454
     - 43.6 µm
     - ``clk``, ``rst_n``, lane 0, lane 1
   * - notch horizontal edge, rightward from the inner corner
     - M5
     - 452
     - 43.4 µm
     - lane 2, lane 3
   * - left edge, level with the record block
     - M6
     - 564
     - 72.2 µm
     - upward: ``l1_req_valid``, ``l1_req_ready``, ``l1_req_addr``,
       ``l1_rsp_valid``, ``l1_rsp_ready``, ``l1_rsp_data``
   * - bottom edge
     - M5
     - 2,067
     - 198.4 µm
     - rightward: ``wave_credit``, ``wave_valid``, ``wave_first``,
       ``wave_last``, ``wave_beat``, ``wave_lane_valid``, ``wave_uniform``,
       ``wave_shader_id``, then for each lane j in turn ``wave_attr`` and
       ``wave_args`` of lane j
   * - top edge of the left arm
     - M5
     - 124
     - 11.9 µm
     - rightward: ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``,
       ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``,
       ``test_mode``, ``scan_en``, ``bist_en``, ``bist_done``,
       ``bist_fail``, ``scan_in``, ``scan_out``

The hit pins face the traversal unit in the notch, and lanes 2 and 3 stay
within 45 µm of the inner corner. The L1 and wave pins run over macros, on
layers that the macros leave free. The block uses every layer up to M9 over
the L, so no signal of the top level crosses it.

Clocks
======

The two clocks are asynchronous to each other, and the table under Test modes
gives their frequencies in each mode. The block has no generated or divided
clock and drives no clock out. Expect about 300 ps of insertion delay on
``clk`` at SS. The Liberty view carries the real figure for balancing at the
top.

``clk`` enters near the inner corner because that is nearest the centroid of
the L, and ``reg_clk`` enters on the top edge beside the register port.

Resets
======

Both resets are active low and may be asserted at any time. Each is released
into its domain by its own synchronizer, and the interface document, section
Clocks and resets, gives the timing.

Reset the L1 side and the launcher with ``rst_n``. At power-up:

#. Assert ``rst_n`` and ``reg_rst_n`` with both clocks running, and
   ``test_mode``, ``scan_en`` and ``bist_en`` at 0.
#. Release both resets. The launcher sends its first credit no earlier than
   the 8th rising ``clk`` edge after ``rst_n`` rises.
#. Program the table registers and set CONTROL.ENABLE over the register
   port, as the interface document describes under Programming.

The interface document, section Resets, says what a reset of one domain alone
does.

Test modes
==========

=====  =========  =======  =======  =================  =================
Mode   test_mode  scan_en  bist_en  clk                reg_clk
=====  =========  =======  =======  =================  =================
func   0          0        0        1.41 GHz           200 MHz
bist   0          0        1        1.41 GHz           200 MHz
shift  1          1        0        200 MHz            200 MHz
=====  =========  =======  =======  =================  =================

Memory BIST
-----------

The memory BIST runs March C- over all 28 macros at full speed.

#. Assert ``rst_n``, set ``bist_en`` to 1 and release ``rst_n``.
#. Wait for ``bist_done``, which rises after the 1,280 commands of the test
   and the drain of the macro stages.
#. Read ``bist_fail``. To find a failing macro, read BIST_FAIL_MASK over the
   register port, which works in this mode.
#. Assert ``rst_n``, set ``bist_en`` to 0 and release ``rst_n``. The core reset
   clears the result, so read it first.

Change ``bist_en`` only while ``rst_n`` is asserted, because the test
overwrites lines that the record buffer may still hold as valid.

Scan
----

The block has 17 chains, 16 on ``clk`` and chain 16 on ``reg_clk``. The
clock gates pass the clock while ``scan_en`` is 1. With ``test_mode`` at 1
the reset pins reach the flops directly, without their synchronizers, so hold
``rst_n`` and ``reg_rst_n`` high unless a pattern asks for a reset.

#. Set ``test_mode`` to 1 and run both clocks at 200 MHz.
#. With ``scan_en`` at 1, shift for the length of the longest chain.
#. Set ``scan_en`` to 0 for the capture cycle, then shift out while the next
   pattern shifts in.

The chain lengths are set by scan stitching and recorded in the
specification, section Figures set by the RTL and the flow. The two flops of
each reset synchronizer are not in a chain, and neither are the macros,
which the memory BIST covers.

Power
=====

VDD and VSS bumps alternate on a 50 µm checkerboard aligned to the lower-left
corner of the block. Each is a 16 µm pad. Only the 18 bumps whose centres
lie over the L feed the block. The bumps over the notch belong to the
neighbour. Coordinates are in µm from the lower-left corner.

====  ====  ====    ====  ====  ====
x     y     Rail    x     y     Rail
====  ====  ====    ====  ====  ====
25    25    VDD     25    125   VDD
75    25    VSS     75    125   VSS
125   25    VDD     125   125   VDD
175   25    VSS     25    175   VSS
225   25    VDD     75    175   VDD
275   25    VSS     125   175   VSS
25    75    VSS
75    75    VDD
125   75    VSS
175   75    VDD
225   75    VSS
275   75    VDD
====  ====  ====    ====  ====  ====

Each pad feeds the M9 straps of its rail under it. The block is signed off at
3% static drop per rail at 1.2 times its virus power, measured from these
bumps. The drop in the package and in any level above adds to it, so the
chip's budget must leave room for both.

Hand-off views
==============

The Makefile builds these views from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Content
   * - GDS
     - The routed layout with the cells and macros merged in, pins on their
       edges and the notch empty.
   * - LEF
     - The abstract, with the L outline, signal pins, routing obstructions over
       the L on M1 to M7, and the supply pins on M9 under the bumps. The
       notch is free on every layer.
   * - Liberty
     - Timing of the ports against ``clk`` and ``reg_clk`` at the slow and
       fast corners, made from the routed block. The macro timing inside it
       rests on abstract views, so it is an estimate.
   * - Netlist
     - The routed Verilog netlist with the scan chains stitched.
   * - SPEF
     - Extracted parasitics of the routed block.
   * - SDC
     - The constraints of each mode (func, bist, shift), arranged by clock
       and interface.

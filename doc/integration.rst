==========================================
Hit-group wave packer: integration notes
==========================================

The packer is delivered as one hard block, ``hwp``, an L-shaped outline
whose top-right quarter is left free for the traversal unit's ray-state
storage. It has two clocks, two resets, 2,312 signal pins on five edge
segments and 22 supply bumps. The outline and the macro placement are given
in the specification, section Floorplan, and the LEF abstract is the
reference for exact pin positions and layers. Everything in these notes is
given for two hit lanes and the current outline.

Pins
====

Pins sit on the edges below, in the order given. Bits of a bus run in
ascending index order. A lane's pins run in this order: ``hit_valid``,
``hit_ready``, ``hit_terms`` (32 bits), ``hit_attr`` (192 bits).

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Edge
     - Pins
     - Order
   * - notch vertical edge, upward from the inner corner
     - 228
     - ``clk``, ``rst_n``, lane 0
   * - notch horizontal edge, rightward from the inner corner
     - 226
     - lane 1
   * - left edge, level with the record block
     - 564
     - upward: ``l1_req_valid``, ``l1_req_ready``, ``l1_rsp_valid``,
       ``l1_rsp_ready``, ``l1_req_addr``, ``l1_rsp_data``
   * - bottom edge
     - 1,170
     - rightward: ``wave_valid``, ``wave_first``, ``wave_last``,
       ``wave_beat``, ``wave_lane_valid``, ``wave_credit``,
       ``wave_shader_id``, ``wave_uniform``, ``wave_attr``, ``wave_args``
   * - top edge of the left arm
     - 124
     - rightward: ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``,
       ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, ``bist_en``,
       ``bist_done``, ``bist_fail``

The hit pins face the traversal unit in the notch. The L1 and wave pins run
over macros, on layers that the macros leave free. The layers and the span
of each edge come with the floorplan's arrangement of the arms, which the
first routed layout confirms. The block uses every layer up to M9 over the
L, so no signal of the top level crosses it.

Clocks
======

The two clocks are asynchronous to each other, and the table under Test modes
gives their frequencies in each mode. The block has no generated or divided
clock and drives no clock out. The specification, section Clock tree, gives
the insertion delay of ``clk`` that the clock-tree run measured. The Liberty
view carries the figure of the routed block for balancing at the top.

``clk`` enters near the inner corner, where the root of its tree sits,
because that is close to the centroid of the L. ``reg_clk`` enters on the top
edge beside the register port.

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
#. Wait for ``bist_done``, which rises after the commands of the test and the
   drain of the macro stages. The specification, section Memory BIST, gives
   the cycle count.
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
corner of the block. Each is a 16 µm pad. Only the 22 bumps whose centres
lie over the L feed the block. The bumps over the notch belong to the
neighbour. Coordinates are in µm from the lower-left corner.

====  ====  ====    ====  ====  ====
x     y     Rail    x     y     Rail
====  ====  ====    ====  ====  ====
25    25    VDD     25    75    VSS
75    25    VSS     75    75    VDD
125   25    VDD     125   75    VSS
175   25    VSS     175   75    VDD
225   25    VDD     225   75    VSS
275   25    VSS     275   75    VDD
325   25    VDD     325   75    VSS
25    125   VDD     25    175   VSS
75    125   VSS     75    175   VDD
125   125   VDD     125   175   VSS
175   125   VSS     175   175   VDD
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
       rests on abstract views, so it is an estimate. The model leaves out
       exceptions given with ``-to``, which in these constraints are the
       bounds between ``clk`` and ``reg_clk``, so an arc that one of them
       relaxes is modelled tighter than the block needs, never looser.
   * - Netlist
     - The routed Verilog netlist with the scan chains stitched.
   * - SPEF
     - Extracted parasitics of the routed block.
   * - SDC
     - The constraints of each mode (func, bist, shift), arranged by clock
       and interface.

==========================================================================
Layouts rc9 and rc10: close latency, close order, port map, reset repairs
==========================================================================

Five RTL repairs went into one new layout after rc8:

* A bin closed in the cycle after its open (BIN_TIMEOUT 0 or 1, or a flush
  then) sent its first beat 8 cycles after the close, because its line flag
  rose only after the close reached the former. The record buffer now gives
  the former an early flag, and the former drops a pick whose lookup missed.
* A fresh close could pass older closed bins of its line as their fill
  completed. A fresh close now waits while any closed bin is eligible.
* Three or four lanes on lines of their own, started a cycle apart, locked
  the staging write ports. Each bin now takes a first port when it opens.
* The four handshake outputs stayed 1 until the first ``clk`` edge of a core
  reset. A reset synchronizer at each port group now closes them at the
  fall of ``rst_n``.
* The register file takes the core reset through one flop, and the bridge
  loads its held words one ``reg_clk`` cycle before the request.

The latency run (every kind of close), the new staggered run at 2 to 4
lanes (``make lanes``), the resets and registers runs and
``make register-proofs`` fail on the RTL of rc8 and pass on this one. The
flow, constraints and the route hook are those of rc8, with the new
synchronizers padded like the two old ones. No ECO script or patch of rc8
is left unused by rc9.

Outline
=======

The flow sizes the outline from the netlist at 60%. The netlist with all
five repairs has 115,444 cells and 31,229 registers after synthesis, and
gave a box of 356.508 x 213.840 µm, which is 76,236 µm² against the
specification's limit of 75,836 µm². That run was stopped after the
floorplan. The floorplan now keeps the box of RTL freeze (355.536 x 213.300
µm) and prints the starting utilization that it gives::

   Outline: cells 19382 um2 (31219 scan flops), macros 12966 um2, L of 53912 um2 at 60%
   Outline: starting utilization 60.1% in this box
   Outline: box 355.536 x 213.300 um, notch from (177.768, 106.650)

An earlier build, rc9a, had only the latency, order and reset repairs
(114,592 cells), and its outline still came to the frozen box.

Figures
=======

=====================================  ================  ================  ================
Figure                                 rc8               rc9a              rc9
=====================================  ================  ================  ================
Cells after synthesis                  114,731           114,592           115,444
Starting utilization                   60.0%             60.0%             60.1%
Placed WNS, TNS (ps)                   -22.35, -116      -81.29, -6,278    -35.55, -432
Tree WNS (ps)                          -7.03             -46.64            -40.89
Global-route WNS (ps)                  -14.00            -11.29            -9.59
Global-route overflow (tracks)         120, then 86      63, then 56       63, then 60
First detailed-route pass (markers)    15,526            15,016            14,965
Router violations at the end           0                 0                 0
Final setup, hold (ps)                 +6.15, +4.59      +5.61, +7.18      +5.51, +6.70
Cells, utilization when routed         142,713, 62.7%    143,418, 62.9%    145,617, 63.3%
=====================================  ================  ================  ================

Slack from the flow's stage reports, setup at the slow corner and hold at
the fast one, and the full flow took 6 min 15 s at 8 threads.

The worst placed path of rc9 is a B1 match flop of the binner::

   u_binner.b1_match[1][19]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  655.80  691.35  -35.55 (VIOLATED)
   u_binner.b1_match[1][10]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  655.78  684.70  -28.92 (VIOLATED)
   u_former.out_attr[323]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  650.51  665.40  -14.89 (VIOLATED)

It misses the design review's bound for placed timing (row R8, 5% of the
period, 35.45 ps) by 0.1 ps, on one path, and the tree and routed repairs
close it. The miss is listed and was not worked on. In rc9a the worst placed
paths ended at the former's output registers (-81.29 ps at
``u_former.out_attr[11]``), and in rc9 those paths read -15 ps.

The global-route overflow halves, on the same spot above the shared channel
of staging ports 5 and 6, and stays listed (``signoff/pending``).

.. image:: congestion_rc9.png
   :width: 640
   :alt: congestion map of rc9, the overflow at the top of the shared channel of ports 5 and 6

Sign-off run 16 on rc9, and layout rc10
=======================================

Sign-off run 16 (``make signoff SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record`` in a
clean clone at commit e10ce3c) rebuilt rc9 with the DEF of the working
build and failed two checks::

   FAIL  crossings    8 of 9 items passed, 298 s
           fail reset/rst_n: in mode bist, rst_n to u_binner.add_valid[0]: stage 1 of 2 (u_binner.add_valid[0]) must feed one flip-flop of its own clock and nothing else, ...
   FAIL  slack        63 of 66 items passed, 1380 s
           fail output_setup/shift/SS: -0.35082 ns (at least 0), rst_n to l1_req_valid; 5 of 1266 endpoints miss, by 1.66 ns in all

Every other check that had ended by then passed, IR drop among them, and
the run was stopped at 1,813 s, before DRC, routing, the mutants and the
timing audit.

* Crossings: synthesis had mapped the core synchronizer's test-mode select
  (``rst = test_mode ? ~rst_n : stages[1]``) into an OA222 with the
  redundant term ``~rst_n | stages[1]``, which ``test_mode = 0`` does not
  close, so the raw pin had a timed path to 2,360 registers. The rc8 netlist
  had an AND of ``rst_n`` and ``test_mode`` there. The bypass
  ``test_mode & ~rst_n`` now comes from ``hwp_reset_bypass``, which synthesis
  keeps whole. Timing the synthesized netlist from ``rst_n`` with
  ``test_mode`` at 0 reached register data pins on rc9's netlist (slot
  counters at 311 ps) and reaches only the eight set pins now.
* Shift output setup: in test mode the port synchronizers hand ``rst_n``
  straight to the four output gates, and the tester's half-period input
  delay with the port's half-period output delay leaves no time for it. The
  gates now open with ``test_mode``, and the flops behind them take the
  reset at the next edge. With ``test_mode`` at 1 no path from ``rst_n``
  reaches the four ports.

Layout rc10 is rc9 with both changes, from synthesis on.

=====================================  ================  ================
Figure                                 rc9               rc10
=====================================  ================  ================
Cells after synthesis                  115,444           115,887
Starting utilization                   60.1%             60.2%
Placed WNS, TNS (ps)                   -35.55, -432      -129.93, -18,449
Tree WNS (ps)                          -40.89            -42.25
Global-route WNS (ps)                  -9.59             -15.56
Global-route overflow (tracks)         63, then 60       63, then 39
First detailed-route pass (markers)    14,965            14,933
Router violations at the end           0                 0
Clock gates swapped for SLVT           0                 10
Final setup, hold (ps)                 +5.51, +6.70      +5.30, +6.68
Cells, utilization when routed         145,617, 63.3%    149,048, 64.0%
=====================================  ================  ================

The new netlist maps 2,074 registers with a synchronous reset structure,
against 6 in rc9's, and placement ends far shorter of setup, at the
former's output registers and the write masks of staging port 3::

   u_former.out_attr[200]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  641.19  771.12 -129.93 (VIOLATED)
   u_staging.g_port[3].u_port/g_slice[1].u_macro.u_macro/wmask_in[0] (fakeregfile_128x64)  634.00  760.08 -126.08 (VIOLATED)

The tree and routed repairs close it with 3,456 more buffers than rc9, and
detailed routing needed three further passes on marked nets (81, 59 and 36
violations left) before the routed ECO ended clean. The placed figure
misses the design review's bound of 5% of the period by 94.5 ps. Its cause
was not traced beyond the netlist's register mapping, and it is listed.

=====================================================================
Layout rc9: close latency, close order, port map and reset repairs
=====================================================================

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

===================
Whole sign-off runs
===================

Run 1: layout route2
====================

The first whole run of the sign-off command in every mode ran on the routed
layout of run route2 (``signoff run signoff/hwp.toml -j 2``), at 149,233
cells. It was stopped after 2 hours, once every check had finished but the
timing group, DRC, routing, gate simulation, mutants and the VSS drop, so that
run 2 could start on the layout of record. The largest memory use of the
whole machine left 14.4 GB free. Lines from its output::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 98 s
   PASS  design       14 of 14 items passed, 127 s
   PASS  placement    4 of 4 items passed, 140 s
   FAIL  structure    5 of 6 items passed, 158 s
           fail constant_output: 7 constant outputs not listed under [[allow]] what = "constant_output": l1_req_addr[0], ...
   PASS  equiv        6 of 6 items passed, 683 s
   PASS  lvs          7 of 7 items passed, 1592 s
   FAIL  crossings    4 of 6 items passed, 2089 s
           fail unlisted/func: 83 crossings with no [[crossing]] entry: u_bridge.xfer_addr[9] (reg_clk) to u_regs.held_addr[9] (clk), ...
   PASS  grid         7 of 7 items passed, 2178 s
   PASS  rtl          7 of 7 items passed, 5039 s
   PASS  macros       11 of 11 items passed, 5146 s
   PASS  power        4 of 4 items passed, 5444 s
   PASS  bench        16 of 16 items passed, 5880 s
   PASS  coverage     3 of 3 items passed, 5976 s

Its analyses that had finished gave the following:

* Setup in mode func at SS: one endpoint short, by 3.8 ps, the same miss as
  the flow's final report (-4.6 ps).
* Static drop on VDD at the virus power with the bump feed points: 9.35 mV,
  1.34% of 0.7 V, against 2.5%, worst at (326.2, 102.3) µm at the right end
  of the bottom arm, far from the bumps over the L.

The two failures were of the configuration. The low seven bits of the L1
request address are zero by definition, and the register port's handshake
crossings had no entries; both are now listed with their reasons.

Run 2: layout rc3
=================

Run 2 runs on the layout of record, run rc3
(``signoff run signoff/hwp.toml -D variant=rc3 -j 3``), with the crossings
and the constant outputs listed.

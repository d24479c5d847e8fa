==========================================================
Scan shift, Vt share, reset, power ratio and IR map checks
==========================================================

The project runs checks of its own beside the sign-off command, on the RTL
and on the layouts named below. Each check was also given a bad input to show
that it fails.

Scan shift
==========

The scan shift check writes the placed netlist, simulates a shift through
every chain with the kit's cell models and compares what leaves each chain
with what went in. The layout has 16 chains on ``clk`` of 1,797 or 1,798
flops and one chain on ``reg_clk`` of 87 flops, 28,844 flops in all. The
check passed on the placed netlist in 5 minutes on one thread. A copy of the netlist with one flop of chain 5
bypassed failed on that chain alone.

The check now builds its testbench with the simulator's Verilator-compatible
front end (``make scan-shift``), which took 32 s on the routed netlist of run
rc4 where Verilator had taken 9 minutes; both passed. There the chains have
1,933 or 1,934 flops (16 on ``clk``) and 87 (on ``reg_clk``), 31,028 flops in
all. A copy of rc4's netlist with one flop of chain 5 bypassed failed on that
chain alone in the simulator's build too::

   chain  5 clk      1934 flops  FAIL  108 of 201 bits wrong, scan_out follows a chain of 1933
   scan_shift: FAIL (1 of 17 chains)

Lines from the run on the placed netlist::

   chain  5 clk      1797 flops  pass  202 bits
   chain 16 reg_clk    87 flops  pass  1912 bits
   scan_shift: PASS (17 chains, 28844 flops)

and from the run on the bypassed copy::

   scan_shift: 17 chains, 28844 flops, longest 1798
   chain  4 clk      1797 flops  pass  202 bits
   chain  5 clk      1797 flops  FAIL  115 of 202 bits wrong, scan_out follows a chain of 1796
   chain 16 reg_clk    87 flops  pass  1912 bits
   scan_shift: FAIL (1 of 17 chains)

Vt share
========

At most 25% of the cells may be SLVT (Hit-group wave packer: specification,
section Timing targets). The placed layout has 8.87% SLVT. A copy of the
layout with more cells swapped to SLVT, at 28.96%, failed.

Lines from the check of the placed layout::

   vt_share: left out 6883 cells (fill, tap, decap)
   Vt        cells   share
   SLVT      10524   8.87%
   LVT       13929  11.74%
   RVT       94193  79.39%
   total    118646
   vt_share: PASS (SLVT 8.87% of 118646 cells, limit 25%)

Four-state reset check
======================

The reset check simulates the packer in four states from power-up, through
register accesses and a BIST run, and fails if a control output is unknown
once reset has acted. The RTL passed over 2,118 sampled cycles. A copy of the
bridge without the reset of its acknowledge failed with 440 unknown cycles.

The first run on a placed netlist failed because it read a netlist written
before the layout was last placed. Its ``wave_first`` and ``wave_last``
outputs were unknown from the first cycles. The netlist run
(``make xcheck XCHECK_GATES=1``) first stopped on the filler and decap cells
of the routed netlist in their LVT and SLVT flavours, which the kit's models
give in RVT only; the check now writes copies of those empty models too. On
the routed netlist of run rc4 it then passed in the four-state simulator
with the kit's cell models. A copy of that netlist whose ``reg_ack`` register
has its data input left undriven failed from the first cycles.

Lines from the runs::

   xcheck: bist_done 1 bist_fail 0
   xcheck: PASS (2118 cycles sampled, no control output unknown)

   ERROR: scripts/xcheck.sv:88: xcheck: wave_first is 0000000000000000x at 15.620 ns

   xcheck: netlist: pass (exit 0, log build/checks/rc4/xcheck/netlist.log)
   xcheck: PASS (rtl, netlist)

   ERROR: scripts/xcheck.sv:88: xcheck: reg_ack is 0000000000000000x at 15.620 ns
   xcheck: FAIL (netlist)

Power ratio
===========

The power ratio check builds the testbench around the layout's netlist,
runs the virus and sustained runs on it, and gives every cell pin its net's
activity over each run's own measurement window before the power analysis
at the slow corner. The first version annotated only the port pins and let
the rest default, which gave 1.096 for the wrong reason.

Lines from the run on the routed layout of record (run rc3), with placement
parasitics::

   run               window (ns)  cycles  standard cells (mW)
   virus           479 to   2251    2499               62.071  (+test=virus)
   sustained       692 to   2322    2299               51.469  (+test=sustained)
   power_ratio: PASS (virus / sustained = 1.206, at least 1.2)

On the routed layout of run rc4 the check gave 62.066 and 51.464 mW (1.206)
when built with Verilator, and 62.066 and 51.645 mW (1.202) when built with
the simulator's front end, which ``make power-ratio`` now uses (16 minutes
against 31). The two builds toggle the same nets in the virus run and ten
nets apart in the sustained one, out of 153,328.

The post-tree layout of the netlist before the RTL freeze gave 59.562 and
48.253 mW, a ratio of 1.234. The margin over 1.2 was small, because the
virus run's new line every other cycle keeps the bins short, so it took
fewer hits (1.22 a cycle) than the sustained run (1.93).

The layout of trial pr4, run again on a new machine, then gave 61.487 and
51.412 mW, a ratio of 1.196, and failed. The virus's pseudo-random lines
often gave a line's two records different shader identifiers, so each such
bin left as two waves and the former's wave rate held the intake down. The
virus lines now share one identifier between the two records and carry
complementary arguments. The run then takes 1.5 hits a cycle and its L1
data flips more often than random data:

=======================  ==================  ==================
Layout                   old virus           new virus
=======================  ==================  ==================
rc4                      1.202 (62.1 mW)     1.458 (75.3 mW)
pr4, again               1.196 (61.5 mW)     1.453 (74.7 mW)
=======================  ==================  ==================

The sustained run is unchanged (51.6 and 51.4 mW).

IR map
======

The IR map reads each rail's node voltages from the last whole sign-off run
and gives the worst drop against the locked limit, with a map of 2 um
cells. Its first run, made while the sign-off run was still analysing VSS,
failed on the missing VSS file, as a check that can't run must.

Results
=======

================  ==========================================  =====================================
Check             Result on the design                        Result on the bad input
================  ==========================================  =====================================
scan shift        pass, 17 chains, 31,028 flops (rc5)         fail, chain 5 (one flop bypassed)
Vt share          pass, 10.16% SLVT of 147,828 (rc5)          fail, 28.96% SLVT
reset, RTL        pass, 2,118 cycles                          fail, 440 unknown of 2,118 cycles
reset, netlist    pass, 2,118 cycles (rc5)                    fail, reg_ack unknown (input cut)
power ratio       pass, 1.452 (rc5)                           fail, 1.000 with sustained as virus
IR map            VDD 1.42% (sign-off run 9)                  fail, VSS file missing
================  ==========================================  =====================================

Notes
=====

The scan shift and power ratio checks simulate in two states, with the
simulator's Verilator-compatible front end. With the new virus lines the
power ratio stands at 1.452 on rc5, where it was 1.202 on rc4.

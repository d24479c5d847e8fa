=====================================
Scan shift, Vt share and reset checks
=====================================

The project runs four checks of its own beside the sign-off command, each on
the placed ``base`` layout or on the RTL. Each check was also given a bad
input to show that it fails.

Scan shift
==========

The scan shift check writes the placed netlist, simulates a shift through
every chain with the kit's cell models and compares what leaves each chain
with what went in. The layout has 16 chains on ``clk`` of 1,797 or 1,798
flops and one chain on ``reg_clk`` of 87 flops, 28,844 flops in all. The
check passed on the placed netlist in 5 minutes on one thread. A copy of the netlist with one flop of chain 5
bypassed failed on that chain alone.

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

The run on the placed netlist failed because it read a netlist written
before the layout was last placed. Its ``wave_first`` and ``wave_last``
outputs were unknown from the first cycles. It is to be rerun on a fresh
netlist.

Lines from the runs::

   xcheck: bist_done 1 bist_fail 0
   xcheck: PASS (2118 cycles sampled, no control output unknown)

   ERROR: /work/main/scripts/xcheck.sv:88: xcheck: wave_first is 0000000000000000x at 15.620 ns

Results
=======

==================  =====================================  ======================================
Check               Result on the design                   Result on the bad input
==================  =====================================  ======================================
scan shift          pass, 17 chains, 28,844 flops          fail, chain 5 (one flop bypassed)
Vt share            pass, 8.87% SLVT of 118,646 cells      fail, 28.96% SLVT
reset, RTL          pass, 2,118 cycles                     fail, 440 unknown of 2,118 cycles
reset, netlist      fail on a stale netlist                not run
power ratio         no figure yet                          not run
==================  =====================================  ======================================

Notes
=====

The power ratio check has not produced a figure. Its run on the placed
netlist stopped because the testbench failed on the netlist (hits presented
were never taken), and its run on the stand-in was stopped before the
testbench was built. The netlist run of the reset check is open, as above.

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

Run 2 ran on the layout of record, run rc3
(``signoff run signoff/hwp.toml -D variant=rc3 -j 3``), at 149,491 cells, with
the crossings and the constant outputs listed. Lines from its output::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 101 s
   PASS  size         2 of 2 items passed, 112 s
   PASS  placement    4 of 4 items passed, 171 s
   PASS  structure    7 of 7 items passed, 196 s
   PASS  grid         7 of 7 items passed, 371 s
   PASS  equiv        6 of 6 items passed, 739 s
   PASS  crossings    9 of 9 items passed, 891 s
   PASS  lvs          7 of 7 items passed, 1250 s
   PASS  coverage     3 of 3 items passed, 3253 s
   PASS  macros       11 of 11 items passed, 3440 s
   PASS  bench        16 of 16 items passed, 3970 s
   PASS  rtl          7 of 7 items passed, 4002 s
   PASS  power        4 of 4 items passed, 4800 s
   PASS  parasitics   3 of 3 items passed, 5484 s
   PASS  electrical   19 of 19 items passed, 5485 s
   FAIL  slack        62 of 66 items passed, 5503 s
           fail setup/func/SS: -0.015585 ns (at least 0), u_former.wave_rest[5]$_DFFE_PP_/QN to
             u_staging.g_port[7].u_port/u_last_gate.u_cell/ENA; 4 of 66727 endpoints miss, by 0.03647 ns in all
           fail removal/shift/SS: -0.051782 ns (at least 0), rst_n to u_core_reset.stages[0]$_DFF_PN1_/SETN;
             2 of 4 endpoints miss, by 0.08981 ns in all
           fail removal/shift/TT: -0.032388 ns; fail removal/shift/FF: -0.0252 ns (the same path)
   PASS  corners      14 of 14 items passed, 5505 s
   PASS  ir           2 of 2 items passed, 6292 s

The worst slack of each mode and corner, from the run's reports:

==========  ===================  ==================  ===================
Mode        SS setup / hold      TT setup / hold     FF setup / hold
==========  ===================  ==================  ===================
func        -15.6 / +18.7 ps     +107.5 / +10.9 ps   +145.1 / +4.7 ps
bist        +2.4 / +18.7 ps      +107.5 / +10.9 ps   +145.1 / +4.7 ps
shift       +450.9 / -51.8 ps    +540.6 / -32.4 ps   +590.5 / -25.2 ps
==========  ===================  ==================  ===================

Setup misses at four endpoints in func mode: the former's row-read
enable into the staging ports' clock gates, whose enable must settle a
clock-gate delay before the registers' edge. The removal misses are in
shift mode alone, where the tester drives rst_n like a test input. The path
from rst_n to the asynchronous set of the core reset synchronizer's first
stages is false-pathed for hold in the flow's own view, which takes the
functional reset scheme, so hold repair never padded it. It needs about
60 ps of delay on that pin, in the flow's view or as an ECO; that is the
next change.

The static drop with the bump feed points (159 a rail) is 1.34% on VDD and
1.09% on VSS at the virus power, against 2.5%; the project's IR map draws
both (``ir_VDD.png``, ``ir_VSS.png``, red at the limit).

.. image:: ir_VDD.png
   :width: 360
   :alt: VDD drop map of run rc3

.. image:: ir_VSS.png
   :width: 360
   :alt: VSS drop map of run rc3

The routing check then passed (6 of 6 items, at 7,923 s). Its first tiles
had shown markers that the router's own count does not (82 in tile 17 and
25 in tile 21, end-of-line keep-out and spacing on M3, M4 and M6), but
the check's own rechecks of those tiles in smaller pieces left none::

   PASS  routing      6 of 6 items passed, 7923 s

The bench then passed on the synthesized and the final netlist from three
random starts and from all ones::

   PASS  gatesim      24 of 24 items passed, 8443 s

Checks still running at the stop
--------------------------------

The session ended its work with run 2 still in its DRC, timing audit and
mutant checks (about 2.5 hours in), so DRC, mutants and the rest of the
timing group (clocks, sdc, constrained, exceptions) and the project checks
that follow them have no verdict on this layout, and the run has no verdict
line. DRC had read 66 of its 159 windows. The kit's deck marked 193,829
places in them, most on via enclosure rules (V7.M8.AUX.2 92,911,
V6.M7.AUX.2 28,835, V5.M6.AUX.2 21,477, V4.M5.AUX.2 20,467, V2.M3.AUX.2
10,476), then LIG.S.4-5 (5,355), M4.S.5 (3,784), M5.S.5 (1,672) and the
supply straps' M8.S.8 (721) and M9.S.8 (278). Which of these rules stock
blocks also break is the check's own judgement, which it had not given.
In sign-off run 1 the mutants and the timing group had not finished either.
Mutants need only the sources, and the bench target that CI runs passes them
on the frozen RTL (28 of 30, 19 of 20).

Run 3: layout rc4, stopped
==========================

Run 3 ran on run rc4 (``signoff run signoff/hwp.toml -D variant=rc4 -j 4``),
with the timing and DRC rows taken off the pending list, since a pending row
under which nothing fails fails its check. It was stopped after an hour,
when it was clear that its last check, ``record``, would fail: the
comparison with ``runs/signoff.csv`` needs a first run with ``--record``,
and no such file existed. Run 4 was started in its place. What run 3 had
finished::

   PASS  structure    7 of 7 items passed, 168 s
   PASS  grid         7 of 7 items passed, 210 s
   PASS  crossings    9 of 9 items passed, 470 s
   PASS  coverage     3 of 3 items passed, 521 s
   PASS  lvs          7 of 7 items passed, 1035 s
   PASS  bench        16 of 16 items passed, 1258 s
   PASS  equiv        6 of 6 items passed, 1281 s
   PASS  macros       11 of 11 items passed, 2274 s
   PASS  rtl          7 of 7 items passed, 2432 s
   PASS  power        4 of 4 items passed, 2572 s
   PASS  parasitics   3 of 3 items passed, 3228 s
   PASS  electrical   19 of 19 items passed, 3229 s
   PASS  slack        66 of 66 items passed, 3243 s
   PASS  corners      14 of 14 items passed, 3244 s
   PASS  ir           2 of 2 items passed, 3391 s

(lock, design, size and placement passed too.) The worst slack of each mode
and corner, from its reports:

==========  ===================  ==================  ===================
Mode        SS setup / hold      TT setup / hold     FF setup / hold
==========  ===================  ==================  ===================
func        +1.1 / +20.5 ps      +112.4 / +10.9 ps   +152.0 / +5.1 ps
bist        +1.1 / +20.5 ps      +112.4 / +10.9 ps   +152.0 / +5.1 ps
shift       +450.9 / +11.7 ps    +540.6 / +4.4 ps    +590.5 / +1.0 ps
==========  ===================  ==================  ===================

The delay cell took the core reset's removal in shift mode from -51.8,
-32.4 and -25.2 ps to +61.6, +39.4 and +28.7 ps at SS, TT and FF. The
closest check in shift mode is now the register port's reset synchronizer
(``reg_rst_n``), at +11.7, +4.4 and +1.0 ps. Setup in func mode is met by
1.1 ps at SS. DRC had read 51 of its 159 windows when the run was stopped.

Run 4: layout rc4, cut off
==========================

Run 4 ran on run rc4 with the record written at its end
(``signoff run signoff/hwp.toml -D variant=rc4 -j 6 --record``). The
machine was shut down about 1 h 40 min in, while the timing audit of modes
shift and bist at SS was still running, so the run has no verdict line and
wrote no ``runs/signoff.csv``. Its largest memory use left 20.4 GB free.
Every check that had finished passed::

   PASS  lock, size, placement, design, structure, grid, crossings, coverage,
         equiv, bench, lvs, rtl, macros, power, parasitics, electrical
   PASS  slack        66 of 66 items passed
   PASS  corners      14 of 14 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed, 4082 s
   PASS  drc          3 of 3 items passed, 5108 s
   PASS  mutants      2 of 2 items passed, 5180 s

DRC read 159 of the 792 windows of the layout and found 339,603 markers of
the kit's deck in 19 rules, none of them in a class beyond a stock block's.
The timing audit had finished mode func at SS, so clocks, sdc, constrained,
exceptions and the record have no verdict from this run.

Run 5: a fresh build of rc4, time-out in the timing audit
=========================================================

Run 5 started on a new machine with an empty build folder. ``make final``
and ``make views`` rebuilt the layout of run rc4 exactly (the flow's final
report gives +0.54 ps setup and +3.92 ps hold, skew 50.5 and 41.2 ps, port
registers 19.4 and 24.6 ps off the mean, 149,466 cells). Then
``make signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` ran the whole sign-off
in 2 h 42 min, with at least 19.2 GB of memory free throughout. Lines from its
output::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 68 s
   PASS  design       14 of 14 items passed, 110 s
   PASS  structure    7 of 7 items passed, 133 s
   PASS  placement    4 of 4 items passed, 167 s
   PASS  grid         7 of 7 items passed, 262 s
   PASS  crossings    9 of 9 items passed, 420 s
   PASS  equiv        6 of 6 items passed, 946 s
   PASS  bench        16 of 16 items passed, 1340 s
   PASS  coverage     3 of 3 items passed, 1353 s
   PASS  lvs          7 of 7 items passed, 1683 s
   PASS  rtl          7 of 7 items passed, 2450 s
   PASS  parasitics   3 of 3 items passed, 2463 s
   PASS  electrical   19 of 19 items passed, 2464 s
   PASS  slack        66 of 66 items passed, 2489 s
   PASS  corners      14 of 14 items passed, 2492 s
   PASS  macros       11 of 11 items passed, 2647 s
   PASS  power        4 of 4 items passed, 2770 s
   PASS  ir           2 of 2 items passed, 4134 s
   PASS  gatesim      24 of 24 items passed, 4531 s
   PASS  routing      6 of 6 items passed, 4815 s
   PASS  drc          3 of 3 items passed, 6312 s
   PASS  mutants      2 of 2 items passed, 6369 s
   ERROR sdc          0 of 1 items passed, 9697 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every
           time-out); see .../timing/func/SS/audit.log
   ERROR exceptions, constrained, clocks: the same
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL hwp (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions

The timing audit runs once for each mode at SS, on one thread. The audits of
modes shift and bist finished in 59 and 63 minutes, and that of mode func
was stopped at 60 minutes. All three ran beside DRC, the mutants and the
netlist simulations, which held the other cores. Run 4, which started the
func audit on a quieter machine, had finished it. The fix is in the
configuration, not the design: ``patience = 6`` gives every tool six times
its time-out. Run 6 repeats the whole run with it and compares its figures
with the record that run 5 wrote.

The worst path of each mode and corner in run 5's reports, with its slack
in ps (the crossings' set_max_delay paths included):

=====  ======  =======================================================  ======
Mode   Corner  Worst setup path                                         Slack
=====  ======  =======================================================  ======
func   SS      staging port 2 macro read to ``u_former.out_attr[1]``    +1.1
func   TT      ``scan_in[10]`` to a staging port 3 waiting register     +112.4
func   FF      ``u_former.wave_attr[326]`` to ``wave_attr[326]``        +152.0
shift  SS      ``u_bridge.xfer_wdata[6]`` to ``u_regs.held_wdata[6]``   +450.9
bist   SS      as func                                                  +1.1
=====  ======  =======================================================  ======

=====  ======  =======================================================  ======
Mode   Corner  Worst hold path                                          Slack
=====  ======  =======================================================  ======
func   SS      ``u_record.last_alloc[2]`` to slot 36's ``filling``      +20.5
func   TT      ``reg_wdata[12]`` to ``u_bridge.xfer_wdata[12]``         +10.9
func   FF      ``reg_wdata[12]`` to ``u_bridge.xfer_wdata[12]``         +5.1
shift  SS      ``reg_rst_n`` to ``u_reg_reset.stages[0]`` (removal)     +11.7
shift  TT      the same                                                 +4.4
shift  FF      the same                                                 +1.0
bist   all     as func                                                  
=====  ======  =======================================================  ======

The project's IR map of this run gives the same drop as run 4: VDD 9.36 mV
(1.34%) at (326.2, 102.3) µm and VSS 7.62 mV (1.09%) at (252.4, 103.1) µm,
against 2.5% (``ir_VDD.png``, ``ir_VSS.png``).

The project's own checks ran on the same fresh build, beside run 6
(``make -k check-floorplan skew scan-shift xcheck vt-share power-ratio
STAGE=6_final XCHECK_GATES=1``), and all passed::

   PASS utilization: 61.5 % of the L core (cells 20498, macros 12966, L 54438 um2; 55 to 70 %)
   PASS scan_chains: 17 chains stitched scan_in to scan_out, 0 flops left out, 0 twice; broken:
   Skew: clk      slow   30943 registers  latency   316.5 to   367.0, mean   337.1  skew   50.5 ps (limit 60.0 ps)  ok
   Skew: clk      fast   30943 registers  latency   177.5 to   218.6, mean   193.6  skew   41.2 ps (limit 60.0 ps)  ok
   scan_shift: PASS (17 chains, 31028 flops)
   xcheck: PASS (rtl, netlist)
   vt_share: PASS (SLVT 9.31% of 149466 cells, limit 25%)
   power_ratio: PASS (virus / sustained = 1.202, at least 1.2)

The floorplan check reads the placed layout (61.5%); the routed layout fills
64.1% of the L.

Run 6: run 5 again with longer time-outs
========================================

Run 6 (``make signoff SIGNOFF_JOBS=7``, with ``patience = 6``) ran on the
same build as run 5 and took 2 h 27 min. The timing audits of the three
modes at SS started together 40 minutes in and took about 1 h 50 min,
slowed by the project's own checks and a CI run that shared the machine.
Every check passed but the record::

   PASS  lock, size, design, structure, bench, placement, grid, coverage,
         crossings, equiv, macros, lvs, rtl, electrical, parasitics
   PASS  slack        66 of 66 items passed, 2409 s
   PASS  corners      14 of 14 items passed, 2412 s
   PASS  gatesim      24 of 24 items passed, 3165 s
   PASS  power        4 of 4 items passed, 3271 s
   PASS  ir           2 of 2 items passed, 5129 s
   PASS  drc          3 of 3 items passed, 6280 s
   PASS  routing      6 of 6 items passed, 6362 s
   PASS  mutants      2 of 2 items passed, 6414 s
   PASS  exceptions   3 of 3 items passed, 8778 s
   PASS  clocks       24 of 24 items passed, 8782 s
   PASS  constrained  26 of 26 items passed, 8783 s
   PASS  sdc          33 of 33 items passed, 8788 s
   PASS  goals        2 of 2 items passed, 0 s
   FAIL  record       17 of 18 items passed, 0 s
           fail listed: 4 figures are not in runs/signoff.csv (--record writes them):
           excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
   SIGNOFF FAIL hwp (not signed off): 28 passed; failed: record

The 14 figures that run 5 recorded are within their bounds. The four that
fail are the timing audit's, which run 5 could not record because its audit
timed out (run 6 gives about 203,860 timed endpoints, 15 exceptions, 522 excepted
endpoints and 0.709 ns of largest max delay). ``runs/signoff.csv`` is the
sign-off command's own file, so it is renewed only by a run with
``--record``: ``signoff run --only clocks,sdc,constrained,exceptions --record``
adds the four, and the next whole run then compares all 18. The item is
listed in ``signoff/pending`` until then.

Run 7: a fresh build of rc4, signed off
=======================================

Run 7 started on a new machine with an empty build folder:
``make signoff SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record`` synthesized the RTL,
built the layout of run rc4 again, exactly (114,614 cells after synthesis,
149,466 routed; the route stage's extraction gives +0.72 ps setup and
+3.91 ps hold; skew 50.5 ps slow; port registers 19.4 ps slow and 24.6 ps
fast off the mean; no router violation), checked the bump feed points
against the final grid and ran the whole sign-off in 63 minutes on a quiet
machine. Every check passed. Lines from its output::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  placement    4 of 4 items passed, 65 s
   PASS  structure    7 of 7 items passed, 69 s
   PASS  design       14 of 14 items passed, 91 s
   PASS  grid         7 of 7 items passed, 128 s
   PASS  bench        16 of 16 items passed, 132 s
   PASS  equiv        6 of 6 items passed, 185 s
   PASS  crossings    9 of 9 items passed, 192 s
   PASS  coverage     3 of 3 items passed, 208 s
   PASS  lvs          7 of 7 items passed, 668 s
   PASS  rtl          7 of 7 items passed, 691 s
           note: not a full proof: 40 of 99654 compare points rest on 20000 random cycles
           (g_lane[0].u_address.index[10], g_lane[0].u_address.index[11], ... and 37 more)
   PASS  macros       11 of 11 items passed, 720 s
   PASS  parasitics   3 of 3 items passed, 887 s
   PASS  electrical   19 of 19 items passed, 887 s
   PASS  slack        66 of 66 items passed, 894 s
   PASS  corners      14 of 14 items passed, 895 s
   PASS  power        4 of 4 items passed, 1004 s
   PASS  gatesim      24 of 24 items passed, 1142 s
   PASS  ir           2 of 2 items passed, 1750 s
   PASS  routing      6 of 6 items passed, 2577 s
   PASS  drc          3 of 3 items passed, 2623 s
           note: the deck ran on 159 of the die's 792 windows; --seed draws others
           note: 339603 markers lie in 19 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2668 s
           note: survivor 1 (all): rtl/hwp_record.sv:485: u_record.macro_ce[2] stuck at 1
           note: survivor 18 (all): rtl/hwp_record_first.sv:23: u_record.u_unused_pick.prefix[292] stuck at 1
           note: survivor 90 (control): rtl/hwp_staging_port.sv:99: bit 0 of a constant inverted in 'if (rst) begin'
   PASS  exceptions   3 of 3 items passed, 3760 s
   PASS  clocks       24 of 24 items passed, 3762 s
   PASS  constrained  26 of 26 items passed, 3762 s
   PASS  sdc          33 of 33 items passed, 3764 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hwp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures it wrote: setup slack 1.094 ps and hold slack 0.997 ps (the
worst over modes and corners), 114.93 mW, 1,454,840 µm of wire, 203,858
timed endpoints, 15 exceptions over 522 endpoints, 0.709 ns of largest max
delay, 0.9475 sustained hits a cycle a lane. Because run 7 wrote the record,
its record check compared nothing; run 8 compares it.

The run's equivalence of the RTL with the layout's netlist rests, for 40
compare points at the outputs of the index adders, on 20,000 random
cycles rather than a proof; the check passes with that, and its note says so.
CI's own equivalence step (``make equiv-layout EQUIV_STAGE=5_route``)
checks the route stage's netlist separately; the sign-off check's note is not
settled by it.

The project's own checks ran after it on the same build (``make -k
check-floorplan skew scan-shift xcheck vt-share power-ratio ir-map
STAGE=6_final XCHECK_GATES=1``) and all passed::

   PASS utilization: 61.5 % of the L core (cells 20498, macros 12966, L 54438 um2; 55 to 70 %)
   PASS scan_chains: 17 chains stitched scan_in to scan_out, 0 flops left out, 0 twice; broken:
   Skew: clk      slow   30943 registers  latency   316.5 to   367.0, mean   337.1  skew   50.5 ps (limit 60.0 ps)  ok
   Skew: clk      slow    2745 port registers, worst   19.4 ps off the mean (limit 30.0 ps), 0 over  ok
   Skew: clk      fast   30943 registers  latency   177.5 to   218.6, mean   193.6  skew   41.2 ps (limit 60.0 ps)  ok
   Skew: clk      fast    2745 port registers, worst   24.6 ps off the mean (limit 30.0 ps), 0 over  ok
   Skew: pass
   scan_shift: PASS (17 chains, 31028 flops)
   xcheck: PASS (rtl, netlist)
   vt_share: PASS (SLVT 9.31% of 149466 cells, limit 25%)
   power_ratio: PASS (virus / sustained = 1.202, at least 1.2)
   ir_map: VDD: worst drop 9.36 mV = 1.34% of 0.7 V at (326.2, 102.3) um (limit 2.5%)  ok
   ir_map: VSS: worst drop 7.62 mV = 1.09% of 0.7 V at (252.4, 103.1) um (limit 2.5%)  ok

Run 8: run 7's build again, with the record compared
====================================================

Run 8 (``signoff run signoff/hwp.toml -j 7``, without ``--record``) ran on
the same build as run 7 and took 64 minutes, beside the 4-thread trial run
pr4. It compared the 20 figures that run 7 wrote, and every check passed::

   PASS  lock, size, design, placement, structure, bench, grid, crossings,
         coverage, equiv, macros, lvs, power, parasitics, electrical
   PASS  slack        66 of 66 items passed, 974 s
   PASS  corners      14 of 14 items passed, 975 s
   PASS  rtl          7 of 7 items passed, 1014 s
   PASS  gatesim      24 of 24 items passed, 1258 s
   PASS  ir           2 of 2 items passed, 1480 s
   PASS  routing      6 of 6 items passed, 2343 s
   PASS  drc          3 of 3 items passed, 2544 s
   PASS  mutants      2 of 2 items passed, 2656 s
   PASS  exceptions   3 of 3 items passed, 3799 s
   PASS  constrained  26 of 26 items passed, 3800 s
   PASS  clocks       24 of 24 items passed, 3800 s
   PASS  sdc          33 of 33 items passed, 3803 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS hwp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are run 7's to the last digit. Run 8 is the sign-off of record
of the layout rc4. The notes of runs 7 and 8 are the same: DRC read 159 of
the 792 windows, the equivalence of the layout's netlist rests for 40
compare points on random cycles, and mutants 1, 18 and 90 survive.

Run 9: layout rc5 from an empty build folder, signed off
========================================================

Run 9 (``make signoff SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record``) ran on the
build of layout rc5 that ``make final`` had made from an empty build folder
at the same commit: 114,614 cells after synthesis, placed setup -30.5 ps,
147,828 cells routed, no router violation, and +5.39 ps setup and +5.94 ps
hold in the flow's final report. It found the bump feed points equal to the
final grid's and ran the whole sign-off in 137 minutes, more than twice run
7's 63 on the previous machine. The single-threaded timing audit of each
mode ran from about 45 minutes into the run to its end. Every check passed::

   PASS  lock, size, design, bench, placement, structure, grid, coverage,
         crossings, equiv, lvs, macros, parasitics, electrical
   PASS  slack        66 of 66 items passed, 2551 s
   PASS  corners      14 of 14 items passed, 2557 s
   PASS  rtl          7 of 7 items passed, 3075 s
           note: not a full proof: 41 of 99654 compare points rest on 20000 random cycles
           (g_lane[0].u_address.index[10], g_lane[0].u_address.index[11], ... and 38 more)
   PASS  power        4 of 4 items passed, 3402 s
   PASS  gatesim      24 of 24 items passed, 3715 s
   PASS  ir           2 of 2 items passed, 4791 s
   PASS  routing      6 of 6 items passed, 5148 s
   PASS  drc          3 of 3 items passed, 5720 s
           note: the deck ran on 159 of the die's 792 windows; --seed draws others
           note: 338149 markers lie in 19 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 5813 s
           note: survivor 1 (all): rtl/hwp_record.sv:485: u_record.macro_ce[2] stuck at 1
           note: survivor 18 (all): rtl/hwp_record_first.sv:23: u_record.u_unused_pick.prefix[292] stuck at 1
           note: survivor 90 (control): rtl/hwp_staging_port.sv:99: bit 0 of a constant inverted in 'if (rst) begin'
   PASS  exceptions   3 of 3 items passed, 8200 s
   PASS  clocks       24 of 24 items passed, 8205 s
   PASS  constrained  26 of 26 items passed, 8205 s
   PASS  sdc          33 of 33 items passed, 8226 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hwp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================  ======================  ======================
Figure                    run 7 (rc4)             run 9 (rc5)
========================  ======================  ======================
setup slack               +1.094 ps               +5.047 ps
hold slack                +0.997 ps (shift, FF)   +5.433 ps (FF)
power, virus workload     114.93 mW               127.77 mW
IR drop, VDD / VSS        1.34% / 1.09%           1.42% / 1.21%
wire                      1,454,840 µm            1,424,369 µm
cell area                 21,947 µm²              21,789 µm²
========================  ======================  ======================

The higher power is the new virus workload's (see the checks' record), not
the layout's. The record check of run 9 compared nothing, since run 9 wrote
the record; a later whole run without ``--record`` compares it. The rtl
check's random-cycle note now covers 41 compare points, at the index adders
of both lanes, against 40 on rc4 (see the equivalence record).

The project's own checks ran after it on the same build and all passed.
A call of the same checks made by hand during the timing audit was stopped
at the power ratio, and the ``make signoff`` call's power ratio reused the
testbench that it had compiled from the same netlist::

   PASS utilization: 61.4 % of the L core (cells 20472, macros 12966, L 54438 um2; 55 to 70 %)
   PASS scan_chains: 17 chains stitched scan_in to scan_out, 0 flops left out, 0 twice; broken:
   Skew: clk      slow   30943 registers  latency   314.9 to   369.3, mean   337.7  skew   54.5 ps (limit 60.0 ps)  ok
   Skew: clk      slow    2745 port registers, worst   23.3 ps off the mean (limit 30.0 ps), 0 over  ok
   Skew: clk      fast   30943 registers  latency   172.7 to   226.9, mean   193.1  skew   54.2 ps (limit 60.0 ps)  ok
   Skew: clk      fast    2745 port registers, worst   25.9 ps off the mean (limit 30.0 ps), 0 over  ok
   scan_shift: PASS (17 chains, 31028 flops)
   xcheck: PASS (rtl, netlist)
   vt_share: PASS (SLVT 10.16% of 147828 cells, limit 25%)
   power_ratio: PASS (virus / sustained = 1.452, at least 1.2)
   ir_map: VDD: worst drop 9.95 mV = 1.42% of 0.7 V at (315.6, 102.3) um (limit 2.5%)  ok
   ir_map: VSS: worst drop 8.46 mV = 1.21% of 0.7 V at (37.8, 49.7) um (limit 2.5%)  ok

Run 10: rc5 again on a new machine, with the record compared
============================================================

A first start of run 10, beside a CI run, was ended by the machine's
shutdown before it finished. Run 10 was started again on the replacement
machine (``make signoff SIGNOFF_JOBS=7``, without ``--record``, at commit
2cd15b7) from an empty build folder. It rebuilt layout rc5 with the same
figures at every stage (placed setup -30.48 ps, -58.54 ps after the tree,
-35.99 ps at global route), ran the whole sign-off in 132 minutes and passed
all 29 checks, the comparison with the record among them::

   PASS  slack        66 of 66 items passed, 2383 s
   PASS  ir           2 of 2 items passed, 4188 s
   PASS  drc          3 of 3 items passed, 5315 s
   PASS  routing      6 of 6 items passed, 5767 s
   PASS  mutants      2 of 2 items passed, 5859 s
   PASS  sdc          33 of 33 items passed, 7920 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS hwp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are run 9's to the last digit: setup +5.047 ps (func and bist,
SS), hold +5.433 ps (FF), 127.77 mW on the virus workload, IR drop 1.42% on
VDD and 1.21% on VSS, 1,424,369 µm of wire and 21,789 µm² of cell area.
Its notes are also run 9's: DRC read 159 of the 792 windows, 41 compare
points of the layout's netlist rest on random cycles, and mutants 1, 18 and
90 survive. The project's own checks passed after it on the same build,
with the same figures as after run 9 (skew 54.5 and 54.2 ps, port registers
23.3 and 25.9 ps, SLVT 10.16%, power ratio 1.452).

``make views`` then wrote the hand-off views from the same build in two
minutes: GDS, LEF abstract, Liberty of the slow and fast corners (each in a
session of its own), netlist, SPEF, the SDC of each mode and the pin order.
Its only warnings came from the timing model, which leaves out exceptions
given with ``-to`` (the bounds between ``clk`` and ``reg_clk``) and may
therefore be tighter than the block.

Run 10 is the sign-off of record of layout rc5. Run 9 wrote the record that
it compared.

Run 11: layout rc6, stopped by the machine's shutdown
=====================================================

Run 11 (``make signoff SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record``, at commit
ec06ecd) ran on layout rc6, built from an empty build folder in a clean
clone. The clone lay outside the project's usual parent folder, so the lock
check had no locked files to compare and was not applicable. These checks
passed before the machine shut down: design, size, placement, structure,
bench (16 of 16), grid, equiv, coverage, crossings, lvs, rtl, macros, power,
electrical, parasitics, slack (66 of 66), corners, gatesim, routing, and ir
with 1.51% (10.6 mV) on VDD and 1.21% (8.47 mV) on VSS. The drc and mutants
checks, the timing audit (sdc, clocks, constrained, exceptions) and the
record were still running, so the run has no verdict and wrote no record.
Its log was lost with the machine. Layout rc6 was then replaced by rc7 (see
its record), and no sign-off run finished on rc6.

Run 12: layout rc7, stopped on its slack check
==============================================

Run 12 (``make signoff SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record``, clean clone
at commit 997f18e) rebuilt layout rc7 and failed the slack check: a scan
input's hold at FF (-1.2 ps) and the removal of ``reg_rst_n`` at the
register reset's synchronizer in shift mode (-16 ps at SS). Every other
check that ended passed (ir, routing, drc and mutants among them), and the
run was stopped during the timing audit. The record of rc7 gives the
causes and the two fixes that make rc8.

Run 13: layout rc8 from an empty build folder, signed off
=========================================================

Run 13 (``make signoff SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record``) ran in a
clean clone at commit 2b855c3 with an empty build folder. It rebuilt layout
rc8 (the flow took 5.5 minutes: 142,713 cells, +6.15 ps setup and +4.59 ps
hold in the flow's final report, 0 router violations) with a DEF equal to
that of the project's working build, found the bump feed points equal to
the final grid's, and ran the whole sign-off in 68 minutes. Every check
passed::

   PASS  lock, size, design, placement, structure, grid, crossings,
         coverage, bench, lvs, equiv, parasitics, electrical, corners
   PASS  slack        66 of 66 items passed, 980 s
   PASS  rtl          7 of 7 items passed, 1014 s
           note: not a full proof: 41 of 99654 compare points rest on 20000 random cycles
   PASS  power        4 of 4 items passed, 1258 s
   PASS  gatesim      24 of 24 items passed, 1258 s
   PASS  macros       11 of 11 items passed, 1571 s
   PASS  ir           2 of 2 items passed, 2166 s
   PASS  drc          3 of 3 items passed, 2632 s
           note: the deck ran on 159 of the die's 792 windows; --seed draws others
           note: 335020 markers lie in 19 rules that stock blocks break too, and are not judged
   PASS  routing      6 of 6 items passed, 2721 s
   PASS  mutants      2 of 2 items passed, 2813 s
           note: survivor 1 (all): rtl/hwp_record.sv:485: u_record.macro_ce[2] stuck at 1
           note: survivor 18 (all): rtl/hwp_record_first.sv:23: u_record.u_unused_pick.prefix[292] stuck at 1
   PASS  exceptions, clocks, constrained, sdc (4,061 s)
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hwp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst slack of each kind, over the modes and corners::

   setup/func/SS    0.015293 ns  u_former.wave_rest[8] to u_staging.g_port[3].u_port/u_last_gate.u_cell/ENA
   setup/bist/SS    0.016385 ns  u_binner.b1_granule[1][0] to u_binner.b2_offset[1][3]
   hold/func/FF     0.003904 ns  u_staging.granule_store[16][28] to u_former.group_granule[5]/SI (also bist, shift)
   hold/func/SS     0.01391 ns   l1_rsp_data[186] to u_record.high_data[186]
   removal/shift/FF 0.036841 ns  reg_rst_n to u_reg_reset.stages[1]/SETN
   output_setup/func/SS 0.058433 ns  u_former.wave_args[425] to wave_args[425]
   output_hold/func/FF  0.052986 ns  u_regs.xfer_rdata[9] to scan_out[7]

========================  ======================  ======================
Figure                    run 10 (rc5)            run 13 (rc8)
========================  ======================  ======================
setup slack               +5.047 ps               +15.293 ps
hold slack                +5.433 ps (FF)          +3.904 ps (FF)
power, virus workload     127.77 mW               126.13 mW
IR drop, VDD / VSS        1.42% / 1.21%           1.49% / 1.18%
wire                      1,424,369 µm            1,421,250 µm
cell area                 21,789 µm²              21,147 µm²
cells after synthesis     114,586                 114,731
========================  ======================  ======================

Mutant 90 is now caught by the resets run's second-cycle STATUS read, so
the control logic's share rose from 19 to 20 of 20. The project's own
checks ran after it on the same build and all passed::

   PASS utilization: 61.0 % of the L core (cells 20219, macros 12966, L 54438 um2; 55 to 70 %)
   PASS scan_chains: 17 chains stitched scan_in to scan_out, 0 flops left out, 0 twice; broken:
   Skew: clk      slow   30943 registers  latency   300.3 to   345.5, mean   322.0  skew   45.2 ps (limit 60.0 ps)  ok
   Skew: clk      slow    2743 port registers, worst   17.2 ps off the mean (limit 30.0 ps), 0 over  ok
   Skew: clk      fast   30943 registers  latency   170.6 to   206.0, mean   185.2  skew   35.4 ps (limit 60.0 ps)  ok
   Skew: clk      fast    2743 port registers, worst   10.5 ps off the mean (limit 30.0 ps), 0 over  ok
   scan_shift: PASS (17 chains, 31028 flops)
   xcheck: PASS (rtl, netlist)
   vt_share: PASS (SLVT 7.67% of 142713 cells, limit 25%)
   power_ratio: PASS (virus / sustained = 1.462, at least 1.2)
   ir_map: VDD: worst drop 10.44 mV = 1.49% of 0.7 V at (326.2, 103.4) um (limit 2.5%)  ok
   ir_map: VSS: worst drop 8.26 mV = 1.18% of 0.7 V at (332.5, 34.0) um (limit 2.5%)  ok
   equiv: exit 0 (equivalent) after 40 s
   equiv layout: PASS (40 s)

The equivalence check proved the final netlist (``6_final``) equal to the
RTL with scan held off. Run 13 wrote the record that run 14 compares.

Run 14: release run on rc8
==========================

Run 14 (``make signoff SIGNOFF_JOBS=7 SIGNOFF_ARGS=--release``) ran in a
clean clone at commit 6b4f072, which holds the record of run 13, from an
empty build folder. It rebuilt rc8 with the same DEF and passed every
check, the record among them::

   PASS  record       22 of 22 items passed
   SIGNOFF PASS hwp: 29 passed

The timing audit ended at 4,202 s. Every figure of the record equalled
run 13's, and the project's own checks gave the same figures as after run
13 (skew 45.2 and 35.4 ps, port registers 17.2 and 10.5 ps, SLVT 7.67%,
power ratio 1.462, IR 1.49% and 1.18%), with the final netlist proved equal
to the RTL in 29 s. The machine was replaced after the run, and its log
went with it, so only the lines above were kept.

Run 15: release run on rc8, repeated
====================================

Run 15 repeated run 14 on this machine, since run 14's log was lost: the
same command in a clean clone at commit 6b4f072 with an empty build folder.
The flow took 402 s and gave a DEF and a synthesized netlist with the same
checksums as the project's working build. The sign-off run passed every
check and compared the record::

   PASS  ir           2 of 2 items passed, 1687 s
   PASS  drc          3 of 3 items passed, 2652 s
           note: the deck ran on 159 of the die's 792 windows; --seed draws others
   PASS  exceptions   3 of 3 items passed, 3798 s
   PASS  constrained  26 of 26 items passed, 3799 s
   PASS  clocks       24 of 24 items passed, 3799 s
   PASS  sdc          33 of 33 items passed, 3801 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS hwp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal run 13's: setup +15.293 ps, hold +3.904 ps, 126.13 mW,
1,421,245 µm of wire, 114,731 cells after synthesis and 142,713 placed. The
project's own checks that followed passed with the figures of run 13::

   Skew: clk      slow   30943 registers  latency   300.3 to   345.5, mean   322.0  skew   45.2 ps (limit 60.0 ps)  ok
   Skew: clk      fast   30943 registers  latency   170.6 to   206.0, mean   185.2  skew   35.4 ps (limit 60.0 ps)  ok
   scan_shift: PASS (17 chains, 31028 flops)
   xcheck: PASS (rtl, netlist)
   vt_share: PASS (SLVT 7.67% of 142713 cells, limit 25%)
   power_ratio: PASS (virus / sustained = 1.462, at least 1.2)
   ir_map: VDD: worst drop 10.44 mV = 1.49% of 0.7 V at (326.2, 103.4) um (limit 2.5%)  ok
   ir_map: VSS: worst drop 8.26 mV = 1.18% of 0.7 V at (332.5, 34.0) um (limit 2.5%)  ok
   equiv layout: PASS (30 s)

The flow's skew report after global routing, before the routed ECO evens
out the tree, read 32.9 ps for three port registers at SS. The routed tree
that sign-off reads keeps them within 17.2 ps.

Run 16: layout rc9, failed on the reset crossing and shift output setup
=======================================================================

A first attempt at commit e10ce3c with ``--release --record`` ended at once,
since the command takes the record and the release bars only in separate
runs. Run 16 (``make signoff SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record``) then
ran in that clean clone on rc9, whose DEF equalled the working build's::

   PASS  lock, size, placement, design, structure, grid, bench, equiv,
         coverage, lvs, rtl, macros, power, parasitics, electrical, gatesim,
         corners, ir
   FAIL  crossings    8 of 9 items passed, 298 s
           fail reset/rst_n: in mode bist, rst_n to u_binner.add_valid[0]: stage 1 of 2 (u_binner.add_valid[0]) must feed one flip-flop of its own clock and nothing else
   FAIL  slack        63 of 66 items passed, 1380 s
           fail output_setup/shift/SS: -0.35082 ns (at least 0), rst_n to l1_req_valid; 5 of 1266 endpoints miss, by 1.66 ns in all
           fail output_setup/shift/TT: -0.26132 ns (at least 0), rst_n to l1_req_valid; 5 of 1266 endpoints miss, by 1.232 ns in all
           fail output_setup/shift/FF: -0.21213 ns (at least 0), rst_n to l1_req_valid; 5 of 1266 endpoints miss, by 0.994 ns in all

The run was stopped at 1,813 s, after its IR check, so DRC, routing, the
mutants and the timing audit did not run on rc9. The causes and the fixes
that made layout rc10 are in the record of layouts rc9 and rc10.

Run 17: layout rc10 from an empty build folder, signed off
==========================================================

Run 17 (``make signoff SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record``) ran in a
clean clone at commit 9a2a96d with an empty build folder. It rebuilt layout
rc10 (the flow took 8.5 minutes: 149,048 cells, +5.30 ps setup and +6.68 ps
hold in the flow's final report, 0 router violations) with a DEF equal to
that of the project's working build, found the bump feed points equal to
the final grid's, and ran the whole sign-off in 74 minutes. Every check
passed::

   PASS  lock, size, placement, design, structure, grid, bench, equiv,
         coverage, crossings, lvs, parasitics, electrical, corners
   PASS  rtl          7 of 7 items passed, 1089 s
           note: not a full proof: 41 of 100239 compare points rest on 20000 random cycles
   PASS  power        4 of 4 items passed, 1416 s
   PASS  slack        66 of 66 items passed, 1426 s
   PASS  gatesim      24 of 24 items passed, 1556 s
   PASS  ir           2 of 2 items passed, 2421 s
   PASS  routing      6 of 6 items passed, 3195 s
   PASS  drc          3 of 3 items passed, 3284 s
           note: the deck ran on 159 of the die's 792 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3353 s
   PASS  exceptions, constrained, clocks, sdc (4,434 s)
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hwp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst slack of each kind, over the modes and corners::

   setup/func/SS     0.009545 ns  l1_rsp_valid to u_record.u_high_gate.u_cell/ENA (bist the same)
   hold/func/FF      0.006766 ns  reg_wdata[2] to u_bridge.xfer_wdata[2]$_DFFE_PP_/D
   recovery/func/SS  0.39417 ns   rst_n to u_l1_reset.stages[1]$_DFF_PN1_/SETN
   removal/shift/FF  0.047362 ns  rst_n to u_hit_reset.stages[1]$_DFF_PN1_/SETN
   output_setup/func/SS 0.052883 ns  u_record.fill_queue[17][3]$_DFFE_PP_/QN to scan_out[0]
   output_hold/func/FF  0.051564 ns  u_former.wave_shader_id[12]$_DFF_P_/QN to wave_shader_id[12]

========================  ======================  ======================
Figure                    run 13 (rc8)            run 17 (rc10)
========================  ======================  ======================
setup slack               +15.293 ps              +9.545 ps
hold slack                +3.904 ps (FF)          +6.766 ps (FF)
power, virus workload     126.13 mW               125.02 mW
IR drop, VDD / VSS        1.49% / 1.18%           1.39% / 1.22%
wire                      1,421,250 µm            1,415,640 µm
cell area                 21,147 µm²              21,889 µm²
cells after synthesis     114,731                 115,859
mutants, all / control    28 / 20                 27 / 19
lines, branches covered   99.8% / 98.8%           99.7% / 98.2%
========================  ======================  ======================

The mutant draw reads the changed RTL, and its survivors are in the mutant
record. The project's own checks ran after it on the same build and all
passed::

   PASS utilization: 61.6 % of the L core (cells 20580, macros 12966, L 54438 um2; 55 to 70 %)
   PASS scan_chains: 17 chains stitched scan_in to scan_out, 0 flops left out, 0 twice; broken:
   Skew: clk      slow   31139 registers  latency   313.7 to   368.8, mean   335.1  skew   55.1 ps (limit 60.0 ps)  ok
   Skew: clk      slow    2747 port registers, worst   21.5 ps off the mean (limit 30.0 ps), 0 over  ok
   Skew: clk      fast   31139 registers  latency   178.5 to   214.5, mean   193.2  skew   36.0 ps (limit 60.0 ps)  ok
   Skew: clk      fast    2747 port registers, worst   18.1 ps off the mean (limit 30.0 ps), 0 over  ok
   scan_shift: PASS (17 chains, 31219 flops)
   xcheck: PASS (rtl, netlist)
   vt_share: PASS (SLVT 8.76% of 149048 cells, limit 25%)
   power_ratio: PASS (virus / sustained = 1.438, at least 1.2)
   ir_map: VDD: worst drop 9.70 mV = 1.39% of 0.7 V at (315.5, 102.9) um (limit 2.5%)  ok
   ir_map: VSS: worst drop 8.52 mV = 1.22% of 0.7 V at (252.2, 103.1) um (limit 2.5%)  ok
   equiv layout: PASS (47 s)

The flow's skew report after global routing, before the routed ECO evens
out the tree, read 75.1 ps over the core and 31.5 ps at 11 port registers
at SS. The routed tree that sign-off reads keeps them within 55.1 ps and
21.5 ps.

Run 18: release run on rc10
===========================

Run 18 (``make signoff SIGNOFF_JOBS=7 SIGNOFF_ARGS=--release``) ran in a
clean clone at commit 41a7cf3, which holds the record of run 17 and the new
flush_timeout block, from an empty build folder, with a CI run beside it
for its first 19 minutes. It rebuilt rc10 with the same DEF as the working
build and passed every check, the record among them::

   PASS  ir           2 of 2 items passed, 2787 s
   PASS  drc          3 of 3 items passed, 3347 s
           note: the deck ran on 159 of the die's 792 windows; --seed draws others
   PASS  routing      6 of 6 items passed, 3386 s
   PASS  mutants      2 of 2 items passed, 3431 s
   PASS  exceptions   3 of 3 items passed, 4397 s
   PASS  clocks       24 of 24 items passed, 4398 s
   PASS  constrained  26 of 26 items passed, 4398 s
   PASS  sdc          33 of 33 items passed, 4400 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS hwp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal run 17's: setup +9.545 ps, hold +6.766 ps, 125.02 mW,
115,859 cells after synthesis, 149,048 placed, and the same four mutant
survivors. The project's own checks that followed passed with the figures
of run 17 (skew 55.1 and 36.0 ps, port registers 21.5 and 18.1 ps, 31,219
flops shifted through 17 chains, SLVT 8.76%, power ratio 1.438, IR 1.39%
and 1.22%), and the final netlist was proved equal to the RTL in 29 s.

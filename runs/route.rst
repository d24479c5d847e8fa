=========================
Clock tree and routing
=========================

These runs take the placed two-lane netlist through the clock tree and into
global and detailed routing. Runs r1 to r5 and u42 use the netlist of
``base``, and run t1 uses the netlist of ``run4`` from the first timing
round. The targets are those of the specification (Hit-group wave packer:
specification, section Clock tree), 60 ps of skew in the core domain and 30
ps for the port registers around the mean, at each corner.

Clock tree
==========

The stock tree of r1 hung the macro clock pins on the nearest register leaf.
A macro clock pin loads a leaf far more than a register does, so those
leaves arrive late and the skew reached 169 ps at the slow corner. In r2 each macro got a
leaf buffer of its own, and the skew fell to 44.5 ps (slow) and 36.3 ps
(fast). Every later run keeps that tree.

Hold repair after the tree adds about 16,000 buffers (16,987 in t1), because
each macro input needs about 50 ps of hold. In r3 the repair was kept off the macro
leaves so that it can't move their arrival. A hand-made trunk feeding four
regions was also tried, and it spread the registers over 313 ps, so the tree
builder's own trunk stays.

In t1 the core clock arrives at 291 to 342 ps at the slow corner. The port
registers lie within 21.7 ps of the mean (slow) and 13.5 ps (fast).

Lines from the skew check of t1::

   Skew: clk      slow   28788 registers  latency   290.9 to   341.5, mean   314.9  skew   50.7 ps (limit 60.0 ps)  ok
   Skew: clk      slow    2790 port registers, worst   21.7 ps off the mean (limit 30.0 ps), 0 over  ok  worst u_record.high_valid$_DFF_P_ (l1_rsp_valid)
   Skew: clk      fast   28788 registers  latency   170.5 to   201.5, mean   185.2  skew   31.0 ps (limit 60.0 ps)  ok
   Skew: pass

and of r1 and of the hand-made trunk::

   Skew: clk      slow   28759 registers  latency   293.0 to   462.4, mean   313.7  skew  169.4 ps (limit 60.0 ps)  FAIL
   Skew: clk      slow   28788 registers  latency   380.2 to   693.4, mean   536.1  skew  313.1 ps (limit 60.0 ps)  FAIL

=========  ===================================  ==========  ============  =========  ==========  =========  ===============
Run        Change                               Cells       Utilization   WNS (ps)   TNS (ps)    Hold (ps)  Skew slow/fast
                                                                                                            (ps)
=========  ===================================  ==========  ============  =========  ==========  =========  ===============
r1         stock tree                           not kept    not kept      -66.5      -6,764.6    +3.0       169.4 / 96.1
r2         macros on their own leaves           137,229     64.2%         -63.0      -4,374.1    +3.1       44.5 / 36.3
r3         repair off the macro leaves          137,034     64.1%         -67.5      -13,403.7   +4.5       44.4 / 36.1
r5         port pins regrouped (below)          136,550     64.0%         -71.2      -3,522.6    +8.9       54.6 / 39.3
t1         round-1 netlist                      137,880     64.3%         -71.9      -9,093.9    +1.3       50.7 / 31.0
trunk      four-region hand-made trunk          not kept    not kept      not kept   not kept    not kept   313.1 / 187.2
=========  ===================================  ==========  ============  =========  ==========  =========  ===============

All figures are after the tree and its repair. The cells and utilization of
r2 come from the run's summary, because t1 has since written over the report
of r2.

Global route
============

Global routing failed in r3 with about 114,000 tracks of overflow, most of it
at the bottom edge, where the wave outputs leave the block. Placing the wave
pins under the former (r4) halved that. In r5 the staging ports were
regrouped and 10% of M6 and M7 was held back from the global router, which
brought the overflow down to 33,000 tracks. The round-1 netlist (t1) ends at
31,380 tracks. In t1, 2,519 nets must cross into the bottom arm where the
router counts 1,897 tracks. Ordering the pins did not make up that shortfall,
so the next step changes the floorplan itself (record Floorplan rework fp2).

Lines from the congestion report of r5, at the bottom edge::

   violation type: Horizontal congestion
           srcs: ... net:wave_args[324] net:wave_args[34] ... net:wave_attr[14] net:wave_attr[166] ...
           comment: capacity:28 usage:37 congestion:9
           bbox = (79.8000, 0.5700) - (80.3700, 1.1400) on Layer -

=====  =============================  ================  ===================  ==================
Run    Change                         WNS placed (ps)   Overflow (tracks)    Result
=====  =============================  ================  ===================  ==================
r3     repair off the macro leaves    not kept          114,362              fails
r4     wave pins under the former     -328.0            56,881               fails
r5     staging ports regrouped,       -302.6            33,036               fails
       M6 and M7 10% reserve
t1     round-1 netlist                -122.8            31,380               fails
u42    42% utilization                -168.7            passes               detailed route
                                                                             fails
=====  =============================  ================  ===================  ==================

Detailed route at 42% utilization
=================================

Run u42 placed the same netlist at about 42% utilization (43.1% at placement,
on a 414.9 x 248.9 µm box) to find what detailed routing meets once global
routing passes. Global routing passed. After it the worst slack was -184 ps,
and the skew grew to 81.1 ps (slow) and 64.4 ps (fast) on the routed clock
wires. Detailed routing ended with 6,596 violations and unrouted nets. About
1,950 of them lie at the M4 pins of the staging register files, 24 nm from
the macro's own supply stripes, about 1,500 at port pins and about 240
between the M8 and M9 straps.

Lines from the route report and log of u42::

   router violations 6596
   Error: detail_route.tcl, 79 Design has unrouted nets.

and from its skew check after global routing::

   Skew: clk      slow   28759 registers  latency   321.2 to   402.3, mean   346.2  skew   81.1 ps (limit 60.0 ps)  FAIL
   Skew: clk      fast   28759 registers  latency   185.8 to   250.2, mean   205.9  skew   64.4 ps (limit 60.0 ps)  FAIL

=======================  ============  ============  =============
Figure (u42)             After tree    After global  After detailed
                                       route         route
=======================  ============  ============  =============
cells                    137,036       not kept      not kept
utilization              45.0%
WNS (ps)                 -63.5         -184.2
TNS (ps)                 -3,485.2      -59,593.0
hold (ps)                +5.8          +10.7
skew slow/fast (ps)      42.8 / 31.5   81.1 / 64.4
violations                                           6,596
=======================  ============  ============  =============

Notes
=====

No run has finished detailed routing without violations. The split of the
u42 violations between macro pins and port pins comes from the run's
summary. The 240 on M8 and M9 were counted in the route report (89 on M8 and
151 on M9). A second global route of r5, carried through with the congestion
left in, ended at 43,617 tracks of overflow with -494.8 ps of setup slack,
and its skew grew to 143.1 ps (slow) on the global-route wires. The skew
growth on routed clock wires, seen in r5 and u42, is not mended yet.

The placed layout of the ``base`` netlist that r1 and r2 start from is shown
in ``base.png``.

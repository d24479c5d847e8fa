=====================================
First synthesis and the lane count
=====================================

The lane count is the sizing parameter of the packer (Hit-group wave packer:
specification, section Size and lane count). It is set to the value whose
synthesis comes nearest 75,000 cells. Every run below was synthesized at the
slow corner with LVT and RVT cells, and every register was kept by name.

The first synthesis at four lanes (``synth_trial``) gave 139,525 cells. More
RTL went in before the lane sweep, and four lanes then gave 141,818 cells with
40,155 registers (``synth_l4``). Three lanes (``synth_l3``) and two lanes
(``synth_l2``) followed. Synthesis also gives an estimate of the placed
timing. That estimate misses the 709 ps clock in each run, by less as the
lanes drop.

Four lanes are far above the specification's estimate of about 81,000
cells. About 23,000
single-drive RVT inverters come from the flops of the kit, which have an
inverted output only. Because every register keeps its polarity, an inverter
follows most flops. Hold repair adds about 15,000 buffers on top, and four
lanes would then exceed what the sign-off machine holds.

Two lanes were chosen. The packer is built with ``LANES = 2`` from here on,
and the following records all refer to the two-lane netlist unless they say
otherwise.

Lines from the cell statistics of ``synth_l4`` and ``synth_l2``::

   141818    34793.984 cells
    37411    10909.047   DFFHQNx1_ASAP7_75t_R
    23358     1021.679   INVx1_ASAP7_75t_R

   103518    28528.477 cells
    27309     7963.304   DFFHQNx1_ASAP7_75t_R
    19561      855.598   INVx1_ASAP7_75t_R
   Chip area for module '\hwp': 28528.476645

Results
=======

=============  =====  ========  =========  ============  ================
Run            Lanes  Cells     Registers  Area (µm²)    Estimated miss
=============  =====  ========  =========  ============  ================
synth_trial    4      139,525   39,916     34,537.6      50 ps
synth_l4       4      141,818   40,155     34,794.0      71 ps
synth_l3       3      122,257   34,411     31,592.0      23 ps
synth_l2       2      103,518   28,848     28,528.5      10 ps
=============  =====  ========  =========  ============  ================

The unit synthesis runs at four lanes, each on its own, gave the sizes below.

==============  ========  =========  ================
Unit            Cells     Registers  Estimated miss
==============  ========  =========  ================
staging         46,335    11,968     220 ps
binner          28,832    7,158      39 ps
record buffer   20,989    5,242      24 ps
wave former     18,466    5,132      156 ps
==============  ========  =========  ================

Notes
=====

Even two lanes land above 75,000 cells, at 103,518. The rule of the
specification still picks the nearest count, and no lane count below two is
allowed.

The estimated miss is a figure of synthesis alone (wires, clock tree and port
buffers estimated). The placed runs are the ones that count, starting with
the record First two-lane placement.

Sustained run at three and four lanes
=====================================

The testbench run ``sustained`` (workload in the specification, section
Verification), built with ``HWP_LANES`` at 2, 3 and 4 from the RTL of
release 1.1 (commit 41a7cf3; the RTL is unchanged since), at simulator
seeds 1 to 16, one run each, on 2026-12-24. Hits a cycle over the measured
2,300 cycles:

=====  =========================================================  ===========
Lanes  Seeds 1 to 16                                              Range
=====  =========================================================  ===========
2      1.922 1.931 1.953 1.889 1.902 1.959 1.895 1.924             1.84-1.98
       1.938 1.975 1.843 1.933 1.881 1.890 1.941 1.953
3      2.470 2.467 2.507 2.396 2.301 2.499 2.370 2.416             2.30-2.55
       2.362 2.546 2.353 2.503 2.390 2.371 2.450 2.457
4      2.710 2.626 2.708 2.510 2.602 2.737 2.690 2.812             2.51-2.82
       2.572 2.821 2.682 2.630 2.605 2.610 2.600 2.663
=====  =========================================================  ===========

The testbench checked the data of every wave against the reference model,
and no run reported a data error. The runs at two and three lanes pass (at
least 0.75 a lane: 0.92 and 0.77 at their lowest). All 16 runs at four lanes
fail only on the rate, which stays below the 3.0 hits a cycle of the goal
(0.63 to 0.71 a lane). The sign-off bench's draw at two lanes gives 1.948.

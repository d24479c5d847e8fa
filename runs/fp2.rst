=====================
Floorplan rework fp2
=====================

The routing runs showed more wires entering the bottom arm than it has
tracks (record Clock tree and routing). The rework fp2 keeps the outline of
``base`` (348.3 x 209.0 µm) and moves the macros to open that path. It
places the netlist of ``run4``, as t1 did, so its results compare with t1.
The rework is still running, and the figures below are those of its
variants so far.

In variants a to c the record SRAMs form a block at the lower left, and the
bottom arm holds two rows of staging register files with a 33 µm channel
between them, five staging pairs on the notch edge and seven on the bottom
edge. Global routing still failed in a and b, at 12,605 tracks of overflow. Variant e stacked the staging files in eight columns in the left
arm, above the record block, and its overflow rose to 44,355 tracks.

Variant f puts eight staging pairs on the bottom edge and four on the notch
edge, with a 14.76 µm channel. It is the first floorplan at about 61%
utilization whose global routing passes. The setup slack after global
routing is -320 ps, hold fails by 21 ps, and the skew grows from 40.9 ps to
89.7 ps at the slow corner on the routed clock wires. Variant g, a change of
f, failed global routing again at 19,600 tracks. Variant f was then rebuilt
from the floorplan on, and the rebuild gave the same figures.

The arrangement of f was also placed at about 42% utilization (run
``fp2_u42``, on the 414.9 x 248.9 µm box of u42). Global routing passed, and
the skew grew from 46.7 ps after the tree to 91.2 ps on the routed clock
wires. Detailed routing ended with 9,924 violations and unrouted nets, 6,478
of them on M4.

Lines from the placement report and the skew check of variant f::

   utilization 61.6 % (cells 19213 um2, macros 12966 um2, L core 52202 um2)
   outline 348.300 x 208.980 um, notch from (174.150, 104.490)
   worst slack max -110.47
   Skew: clk      slow   28788 registers  latency   307.3 to   348.2, mean   323.6  skew   40.9 ps (limit 60.0 ps)  ok

and after its global route::

   stage 5_1_grt
   cells 151240 (37256 buffers), cell area 21766 um2, utilization 66.5 %
   worst slack max -319.92
   tns max -61377.24
   worst slack min -21.38
   clk      slow   28788 registers  latency   325.4 to   415.1, mean   352.6  skew   89.7 ps (limit 60.0 ps)  FAIL

Results
=======

==============  ============  ==========  ==========  =========  ==============  ============  ============
Run             Figures at    WNS (ps)    TNS (ps)    Hold (ps)  Skew slow/fast  Overflow      Cells
                                                                 (ps)            (tracks)
==============  ============  ==========  ==========  =========  ==============  ============  ============
t1 (before)     clock tree    -71.9       -9,093.9    +1.3       50.7 / 31.0     31,380        137,880
fp2 a           clock tree    -43.6       -2,030.0    +4.8                       12,605        137,443
fp2 e           clock tree    -158.4      -16,713.6   +1.0                       44,355        141,933
fp2 f           clock tree    -49.9       -6,328.5    +2.0       40.9 / 42.8     passes        139,733
fp2 f           global route  -319.9      -61,377.2   -21.4      89.7 / 71.9     passes        151,240
fp2 g           clock tree    -73.6       -10,046.6   +3.5                       19,600        136,331
fp2_u42         global route  -228.8      -76,195.3   +1.4       91.2 / 82.4     passes        144,509
==============  ============  ==========  ==========  =========  ==============  ============  ============

The overflow is that of global routing. ``fp2_u42`` then ran detailed
routing, which ended with 9,924 violations.

Notes
=====

The rework is not finished, and its figures can still change. Variant b gave
the same overflow as a. Variant c was stopped while its clock tree was
built, after a first tree with 385.8 ps of skew, so it has no routing figure. The skew of f at the
fast corner is 42.8 ps after the tree. The growth of the skew and the loss of
setup slack on routed wires, and the hold failure after global routing, are
open. No DRC count exists yet for a layout at 61%.

The placed layout of variant f is shown below.

.. image:: fp2.png
   :width: 600px

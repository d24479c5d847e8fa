=====================================
Global-route congestion of rc5 and rc6
=====================================

Layout rc5 routed clean and passed sign-off, but its global route ended with
193 tracks of overflow on 191 gcell edges, and the detailed router needed
its extra rounds and 161 marked nets routed again to reach 0 violations. A
layout that needs all of that may not route again after an ECO. Three
attempts at the cause followed, each judged at global route. The maps below
are drawn by ``scripts/congestion_map.py`` from the clock-tree DEF and the
router's congestion report: grey boxes are macros, the blue shade is the
cell count per 5 um bin, green marks signal pins, and each orange or red
square is one gcell edge over its adjusted capacity (red for two tracks).

.. image:: congestion_rc5.png
   :width: 640
   :alt: congestion map of rc5, overflow along the shared staging channel at x 140 to 150 um and under the lower row

The report's last lines on rc5::

   [INFO GRT-9010] 191 gcell edges exceed the adjusted capacity by 193 tracks; all have free tracks.
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              970037        301313           31.06%             1 /  0 / 45
   M3             1424623        622223           43.68%             0 /  2 / 21
   M4             1059861        529382           49.95%             2 /  0 / 60
   M5             1227075        326457           26.60%             0 /  1 / 13
   M6              913489        385674           42.22%             1 /  0 / 49
   M7             1036406        277005           26.73%             0 /  1 /  5
   Total          6631491       2442054           36.83%             4 /  4 / 193

Where the demand exceeds the tracks
===================================

133 of the 193 tracks lie in x 140 to 160 um, y 0 to 60 um, around the
staging channel that ports 5 and 6 share (x 135 to 150.6 um) and below the
macros of port 5. Three causes overlap there.

* The wave outputs (1,170 pins on M5 and M7 between x 94.7 and 176.8 um)
  were spread evenly without regard to the straps, so 213 of them (82 on
  M5, 131 on M7) stood in line with a strap of their own layer that starts
  2.1 um above the pin. Each of those wires had to leave sideways in the
  2.16 um strip under the lower staging row, which is where the horizontal
  edges at y 0 to 2.3 um overflowed. The hit pins on the notch edges and
  the L1 pins had the same fault on a smaller scale.
* Over a staging macro M1 to M4 are blocked, so M6 is the only horizontal
  signal layer, and the dense M6 straps took a quarter of it. The write
  crossbar to the upper row and the port logic that spans two channels
  cross the macros there (M6 carried 49 of the 193 tracks, mostly over the
  upper row at x 210 to 250 um).
* The read words of all eight ports reach the wave former at the top of
  the shared channel (x 136 to 147 um, y 45 to 60 um). The read chain from
  port 5 to port 6 (143 nets), the read words of port 1 (145 nets) and the
  former's output registers all meet where the slabs of ports 5 and 6 join.

Attempts
========

Each attempt was built from the floorplan to global route with four threads
and judged there. The flow is otherwise that of rc5.

1. **pins1**: the pins are placed after the power grid, each on a track that
   no strap of its layer covers within 5 um of the edge (``flow/pins.tcl``,
   hooked after the grid trim). The bottom-strip overflow is gone, and the
   total drops to 128 tracks. M6 over the upper row remains the largest
   part (77 tracks).
2. **strap1**: pins1, and every second M6 strap pair is taken out over the
   staging macros, with the cut reaching 1 um past each macro so that no
   sliver remains between back-to-back macros (``flow/pdn_trim.tcl``). The
   macros take their current from the M5 straps, which stay whole. M6
   overflow drops from 77 to 10 tracks and the total to 91; what remains
   is the junction of ports 5 and 6 above the shared channel.
3. **gap1**: strap1, and the slabs of neighbouring ports in a row stand 6 um
   apart as the two rows' slabs already do, to clear the junction. The
   total stays at 90 tracks, spread along the middle channel, and the
   global-route slack is 14 ps worse than strap1's. The change was not
   kept.

.. image:: congestion_rc6.png
   :width: 640
   :alt: congestion map of rc6 (run notch3), the remaining overflow at the top of the shared channel of ports 5 and 6

Results
=======

Slack in ps at the slow corner, from the flow's reports. Overflow is the
count at the end of the first global route, then after the repairs that
follow it.

========  ============  ============  ============  ===============  =============  ============
Run       Placed WNS    Tree WNS      Route WNS     Overflow         First pass     Marked nets
========  ============  ============  ============  ===============  =============  ============
rc5       -30.48        -58.54        -35.99        193, then 163    15,798         161
pins1     -53.86        -61.70        -41.22        128, then 125    not routed     not routed
strap1    -25.12        -39.16        -17.10        91, then 69      15,318         87
gap1      -42.15        -71.31        -31.21        90, then 174     not routed     not routed
========  ============  ============  ============  ===============  =============  ============

Run strap1 routed to 0 violations and ended at +6.35 ps setup and +5.01 ps
hold on the flow's extraction (rc5: +5.39 and +5.94), with 145,156 cells
of 21,303 um2 (rc5: 147,828 and 21,789 um2). Skew on its final layout is
48.2 ps slow and 50.0 ps fast, and the worst port register is 23.6 and
25.0 ps off the mean (``make skew``).

The read-back of the hand-off views then found wires of strap1 up to 59 nm
inside the notch, in the 100 nm strip that the floorplan's obstruction
leaves open along the notch edges. Closing the strip on every layer before
global routing (run notch2) shorted each notch-edge pin to it, and the
router kept 908 markers through all its rounds. Closing it on every layer
but the pin layers of its edge (run notch3, ``flow/route_global_pre.tcl``)
leaves placement and the tree exactly as in strap1 and routes clean without
marked nets: global routing ends with 85 tracks over (79 after repair), the
first detailed pass with 14,973 markers, and the flow's extraction gives
+10.07 ps setup and +5.24 ps hold. No shape of its GDS lies in the notch
but the die boundary and the notch's placement blockage. Run notch3 is
layout rc6, which ``make final`` now builds.

=========  ===============  =============  ============  ==========  ========
Run        Overflow         First pass     Marked nets   Setup       Hold
=========  ===============  =============  ============  ==========  ========
strap1     91, then 69      15,318         87            +6.35       +5.01
notch2     89, then 81      15,108         454           +5.46       +5.27
notch3     85, then 79      14,973         0             +10.07      +5.24
=========  ===============  =============  ============  ==========  ========

What is left
============

Global routing of rc6 still ends with 85 tracks of overflow against the
adjusted capacity, every edge with free tracks, so the target of none is
missed after three attempts and stands in ``signoff/pending`` with this
figure. What limits it is the meeting point of the read words above the
shared channel of ports 5 and 6, where the wave former collects the rows
of every port. Moving that point needs a floorplan in which the shared
channels lie outside the wave-output field, or a former placed by a region
of its own, and neither was tried. The first detailed-route pass left
14,973 markers against 15,798, so not far fewer: those markers come from
pin access in every channel, not from the overflow. The router's rounds
remove them, and rc6 needs no marked nets routed again (rc5: 161).

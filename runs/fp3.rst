==========================================
Staging ports held by their macros (fp3)
==========================================

The floorplan of run fp2 still overflowed at global route by 15,117 tracks at
the 60% start. About 1,250 of the 1,500 nets that crossed the bottom arm near
x = 210 um were internal to the staging buffer, because each port's queue and
read registers spread over the whole staging field. Regions could not hold a
port together while its combinational cells had no name of their port.

Synthesis now keeps the hierarchy of each staging port, so every cell of a port
carries its instance name. On the same RTL this alone took the overflow from
15,470 to 831 tracks and the slack after the clock tree from -56.6 to -48.7 ps,
for 4.5% more cells (107,244 to 112,126), nearly all inverters at the port
borders. The synthesized netlist still proves equal to the RTL.

Each port then gets a placement region over the channels its three macros
face, for the first global placement only. The granule store, the read match
and the first gates on the shared buses stay free, because fencing them broke
timing (run a: -484 ps at placement). The regions are released before repair
and the clock tree. The staging macros also moved by 24 nm, so that their pin
centres sit half-way between M5 tracks. On a 42% test route that took the
violations at the staging pins from 7,671 to 78.

Lines from the final run's reports (fp3 run j)::

   stage 4_cts
   cells 149264 (28427 buffers), cell area 21992 um2, utilization 64.5 %
   worst slack max -88.72
   tns max -12147.77
   worst slack min 1.01
   [INFO GRT-9038] Overflow: 786 tracks on 761 gcell edges, 1 edges short of tracks.

Results
=======

===============================  ===========  ===========  ===========  ========
Run                              WNS placed   WNS tree     TNS tree     Overflow
===============================  ===========  ===========  ===========  ========
flat netlist, no regions         -79.0        -56.6        -2,140       15,470
hierarchy, no regions            -72.2        -48.7        -1,145       831
a: every port cell fenced        -483.9       -204.3       -224,273     33,166
d: free read match, released     -308.9       -79.7        -2,321       864
j: port density 0.50 (kept)      -299.4       -88.7        -12,148      764
===============================  ===========  ===========  ===========  ========

The overflow left is a column at x = 200 to 220 um, where the middle channel
meets the upper staging row, on M4, M2 and M6. About 1,170 nets link the port
cells with the top-level read mux across that line. Keeping that mux in the arm
was not tried. The regions cost about 40 ps after the tree against the run with
the hierarchy alone, and they are kept because only they hold every port by its
macros, as the floorplan check asks. No detailed route has been run at 60%. The
cell count after the tree, 149,264 with 28,427 buffers, lies above what the
sign-off machine is known to hold in one level.

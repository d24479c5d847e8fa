======================================
CI flow on a fresh clone (first route)
======================================

The CI steps ran on a fresh clone of the repository with an empty home
folder, from synthesis of the current RTL (port hierarchy kept) through the
port-region floorplan, the clock tree, global routing and detailed routing.
Every step passed: the bench with mutants, synthesis, placement, the layout
and floorplan checks (5 of 5 and 25 of 25), the early sign-off run, and both
equivalence checks.

This was the first run in which detailed routing ran to its end. Global
routing left 786 tracks of overflow and the router carried on. After five
rounds 770 violations were left, mostly spacing and end-of-line rules on M4
and shorts on M4 and M6, in the column where the middle channel meets the
upper staging row. The flow's route step only warns when routing does not
close, so the step returned success. A check of the router's count and the
slack after global routing now fails CI on any violation or negative slack
unless the pending list names it.

Lines from the run::

   [INFO GRT-9038] Overflow: 786 tracks on 761 gcell edges, 1 edges short of tracks.
   Violations left: 160 Metal Spacing on M4, 136 Lef58SpacingEndOfLine on M4, 105 Short on M4,
     82 Short on M6, 69 Lef58EolKeepOut on M4, 38 Lef58EolKeepOut on M6, 34 Lef58EolKeepOut on M5,
     25 Cut Spacing on V4.
   stage 5_1_grt
   cells 156954 (35933 buffers), cell area 22666 um2, utilization 65.8 %
   worst slack max -64.32
   worst slack min 8.69

Results
=======

=========================  ==============  ==============
Figure                     fp3 run j       CI run
=========================  ==============  ==============
global-route overflow      764             786
router violations          not routed      770
setup WNS (ps)             -88.7 (tree)    -64.3 (global route)
hold WNS (ps)              +1.0 (tree)     +8.7 (global route)
cells                      149,264 (tree)  156,954 (global route)
=========================  ==============  ==============

Not checked in this run: the final report, parasitics and the GDS, since
extraction refuses a layout with shorts, and the whole sign-off run.

CI on the release
=================

``.ci/run`` ran on fresh clones of main with an empty home on the
replacement machine, after sign-off run 15, at commit 4260dd2, at c031f86,
which adds the run records, the mutant proofs and the README of release 1.0,
and at 75fa58c, with the mutant proofs finished. Each ran the ten steps and
passed every one, in 15 minutes each::

   PASS router_violations: 0
   PASS setup_slack: 6.30 ps after routing
   PASS hold_slack: 5.02 ps after routing
   == listed misses: 0
   == failed steps: none
   10 passed, 0 failed

CI reads its slack at the end of the route stage, with the route check's
own extraction, and the final report of rc8, which only the full flow and
``make signoff`` reach, gives +6.15 ps and +4.59 ps. The mutant proofs are
not among the CI steps.

CI on layout rc10
=================

``.ci/run`` ran on a fresh clone of main at commit 9a2a96d with an empty
home, while sign-off run 17 ran beside it. It ran the eleven steps, the
staggered run at two to four lanes (``make lanes``, 21 s) among them, and
passed every one in 20 minutes::

   == PASS bench (246 s)
   == PASS lanes (21 s)
   == PASS route (429 s)
   PASS router_violations: 0
   PASS setup_slack: 5.53 ps after routing
   PASS hold_slack: 7.11 ps after routing
   == listed misses: 0
   == failed steps: none
   11 passed, 0 failed

Its mutant step listed survivors 2 (a forwarding bit of staging port 7) and
90 (the head valid reset of staging port 4) besides the two record mutants,
27 of 30 caught and 19 of 20 in control logic.

CI ran again at commit 41a7cf3, the commit of release 1.1 with the new
flush_timeout block and run 17's record, on a fresh clone with an empty
home while release run 18 ran beside it. It passed the eleven steps in 19
minutes, with the same slack after routing (+5.53 ps setup, +7.11 ps hold)
and the same survivors.

CI ran again at commit 218ddff (documents and the lane-count run record
changed since 41a7cf3), on a fresh clone with an empty home and nothing
running beside it. It passed the eleven steps in 14 minutes, with the same
slack after routing (+5.53 ps setup, +7.11 ps hold) and 0 router
violations. The clock skew read at global route (75.1 ps, 11 port registers
over 30 ps, slow corner) misses as in the earlier runs, and the routed
reading after the flow's later steps passes (55.1 ps).

CI ran again at commit 87ed0bb, which adds the BIST runs' check of the edge
at which ``bist_done`` rises (testbench, specification's run table and run
records; no RTL, constraint or flow change), on a fresh clone with an empty
home and nothing running beside it. It passed the eleven steps in 25
minutes, with the same slack after routing, 0 router violations and the
same survivors (2, 20, 22 and 90)::

   == PASS bench (309 s)
   == PASS early (414 s)
   == PASS route (469 s)
   PASS router_violations: 0
   PASS setup_slack: 5.53 ps after routing
   PASS hold_slack: 7.11 ps after routing
   == failed steps: none
   11 passed, 0 failed

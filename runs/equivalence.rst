===========
Equivalence
===========

The equivalence check compares a netlist with the RTL, with the macros
compared at their pins and the synthesis stages as hints. A layout's netlist
is written from its DEF with its scan chains, so the check holds ``scan_en``
and ``test_mode`` at 0 and takes the scan outputs off both sides. Only an
equivalent verdict passes. A "not equivalent" verdict and no answer within
the time budget both fail, because a run without an answer can hide a real
fault as well as a correct netlist.

You run it on each netlist with these targets:

===========================================  =====================================
Target                                       Netlist
===========================================  =====================================
``make equiv-synth``                         synthesized
``make equiv-layout``                        placed, or ``EQUIV_STAGE`` (CI: ``5_route``)
``make equiv-final``                         final (``6_final.def``), run by ``make signoff``
===========================================  =====================================

Results
=======

The synthesized and placed netlists of ``base`` were proved first. The final
netlist of run rc5, the layout of record, was proved four times, three of
them with ``make equiv-final``, in 53 to 85 s with the export, on a machine
shared with layout runs (load average 15 during the longest). Its budget is
600 s.

Each kind of netlist was also given bad copies to show that the check fails.
For the final netlist two copies of ``6_final.def`` were made, each with one
gate swapped for another of the same pins:

* ``_134154_``, the XNOR2 that drives the D input of
  ``g_lane[0].u_address.index[10]``, made an XOR2,
* ``_145345_``, a NOR2 in the next state of the ``wave_valid`` register, made
  a NAND2.

Both ran to the end of the 600 s budget without an answer and failed.

======================================  ==============  ==========  ======
Netlist                                 Verdict         Time        Step
======================================  ==============  ==========  ======
synthesized                             equivalent      31 to 33 s  pass
placed (28,844 scan flops)              equivalent      39 to 40 s  pass
final, rc5 (147,828 cells)              equivalent      53 to 85 s  pass
synthesized, swapped gate               not equivalent  172 s       fail
synthesized, second fault               no answer       445 s       fail
placed, inverted cell                   no answer       300 s       fail
final, index[10] XNOR2 made XOR2        no answer       614, 623 s  fail
final, wave_valid NOR2 made NAND2       no answer       621 s       fail
======================================  ==============  ==========  ======

The swapped gate in the synthesized netlist was named by the verdict (the
cell on ``wave_args[7]``). The first bad final netlist ran twice, with two
and with four threads, and the second with two threads. The bad copy was
made with::

   sed 's/^    - _134154_ XNOR2x1_ASAP7_75t_R /    - _134154_ XOR2x1_ASAP7_75t_R /' \
     build/flow/results/asap7/hwp/base/6_final.def > build/equiv_final/bad/6_final.def

and checked with the same recipe in a folder of its own, where ``-o final``
keeps make from running the layout's final stage::

   make -o final equiv-final EQUIV=build/equiv_final/bad_run RESULTS=$PWD/build/equiv_final/bad

Lines from the runs::

   equiv: exit 0 (equivalent) after 32 s, log in build/equiv/base/synth/run.log
   equiv synth: PASS (32 s)
   equiv: exit 0 (equivalent) after 40 s, log in build/equiv/base/layout/run.log
   equiv layout: PASS (40 s)

   equiv: exporting build/flow/results/asap7/hwp/base/6_final.def
   equiv: netlist exported in 26 s
   equiv: ports scan_out taken off the reference and the netlist
   equiv: job build/equiv_final/final/job.yaml: clocks clk reg_clk, constants scan_en=0 test_mode=0, 4 threads, 600 s budget
   equiv: exit 0 (equivalent) after 85 s, log in build/equiv_final/final/run.log
   equiv layout: PASS (85 s)

   equiv: exporting build/equiv_final/bad/6_final.def
   equiv: verdict INCONCLUSIVE: no answer within the budget: the search reached the end of its wall budget; no relation between the registers was found
   equiv: exit 2 (no answer) after 623 s, log in build/equiv_final/bad_run/final/run.log
   equiv layout: FAIL

Index adders in the sign-off comparison
=======================================

The sign-off command's comparison of the final netlist with the RTL (its
``rtl`` check) passes on rc5, but its note says that 41 of 99,654 compare
points rest on 20,000 random cycles instead of a proof. The note names only
lane 0's first three points. Its list (``points.txt`` in the check's folder)
holds the next state of 21 index registers of lane 0 and 20 of lane 1::

   undecided registers g_lane[0].u_address.index[4]
   undecided registers g_lane[0].u_address.index[5]
   ...
   undecided registers g_lane[1].u_address.index[5]
   ...
   undecided registers g_lane[1].u_address.index[24]

Bits 5 to 24 are open in both lanes. Lane 0 differs only in bit 4. The
check's log holds no more than the prover's command line, a SAT sweep with a
limit of 3,000 conflicts on each point (``&fraig -x -C 3000; &sat -a -z -C
3000``), and its file of counterexamples holds none. The points are open, not
failed.

Each index register takes the sum of the ray term, the product of the 4-bit
multiplier and the 16-bit geometry index, and the instance term. Synthesis
builds it from full adders, and builds the two lanes differently (table
below), while the check reads the RTL through its own front end. The points
left open are the upper bits of these sums, which the prover does not close
within its conflict limit. The equivalence check above proves the same points
with the synthesis stages as hints.

To find which step adds lane 0's bit 4, the ``rtl`` check was run alone on
four netlists of rc5's placement, each a DEF in a folder of its own under
``build/equiv_final/probes``::

   signoff run signoff/hwp.toml --only rtl -D variant=../../../../equiv_final/probes/NAME \
     --out build/equiv_final/signoff_NAME

The netlist before the setup repair was written as DEF from the flow's
``3_4_place_resized`` database. The two others were made from it and from
``3_place.def`` by giving each full adder the Vt that it has in the other.

.. list-table::
   :header-rows: 1
   :widths: 60 12 28

   * - Netlist
     - Points
     - Open bits
   * - placed, before the setup repair (``3_4_place_resized``)
     - 40
     - 5 to 24 in each lane
   * - the same, with the full adders' Vt of ``3_place``
     - 40
     - 5 to 24 in each lane
   * - placed (``3_place``)
     - 41
     - the same, and lane 0 bit 4
   * - ``3_place`` with the full adders' Vt set back
     - 41
     - the same, and lane 0 bit 4
   * - final (``6_final``), sign-off run 10
     - 41
     - the same, and lane 0 bit 4

Each run took 16 to 19 minutes. The full adders' Vt step changes nothing that
the prover sees. The extra point comes from the setup repair at placement
(``flow/place_report.tcl``), which rebuilt 1,049 cones of logic on rc5 by its
own count (``tools/README.rst`` quotes its report). The rebuilt cells keep names of their own (``remap*``), so they can be
counted in the fan-in of each lane's index registers, from the synthesized
netlist to the final one:

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Netlist
     - Lane 0 cells
     - Lane 0 full adders
     - Lane 0 rebuilt
     - Lane 1 cells
     - Lane 1 full adders
     - Lane 1 rebuilt
   * - synthesized
     - 345
     - 47 and 4 MAJ
     - 0
     - 359
     - 50
     - 0
   * - placed (``3_place``)
     - 349
     - 47 and 4 MAJ
     - 15
     - 361
     - 50
     - 8
   * - clock tree (``4_cts``)
     - 352
     - 47 and 4 MAJ
     - 15
     - 360
     - 50
     - 8
   * - routed and final
     - 359
     - 47 and 4 MAJ
     - 15
     - 360
     - 50
     - 8

The routed and final netlists hold the same logic. After placement lane 0's
index adders gain two hold buffers and an inverter at the tree and seven
buffers at the routed-layout ECO, and lane 1's lose an inverter. Their full
adders change Vt at each step (lane 0: 23, 23 and 12 at placement, tree and
route; lane 1: 5, 5 and 0). Hold repair, the repair after the tree and the
ECO rebuild nothing there.

The repair rebuilds more of lane 0 because its adders lie on the more
critical paths, as the Vt counts show. In lane 1 it redraws four AND2 and OR2
gates as NAND2 and NOR2 with inverters, the lowest at bit 7. In lane 0 it
makes 15 cells from bit 4 up, among them AOI31, OAI31 and XNOR2 forms. At
bit 4 the OR2 ``_101697_`` and the inverter ``_101692_`` on one of its inputs
became a NAND2 (``remap24859``) with an inverter (``remap24858``) on its
other input, which feed the XOR2 at the register's D input. The function is
the same, but the prover no longer closes bit 4 within its limit.

A setup repair at placement that rebuilds no logic (``repair_timing_helper
-setup -skip_pin_swap`` in ``flow/place_report.tcl``) would be expected to
bring the count back to 40, as before the repair and on rc4 (sign-off runs 7
and 8). The other 40 points stay whatever the layout does, because they come
from synthesis. The rebuilt cones also gained setup slack at placement (the
repair's rows 5 and 7, which rebuild logic, took its worst slack from -117.8
to -103.9 ps and from -103.3 to -95.5 ps), so placed timing would have to be
checked again.

Not checked
===========

Glitches on clocks and resets are not looked for, because the design has two
clocks. No bad final netlist gave a "not equivalent" verdict within the
budget, so the check's naming of a fault was seen only on the synthesized
netlist. The ``rtl`` check was run on rc5's placement and final layout only,
and no layout was built with a repair that rebuilds no logic.

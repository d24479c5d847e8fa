==============
Equivalence
==============

The equivalence check compares a netlist with the RTL, with the macros
compared at their pins. It ran on the synthesized netlist of ``base`` and on
its placed netlist. The placed netlist holds 28,844 scan flops, so the check
holds ``scan_en`` and ``test_mode`` at 0 and takes the scan outputs off both
sides.

Both netlists were proved equal to the RTL, the synthesized one in 31 to 33
s and the placed one in 39 to 40 s, export of the layout included.

The check was then given three bad netlists to show that it fails. A
swapped gate in the synthesized netlist gave a not-equivalent verdict in 172
s, naming the cell on ``wave_args[7]``. The two other bad netlists gave no answer.
A second changed gate in the synthesized netlist ended without a proof after
445 s, and an inverted cell in the placed layout ran to the end of its 300 s
budget. The check treats no
answer as a failure, so a fault can never pass through an open result.

Lines from the runs::

   equiv: ports scan_out taken off the reference and the netlist
   equiv: exit 0 (equivalent) after 32 s, log in /var/cache/hwp-build/equiv/base/synth/run.log
   equiv synth: PASS (32 s)
   equiv: exit 0 (equivalent) after 40 s, log in /var/cache/hwp-build/equiv/base/layout/run.log
   equiv layout: PASS (40 s)

   equiv: exit 1 (not equivalent) after 172 s, log in /var/cache/hwp-build/equiv/base/mutant/synth_buf/run.log
   equiv synth: FAIL
   equiv: exit 2 (no answer) after 300 s, log in /var/cache/hwp-build/equiv/base/mutant/layout_inv/run.log
   equiv layout: FAIL

Results
=======

================================  ================  ==========  ====================
Netlist                           Verdict           Time        Step
================================  ================  ==========  ====================
synthesized                       equivalent        31 to 33 s  pass
placed (28,844 scan flops)        equivalent        39 to 40 s  pass
synthesized, swapped gate         not equivalent    172 s       fail
synthesized, second fault         no answer         445 s       fail
placed, inverted cell             no answer         300 s       fail
================================  ================  ==========  ====================

Notes
=====

Glitches on clocks and resets are not looked for, because the design has two
clocks. A no-answer run can hide a real fault as well as a correct
netlist, so the step is only passed by an equivalent verdict. The routed
netlist has not been checked yet, because no run has routed cleanly.

======================
Timing, first round
======================

The first round took the failing groups of run ``base`` back into the RTL.
Each run was synthesized and placed on the two-lane outline, at the slow
corner with ideal clocks, and the failing endpoints were listed. ``run0`` is
the ``base`` netlist placed again as the reference.

The changes, in the order they went in, were these:

* ``wave_credit`` is registered before the former's credit counter uses it,
* the former orders waves by the first position of each group,
* the record buffer sets ``bin_line_valid`` from the fill write,
* the binner compares against registered lines,
* the timeout limit is registered.

Registering ``wave_credit`` (``run1``) took the worst path from -195 ps to
-83 ps. The later runs moved the worst path between units rather than
removing it, and ``run4`` ends at -122.8 ps on a path from the binner's close
flags to the address pins of the record SRAMs. The failing count stayed near
its start, so the second round followed (record Timing, second round).

Lines from the placement report of ``run4``::

   utilization 61.7 % (cells 19228 um2, macros 12966 um2, L core 52202 um2)
   worst slack max -122.83
   tns max -12945.20
   worst slack min -1.31

and the worst endpoint of ``run4``::

   u_record.g_macro[0].u_sram.u_macro/addr_in[4] -122.831115 u_binner.close_valid[18]$_DFF_P_/QN

Results
=======

=======  =========  ============  ============  ==========  ===========  =================
Run      Cells      Utilization   WNS (ps)      TNS (ps)    Hold (ps)    Failing endpoints
=======  =========  ============  ============  ==========  ===========  =================
run0     103,518    61.6%         -195.2        -10,569.5   +1.98        420
run1     103,424    61.4%         -82.6         -8,778.7    +3.98        422
run2     103,997    61.5%         -86.2         -6,852.2    +0.25        256
run3     104,317    61.3%         -100.0        -10,831.5   +0.59        330
run4     103,224    61.7%         -122.8        -12,945.2   -1.31        413
=======  =========  ============  ============  ==========  ===========  =================

Notes
=====

The outline of ``run2`` (349.27 x 209.52 µm) and of ``run3`` (350.14 x
210.06 µm) was recomputed from their own cell area, so these two runs are not
placed on the same box as the others. The list of changes above comes from the
run's summary, because the runs keep only their placed results. Hold goes slightly negative in ``run4`` on ideal
clocks, which the hold repair after the clock tree covers.

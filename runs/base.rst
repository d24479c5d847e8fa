===========================
First two-lane placement
===========================

Run ``base`` placed the two-lane netlist of ``synth_l2`` (103,518 cells) on
the outline recomputed from it. The box is 348.3 x 209.0 µm with the notch
from (174.15, 104.49), and utilization over the L is 61.6%. Clocks are ideal
at this stage.

The run misses setup by 195 ps, with 420 failing endpoints. Hold passes by
1.98 ps. Most failing endpoints fall into a few groups, listed below. The
worst is the ``wave_credit`` input, which reaches the former's credit counter
through logic after a long port wire. The record buffer's ``bin_line_valid``
registers form the largest group, and 56 of the record buffer's endpoints lie
below -35 ps.

Each group was handed to its unit for the first round of timing work (record
Timing, first round).

Lines from the placement report::

   utilization 61.6 % (cells 19165 um2, macros 12966 um2, L core 52202 um2)
   outline 348.300 x 208.980 um, notch from (174.150, 104.490)
   worst slack max -195.16
   tns max -10569.50
   worst slack min 1.98

and from the list of failing endpoints (endpoint, slack in ps, startpoint)::

   u_former.credit_count[7]$_DFF_P_/D -195.157287 wave_credit
   u_staging.g_port[7].u_port.g_slice[2].u_macro.u_macro/wdata_in[30] -107.612426 u_staging.g_port[7].u_port.u_bist_stage.pin_data$_DFF_P_/QN
   u_record.bin_line_valid[21]$_DFFE_PP_/D -81.105102 u_record.bin_line_valid[22]$_DFFE_PP_/QN
   wave_args[318] -74.240142 u_former.wave_args[318]$_DFF_P_/QN

Worst groups
============

==========================================================  ==========  =========
Group                                                       Worst (ps)  Endpoints
==========================================================  ==========  =========
``wave_credit`` input to the former's credit counter        -195        9
staging head multiplexer to the register-file write data    -108
record buffer ``bin_line_valid``                            -81         32
former to the wave outputs (``wave_args``, ``wave_attr``)   -74, -60
binner line compare                                         -55
staging to the former                                       -52
==========================================================  ==========  =========

Summary
=======

==================  ============
Figure              base
==================  ============
cells               103,518
utilization         61.6%
WNS                 -195.16 ps
TNS                 -10,569.5 ps
hold                +1.98 ps
failing endpoints   420
==================  ============

Notes
=====

Hold is measured on ideal clocks, so it says little about the layout after
the clock tree. The endpoint counts of the groups other than the first and
the record buffer were not recounted from the list.

The picture ``base.png`` shows the same netlist placed again in the
routing folder, on the same outline, before routes r1 and r2.

.. image:: base.png
   :width: 600px

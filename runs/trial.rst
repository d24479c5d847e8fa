======================================
Trial placement and the power grid
======================================

Before the lane count was settled, the four-lane netlist of ``synth_trial``
was placed (run ``trial``) to size the outline and to try the power grid. A
stand-in netlist had been placed before it in the ``base`` folder, and the
first IR analyses ran on that stand-in.

Trial placement
===============

The four-lane netlist was placed on a 384.37 x 230.58 µm box, at 63.9%
utilization over the L. The worst setup slack was -411 ps. It came from the
free ``bist_en`` and ``scan_en`` ports, which the implementation view timed
at the functional clock. The ``scan_en`` tree alone took 10,420 buffers and
inverters. The worst functional path between registers was -270 ps, into the
wave former's attribute registers.

The constraints were changed as a result. The setup of the test controls is
not timed at the functional clock in the implementation view, and
``scan_en`` and ``bist_en`` stay free only so that their paths get hold
repair.

Lines from the trial's placement report::

   utilization 63.9 % (cells 27803 um2, macros 12966 um2, L core 63833 um2)
   outline 384.372 x 230.580 um, notch from (192.186, 115.290)
   worst slack max -411.26
   scan_en tree: 10420 buffers and inverters, 23 levels, 40107 loads, largest fanout 32

and from its list of register paths::

   u_former.wave_attr[63]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  647.62  918.10 -270.48 (VIOLATED)

Power grid
==========

The IR analysis uses the virus load of the specification (Hit-group wave
packer: specification, section IR budget). Every net toggles at an activity
of 0.3, each register file is charged 1.4 mW and each SRAM 3.0 mW, and the
slow corner is taken at 0.63 V. The supply enters at feed points under each
16 µm bump pad. The limit is 2.5% at the virus power, which is 3% at 1.2
times that power.

The straps on M8 and M9 started at 1.6 µm every 10.8 µm. Halving the pitch
and widening the straps to 2.0 µm brought the stand-in from 5.41% to 4.18% on
VDD. A wider strap can't be tried, because the grid generator refuses M8 and
M9 straps wider than 2.0 µm. M8 and M9 were therefore set to 2.0 µm every
5.4 µm.

The placed runs stay above the limit. Their worst points are clock gates,
each of which drives its registers alone until the clock tree is built. After
the tree the two-lane netlist comes to 1.97% on VDD and 1.66% on VSS, within
the limit, and 99.9% of the pins lie within 1.50% (VDD) and 1.17% (VSS).

=================================================  ===========  ==============  =========  =========
Run                                                Virus power  M8/M9 straps    VDD worst  VSS worst
=================================================  ===========  ==============  =========  =========
stand-in, placed (start)                           134 mW       1.6 every 10.8  5.41%      4.46%
stand-in, placed                                   134 mW       1.6 every 5.4   4.40%      3.58%
stand-in, placed (adopted grid)                    134 mW       2.0 every 5.4   4.18%      3.40%
stand-in, full rebuild                             134 mW       2.0 every 5.4   4.58%      3.86%
trial, placed                                      185 mW       2.0 every 5.4   4.65%      5.14%
two-lane netlist, placed (route r5)                135 mW       2.0 every 5.4   5.97%      3.52%
two-lane netlist after the clock tree (route r5)   148 mW       2.0 every 5.4   1.97%      1.66%
two-lane netlist after the clock tree (route t1)   148 mW       2.0 every 5.4   1.97%      1.56%
=================================================  ===========  ==============  =========  =========

Straps are given as width every pitch, in µm.

Lines from the IR analysis of route r5 after the clock tree::

   Total power      : 1.48e-01 W
   Percentage drop  : 1.97 %
   VDD: worst 1.97 %, without clock gates 1.97 %, 99.9% of pins within 1.50 % (of 0.63 V)
   VSS: worst 1.66 %, without clock gates 1.66 %, 99.9% of pins within 1.17 % (of 0.63 V)

and from the attempt at 3.2 µm straps::

   [ERROR PDN-0107] Width (3.2000 um) specified for layer M8 is greater than maximum width (2.0000 um).

Notes
=====

Two IR runs on the stand-in stopped on a VDD connectivity error and gave no
figure. The stand-in netlist has since been replaced, so its timing is not
recorded. The after-tree figures hold for the placed design only. The drop
after routing, and at 1.2 times the virus power, has not been analysed yet.

The picture of the trial layout is ``trial.png``, and the placed stand-in is
``standin.png``.

.. image:: trial.png
   :width: 600px

.. image:: standin.png
   :width: 600px

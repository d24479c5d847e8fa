========================
Hand-off views read back
========================

The views check on rc5 (``make views-check``) read the hand-off views of
layout rc5, which ``make views`` had written after sign-off run 10, as a top
takes them. OpenROAD placed the LEF abstract in an empty floorplan under a
generated top, the open timer timed the routed netlist with its SPEF and the
SDC of each mode and then linked the Liberty model into the top, and KLayout
read the GDS. The run took 14 minutes on two threads at commit ea7f539, most
of it in the three flat timing sessions. Logs and tables are in
``build/views_check``.

What was read and seen
======================

============  ==========================================  =========================
Step          Read                                        Verdict
============  ==========================================  =========================
abstract      LEF, netlist header, pin order, bump list   15 of 16 pass, bump sites
timing        netlist, both SPEF files, SDC of each mode  8 of 8 pass in each mode
model         Liberty of each corner, top, flat figures   5 of 5 pass at each corner
GDS           GDS, pin order                              6 of 7 pass, notch
============  ==========================================  =========================

The abstract is a BLOCK of the die box, with every pin where the interface
document places it and the pin order file in agreement::

   PASS size: SIZE 355.536 x 213.3 um against the die box 355.536 x 213.300 um
   PASS ports: 2312 netlist ports; only in the LEF: ; only in the netlist: ; direction differs:
   PASS pin_edges: 2312 pins on their edges; wrong:
   Views: left               564 pins on M4,M6   from    2.208 to   95.968 um
   Views: bottom            1170 pins on M5,M7   from   94.704 to  176.736 um
   Views: notch_vertical     228 pins on M4,M6   from  108.864 to  209.120 um
   Views: notch_horizontal   226 pins on M5,M7   from  178.800 to  194.720 um
   Views: top                124 pins on M5,M7   from   12.768 to  167.136 um
   PASS notch: no pin, strap or obstruction in the notch; found:
   PASS supply_layers: VDD 323 and VSS 324 shapes on M9
   PASS feed_points: straps under the bumps: VDD 159, VSS 159; listed in hwp.sources.toml: VDD 159 VSS 159
   FAIL bump_sites: bump sites free of obstructions on the Pad layer; covered: 22 {(25.0, 25.0)} ...

The netlist links with 147,856 instances, and each SPEF file annotates every
loaded net. The three unannotated drivers are unused adder outputs
(``_100131_/CON``, ``_115820_/CON``, ``_144984_/CON``). The two SPEF files
are the same file, because one set of RC rules serves both corners::

   Timing: hwp_slow.spef holds 151680 nets, read for corner slow
   PASS annotation: 3 unannotated drivers, 3 on dangling nets; on loaded nets:
   Timing: func  slow setup macro_read         5.42 ps  u_staging.g_port[2].u_port/g_slice[0].u_macro.u_macro/rdata_out[2] to u_former.out_attr[2]$_DFF_P_/D
   Timing: func  fast hold  clk                5.91 ps  u_staging.g_port[4].u_port/last_attr[136]$_DFF_P_/QN to u_staging.g_port[4].u_port/g_wait[1].attr[134]$_DFF_P_/SI
   Timing: func  slow max clk     reference arrival  361.46 ps

The path groups of every mode are the margins in the integration notes,
section Timing at the boundary. The worst figures lie within 0.5 ps of sign-off
run 10 inside the block (5.42 against 5.05 ps setup, 5.91 against 5.43 ps
hold at FF). At the outputs the views give 41.94 ps against sign-off's
49.68 ps, because each run places the budgets' reference register on the
mean arrival of its own extraction.

The model has setup and hold arcs on every data input, clock-to-output arcs
on every output, and clock tree path arcs on both clocks. Pins without an arc
are ``scan_en``, ``test_mode`` and ``bist_en``, which the model holds at 0,
and ``l1_req_addr[6:0]``, which are constant. Its minimum period of ``clk``
is 703.64 ps at SS, 5.36 ps under the period against the flat 5.42 ps.

The GDS has the single top cell ``hwp`` on the die box, the drawing of M1 to
M9, a label for each of the 2,312 ports on its pin's metal, VDD and VSS
labels on M9, and empty cells only for the two abstract macros.

The timing model needs the top's derate
=======================================

The first link of the model into the top used ideal clocks and no derate, and
every input read about 313 ps short, the early insertion delay of ``clk``.
The model carries the insertion delay as clock tree path arcs, which only a
propagated clock takes up. With propagated clocks the outputs still read up
to 30 ps more slack than the block, because the model's arcs carry no on-chip
variation. The top now derates the model by the block's 5%, and the model
then comes within 2.2 ps of the flat block everywhere:

==========================  ============  ============  ============  ============
Worst slack (ps)            ideal clock   propagated    and derated   flat block
==========================  ============  ============  ============  ============
hit inputs, SS setup        -274.61       39.16         37.74         38.31
wave outputs, SS setup      455.59        71.01         41.79         41.94
wave outputs, SS hold       -163.34       150.85        127.24        127.42
wave outputs, FF hold       -103.65       68.54         55.70         55.76
``wave_credit``, FF hold    267.71        33.51         32.39         30.26
==========================  ============  ============  ============  ============

The only ports at which the derated model is looser than the block are
``wave_credit`` hold, by 1.19 ps at SS and 2.13 ps at FF, within the
check's 2.5 ps. The crossing bounds between ``clk`` and ``reg_clk`` are left
out of the model, as its writer warned, but no port arc depends on them
(register port inputs 1958.46 ps in the model, 1958.80 ps flat).

Faults found in the views
=========================

The Pad layer is obstructed over the whole L. The abstract writer blocks
every layer that the layout uses and more, and the views script cuts the
obstructions back only at the notch, so the 22 bump sites are covered on the
layer where the chip's bumps land. The GDS has nothing above M9. The abstract
should leave the Pad layer, or at least the bump sites, open.

The routed layout enters the notch by up to 59 nm. The flow's route
obstruction over the notch starts 0.1 µm inside it, and the router used that
strip::

   GDS: layer 20/0 enters the notch with 25 shapes, at most 59 nm deep
   GDS: layer 30/0 enters the notch with 26 shapes, at most 59 nm deep
   GDS: layer 31/0 enters the notch with 1 shapes, at most 106650 nm deep
   GDS: layer 50/0 enters the notch with 35 shapes, at most 41 nm deep
   FAIL notch: no shape in the notch from (177.768, 106.650); entering: ...

Layer 31/0 is not in the kit's layer list. Its one rectangle, from
(175.608, 104.490) µm to the top-right corner, is the notch's placement
blockage written into the GDS. Neither fault was mended in this run. The
abstract is mended in the views of rc6 below, and the notch strip lies in the
layout, whose routing the integration notes tell the chip how to work round.

Two more gaps do not fail the check. The scan chain order is not among the
views, and the LEF marks ``clk`` and ``reg_clk`` as signals rather than
clocks. Both are mended in the views of rc6.

The check on a bad input
========================

A copy of the views with ``hit_attr[383]`` moved into the notch in the LEF
and without ``hwp_fast.lib`` (``make views-check
VIEWS_IN=build/views_check/bad_views VIEWS_CHECK=build/views_check/bad
VIEWS_MODES=func``) failed as it should::

   FAIL views: 11 views expected in build/views_check/bad_views; missing or empty: hwp_fast.lib
   FAIL pin_edges: 2312 pins on their edges; wrong: {hit_attr[383] on inside}
   FAIL pin_order: 2312 rows of hwp_pins.tsv against 2312 pins of the LEF; differing: {hit_attr[383] (notch_horizontal 194.704 M7 against inside 200.016 M7)}
   FAIL notch: no pin, strap or obstruction in the notch; found: {pin hit_attr[383]}
   FAIL inputs: model of corner fast, top from the abstract, flat timing of mode func; missing: build/views_check/bad_views/hwp_fast.lib
   views-check: FAIL, logs in build/views_check/bad

Not read or checked
===================

* No wire was routed at the top, so pin access through the abstract's
  obstructions and the bump connections to the M9 pins are untried.
* The GDS was not checked for DRC or LVS here, nor merged into a top, and its
  pin shapes were compared with the LEF only through their labels.
* Timing covered SS and FF with the kit's NLDM libraries, without the TT
  corner, crosstalk or the sign-off run's own extraction. The model exists
  for mode func only, so shift and bist were timed on the netlist alone.
* The power data of the Liberty views was not read.
* The netlist was not simulated or compared with the RTL here. Sign-off run
  10 covers both on the same layout.

Views of variant rc6
====================

The views scripts were then mended for the bump layer, the clock pins and
the scan chain order, and the views of variant rc6, which is complete through
its final stage, were written with them and read back. Variant rc6 was
routed before the flow closed the strip along the notch edges. Layout rc6 is
now run notch3, whose views are recorded in the next section. ``make views
VARIANT=rc6 FLOW_THREADS=2`` wrote them in 4 minutes, with ``RESULTS``,
``RESULTS_DIR``, ``LOG_DIR`` and ``VIEWS`` pointed into ``build/views_fix``
and a results folder there that links to the files of rc6, so nothing was
written beside the layout. ``make views-check
VIEWS_IN=build/views_fix/views_rc6 VIEWS_CHECK=build/views_fix/check_rc6``
read them back in 17 minutes on two threads. The views of rc5 in
``build/hwp/base/views`` were not rewritten.

The abstract writer blocks every layer that the block uses, and the Pad layer
above them. The views script now finds the top metal of the power grid (M9)
and drops every obstruction above it, so M1 to M9 and the implant layers stay
obstructed over the L with the notch free, the supply pins stay on M9 under
the bumps, and the Pad layer is free. The writer takes a pin's use from its
port, while only the nets of ``clk`` and ``reg_clk`` carried the clock type,
so the script now marks the ports of clock nets as clocks before it writes
the abstract. The scan chain order is a view of its own,
``hwp_scan_chains.tsv``, written from the stitch's order only after every
link has been traced in the routed layout::

   Views: clk is a clock pin
   Views: reg_clk is a clock pin
   Views: obstructions dropped above M9 on: Pad
   Views: 17 scan chains of 31028 flops traced in 6_final through 11908 buffers and 1260 inverters
   PASS obstructions: M1 to M9 obstructed over the L (56876.9 um2); short: ; layers with obstructions: LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 RVTN RVTP SLVTN SLVTP
   PASS feed_points: straps under the bumps: VDD 159, VSS 159; listed in hwp.sources.toml: VDD 159 VSS 159
   PASS bump_sites: bump sites free of obstructions on the Pad layer; covered: 0

==================  ==========================  ==========================
Step or view        Views of rc5                Views of rc6
==================  ==========================  ==========================
abstract            15 of 16 pass, bump sites   16 of 16 pass
Pad layer in LEF    obstructed over the L       free
clock pins in LEF   ``USE SIGNAL``              ``USE CLOCK``
scan chain order    not a view                  17 chains, 31,028 flops
timing              8 of 8 pass in each mode    8 of 8 pass in func and
                                                bist, 4 fail in shift
model               5 of 5 pass at each corner  5 of 5 pass at each corner
GDS                 6 of 7 pass, notch          6 of 7 pass, notch
==================  ==========================  ==========================

The clock pins' use was read from the LEF, because the read-back has no check
of it. The model is within 2.5 ps of the flat block, or tighter, at every
interface.

The GDS still enters the notch, because rc6 was routed before the flow closed
the strip along the notch edges. It has 136 shapes on M2 to M7 and the vias
between them, at most 59 nm deep, and the placement blockage on layer 31/0::

   GDS: layer 20/0 enters the notch with 11 shapes, at most 59 nm deep
   GDS: layer 30/0 enters the notch with 12 shapes, at most 59 nm deep
   GDS: layer 31/0 enters the notch with 1 shapes, at most 106650 nm deep
   GDS: layer 50/0 enters the notch with 33 shapes, at most 18 nm deep
   GDS: layer 60/0 enters the notch with 36 shapes, at most 11 nm deep

Mode shift fails in the read-back of variant rc6::

   FAIL reference_clk: no path from hit_valid[0] at slow max
   FAIL reference_clk: no path from hit_valid[0] at slow min
   FAIL reference_clk: no path from hit_valid[0] at fast max
   FAIL reference_clk: no path from hit_valid[0] at fast min

The path groups of the hit, L1 and wave ports are missing from mode shift
as well. The SDC of every mode of rc6 places the mean arrival of ``clk`` on
``u_former.out_args[42]$_DFF_P_``, where rc5 had
``g_lane[0].u_intake.in_attr[79]$_DFF_P_``. In mode shift no timed path ends
at that register's D or SI pin, so the port delays that count from it time
nothing. A copy of the shift SDC with
rc5's register in its place times ``hit_valid[0]`` again, with 2202.83 ps of
setup at SS to ``g_lane[0].u_intake.occupancy[3]$_DFF_P_/D``. The ports of
``clk`` are therefore untimed in the shift SDC of rc6, and the choice of the
reference register must be mended before views of rc6 are handed over. The
cause, a clock gate that passes no rising edge in mode shift, and the mend
are given in the next section.

A copy of the stitch's order with flops 100 and 101 of chain 3 swapped
(``build/views_fix/results_bad``) stopped the abstract view, and no order
was written::

   Error: views.tcl, 69 views: scan chains of build/views_fix/results_bad/scan_chains.tsv differ from the layout: {3: SI of u_former.send_line\[957\]$_DFF_P_ from pin u_former.send_line\[185\]$_DFF_P_/QN through 0 inverters} {3: scan_out from pin u_staging.granule_store\[13\]\[26\]$_DFFE_PP_/QN through 0 inverters}

Not checked in the views of rc6:

* No bump was connected at a top, so V9 vias onto the M9 supply pins, which
  the M9 obstruction also covers, are untried.
* The scan chain order was not simulated here.
* Whether sign-off picks the same reference register in mode shift was not
  looked at.
* ``hwp.v`` and the SPEF files in ``build/views_fix/views_rc6`` are links to
  the files of rc6, since the views script copies them from the folder of
  links.

Views of rc6 (layout of record)
===============================

Layout rc6 is run notch3, complete through its final stage in
``build/flow/results/asap7/hwp/notch3``. ``make -n views VARIANT=notch3``
showed only the views recipe and the flow's ``run`` target, so no stage was
rebuilt. ``make views VARIANT=notch3 FLOW_THREADS=2`` wrote the views into
``build/hwp/notch3/views`` in 4 minutes, and ``make views-check
VIEWS_IN=build/hwp/notch3/views VIEWS_CHECK=build/views_rc6/check_before``
read them back in 15 minutes on two threads. After the mend below (commit
9aa59e7) the views were written again into the same folder and read back
into ``build/views_rc6/check_after``. ``hwp.v`` and the SPEF files are
copies of the files of rc6. The timing view leaves its scratch constraints,
``hwp_views.sdc``, in the results folder of notch3.

=============  ============================  ============================
Step           Before the mend               After the mend
=============  ============================  ============================
abstract       16 of 16 pass                 16 of 16 pass
timing, func   8 of 8 pass                   8 of 8 pass
timing, shift  8 pass, 4 fail (``clk``       8 of 8 pass
               reference)
timing, bist   8 of 8 pass                   8 of 8 pass
model          5 of 5 pass at each corner    5 of 5 pass at each corner
GDS            6 of 7 pass, layer 31/0       6 of 7 pass, layer 31/0
=============  ============================  ============================

The abstract, the pin order and the scan chain order are the same files as
those of variant rc6. The routing of rc6 stays out of the notch, and the GDS
check now fails only on the notch's placement blockage, which was not
mended::

   GDS: layer 31/0 enters the notch with 1 shapes, at most 106650 nm deep
   FAIL notch: no shape in the notch from (177.768, 106.650); entering: ['31/0 1 shapes, 106650 nm deep']

Mode shift and the clock gates
------------------------------

Before the mend, mode shift lost the hit, L1 and wave groups and the
``clk`` reference, as it had in variant rc6::

   PASS paths_slow_setup: 10 path groups timed
   FAIL reference_clk: no path from hit_valid[0] at slow max
   FAIL reference_clk: no path from hit_valid[0] at fast min

The views script does evaluate each mode's constraints in that mode, with
propagated clocks and the final layout's parasitics: the mode's case
analysis is set before the constraints call ``at_mean_arrival``, and the
mean that it finds (317.35 ps at SS, 185.65 ps at FF) is that of the skew
check. The reference register, ``g_lane[0].u_intake.head_entry[8]$_DFF_P_``
in every mode, is clocked through the clock gate ``u_head_gate``, as
``u_former.out_args[42]$_DFF_P_`` of variant rc6 is through
``u_output_gate``. The kit's clock gate has two falling arcs from CLK to
GCLK with conditions and one arc without, which alone carries the rising
edge. In mode shift ``scan_en`` holds SE at 1, so the condition ``(ENA) +
(!ENA * SE)`` is always true, and the open timer then disables the arc
without a condition. No register behind a clock gate gets a rising clock,
and neither do the port delays that count from one. The router's timer,
in which the views are written, passes the rising edge, so its pick may
land on a gated register. In func and bist SE is held at 0 and the arc
stays.

The open timer on the views of rc6 in mode shift, with the kit's libraries
and with a copy in which that condition is removed
(``build/views_rc6/probe``):

================================  ====================================
Sequential libraries              ``clk`` registers with a rising clock
================================  ====================================
the kit's                         9,408 of 30,971
condition removed                 30,971 of 30,971
================================  ====================================

The sign-off command times with such a copy of the kit's sequential
libraries (``build/signoff/hwp/liberty`` of sign-off run 10), so sign-off
clocks every register in shift and its own reference registers, gated or
not, serve there.

``flow/views.tcl`` now keeps the constraints' mean over all registers and
moves each clock's reference to the register nearest that mean at both
corners among those that the clock reaches through buffers and inverters
alone. These are the 9,408 registers that the open timer clocks in shift,
so a top that reads the kit's libraries times the ports in every mode::

   Views: clk reaches 9408 of 30971 registers through no clock gate
   Views: clk reference g_lane[0].u_intake.head_entry[8]$_DFF_P_/CLK is behind a clock gate, moved to u_record.u_bist_stage.pin_data[14]$_DFF_P_/CLK, 0.46 ps off the mean (317.35 ps at slow, 185.65 ps at fast)
   Views: reg_clk reaches 89 of 89 registers through no clock gate
   Views: reg_clk reference u_bridge.xfer_wdata[28]$_DFFE_PP_/CLK is kept, no clock gate feeds it

==================================  =====================  =====================
Mode shift, views of rc6            Before the mend        After the mend
==================================  =====================  =====================
``clk`` reference register          ``head_entry[8]``,     ``pin_data[14]``,
                                    gated                  no gate
reference arrival at SS             none                   295.61 to 339.65 ps
path groups timed, setup SS         10                     16
path groups timed, hold SS and FF   9 and 9                15 and 15
``hit_valid[0]``, setup SS          no path                2107.78 ps
``wave_credit``, setup SS           no path                2248.22 ps
==================================  =====================  =====================

In func and bist the new reference moves the port figures by at most
1.93 ps (hold at SS, where its early arrival lies 1.92 ps later), and no
path inside the block changes.

The read-back itself still reads the kit's libraries, so in mode shift it
times only paths between the 9,408 ungated registers and the ports. Read
once more with the condition removed (``FLOW_HOME`` pointed at a platform
folder in ``build/views_rc6/probe/home`` whose sequential libraries are
such copies, log in ``build/views_rc6/shift_mended``), mode shift gives the
hold figures of mode func in every group, the resets 16.48 ps at SS and
4.23 ps at FF, and at least 1,785 ps of setup in every group but the
crossings, which keep 399.26 ps.

Without the top's 5% derate (``scripts/views_model.tcl`` run with its two
derate lines removed, logs in ``build/views_rc6/model_plain``) the model's
outputs read 19.8 to 28.5 ps more setup slack at SS and 7.5 to 24.6 ps more
hold slack than the flat block, as on rc5.

Not checked in the views of rc6:

* The reference registers of these views were not compared with those that
  sign-off picks on rc6, one for each corner and mode. Sign-off run 11 gives
  them.
* The views check was not changed, so its shift figures still leave out
  the gated registers. Only the run above read the mended libraries.
* The notch's placement blockage on layer 31/0 is still in the GDS.
* No bump was connected at a top, and the scan chain order was not
  simulated.

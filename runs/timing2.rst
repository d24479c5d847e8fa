=======================
Timing, second round
=======================

The second round started from the netlist of ``run4`` (as ``r0``) and
shortened the placed paths across units. Each run adds its changes to the
one before, and each was placed at the slow corner with ideal clocks. The
paths between registers are counted apart from the port paths, because the
port budgets are still being settled with the neighbouring units.

The changes were these:

* ``r1`` builds the slot tree in the former's order, selects the granule
  one-hot, drops the presence term from the group beats and gives the binner
  a two-entry input buffer,
* ``r2`` adds pick flops for each staging slice, loads the L1 request from an
  empty register and takes the response ready from both halves,
* ``r3`` adds an output stage to the former, which raises the latency from a
  bin's close to the first beat from 5 to 6 cycles, releases a wave with its
  last beat, and gives the BIST pattern a flop for each 16 bits,
* ``r4`` copies the bridge's holding registers into the register block and
  gives each lane its own copy of the table base and stride,
* ``r5`` moves the record buffer's receive pointer one cycle after the high
  beat.

``r4`` came nearest, at -33.6 ps between registers with no such path below
-35 ps, and only 2 port paths below it. The change of ``r5`` was needed for
function, and it cost 23 ps between registers.

Three paths remain in ``r5``. The former's output registers drive the wave
ports through long wires, the staging ports reach the former across the
bottom arm, and the staging write-queue stop reaches the binner.

Lines from the summary of ``r5``::

   cells 107244
   registers 31082
   worst slack max -110.10
   failing endpoints 138, below -35: 28
           u_former -> wave_attr      worst   -110.1  count   42  below -35: 16
          u_staging -> u_former       worst    -56.3  count   26  below -35: 10
          u_staging -> u_binner       worst    -45.8  count   18  below -35: 2
   register to register: worst -56.3, failing 93, below -35: 12

Results
=======

All figures are from the placed runs. WNS is given for the paths between
registers and for all paths.

=====  ========  =========  ===============  ==========  =========  =========  =============
Run    Cells     Registers  WNS reg-to-reg   WNS all     TNS all    Failing    Failing below
                            (ps)             (ps)        (ps)       (all)      -35 ps (all)
=====  ========  =========  ===============  ==========  =========  =========  =============
r0     103,224   28,877     -122.8           -122.8      -12,945    413        149
r1     104,094   29,587     -47.1            -180.1      -1,433     83         6
r2     104,786   29,675     -59.8            -88.1       -2,266     125        21
r3     107,461   30,928     -96.9            -96.9       -6,945     283        84
r4     108,814   31,081     -33.6            -38.5       -663       49         2
r5     107,244   31,082     -56.3            -110.1      -2,798     138        28
=====  ========  =========  ===============  ==========  =========  =========  =============

Notes
=====

The floorplan scripts changed under ``r3``, and its box grew to 353.81 x
212.22 µm, so ``r3`` can't be compared with the runs before it. The worst
port path of ``r1`` (-180.1 ps) is the ``l1_rsp_valid`` input into the
record buffer, which ``r2`` mended. The netlist of ``r5`` has so far been placed in
this round only. The clock tree and routing runs, and the floorplan rework,
place the netlists of ``base`` and ``run4``.

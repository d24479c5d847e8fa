=====================================
Hit-group wave packer: specification
=====================================

The hit-group wave packer sits between the traversal unit and the launcher
of a ray-tracing core. It takes up to four hits a cycle, works out the address
of each hit's shader record, and sorts the hits into 32 bins by the 128-byte
record line that holds their record. When a bin closes, the packer reads the
line once, groups the bin's hits by shader identifier and sends each group to
the launcher as a 32-lane wave, four lanes a cycle, with each lane's local
arguments and a flag for each argument dword that is the same across the
wave.

The block is one flat level, ``hwp``, in ASAP7. The core clock runs at
1.41 GHz (709 ps). The design holds 24 register-file macros
(fakeregfile_128x64) for staged hits and four SRAM macros (fakeram7_64x256)
for record lines. The number of hit lanes ``L`` is the parameter ``LANES``,
planned at 4 and accepted from 2 to 4. At four lanes the packer takes 4 hits
a cycle and sends one full wave every 8 cycles.

You will find the ports, the wave format, the L1 link and the register map
in the interface document. This specification gives the design behind them
and derives its sizes and margins.

Units and pipeline
==================

.. list-table::
   :header-rows: 1
   :widths: 16 22 34 28

   * - Unit
     - Instance
     - Job
     - Main storage
   * - Intake
     - ``g_lane[i].u_intake``
     - input register, ready control, lane FIFO
     - FIFO of 235-bit entries
   * - Record address
     - ``g_lane[i].u_address``
     - index, address, line and granule
     - three pipeline stages
   * - Binner
     - ``u_binner``
     - match, merge, position, open, close
     - 32 bins with tag, counters, room and age
   * - Staging buffer
     - ``u_staging``
     - write crossbar, write queues, forwarding
     - 24 register files, granule array
   * - Record buffer
     - ``u_record``
     - line slots, L1 requests and fills
     - 4 SRAMs, 64 slot tags
   * - Wave former
     - ``u_former``
     - grouping, uniform flags, beats, credits
     - line register, output registers
   * - Registers
     - ``u_regs``
     - register file in the core domain
     - table, timeout, status
   * - Bridge
     - ``u_bridge``
     - handshake on the register clock
     - holding registers
   * - Memory BIST
     - ``u_bist``
     - March C- over all 28 macros
     - fail mask
   * - Reset synchronizers
     - ``u_core_reset``, ``u_reg_reset``
     - reset entry for each domain
     - two flops each

A hit passes these stages, one clock cycle each when nothing waits: input
register, three address stages, lane FIFO head, match (B1), resolve (B2),
write stage, write queue or macro write. The depth from the hit port to B2 is
7 cycles (input register, three address stages, FIFO head, B1, B2), so a hit
transferred in cycle T is resolved in cycle T + 7 when no lane is held. This
figure is to be confirmed against the RTL.

Lanes
=====

Each lane registers its hit port, computes the record address and queues the
hit in its FIFO. The address unit never stalls. Its three stages compute:

#. the record index, ray contribution + multiplier x geometry index +
   instance contribution (up to 25 bits),
#. the index times the low and high halves of the stride,
#. the byte address, the shifted products plus the table base, modulo 2^48.

Because the base is 64-byte aligned and the stride is a multiple of 32 bytes,
the sum is formed on address bits 47:5 only. The line is address bits 47:7
(41 bits) and the granule is bits 6:5. A granule of 3 raises a one-cycle
straddle pulse that the registers keep as a sticky status bit.

The FIFO head comes from flops and shows ahead, and the binner takes it with
``head_pop``. ``hit_ready`` is a flop. The intake sets it for the next cycle
only while the count of hits it has promised room for is below the FIFO depth
D. That count holds the FIFO entries, the hits in the input register and the
address stages, and a hit transferred in the current cycle. The intake never
overflows, whatever the binner does.

FIFO depth
----------

A lane sustains one hit a cycle only if a freed entry is refilled before the
binner needs it. The round trip from the pop of an entry to the arrival of the
hit that takes its place at the FIFO head is 7 cycles. The pop lowers the
count (1), ``hit_ready`` rises (1), and the new hit passes the input register
(1), three address stages (3) and the FIFO write (1). In steady flow the count
is 6 (one FIFO entry, four hits in flight, one transfer), and after a stall
that filled the lane the binner drains D entries before the first new hit can
arrive. Both cases need D of at least 7. Every entry above 7 lets the lane
ride through one more cycle of binner stall without a gap at its port. The
RTL takes the minimum, so each stall cycle of the binner costs a cycle at the
port, and the sustained run measures the effect. The depth is recorded in
section Figures set by the RTL and the flow.

Binner
======

The binner holds 32 bins. Each bin has a state (free, open or closed), a tag
(the line), the granule of its first hit, an up counter, a down counter, a
registered room (32 minus both counters) and an age. It works in two stages.

B1 takes the FIFO heads and compares each lane's line with the 32 bin tags,
with the lines that sit in B2, and with the lines of the other lanes. It
registers the one-hot matches. B2's outcome never reaches B1's compare in the
same cycle, because that path comes to about 23 gate levels (about 840 ps
at SS), far over the period.

B2 is the one-cycle loop. It adds each lane to its bin and gives it a
position:

* A hit whose granule equals the bin's first granule takes the next upward
  position (0, 1, 2 and so on). Any other granule takes the next downward
  position (31, 30 and so on). With a 64-byte stride the two records of a
  line each stay contiguous.
* Whether a lane fits is decided by its rank among all lanes of the same bin
  in lane order, against the room. Its position is decided by its rank
  within its direction.
* Lanes are taken in lane order. A lane that cannot be added holds the
  higher lanes and all later hits. A held lane waits in a B2 replay register,
  where that cycle's open and closes update its match. A lane whose line
  was just opened takes that bin, and a lane whose bin just closed opens a
  new one.

At most one bin opens a cycle. A lane with no matching open bin opens one
(tag, first granule, counters and age cleared). Lanes of the same line in the
same cycle join it, and lanes that need a bin for another line wait. A lane
whose bin is full waits and opens a new bin for the same line.

Every close is applied in B2 after that cycle's adds, so no hit is ever added
to a bin that the former has taken. A bin closes when:

* its counters meet (up + down = 32),
* its age, counted in cycles from the B2 cycle that opened it, is at least
  BIN_TIMEOUT (a value of 0 counts as 1), so lowering the timeout closes
  older bins at once,
* a flush arrives, which closes all open bins,
* a lane needs a new bin, none is free and all 32 are open. The oldest open
  bin then closes, once for that need. If any bin is closed (waiting for its
  line or its credit, or being sent), the lane waits for a release instead.

Bins that close in one cycle enter the former's list in bin-index order. A
bin becomes free in the cycle after the former releases it.

When the staging buffer raises ``wq_stop``, B2 adds no lane that cycle. Closes
by timeout and flush still happen.

Staging buffer
==============

Position p of bin b is stored at port q = (p + b) mod 8, row 4b + p div 8.
The eight ports are named by bank (q mod 4) and half (q div 4). Each port is
three register files side by side, one for each 64-bit slice of the 192-bit
attributes, read and written together at one row. Macro 3q + s holds slice s
of port q.

The rotation by the bin index spreads hits of different bins at the same
position over different ports. Bins that fill in step, the usual case when
each lane works on its own line, would otherwise write one port every cycle.
Within a row the eight positions of a bin fall on eight different ports, so
a beat of up to four consecutive positions reads four different ports, each
at its own row.

The write stage is the binner's registered add. Each write goes to its
port's write queue, or straight to the macro when that queue is empty. A
macro write always comes from flops. The 2-bit granule of each position is
kept in a 1024-entry flop array beside the queues, written from the write
stage.

Write-queue depth and stop level
--------------------------------

Up to L writes can reach one port in a cycle, from different bins or from
both ends of one bin, and each port drains one write a cycle. ``wq_stop`` is
raised in cycle t when, at any port, the entries queued in cycle t plus the
writes in the write stage in cycle t exceed 2. It is formed from those flops
in the same cycle, so it stays shallow enough for B2.

Take a port with 2 pending writes in cycle t, both in the write stage and the
queue empty, so nothing drains in t. The stop is low, so B2 adds L = 4 more
writes for this port. In cycle t + 1 the queue holds 2 and the write stage 4,
the stop is high, and one entry drains. In cycle t + 2 the queue holds
2 - 1 + 4 = 5. That is the worst case, stop level plus L minus one drain.
Writing the write stage straight to an idle macro only lowers it. The queue
depth is 6, one entry above the bound, and an assertion checks that no queue
overflows.

The stop must read the current cycle. A stop registered from cycle t - 1
lets a second group of four writes in, and the same case reaches 8 entries.
The design review lists this case as R1.

Read forwarding
---------------

The former reads the positions of one beat at a time. A read in cycle C returns its data in
cycle C + 1 from the macro output and the forwarding muxes, with no further
register. It reflects each add whose B2 cycle came before C, whether the
entry is still in a write queue, is written to the macro in cycle C, or is in
the write stage in cycle C. The youngest write of a position wins, which
matters when a released bin is reused before its old writes have drained. A
closing bin therefore never waits for its own writes. The granule array is
read in the same way, combinationally in cycle C, including the write stage.

Record buffer
=============

The record buffer keeps 64 line slots, each with a tag, a state (invalid,
filling or valid), a stale bit and a count of the bins that use it, and maps
each bin to a slot. Granule g of a line lives in SRAM g at the slot's
address, so one read gives the whole line.

When a bin opens, its line is looked up among slots that are neither stale
nor invalid. A hit maps the bin to that slot and raises its count. A miss
takes a free slot, a slot whose count is 0 and which is not filling, with
invalid slots first. The choice among free slots is free. The miss marks the
slot filling, sets its count to 1 and queues one L1 request. The record buffer
tells the former which bins have a valid line.

Responses come back in request order, two beats a line. The SRAMs are single
port, and a line read for the former wins over a fill write. The fill then
waits in a two-beat response buffer, so ``l1_rsp_ready`` comes from a flop.

A flush marks all valid and filling slots stale. Lookups skip stale slots,
and a stale slot becomes invalid once its count is 0 and its fill is done.
A bin opened after a flush therefore sees records fetched after it.

At most 32 bins are open or closed, and each maps one slot, so at most 32
slots have a non-zero count. A filling slot always has a count, because a bin
is released only after its line was read. With 64 slots at least 32 are
always free, and an assertion checks that a miss finds one. A slot that
stays valid keeps its line for later bins, which is what the other 32 slots
are for.

Wave former
===========

The former takes the oldest closed bin whose line is valid, so a bin whose
line is still filling never holds back a resident one. It starts only while
it holds a credit and no other bin is in progress. It reads the line into a
1024-bit register, reads the granule row and the bin's counters, and finds
the present positions (0 to up - 1 and 32 - down to 31).

A record is a granule with at least one present position. Its shader
identifier is that granule of the line, and its local arguments are granule
(g + 1) mod 4. Records with equal identifiers form one group, and each group
is one wave. The waves of a bin go out in the order of the lowest granule in
each group. Dword d of a wave is flagged uniform when every record of its
group has the same dword d.

A wave covers the beats that hold at least one of its positions. Beat k
carries positions Lk to Lk + L - 1, so lanes keep their bin positions. The
wave takes one credit with its first beat and then sends all its beats on
consecutive cycles. After the last beat of the bin's last wave the former
releases the bin, and its slot's count drops.

Close-to-beat latency
---------------------

Let C0 be the cycle in which B2 closes a bin whose line is valid, while a
credit is held and the former is idle.

=====  ==============================================================
Cycle  Work
=====  ==============================================================
C1     close visible, line read, granule row and first row read
C2     SRAM and register-file data at the macro outputs and forwarding
C3     grouping and uniform flags
C4     first beat registered and shown at the ports
=====  ==============================================================

The first beat leaves at C4 against a limit of 6 cycles, a margin of two
cycles for a stage that does not fit in one period. The read in C1 must see
the adds of C0, which are in the write stage then, and the read forwarding
above covers them.

Registers and bridge
====================

The register file lives in the core domain. The bridge, on ``reg_clk``,
turns the four-phase handshake at the port into a request level toward the
core. It captures the access into holding registers, raises the request and
waits for the core's acknowledge through a two-flop synchronizer. The core
synchronizes the request, performs the access once and raises its
acknowledge from a flop that its reset clears, so the core never acknowledges
while it is in reset. The holding registers have no reset, so a reset of the
register port never changes an address or data that the core may be using.

TABLE_BASE_LO is staged and takes effect with the write of TABLE_BASE_HI, so
a hit never sees half of a new base. CONTROL.ENABLE gates ``hit_ready``. A
write that sets ENABLE is refused until all three table registers have been
written since the last core reset, so a core reset alone cannot reopen the
hit port with a table at its reset values. The interface document gives the
full map.

Memory BIST
===========

The BIST controller runs March C- (up(w0), up(r0,w1), up(r1,w0),
down(r0,w1), down(r1,w0), up(r0)) over addresses 0 to 127. It broadcasts one
command a cycle (write or read, address, and the pattern bit, all zeros or
all ones). One register stage next to each macro group takes the command,
drives its macros' test pins, delays the expected value through the read
latency and keeps a sticky fail bit for each macro. The record group ignores
addresses 64 and up. The run takes 1,280 command cycles plus the drain of
the stages. ``bist_done`` then stays set until the core reset, and
``bist_fail`` is the OR of the 28-bit fail mask.

While ``bist_en`` is 1 the test owns all macros, the functional reads and
writes are ignored, and the wave and L1 ports stay quiet. March C- overwrites
lines that the slot tags still call valid, so ``bist_en`` changes only while
``rst_n`` is asserted.

Clocks, resets and modes
========================

==========  =========  =========  =========  =========
Clock       Port       func       bist       shift
==========  =========  =========  =========  =========
core        clk        0.709 ns   0.709 ns   5.0 ns
register    reg_clk    5.0 ns     5.0 ns     5.0 ns
==========  =========  =========  =========  =========

The two clocks are asynchronous. Each crossing goes through a two-flop
synchronizer on a handshake bit, and the held words beside it are bounded
with ``set_max_delay`` of 0.709 ns and ``set_false_path -hold``, never with
clock groups. The bound keeps each held word settled within one core period
of its handshake bit.

Each reset pin is asserted asynchronously and released synchronously after
two edges of its clock by a synchronizer. Inside, the flops use a
synchronous active-high reset, because the kit's scan flops have no
asynchronous reset. The synchronizer flops are the only asynchronous ones,
and in test mode the reset follows its pin directly. Only control state is
reset (valids, counters, pointers and states). Each clock gate is a wrapped
integrated clock gate whose test enable is ``scan_en``, and it is forced on
while its domain is in reset so that the reset reaches the flops behind it.

========  =========  ========  =========  ======================================
Mode      test_mode  scan_en   bist_en    Use
========  =========  ========  =========  ======================================
func      0          0         0          normal operation
bist      0          0         1          March C- over all 28 macros
shift     1          1         0          scan shift, both clocks at 200 MHz
========  =========  ========  =========  ======================================

There are 17 scan chains, 16 on ``clk`` and one on ``reg_clk``. The macros
are not in the chains, since the memory BIST covers them.

Timing targets
==============

Setup is signed off at SS, 0.63 V, 100 C and hold at SS and FF, each with 5%
on-chip variation on cells and nets. The clock uncertainty is 25 ps for setup
and 8 ps for hold. Both macros have one Liberty view only, so their own
delays carry 10% either way, and the macro timing and power figures in this
document are estimates. The port budgets are in the interface document. At
most 25% of the cells may be SLVT.

The timing exceptions are the crossings above and the two reset pins, which
take the same bound and no hold check because each enters through its own
synchronizer. There is no other false path.

Size and lane count
===================

At four lanes the unit estimates are 14k cells for the intake and address
units, 11k for the lane FIFOs, 14k for the binner, 18k for the staging
logic, 8k for the record buffer, 10k for the wave former and 6k for the
registers, bridge and BIST, about 81k in all before hold buffers. Each macro
input needs about 50 ps of hold at each corner. The macros have 2,976 data,
address and enable inputs (24 x 80 + 4 x 264, the write masks are tied), so
about 15k hold buffers are expected at sign-off and the design runs near
110k cells there.

The lane count is the sizing parameter. The first synthesis counts cells at
four lanes, and LANES is then set within 2 to 4 to come nearest 75,000
cells. The throughput goal scales with the lanes, at least 0.75 sustained
hits per cycle per lane (3 hits a cycle at four lanes). If four lanes
synthesize to more than about 82k cells, three lanes lie nearer 75,000. The
rule stays even then, because the requirements make the lane count the
sizing parameter. The decision is recorded in section Figures set by the RTL
and the flow.

The storage named in this specification comes to more flops than the first
estimate of 25,000.

=============================================  ==========
Storage (four lanes, FIFO depth 7)             Flops
=============================================  ==========
input registers and address stages             3,720
lane FIFOs                                     6,580
B1, B2 and the write stage                     2,970
bin state                                      2,530
write queues                                   9,700
granule array                                  2,050
record tags, bin map, response buffer          4,420
line register, output registers, close list    3,250
registers, bridge, BIST                        about 500
total                                          about 35,700
=============================================  ==========

At 0.3645 µm² for each scan flop these take about 13,000 µm² before any logic, so
expect the first synthesis to raise the cell area above the 15,000 µm² that
the outline below starts from.

Floorplan
=========

Outline and utilization
-----------------------

The outline is a 5:3 box with its top-right quarter notched out for the
traversal unit's ray-state storage. Utilization is (cell area + macro area)
divided by the L-shaped core area, 60% at the start.

===========================  =============================================
Item                         Area
===========================  =============================================
24 fakeregfile_128x64        24 x 8.36 x 33.6 µm = 6,741.5 µm²
4 fakeram7_64x256            4 x 33.25 x 46.8 µm = 6,224.4 µm²
standard cells (estimate)    15,000 µm²
total                        27,966 µm²
L at 60%                     46,610 µm²
box (the L is 3/4 of it)     62,147 µm², 321.8 x 193.1 µm at 5:3
===========================  =============================================

Rounded up to the placement grid (0.054 µm sites, 0.27 µm rows) the box is
324.0 x 194.4 µm, exactly 5:3 with 6,000 sites and 720 rows, and the notch
is 162.0 x 97.2 µm at its top right. The L is then 47,239 µm² and the
starting utilization 59.2%. The bottom arm is 97.2 µm thick and the left arm
162.0 µm wide. The first synthesis fixes the final outline (section Figures
set by the RTL and the flow). It is recomputed by the same rule and keeps
5:3.

The core fills the die. Nothing of the packer (cells, wires, straps or pins)
enters the notch, and the LEF abstract leaves the notch free. Coordinates
below are in µm from the lower-left corner.

Macro rules
-----------

Both macros have their pins on the left edge and block M1 to M4. A macro in
R0 faces west and one in MY faces east. A macro sits flush with a core
edge or at least 14 µm from it, and two macros either abut or leave at least
14 µm, because a row shorter than that beside a macro gets no tap cells. Each
pin edge keeps room for a few hold buffers.

Staging macros are placed in facing pairs, an MY macro and an R0 macro with a
14.0 µm channel between their pin edges, 30.72 µm a pair. Bank k (ports k and
k + 4) forms three pairs, pair s holding slice s of port k (MY) and of port
k + 4 (R0). The channel holds that slice of both ports' write queues and read
forwarding. The queue control of both ports sits in the channel of slice 1.

Bottom arm
----------

The bottom arm is too thin for two macro rows with 14 µm margins on both
sides (about 104 µm against 97.2), so both rows are flush with an edge. The
table gives the arm from top to bottom.

.. list-table::
   :header-rows: 1
   :widths: 16 16 18 50

   * - Part
     - y
     - x
     - Content
   * - upper row
     - 63.6 to 97.2
     - 231.84 to 324
     - bank 3, flush with the notch edge and the right edge
   * - hit landing
     - 63.6 to 97.2
     - 162 to 231.84
     - input registers of lanes 2 and 3, under their pins
   * - channel
     - 33.6 to 63.6
     - 0 to 324
     - wave former and write crossbar bus (30.0 µm, 111 rows)
   * - lower row
     - 0 to 33.6
     - 0 to 276.48
     - banks 0 to 2 (nine pairs), flush with the bottom and left edges
   * - corner pocket
     - 0 to 33.6
     - 276.48 to 324
     - wave output registers

The lower row runs from the left edge, so its first five pairs lie below the
left arm. The channel continues under the record block to the left edge.

Left arm
--------

.. list-table::
   :header-rows: 1
   :widths: 16 16 18 50

   * - Part
     - y
     - x
     - Content
   * - top band
     - 157.2 to 194.4
     - 0 to 162
     - registers, bridge, BIST controller, reset synchronizers, by their pins
   * - record block
     - 63.6 to 157.2
     - 0 to 91.5
     - four SRAMs 2 x 2, flush with the left edge
   * - inner corner
     - 63.6 to 157.2
     - 91.5 to 162
     - binner and all four lanes' address units and FIFOs

The record block has an MY column (x 0 to 33.25) and an R0 column (x 58.25
to 91.5) facing a 25 µm pin channel, which holds the response buffer, the
fill and read muxes and the request queue. Its rows are 46.8 µm each. The
assignment of granules to the four places is free. The BIST stage of each
macro group sits in that group's channel.

The binner is at the inner corner, close to the hit pins of all four lanes
and to both macro fields. Lanes 2 and 3 enter on the horizontal notch edge
but their address units and FIFOs sit in the left arm with the others.

Pins
----

==========================  ==============================================  =====
Interface                   Edge                                            Layer
==========================  ==============================================  =====
hit lanes 0 and 1           notch vertical edge, from the corner upward     M4
clk, rst_n                  notch vertical edge, nearest the corner         M4
hit lanes 2 and 3           notch horizontal edge, within 45 µm of corner   M5
L1 link                     left edge, level with the record block          M6
wave output and credit      bottom edge                                     M5
register port, scan, BIST   top edge of the left arm                        M5
==========================  ==============================================  =====

The L1 pins use M6 because the record block is flush with the left edge and
blocks M4 there. At two routing tracks a pin, lanes 2 and 3 need 43.4 µm of
the horizontal notch edge, which sets the 45 µm. The integration notes give
the order and span of each edge.

Power grid and bumps
====================

Signal routing uses M1 to M7, and M8 and M9 carry power only. Rails on M1 and
M2 follow the rows. Straps on M5, M6 and M7 step down to them, at twice the
density over the binner, the write crossbar and the staging field, where the
virus current concentrates. M8 and M9 are wide meshes with via arrays down to
M7. The macros connect through their M4 supply pins to the M5 straps.

VDD and VSS bumps alternate in a checkerboard on a 50 µm grid aligned to the
die's lower-left corner. The first bump, at (25, 25), is VDD, so VDD sits
where (x - 25) / 50 + (y - 25) / 50 is even. A bump feeds the block only if
its centre lies over the L. Each bump is a 16 µm pad that feeds the M9 straps
under the part of the pad over the die, and M9 carries a VDD and a VSS strap
under each bump column so that a pad lies over a strap of its rail.

For the starting outline, centres at x = 25 to 275 and y = 25 and 75 lie in
the bottom arm (12 bumps), and centres at x = 25 to 125 and y = 125 and 175
lie in the left arm (6 bumps). The column at x = 325 falls 1 µm outside the
die and the bumps at x = 175 to 275 above y = 97.2 belong to the notch. The
block has 18 bumps, 9 a rail, one for each 5,249 µm² of each rail. All pads
lie wholly over the die, and none is cut. The integration notes list them.

IR budget
---------

The limit is 3% static drop on each rail at 1.2 times the virus power. Static
drop is linear in current, so the limit at the virus power is
3% / 1.2 = 2.5%.

The virus load has all lanes valid in each cycle, maximum data toggling, a
new L1 line every other cycle and all macros accessed in each cycle. The macros'
abstract Liberty carries placeholder power, so the analysis charges each
register file 1.4 mW and each SRAM 3.0 mW, 45.6 mW in all, with the macros'
own power groups removed from run-time copies of their views. The virus
cannot access each SRAM in each cycle (fills write each pair every other cycle
and a line is read once per bin). The virus run reports the access rate of
each macro group, and the analysis still charges the full figures. The virus
must also draw at least 1.2 times the standard-cell power of the sustained
run, both taken from simulation activity.

A reference grid of this kit gives 1.3% at 1.6 W/mm² with each rail's bumps
50 µm apart, one per 2,500 µm². Here the estimate is about 2 W/mm² (about
95 mW over the L) with one bump per 5,249 µm² of each rail. Scaled by the
current per bump, the reference drop becomes 1.3% x 2.1 x 1.25 = 3.4%,
against 2.5%. M8 and M9 therefore start at about three times the reference
grid's conductance, which brings their share to about 1.1% and leaves about
1.4% for M1 to M7 and the vias. The first IR analysis runs on the first
placed design, before the floorplan is frozen, and sets the strap widths and
pitches.

Clock tree
==========

The core clock enters on the notch's vertical edge near the inner corner
(162, 97.2), 32 µm from the L's centroid at (135.0, 81.0). The farthest
registers, at the lower-left, lower-right and upper-left corners, lie about
260 µm away by Manhattan distance. A buffered trunk feeds four regions
(binner and lanes, staging, record buffer, wave former), and the tree
builder finishes each region with a skew bound. The macro clock pins hang on
the same leaves as the registers. The register clock has a small tree of its
own in the top band.

=================================  ==============================================
Target                             Value
=================================  ==============================================
skew in the core domain            at most 60 ps at each corner
insertion delay                    about 300 ps at SS
port registers                     within 5% of the period (35 ps) or 30 ps of
                                   the mean arrival, at each corner
clock pin slew                     at most 60 ps at typical
=================================  ==============================================

The port-register window is tighter than the skew target at the far edges, so
the registers on the hit, L1 and wave ports are placed on leaves balanced to
the mean arrival. Build the tree to 30 ps for them, which meets the window
in any case.

Figures set by the RTL and the flow
===================================

The figures below are not known yet. Each is entered here, once, when the
step named beside it has run, and the sections above refer to this table.

============================================  ===================================  ==================
Figure                                        Fixed by                             Value
============================================  ===================================  ==================
lane FIFO depth, hits counted against D       the RTL                              7
depth from the hit port to B2                 the RTL                              7, to be confirmed
cells at four lanes, and LANES                the first synthesis                  open
cell area and final outline                   the first synthesis                  open
utilization over the L                        the first placement                  open
strap widths and pitches                      the first IR analysis                open
virus power and IR drop                       the virus run and the IR analysis    open
scan chain lengths                            scan stitching                       open
BIST cycles (1,280 plus the drain)            the BIST run                         open
============================================  ===================================  ==================

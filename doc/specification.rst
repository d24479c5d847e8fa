=====================================
Hit-group wave packer: specification
=====================================

The hit-group wave packer sits between the traversal unit and the launcher
of a ray-tracing core. It takes up to two hits a cycle, works out the address
of each hit's shader record, and sorts the hits into 32 bins by the 128-byte
record line that holds their record. When a bin closes, the packer reads the
line once, groups the bin's hits by shader identifier and sends each group to
the launcher as a 32-lane wave, two lanes a cycle, with each lane's local
arguments and a flag for each argument dword that is the same across the
wave.

The block is one flat level, ``hwp``, in ASAP7. The core clock runs at
1.41 GHz (709 ps). The design holds 24 register-file macros
(fakeregfile_128x64) for staged hits and four SRAM macros (fakeram7_64x256)
for record lines. The number of hit lanes ``L`` is the parameter ``LANES``,
accepted from 2 to 4 and set to 2. At two lanes the packer takes 2 hits a
cycle and sends one full wave every 16 cycles, as 16 beats of 2 positions.
Section Size and lane count gives the reason for the setting.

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
     - head register and 6 entries of 235 bits
   * - Record address
     - ``g_lane[i].u_address``
     - index, address, line and granule
     - three pipeline stages, table copies
   * - Binner
     - ``u_binner``
     - input buffer, match, merge, position, open, close
     - 32 bins with tag, counters, room and age
   * - Staging buffer
     - ``u_staging``
     - write crossbar, write queues, forwarding
     - 24 register files, granule array
   * - Record buffer
     - ``u_record``
     - line slots, L1 requests and fills
     - 4 SRAMs, 64 slot tags, fill queue
   * - Wave former
     - ``u_former``
     - close order, grouping, uniform flags, beats, credits
     - line register, output and port registers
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
     - ``u_core_reset``, ``u_reg_reset``, ``u_hit_reset``, ``u_l1_reset``,
       ``u_wave_reset``
     - reset entry for each domain, and output gates of the hit, L1 and
       wave ports
     - two flops each

A hit passes these stages, one clock cycle each when nothing waits: input
register, three address stages, FIFO head, the binner's input buffer, B1, B2,
write stage, then a staging queue or the macro write. A hit transferred at
the port in cycle T is in B2 in cycle T + 8 when its lane FIFO is empty and
nothing stalls. That is the depth from the hit port to B2, and B2 is the
cycle in which a bin closes when the hit fills it.

The units exchange these nets besides the hit path.

====================  ===========================  ========================================
Net                   From, to                     Content
====================  ===========================  ========================================
``head_pop``          binner, intake               takes the FIFO head of each lane
``wq_stop``           staging, binner              no add in B2 this cycle
``open_*``            binner, record               bin and line of the bin opened
``close_valid``       binner, former               one bit per bin closed in B2
``release_*``         former, binner and record    bin sent and free again
``bin_first_port``    binner, former               first staging port of each bin
``bin_line_valid``    record, former               one bit per bin whose line is resident
``bin_line_early``    record, former               also flags the bin in its lookup
``bin_slot``          record, former               slot of each bin, 6 bits per bin
``early_*``           record, former               lookup that found no resident line
``line_rd_slot``      former, record               slot of the line read
``gran_rd_select``    former, staging              one-hot bin of the granule read
``row_rd_*``          former, staging              bin, first port and beat of a row read
====================  ===========================  ========================================

Lanes
=====

Each lane registers its hit port, computes the record address and queues the
hit in its FIFO. The address unit never stalls. Its three stages compute:

#. the record index, ray contribution + multiplier x geometry index +
   instance contribution (up to 25 bits),
#. the index times the low and high four bits of the stride (bits 8:5 and
   12:9),
#. the byte address, the shifted products plus the table base, modulo 2^48.

Because the base is 64-byte aligned and the stride is a multiple of 32 bytes,
the sum is formed on address bits 47:5 only. The line is address bits 47:7
(41 bits) and the granule is bits 6:5. A granule of 3 raises a one-cycle
straddle pulse that the registers keep as a sticky status bit. Each lane
keeps its own copy of the stride and base, taken from the register file every
cycle, so a table write reaches the lanes one cycle after it.

The FIFO is a head register, which shows ahead, and six body entries behind
their own clock gates. ``hit_ready`` is a flop. The intake sets it for the
next cycle only while the count of hits it has promised room for, plus a hit
transferred in the current cycle, is below the depth D of 7. The count holds
every hit from its transfer to its pop at the FIFO head, so it covers the
input register, the address stages, the head and the body. The intake never
overflows, whatever the binner does.

FIFO depth
----------

A lane sustains one hit a cycle only while the count plus the transfer stays
below D. In steady flow the count is 5 (the input register, three address
stages and the head) and the transfer adds 1, so D must be at least 7.

After a stall that filled the lane, the first pop lowers the count in the
next cycle, ``hit_ready`` rises one cycle later, and the new hit passes the
input register, three address stages and the FIFO write. It reaches the head
7 cycles after the pop, while the binner pops the 7 hits that were waiting.
The lane therefore runs without a gap at D = 7, and the RTL takes that
minimum. Each cycle in which the binner does not pop a lane's head therefore
costs that lane a cycle at its port, and the sustained run measures the
effect.

Binner
======

The binner holds 32 bins. Each bin has a state (free, open or closed), a tag
(the line), the granule of its first hit, an up counter, a down counter, a
registered room (32 minus both counters) and an age.

Each lane has a two-entry input buffer in front of B1, a front and a back
entry. The FIFO head is popped whenever the back entry is empty, so
``head_pop`` comes from flops, and the lane still moves one hit a cycle. The
front entry is compared with the 32 bin tags, with the lines in B1 and B2 and
with the front entries of the other lanes. The compare takes flops only (the
front line is held in four copies, one for each group of eight bins), and
its one-hot matches are registered in B1. That cycle's closes and the bin
opened for the same line are merged into the registered match after the
compare, never in series with it.

B1 takes the counters and room of its matched bin and ranks the lane against
the B2 lanes and the lower B1 lanes on the same line. It registers the lane's
direction, offset, slack, fit and whether it fills the bin. B2's outcome never
reaches the tag compare, because that path came to about 23 gate levels (about
840 ps at SS), far over the period. The design review lists this case as R8.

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
  higher lanes and all later hits. A held lane waits in B2, where that
  cycle's open and closes update its match. A lane whose line was just
  opened takes that bin, and a lane whose bin just closed opens a new one.

At most one bin opens a cycle, the lowest free one. A lane with no matching
open bin opens it (tag, first granule, counters and age cleared). Lanes of
the same line in the same cycle join it, unless a lower lane that waits holds
them. Lanes that need a bin for another line wait. A lane whose bin is full
waits and opens a new bin for the same line.

Every close is applied in B2 after that cycle's adds, so no hit is ever added
to a bin that the former has taken. A bin closes when:

* its counters meet (up + down = 32),
* its age, counted in cycles from the B2 cycle that opened it, reaches
  BIN_TIMEOUT (a value of 0 counts as 1), so lowering the timeout closes
  older bins at once,
* a flush arrives, which closes the bins open before its cycle; a bin that
  opens in its cycle stays open,
* a lane needs a new bin, none is free and all 32 bins are open. The oldest
  open bin then closes. This close is skipped in a cycle with a flush or a
  timeout close, and it happens once for that need, because the closed bin
  must be sent and released before the lane can open it. If any bin is
  already closed (waiting for its line or its credit, or being sent), the
  lane waits for a release instead.

The timeout compare takes a registered copy of BIN_TIMEOUT less one, so a new
timeout takes effect one cycle after its write. Bins that close in one cycle
enter the former's list in bin-index order. A bin becomes free in the cycle
after the former releases it.

B2 also gives every write its staging port, and a bin that opens takes its
first port then (see Staging buffer, First port).

When the staging buffer raises ``wq_stop``, B2 adds no lane that cycle.
Closes by timeout and flush still happen.

Staging buffer
==============

Position p of bin b is stored at port q = (p + f) mod 8, row 4b + p div 8,
where f is the bin's first port, the port of its position 0, which the binner
chooses when the bin opens. The eight ports are named by bank (q mod 4) and
half (q div 4). Each port is three register files side by side, one for each
64-bit slice of the 192-bit attributes, read and written together at one row.
Macro 3q + s holds slice s of port q.

Within a row the eight positions of a bin fall on eight different ports, so
a beat of consecutive positions reads a different port for each lane, each at
its own row. The binner keeps the first port of every bin in a register and
passes it to the former (``bin_first_port``), which sends it with the bin of
each row read.

The write stage is the binner's registered add. Each port has a head
register, which writes the macros in the cycle after it is loaded, and one
waiting register for each lane. A write in the write stage goes to the head
when nothing waits at its port, and otherwise to the waiting register of its
lane. The oldest waiting entry moves to the head each cycle. A macro write
therefore always comes from flops. The 2-bit granule of each position is kept
in a flop array of 32 bins by 32 positions beside the former, written straight
from the write stage. Being flops, it needs no queue, and the former reads a
bin's granules without a trip to the staging rows.

First port
----------

Bins that fill in step, each lane on a line of its own, are the usual case,
and their writes must not meet on one port. Every lane then adds one hit to
its own bin in each B2 group, so the port of each lane moves on by one port a
group. Two lanes whose ports differ in one group therefore differ in every
later group, until one of them opens a new bin. A stop holds every lane, so
it keeps the differences as well. This holds whatever cycles the lanes
started in, because it depends only on the ports in the group of the open.

The first port of a new bin is therefore chosen free of:

* the port of every other lane in the same group, which is the port that a
  B2 lane of an open bin will write, or for a lane that has already left the
  group the port of its write held in the write stage register,
* the port of every write in the write stage.

A lane that needs a bin leaves at most L - 1 other lanes with one port each,
and the write stage holds at most L writes, so at most 2L - 1 ports are busy
and one of the eight is always free up to four lanes. Lane i searches upward
from port 2i, so lanes that open bins in the same group start apart. An
assertion checks that an open never takes a busy port. The binner computes
the port of every write in B2 and registers it in the write stage, so the
staging buffer selects ports and forms ``wq_stop`` straight from flops.

With the two records of a line in turn, a lane alternates between the upward
run of its first record and the downward run of the other, and each run moves
one port every other group, the two in opposite directions. When the new
lane and another lane are in the same phase (upward in the same groups),
their upward runs stay apart by the first rule. Their downward runs stay apart
by the second, because the first downward write of the new bin lands one port
below its first port and the next downward write of the other lane lands one
port below its write in the write stage. Lanes in opposite phases pass each
other, and each such pair meets on one port in two groups of every sixteen.
Two writes on one port raise no stop while nothing waits there (see Queue size
and stop level), so a meeting costs a cycle only when a third write reaches
the port before the first two have drained.

The staggered run of the testbench puts each lane on a line of its own,
started 0 to 17 cycles after the lane below, with one and with two records a
line (TABLE_STRIDE 64, BIN_TIMEOUT 65535, a launcher of 64 slots, L1 latency 3
to 30 cycles). It measures the accepted hits per cycle per lane over 1,000
cycles with every lane offering, and requires at least 0.75 at every spacing.
``make lanes`` runs it at each lane count.

=====  =============================  =============================
Lanes  Lowest, one record a line      Lowest, two records a line
=====  =============================  =============================
2      0.970                          0.970
3      0.942                          0.942
4      0.916                          0.916
=====  =============================  =============================

The lowest figures come from lanes that start together. Their bins fill in
the same group, and because one bin opens a cycle, that group takes L cycles.

Queue size and stop level
-------------------------

Up to L writes can reach one port in a cycle, from different bins or from
both ends of one bin, and each port drains one entry a cycle into its head.
``wq_stop`` is raised in cycle t when, at any port, the entries waiting in
cycle t plus the writes in the write stage in cycle t exceed two. It is formed
from those flops in the same cycle, so it stays shallow enough for B2.

Take a port in cycle t with the stop low, so at most two entries wait there
or sit in the write stage. One of them is loaded into the head at the end of
cycle t, and at most one waits in cycle t + 1. B2 adds up to L writes for this port in
cycle t, which reach it in cycle t + 1. The waiting entry moves to the head
then, and all L arrivals wait, so at most L entries wait in cycle t + 2. The
stop is high in cycle t + 1, and nothing arrives in cycle t + 2. Writes
therefore reach a port only while at most one entry waits there, and that
entry leaves in the same cycle, so each lane's waiting register is free for
its own arrival. The port holds at most the head and one waiting entry for
each lane, L + 1 entries, which is 3 at two lanes. Assertions check that no
arrival meets a waiting entry of its lane that stays.

The stop must read the current cycle. A stop registered from cycle t - 1
lets a second group of L writes in before it rises, and the waiting
registers would overflow. The design review lists this case as R1.

Read forwarding
---------------

The former reads the positions of one beat at a time. A row read in cycle C
returns its data in cycle C + 1 from the macro output and a forwarding mux,
with no further register. It reflects each add whose B2 cycle came before C,
whether the entry is in the write stage in cycle C, waits at its port, is the
head being written to the macro in cycle C, or has been written already. The
head written in the read cycle is kept in a register for the cycle after, so
the read never depends on the macro's read-during-write behaviour. The
youngest write to a row of the port wins (write stage, then waiting, then
head), which matters when a released bin is reused before its old writes have
drained. A closing bin therefore never waits for its own writes.

The granule read takes the 32 positions of one bin in the cycle of the read,
selected by the one-hot ``gran_rd_select``. The array already holds every
write that has left the write stage, so only the writes in the write stage in
the cycle of the read are forwarded.

Read words reach the former along two chains of ports, one for each staging
row. Each port ORs its read word into the lanes that its registered lane
select names and passes the result to the next port towards the left arm, so
each row sends one word per lane to the former rather than one word per port.
The bottom-edge row chains ports 2 to 6 and the notch-edge row ports 0, 7
and 1, each from the right end of the arm, which is the order in which the
floorplan places them.

Record buffer
=============

The record buffer keeps 64 line slots, each with a tag, a state (invalid,
filling or valid), a stale bit and a count of the bins that use it, and maps
each bin to a slot. Granule g of a line lives in SRAM g at the slot's
address, so one read gives the whole line.

When a bin opens, the record buffer compares its line with the tags of the
slots that are filling or valid and not stale, and registers the matches.
In the next cycle a hit maps the bin to that slot and raises its count. A
miss takes a free slot in this order:

#. a slot with count 0 that is not filling and is invalid or stale, the
   lowest index first,
#. otherwise a valid slot with count 0, the lowest index first.

The miss marks the slot filling, sets its count to 1 and queues one L1
request. Two opens of the same line in consecutive cycles share the slot
through a forward from the first lookup.

The request register is loaded only while it is empty, so the L1 ready input
reaches the valid flop alone. Requests leave at most one every other cycle,
which matches the two response beats of a line. The queue holds 32 fills,
and a filling slot always has a count, so at most 32 requests are queued or
outstanding.

Responses come back in request order, two beats a line. The low beat is
written to SRAMs 0 and 1 and the high beat to SRAMs 2 and 3, each half from
its own buffer register. The SRAMs are single port, and a line read for the
former wins over a fill write, which then waits in its buffer.
``l1_rsp_ready`` is a flop and is high only when both halves will be free,
because the half of the next beat is not known in time for the flop. The
bins on a slot are marked as having a valid line two cycles after the high
beat is written, and a bin that finds its line valid at its lookup is marked
at the end of that lookup.

The former also gets an early copy of these flags, ``bin_line_early``, which
marks a bin in the second cycle of its lookup, and ``bin_slot`` gives that
bin the slot that a hit of the lookup maps. In the cycle after a lookup,
``early_missed`` and ``early_bin`` report it if it found no line that was
resident in the cycle before it. A line whose high beat was written in that
cycle counts as not resident, because the flags of older bins on its slot
rise only a cycle later.

A flush marks all valid and filling slots stale. Lookups skip stale slots,
and a stale slot becomes invalid once its count is 0 and its fill is done.
A bin opened after a flush therefore sees records fetched after it. The
lookup of a bin opened in the cycle before a flush, which that flush closes,
is taken as the older event, so it sees the slots as they were and a slot it
takes starts stale.

At most 32 bins are open or closed, and each maps one slot, so at most 32
slots have a non-zero count. A filling slot always has a count, because a bin
is released only after its line was read. With 64 slots at least 32 are
always free, and an assertion checks that a miss finds one. A slot that
stays valid keeps its line for later bins, which is what the other 32 slots
are for.

Wave former
===========

The former takes the oldest closed bin whose line is valid, so a bin whose
line is still filling never holds back a resident one. Bins that close in
the same cycle are ordered by bin index. The choice is made one cycle ahead
from the close list. A bin that closes with its line valid is taken at once
while nothing is chosen and no waiting bin has a valid line. A waiting bin
whose line has just become valid is not yet in the choice, and the new bin
waits for it then, because the waiting bin is older.

A bin that closes in the cycle after its open (BIN_TIMEOUT of 0 or 1, or a
flush in that cycle) is still in its lookup when its close reaches the
former. The record buffer flags such a bin as valid one cycle early and
passes on the slot that the lookup finds, so the former can take it at once.
If the lookup finds no line that was resident before it, the read stage
drops the bin, which goes back to the close list and waits for its line. No
bin is picked in the cycle of the drop.

The former picks a bin when its read stage is empty and its group stage is
free or launching, so the next bin is read while the current one is sent. It
reads the line at the bin's slot, the granules of the bin and its counters,
and finds the present positions (0 to up - 1 and 32 - down to 31). A bin
launches from the group stage when the send stage is free and a credit is
counted.

A record is a granule with at least one present position. Its shader
identifier is that granule of the line, and its local arguments are granule
(g + 1) mod 4. Records with equal identifiers form one group, and each group
is one wave. Dword d of a wave is flagged uniform when every record of its
group has the same dword d.

The first wave of a bin is the group that holds the bin's lowest present
position, so the beat read at the launch always belongs to it. The other
groups follow in the order of their first position. A wave covers the beats
that hold at least one of its positions. Beat k carries positions Lk to
Lk + L - 1, so lanes keep their bin positions. The wave takes one credit with
its first beat and then sends all its beats on consecutive cycles. After the
last beat of the bin's last wave the former releases the bin, and its slot's
count drops one cycle later.

``wave_credit`` is registered at the port, so a pulse counts one cycle after
it arrives. The count is 8 bits.

Close-to-beat latency
---------------------

Let C0 be the cycle in which B2 closes a bin whose line is resident, while
the former is idle and a credit is counted by C3 (a pulse no later than C1).
The close may come from the 32nd hit, the timeout or a flush.

=====  ==================================================================
Cycle  Work
=====  ==================================================================
C0     B2 adds the last hit or closes the bin by timeout or flush
C1     close visible to the former, bin picked, line read at its slot
       (for a bin still in its lookup, the slot that the lookup finds)
C2     read stage. Line at the SRAM outputs, granule read with
       forwarding, counters read, present positions, first beat and
       dword compares registered, a bin whose lookup missed dropped
C3     group stage. Records grouped, uniform flags, first wave chosen,
       credit taken, row read of the first beat
C4     beat stage. Row data at the macro outputs and forwarding, lane
       valids
C5     output stage. Identifier, arguments and attributes registered
C6     first beat at the ports from the port registers
=====  ==================================================================

The first beat leaves in C6, which is the limit of 6 cycles, with no cycle of
margin. A hit that fills a bin and was transferred in cycle T is therefore
on the wave port in cycle T + 14 when nothing stalls. The granule read in C2
and the row read in C3 must see the adds of C0. These sit in the write stage
in C1. After that the granules are in the array, and the attributes at their
port's head or waiting register, and the read forwarding above covers them.

Registers and bridge
====================

The register file lives in the core domain. The bridge, on ``reg_clk``,
turns the four-phase handshake at the port into a request level toward the
core. It captures the access into holding registers, raises the request one
``reg_clk`` cycle later and waits for the core's acknowledge through a
two-flop synchronizer. The core copies the held words into its own registers
every cycle, synchronizes the request, performs the access once and raises
its acknowledge. The held words are stable from before the request rises, so
the copies are settled when the access starts. The holding registers have no
reset, so a reset of the register port never changes an address or data that
the core may be using.

The register file takes the core reset through a flop of its own. The reset
is asserted between clock edges, and flops that each read it directly could
take it at different edges, so that an access might be recorded as
performed while its read data was never loaded. Through the copy, the
handshake and every register enter and leave reset together, one ``clk``
edge after the rest of the core. An access performed before the copy
follows uses the values from before the reset. The acknowledge flop takes
the core reset directly as well, so the core never acknowledges while it is
in reset.

TABLE_BASE_LO is staged and takes effect with the write of TABLE_BASE_HI, so
a hit never sees half of a new base. CONTROL.ENABLE gates ``hit_ready``. A write that sets ENABLE is
refused until all three table registers have been written since the last
core reset, and STATUS.ENABLE_REFUSED is then set, so a core reset alone
cannot reopen the hit port with a table at its reset values. The interface
document gives the full map.

Memory BIST
===========

The BIST controller runs March C- (up(w0), up(r0,w1), up(r1,w0),
down(r0,w1), down(r1,w0), up(r0)) over addresses 0 to 127, which makes 1,280
commands. It broadcasts one command a cycle (write or read, address, and the
pattern bit, all zeros or all ones). One register stage next to each macro
group takes the command, drives its macros' test pins, delays the expected
value through the read latency and keeps a sticky fail bit for each macro. A
stage reports a mismatch four cycles after it takes the command. The record
group ignores addresses 64 and up.

The controller starts in the first cycle after the core reset when
``bist_en`` is 1, and drains for 8 cycles after the last command. ``bist_done``
rises at the 1,290th rising ``clk`` edge after ``rst_n`` rises and stays set
until the next core reset, and ``bist_fail`` is the OR of the 28-bit fail mask.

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

The flops behind ``hit_ready``, ``l1_req_valid``, ``l1_rsp_ready`` and
``wave_valid`` take the reset only at the next ``clk`` edge, so each of
these outputs passes a gate that a reset synchronizer of its own port group
closes (hit lanes, L1 link, wave output). The fall of ``rst_n`` sets these
synchronizers at once, so the four outputs are 0 from the fall. They release
with the core's synchronizer, and a release one edge earlier or later only
opens a gate in front of a flop that is still 0 or keeps an output at 0 one
cycle longer. A copy for each group keeps the timed path from the
synchronizer to the port short at that group's edge. In test mode the gates
stay open, because the tester drives ``rst_n`` with half the shift period as
its input delay, and the outputs follow the reset at the next edge.

Each synchronizer takes its test-mode bypass (``test_mode`` and the inverted
pin) from a gate in a hierarchy of its own (``hwp_reset_bypass``), which
synthesis keeps. With ``test_mode`` at 0 the raw pin then reaches only the
synchronizers' set pins, which a select mapped into one complex gate with
the synchronized reset does not ensure.

In shift mode the tester drives ``rst_n`` like a test input, so its release
is checked for removal at the synchronizer's asynchronous set. The
synchronizer is clocked later than the mean arrival that starts the port's
budget, and the layout has a delay cell (HB4xp67) in front of the two set
pins, which the route stage inserts.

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

The lane count is the sizing parameter, and the plan is about 75,000 cells.
The first synthesis (slow corner, LVT and RVT cells, registers kept by name)
counted the design at each lane count.

=====  =========  =========
Lanes  Cells      Registers
=====  =========  =========
4      141,818    40,155
3      122,257    34,411
2      103,518    28,848
=====  =========  =========

Two lanes come nearest 75,000 cells, and ``LANES`` is set to 2. Four lanes
would also leave no room for the hold buffers. The macros have 2,976 data,
address and enable inputs (24 x 80 + 4 x 264, besides the register-file
write masks, which follow the write enable), each needing about 50 ps of
hold at each corner, and about 15,000 hold buffers were estimated for them. With these, four lanes would exceed what
the sign-off machine holds in one level in ASAP7 (about 110,000 to 113,000
cells). The requirements state the two-lane throughput (2 hits a cycle in, a
wave every 16 cycles, about a third fewer cells), and the goal of at least
0.75 sustained hits per cycle per lane becomes 1.5 hits a cycle. The design
review records the decision as R10.

The RTL also runs at three and four lanes in the simulator. The staggered
run meets the goal there (``make lanes``), but the sustained run, whose 16
active lines are shared by all lanes, gives 2.30 to 2.55 hits a cycle at
three lanes (0.77 to 0.85 a lane) and 2.51 to 2.82 at four (0.63 to 0.71 a
lane) over simulator seeds 1 to 16 (run record First synthesis and the lane
count, section Sustained run at three and four lanes), so four lanes fall
short of the goal and of the requirements' 3 hits a cycle. The block is
built, laid out and signed off at two lanes only.

At RTL freeze the synthesized netlist has 114,614 cells, of which 31,032 are
registers. Every register reads its output through an inverter, because the
kit's scan flops have only an inverted output and synthesis keeps each
register's polarity, so about a quarter of the cells are these inverters.
The RTL with the later repairs (see RTL freeze) synthesizes to 115,887
cells, and placement, the clock tree, hold repair and the routed-layout ECO
bring the final layout of record, rc10, to 149,048 cells (the flow's final
report).

Floorplan
=========

Outline and utilization
-----------------------

The outline is a 5:3 box with its top-right quarter notched out for the
traversal unit's ray-state storage. The L is sized so that the cell area,
with each flop counted at the area of its scan twin, plus the macro area
fills 60% of the L's core area (the L inside a 2.16 µm core margin). The box
is then rounded up so that the notch corner lies on a row (0.27 µm) and a
site (0.054 µm).

At RTL freeze the netlist gives a box of 355.536 x 213.300 µm, and the notch
runs from (177.768, 106.650) to the top-right corner. The bottom arm is
106.65 µm thick and the left arm 177.77 µm wide. The die area is a limit
from the freeze on, so the flow keeps this box for later netlists, which
then start above 60% (60.2% for the netlist of rc10). The routed cell area
and utilization below are those of layout rc10, from the flow's final
report.

=====================================  =========================================
Item                                   Area
=====================================  =========================================
24 fakeregfile_128x64                  24 x 8.36 x 33.6 µm = 6,741.5 µm²
4 fakeram7_64x256                      4 x 33.25 x 46.8 µm = 6,224.4 µm²
standard cells, routed                 21,889 µm²
core area of the L                     53,819 µm²
utilization, routed                    64.0%
=====================================  =========================================

Placement raises the cell area over the synthesized figure that sized the
outline, which is why the utilization ends above 60%.

The core fills the die. Nothing of the packer (cells, wires, straps or pins)
enters the notch, and the LEF abstract leaves the notch free. Every routing
layer is obstructed over the notch. The obstruction of the floorplan starts
100 nm inside the notch, so that the pins on its edges keep their spacing,
and before routing the strip along each edge is closed on every layer but
that edge's pin layers. Coordinates
are in µm from the lower-left corner.

Macro rules
-----------

Both macros have their pins on the left edge and block M1 to M4. A macro in
R0 faces west and one in MY faces east. A macro sits flush with a core
edge or at least 14 µm from it, and two macros either abut or leave at least
14 µm, because a row shorter than that beside a macro gets no tap cells. Each
pin edge keeps room for a few hold buffers.

Staging macros are placed in facing pairs, an MY macro and an R0 macro with a
channel of at least 14.0 µm between their pin edges. The three macros of a
port stand in neighbouring slots, and the channels they face hold that
port's queue and read forwarding.

Arrangement of the arms
-----------------------

The arrangement keeps the widest traffic inside the left arm. The record
line (1,024 bits) and the wave outputs (1,170 pins) are the two largest
buses, so the record block, the wave former and the wave pins sit together in
the lower left. Only the staging buffer's write and read buses cross into the
bottom arm. A first arrangement with both staging rows in the bottom arm and
the wave former between them overflowed at global route, because about 2,500
nets crossed the arm where the router counted about 1,900 tracks.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Part
     - Content
   * - lower-left corner
     - the record block, 2 x 2 SRAMs flush with the left and bottom edges,
       with a 25 µm pin channel, and the L1 pins beside it on the left edge
   * - beside the record block
     - the wave former, with the wave pins under it on the left arm's bottom
       edge between the record block and the notch, where the output
       registers can stand above the lower staging row and reach their pins
       over it on M5 and M7
   * - bottom-edge row
     - eight staging pairs from the record block to the right edge
   * - notch-edge row
     - four staging pairs flush with the notch's horizontal edge, right of the
       lane 1 pins, offset half a pair from the lower row, so that at most one
       row blocks M1 to M4 at any point along the arm
   * - channel between the rows
     - the write crossbar and the two read chains
   * - inner corner of the left arm
     - the binner and both lanes' address units and FIFOs, by the hit pins
   * - top of the left arm
     - registers, bridge, BIST controller and reset synchronizers, by their
       pins

Each staging port's three macros stand next to each other, and their pin
centres lie half-way between M5 tracks, which the router reaches cleanly on
M4. Synthesis keeps the hierarchy of each staging port, and the first global
placement holds each port's queue and read registers in a region over the
channels its macros face. The regions are released before repair and the
clock tree. The BIST stage of each macro group sits in that group's channel.

Setup is repaired with ideal clocks at the end of placement, and again once
the tree is built and after routing. Repair resizes cells and changes their
Vt, but never moves a two-output full adder off the Vt that synthesis gave
it, and the address units' index adders are strings of them. So a full adder
on a path with under 20 ps of setup slack moves to the next faster Vt before
the placement's repair, and one with under 10 ps after it, after the tree
and after routing. The placed design then misses setup by 129.9 ps at SS
(layout rc10, at the former's output registers and the write masks of
staging port 3), far beyond 5% of the period, and the tree and routed
repairs close it.

Global routing of this arrangement overflowed by 764 tracks at first (run
fp3 j) and by 193 on rc5. With the pins on tracks clear of the straps and
half of the M6 straps taken out over the staging macros, rc6 ends global
routing with 85 tracks over, at the top of the channel that ports 5 and 6
share, where the read words of every port meet the wave former (run record
Global-route congestion of rc5 and rc6). The layout of record, rc10, ends
its first global route with 63 tracks over in the same place, and the
detailed router ends with no violation.

Pins
----

================================  ===============================================
Interface                         Edge
================================  ===============================================
hit lane 0, clk, rst_n            notch vertical edge, from the inner corner upward
hit lane 1                        notch horizontal edge, next to the inner corner
L1 link                           left edge, level with the record block
wave output and credit            bottom edge, from the record block to the notch
register port, scan, BIST         top edge of the left arm
================================  ===============================================

The first ``ceil(L / 2)`` lanes use the vertical edge and the rest the
horizontal one. The layers and spans of each edge come with the arrangement
of the arms, and the LEF abstract is the reference for them. Pins are placed
after the power grid, and each lies on a track that no strap of its own
layer covers near the edge, so that its wire leaves it straight.

Power grid and bumps
====================

Signal routing uses M1 to M7, and M8 and M9 carry power only. Rails on M1 and
M2 follow the rows. Straps on M5, M6 and M7 step down to them, at twice the
density over the binner, the write crossbar and the staging field, where the
virus current concentrates. M8 and M9 carry straps 0.40 µm wide every
1.08 µm, with via arrays down to M7. That is the same share of metal as the
2.0 µm straps every 5.4 µm of the first grid, whose wide straps broke the
spacing rules between them. The macros connect through their M4 supply pins
to the M5 straps. Over the staging macros every second M6 strap pair is
taken out, because M6 is the only horizontal signal layer there.

VDD and VSS bumps alternate in a checkerboard on a 50 µm grid aligned to the
die's lower-left corner. The first bump, at (25, 25), is VDD, so VDD sits
where (x - 25) / 50 + (y - 25) / 50 is even. A bump feeds the block only if
its centre lies over the L. Each bump is a 16 µm pad that feeds the M9 straps
under the part of the pad over the die, and M9 carries a VDD and a VSS strap
under each bump column so that a pad lies over a strap of its rail.

For the outline at RTL freeze, centres at x = 25 to 325 and y = 25 and 75
lie in the bottom arm (14 bumps), and centres at x = 25 to 175 and y = 125
and 175 lie in the left arm (8 bumps). The bumps at x = 225 to 325 above
y = 106.65 belong to the notch. The block has 22 bumps, 11 a rail, one for
each 4,890 µm² of each rail, and 159 feed points on the M9 straps for each
rail. All pads lie wholly over the die. The integration notes list them.

IR budget
---------

The limit is 3% static drop on each rail at 1.2 times the virus power. Static
drop is linear in current, so the limit at the virus power is
3% / 1.2 = 2.5%.

The virus load has all lanes valid in each cycle, maximum data toggling, a
new L1 line every other cycle and all macros accessed in each cycle. Each
lane's hits complement every attribute and index bit from one hit to the
next. The two records of each virus line share one shader identifier and
carry complementary arguments, so the argument half of each L1 response
beat flips every beat and the identifier half every line. Lines with two
identifiers would split each bin into two waves, and the former's wave rate
would then hold the intake down (1.22 hits a cycle, against 1.5 with one
wave a bin). The macros' abstract Liberty carries placeholder power, so the
analysis charges each register file 1.4 mW and each SRAM 3.0 mW, 45.6 mW in
all, with the macros' own power groups removed from run-time copies of their
views. The virus cannot access each SRAM in each cycle (fills write each
pair every other cycle and a line is read once per bin). The virus run
reports the access rate of each macro group, and the analysis still charges
the full figures. The virus must also draw at least 1.2 times the
standard-cell power of the sustained run, both taken from simulation
activity.

A reference grid of this kit gives 1.3% at 1.6 W/mm² with each rail's bumps
50 µm apart, one per 2,500 µm². Here the estimate is about 2 W/mm² with one
bump per 4,890 µm² of each rail. Scaled by the current per bump, the
reference drop becomes 1.3% x 1.96 x 1.25 = 3.2%, against 2.5%, which is why
M8 and M9 are far stronger than the reference grid.

=========================================  ========  ========
Static drop under the virus load           VDD       VSS
=========================================  ========  ========
placed run of the timing round, 2.0/5.4    5.97%     3.52%
clock-tree run, 2.0/5.4                    1.97%     1.66%
routed run rc3, 0.40/1.08, sign-off run 2  1.34%     1.09%
routed run rc4, 0.40/1.08, sign-off run 5  1.34%     1.09%
routed run rc5, 0.40/1.08, sign-off run 9  1.42%     1.21%
routed rc8, M6 thinned, sign-off run 13    1.49%     1.18%
routed rc10, M6 thinned, sign-off run 17   1.39%     1.22%
=========================================  ========  ========

The first two rows are the flow's own analysis with M8 and M9 straps of
2.0 µm every 5.4 µm, the last five are the sign-off command's analysis of the
routed layouts, fed at the 159 feed points of each rail under the bumps over
the L. The placed design drops more because each clock gate drives its
registers alone before the tree is built, which concentrates the clock
current at the gates. The limit applies to the design with its clock tree.
Run rc5 is the first with the virus lines that leave each bin as one wave,
which draws 127.8 mW in all at the power corner, against 114.9 mW before.
Layout rc10 draws 125.0 mW, and every second M6 strap pair over the staging
macros is taken out in its grid. At 1.2 times the virus power its routed
drop is 1.66% on VDD and 1.46% on VSS, against 3%.

Clock tree
==========

The core clock enters on the notch's vertical edge near the inner corner,
close to the L's centroid. The farthest registers, at the lower-left,
lower-right and upper-left corners, lie about 280 µm away by Manhattan
distance. The tree builder builds the whole core clock under a skew bound of
40 ps. The macro clock pins are taken off before the tree is built and then
hang on a BUFx16f beside each macro, fed from the input of the nearest
register leaf, so that a macro is clocked at about the latency of its
registers. Hold repair may use the kit's hold cells. After detailed routing
the routed tree is evened out again under the same bound, because global
routing detours clock wires through the crowded inner corner. A clock gate
sits high in its branch, so its enable has less time than a register's data.
After routing, every gate whose enable has under 10 ps of setup slack takes
the SLVT cell of the same footprint, whose enable setup is about 35 ps at SS
against 60 ps in RVT. In run rc5 these are the row-read gates of staging
ports 0, 2, 3, 4 and 7 and one write-queue gate of port 2. Since rc7 the
swap runs inside the routed ECO, after the tree is evened out, and in rc10
it takes ten. The tree has no
explicit trunk, and its root sits at the notch's inner corner. A hand-built
trunk into four regions was tried and spread the registers over 313 ps, so
it was dropped. The register clock has a small tree of its own in the top
band.

=================================  ==============================================
Target                             Value
=================================  ==============================================
skew in the core domain            at most 60 ps at each corner
insertion delay                    about 300 ps at SS
port registers                     within 5% of the period (35 ps) or 30 ps of
                                   the mean arrival, at each corner
clock pin slew                     at most 60 ps at typical
=================================  ==============================================

The clock-tree run measured the tree below.

=================================  ===================  ===================
Figure                             SS                   FF
=================================  ===================  ===================
skew in the core domain            44 to 55 ps          31 to 39 ps
insertion delay                    291 to 342 ps
port registers from the mean       within 21.7 ps       within 13.5 ps
=================================  ===================  ===================

Verification
============

The testbench (``tb/hwp_tb.sv``) drives the packer from its ports with a
traversal model on each lane, an L1 model, a launcher model and a register
host, and checks every wave against the reference model: attributes,
positions, shader identifier, arguments and uniform flags, and that every hit
taken comes out exactly once. The RTL's assertions are on in every run. The
sign-off command builds it with Verilator and runs it once for each entry
below, and it runs in the simulator as well.

=========================  ==================================================
Run                        Content
=========================  ==================================================
smoke                      a few lines, closed by the timeout and a flush
sustained                  every lane valid every cycle, the throughput
                           figure over 2,300 cycles: each hit takes one of
                           16 active lines at random and one of its 2
                           records, and a line gives way to a new one after
                           48 to 96 hits. Then each lane takes a line of its
                           own, one record a line, and a new line every 32
                           hits. BIN_TIMEOUT 512, stride 64, a launcher of 4
                           slots that returns a credit 1 to 3 cycles after a
                           wave's last beat, and an L1 that is always ready
                           and answers 20 to 40 cycles after a request
virus                      the power workload
resets                     each reset alone, in mid-traffic, and an access at
                           every port right after it, then test mode
flush_timeout              timeouts of 1 and 0, flushes in flight, a record
                           rewritten under a closed bin
backpressure               throttled L1, a one-slot launcher, eight bins on
                           one staging port
registers                  register map, access rules, staged base
bist                       March C- on clean macros, ``bist_done`` at the
                           1,290th rising ``clk`` edge after ``rst_n``
                           rises, then normal traffic
bist, fault_macro=all      a stuck bit in every macro, all 28 fail bits,
                           ``bist_done`` at the same edge
eviction, latency          all bins open, slot reuse and order, the close
                           to first beat latency of every kind of close,
                           same-cycle closes and two bins of a line around
                           its fill in order
strides                    strides from 32 to 8,160 bytes, uniform flags
random, seed=7             random mixes of the above
=========================  ==================================================

Resets
------

Each reset is applied alone while hits flow, and an access is made at each
port in the first cycle that the interface allows after the reset ends. All
the cases below are sections of the resets run, except the launcher's first
credit, which every run sends on the earliest edge allowed.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Expected outcome
   * - Core reset in mid-traffic, with a CONTROL write pending and
       ``wave_credit`` high in every cycle of the reset
     - ``hit_ready``, ``l1_req_valid``, ``l1_rsp_ready`` and ``wave_valid``
       are 0 from the fall of ``rst_n``, ``reg_ack`` does not rise,
       the pending ENABLE is refused, and no credit is counted from the
       pulses (a one-slot launcher sees no overrun)
   * - ``rst_n`` falls at six phases between two ``clk`` edges while every
       lane offers a hit, and is held for 2 to 6 cycles
     - the same four outputs are 0 from the fall, no hit is taken at the
       next edge, and each hit not taken is offered again and comes out once
   * - Hits offered across the end of a core reset
     - ``hit_ready`` stays 0 until software has written the table and set
       ENABLE
   * - L1 side ready across the end of a core reset
     - no request until a hit taken after the reset opens a bin, and none
       for a line taken before the reset
   * - Launcher's first credit on the 8th edge after ``rst_n`` rises
     - counted, and used by the next wave
   * - Register write raised during a core reset, performed in the first
       cycle after it
     - the write takes effect
   * - STATUS read performed in the register file's first cycle out of a
       core reset
     - 0x00000001
   * - STATUS read performed in the register file's second cycle out of a
       core reset
     - 0x00000001
   * - Register reset in mid-traffic, host idle
     - hits are still taken during it, ``reg_ack`` falls at the first
       rising ``reg_clk`` edge after ``reg_rst_n`` falls, and stays 0, and
       the registers keep their values
   * - Read raised as a register reset ends
     - performed once, with the current value
   * - Register reset while a read or a write waits for its acknowledge
     - the next read is clean, and the write is performed once or not at
       all
   * - Register reset with ``reg_ack`` high, and a read raised as it ends
     - the read waits until the core drops the old acknowledge, then
       returns the value just written
   * - Both resets in test mode
     - the ports are quiet while each pin is low, and work from the edge
       after it rises

For the second-cycle read, the testbench raises the request during the
reset and releases ``rst_n`` so that the bridge passes the request on
between the second and third ``clk`` edges after ``rst_n`` rises, at least a
fifth of a period from either. A core whose staging port reports a write in
its second cycle out of reset then reads IDLE as 0.

The IDLE flop resets to 1, so the first-cycle read returns 0x00000001 as
the register map gives.

RTL freeze
==========

The RTL is frozen at commit ad2e316 ("Chain the staging read words by row
and keep the granules beside the former"), after the first clean route. A
later change to the RTL needs a reason from a report, a review or a failing
test. At the 60% start the frozen netlist gives a box of 355.536 x 213.300 µm,
the notch from (177.768, 106.650) µm and an L core area of 53,819 µm², and
every later layout keeps that box.

The changes since the freeze, each for a failing test, are the IDLE reset
value, the early line flag and the held fresh close of the former (see
Close-to-beat latency), the first port of each bin (see Staging buffer),
the reset gates of the four handshake outputs and the synchronizers'
bypass gate (see Clocks, resets and modes), the register file's reset copy
and the bridge's load cycle (see Registers and bridge). Layout rc10 has all
of them and is routed at 64.0%.

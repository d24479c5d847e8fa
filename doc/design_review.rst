=====================================
Hit-group wave packer: design review
=====================================

The architecture was reviewed twice before the RTL was written. Every finding
came with a concrete case that fails, and each was checked against the
architecture before it was accepted. The tables give the case, its severity,
the fix (or the reason for none) and the test or run that covers it. The
specification carries the fixes. The last table holds the findings of
synthesis and layout.

The testbench runs named below are smoke, sustained, latency, virus, resets,
flush_timeout, backpressure, registers, bist, eviction, strides and random.
Each run checks every hit against the reference model's scoreboard, and the
RTL's assertions are on in all of them.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Four bins whose next positions are 8, 16, 24 and 24 each take a hit
       on the same staging port in one cycle. The stop reads a registered
       level that is still 0, so four more hits on that port follow the next
       cycle and the queue reaches 6 entries against a depth of 4. Both ends
       of one bin collide as well (positions 4 and 28).
     - Serious
     - The stop counts waiting entries plus writes in the write stage of the
       current cycle and holds above two. Each port keeps a head register
       and one waiting register for each lane, L + 1 entries, which the
       specification shows to be enough, with assertions.
     - The backpressure run (eight bins on one staging port), the
       assertions, the sustained run.
   * - R2
     - A hit opens bin A in B2 while a second hit on the same line matches A
       in B1. A times out or is flushed in that cycle and goes to the former
       with one lane, and the second hit is added afterwards and never sent.
     - Serious
     - Every close is applied in B2 after that cycle's adds. A lane whose
       bin has closed waits in a replay register and opens a new bin.
     - The flush_timeout run (timeouts of 1 and 0, flushes in flight),
       whose scoreboard wants every hit exactly once.
   * - R3
     - Bin 3 misses, fetches its line and closes. Bin 5, resident, closes two
       cycles later with the former idle, and close order makes it wait a
       whole L1 round trip, far beyond 6 cycles.
     - Serious
     - The former takes the oldest closed bin whose line is valid.
     - The latency run, with a filling bin closed ahead of a resident one.
   * - R4
     - Line X sits in slot 9 for open bin 4. Software rewrites the record and
       flushes, but slot 9 is still in use, so a new hit on X opens bin 6,
       finds slot 9 and sends the old identifier.
     - Serious
     - A flush marks all valid and filling slots stale. Lookups skip stale
       slots, which become invalid when no bin uses them.
     - The flush_timeout run, which rewrites a record and flushes with a
       closed bin pending, and expects the new record for later hits.
   * - R5
     - The launcher has room for one wave and a bin splits into two one-beat
       waves. The second starts before the lowered ready reaches the
       packer's flop, and the launcher overruns.
     - Serious
     - Credits on ``wave_credit``. A wave starts only on a held credit.
     - The backpressure run (one-slot launcher, split bins), whose launcher
       model fails on an overrun.
   * - R6
     - Software has programmed base and stride, then ``rst_n`` pulses in
       mid-traffic. In the first cycle after it ``hit_ready`` is high and a
       hit is addressed with base 0.
     - Serious
     - CONTROL.ENABLE, cleared by the core reset, holds ``hit_ready`` low
       until software sets it. The L1 side and the launcher share ``rst_n``.
     - The resets run, with each reset alone in mid-traffic and an access at
       each port in the first cycle after each reset ends (the cases are
       listed in the specification, section Verification).
   * - R7
     - The bottom arm, 88 to 97 µm thick, must hold two 33.6 µm macro rows
       with 14 µm tap margins on both sides, the former and lanes 2 and 3:
       about 104 µm.
     - Serious
     - Rows flush with the bottom edge and the notch edge, the former and the
       crossbar bus in the 30 µm channel between, lanes 2 and 3 pins near
       the inner corner with their logic in the left arm. The specification
       gives each arm's stack.
     - The first placement, with its layout picture, a legal placement and
       the floorplan check in CI. The routing of this arm is row I1.
   * - R8
     - The matcher waited for the resolve stage in the same cycle. Counter
       select, rank and full test, in-order accept, the opened line's mux
       and a 41-bit compare came to about 23 levels, or 840 ps at SS against
       709.
     - Serious
     - B1 compares against B2's registered lines only. A held lane replays
       in B2 with its match updated there. The room of each bin is
       registered.
     - Placed timing at SS in the placed run of the timing round, with the
       binner's worst paths in the run record, within 5% of the period.
       Layout rc10 misses it at placement (-129.9 ps, at the former's
       output registers), and the repairs after the tree close it; the
       miss is listed.
   * - R9
     - One bump per 5,000 µm² of each rail at about 2 W/mm² scales the
       reference grid's 1.3% to about 3.2% at the virus power, against 2.5%.
     - Serious
     - M8 and M9 at about three times the reference conductance, via arrays
       to M7, denser straps over the binner, crossbar and staging field. IR
       runs on the first placed design before the floorplan is frozen.
     - The IR analyses of the placed run and the clock-tree run, with the
       before-and-after table in the specification, section Power grid and
       bumps.
   * - R10
     - If four lanes synthesize to more than about 82k cells, three lanes lie
       nearer 75,000, and three lanes cannot sustain 3 hits a cycle.
     - Serious
     - None. The requirements make the lane count the sizing parameter and
       state the two-lane throughput, so the rule stays. The goal is 0.75
       sustained hits per cycle per lane. The first synthesis counted far
       more than the estimate at four lanes, and two lanes were set (row
       I2).
     - The first synthesis count, with the lane decision in the
       specification, and the sustained run.

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - N1
     - Read forwarding missed the entry written to the macro in the cycle of
       the read and the hit still in the write stage.
     - Minor
     - Forwarding covers both. The second review extended it (S1).
     - The latency run with full bins, and the scoreboard.
   * - N2
     - At two and three lanes a beat number of log2(32/L) bits loses lane
       positions.
     - Minor
     - Beats carry L consecutive positions and a beat number of log2(32/L)
       bits rounded up.
     - All runs, at the two lanes that synthesis selected.
   * - N3
     - A lane FIFO shorter than the ready round trip caps a lane below one
       hit a cycle.
     - Minor
     - The depth is derived against the round trip in the specification.
     - The sustained run.
   * - N4
     - With two counters a bin can be filled exactly only if fit and
       position are ranked apart, or two hits share a position.
     - Minor
     - Fit by rank among all lanes of the bin, position by rank within the
       direction.
     - The duplicate-position assertion, and the scoreboard of the random
       run.
   * - N5
     - A hit could see the new low half of the base with the old high half.
     - Minor
     - TABLE_BASE_LO is staged until TABLE_BASE_HI is written.
     - The registers run, which changes the base while hits flow.
   * - N6
     - Leaving BIST in mid-run leaves lines that March C- overwrote marked
       valid.
     - Minor
     - ``bist_en`` changes only while ``rst_n`` is asserted.
     - The bist run, entered and left under reset, followed by normal
       traffic.
   * - N7
     - A clock gate that is off during reset keeps its flops from resetting.
     - Minor
     - Every clock gate is forced on while its domain is in reset.
     - The four-state reset check, no control output unknown after reset.
   * - N8
     - With no free bin a new line waited for a timeout of up to 65,535
       cycles.
     - Minor
     - The oldest open bin closes, and BIN_TIMEOUT is 16 bits. The second
       review narrowed the rule (S3).
     - The eviction run, with more lines in flight than bins.
   * - N9
     - Bins that close together on a flush had no defined order.
     - Minor
     - They are queued in bin-index order.
     - The flush_timeout run, checked by the scoreboard.
   * - N10
     - The kit's models of both macros cannot be simulated (a stub, and a
       model with other pins).
     - Minor
     - Behavioural models written from the Liberty pins.
     - All testbench runs, and the sign-off model check.
   * - N11
     - Strides under 64 make records overlap, and a record at granule 3
       straddles its line.
     - Minor
     - Both set sticky status bits and are still handled.
     - The strides run, with a 32-byte stride and granule 3 records.
   * - N12
     - The outline needs a cell area, and the storage alone came to about
       25,000 scan flops.
     - Minor
     - About 15,000 µm² of cells and an L of about 47,000 µm², reset by the
       first synthesis. The outline is now sized from the two-lane netlist.
     - The first synthesis, the placed run of the timing round and the
       floorplan check.
   * - N13
     - About 3,000 macro inputs need hold buffers, about 15k cells that the
       size estimate left out.
     - Minor
     - Counted in the sign-off size, room at each macro pin edge.
     - Hold at SS and FF in sign-off.
   * - N14
     - Record macros in a 2 x 2 block had no room for their pins.
     - Minor
     - A 25 µm pin channel between the two columns.
     - First placement and routing.
   * - N15
     - The virus cannot access each record macro in each cycle.
     - Minor
     - The virus run reports each group's access rate, and IR charges the
       full figures.
     - The virus run and the IR analysis.
   * - N16
     - At the far edges the port registers' window around the mean clock
       arrival is tighter than the 60 ps skew target.
     - Minor
     - The tree is built to one skew bound over all registers, which meets
       the window.
     - The clock-tree run and the skew check.
   * - N17
     - A bump pad that overhangs the die was counted in full.
     - Minor
     - A pad feeds only through the part over the die.
     - The IR analysis, from its list of sources.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - S1
     - A bin closes full in the cycle of its last add. The former reads that
       row one cycle later, while the last hit is still in the write stage,
       so the wave carries stale attributes for it.
     - Serious
     - Fixed. Row and granule reads forward from the write stage, the
       waiting registers and the head, including the head written to the
       macro in the cycle of the read. The youngest write of a position
       wins.
     - The latency run with full bins, the backpressure run, and the
       scoreboard.
   * - S2
     - The launcher, reset with ``rst_n``, sends its credits at once. The
       packer is still held in reset by its synchronizer and drops them, so
       it never sends a wave.
     - Serious
     - Fixed by specification. The launcher sends no credit before the 8th
       rising ``clk`` edge after ``rst_n`` rises, and the packer leaves
       reset after 2 edges.
     - The resets run, whose launcher holds ``wave_credit`` high through a
       core reset and sends its first credit on the 8th edge, with one slot,
       so that a credit counted from the reset shows as an overrun.
   * - S3
     - With some bins closed and waiting for a line or a credit, a lane that
       found no free bin closed the oldest open bin every cycle, so every
       open bin was cut short.
     - Serious
     - Fixed. The oldest open bin closes for lack of space only when all 32
       bins are open. Otherwise the lane waits for a release.
     - The eviction run, with all 32 bins open and then new lines.
   * - S4
     - The port of a position did not depend on its bin. Lanes that each fill
       their own bin in step write the same port every cycle, and the stop
       holds throughput near one hit a cycle.
     - Serious
     - Fixed. Position 0 of a new bin goes to a port that no other lane's
       write of its group and no write in the write stage uses, and position
       p to the p-th port after it, so lanes that fill bins in step keep to
       different ports however far apart they start.
     - The sustained run (its section of bins filling in step), the
       backpressure run, and the staggered run at two, three and four lanes
       (``make lanes``).
   * - S5
     - After a core reset alone, software sets ENABLE without programming the
       table again, and hits are addressed with base 0.
     - Serious
     - Fixed. A write that sets ENABLE is refused until the three table
       registers have been written since the core reset, and
       STATUS.ENABLE_REFUSED is set.
     - The resets run, with an ENABLE write pending across a core reset,
       and the registers run.
   * - S6
     - A STATUS read that the core performs in its first cycle out of a core
       reset returned 0x00000000, because the IDLE copy of the idle flags
       reset to 0, while the register map gives 0x00000001.
     - Minor
     - Fixed after RTL freeze. The IDLE flop resets to 1.
     - The resets run, with STATUS reads in the first and the second cycle
       after a core reset.

Synthesis and layout
====================

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - I1
     - The first global route of the placed design overflowed in the thin
       bottom arm. About 2,500 nets cross it where the router counted about
       1,900 tracks. This is a fault of the floorplan, not of the RTL.
     - Serious
     - Partly fixed. The record block, wave former and wave pins moved
       together to the lower left, the staging rows were staggered, and each
       staging port is held by its macros (runs fp2 and fp3). Overflow at the
       60% start fell from 41,086 to 764 tracks, and to 193 on rc5. Rows I3
       and I4 take it to 85 tracks on rc6. The rest is open and listed as
       pending.
     - The global route and the first routed layout.
   * - I2
     - Following R10, the first synthesis counted four lanes far above the
       planned cell count, and four lanes with their hold buffers would
       exceed what the sign-off machine holds in one level.
     - Serious
     - Decided. ``LANES`` is set to 2, the lane count nearest the plan, and
       the throughput goal scales with it. The specification, section Size
       and lane count, gives the counts.
     - The first synthesis, the synthesis of the timing round, and the
       sustained run.
   * - I3
     - On rc5, 213 of the 1,170 wave outputs stood in line with an M5 or M7
       strap that starts 2.1 µm above the pin, so each of those wires left
       sideways under the lower staging row and the bottom gcells
       overflowed.
     - Minor
     - Fixed. Pins are placed after the power grid, each on a track that no
       strap of its layer covers near the edge.
     - Run pins1 (193 to 128 tracks), the floorplan check's pin track
       test, and the views read-back of pin edges and layers.
   * - I4
     - Over a staging macro M6 is the only horizontal signal layer, and the
       dense M6 straps took a quarter of it where the write crossbar and the
       port logic cross both rows.
     - Minor
     - Fixed. Every second M6 strap pair is taken out over the staging
       macros, whose current comes in on the M5 straps.
     - Run strap1 (128 to 91 tracks), and the IR check of sign-off run 11.
   * - I5
     - The notch obstruction started 100 nm inside the notch, and the
       router ran wires along the notch edges in that strip, up to 59 nm
       inside the neighbour's area.
     - Serious
     - Fixed. The strip is closed before routing on every layer but the
       pin layers of its edge, whose pins end on the notch edge.
     - Run notch3 (no shape of the GDS in the notch but the boundary and
       the placement blockage) and the views read-back's GDS check, which
       still fails on that blockage's layer.
   * - I6
     - Sign-off's comparison of the final netlist with the RTL left 41 of
       99,654 points to random cycles (index adders of both lanes), and the
       project's own proof covered only the placed and routed stages.
     - Minor
     - Fixed. ``make signoff`` proves the final netlist equal to the RTL
       with the equivalence check. The 41 points come from synthesis (40)
       and one cone that setup repair rebuilds at placement.
     - The equivalence record (proof of the final netlist, and two bad
       copies that fail).

=================================
Hit-group wave packer: interface
=================================

The packer takes hits from the traversal unit on L lanes, fetches record
lines from the L1 cache and sends waves to the launcher. Software programs it
over a register port with a clock of its own. L is the parameter ``LANES``,
accepted from 2 to 4 and set to 2. The widths below are given for any L with
the two-lane figure in parentheses.

The register port and scan chain 16 are timed on ``reg_clk``, and the other
synchronous ports on ``clk``. A budget is the time that the logic outside the
packer takes, counted from the mean clock arrival at the packer's registers.
An input arrives at most the budget after the clock edge, and an output is
needed the budget before the next edge. The minimum outside delay is 0 ps on
all ports. In timing analysis each input is driven by a BUFx2_ASAP7_75t_R and
each output drives 3 fF.

Clocks and resets
=================

============  ===  =====  ==========================================================
Port          Dir  Width  Description
============  ===  =====  ==========================================================
clk           in   1      core clock
rst_n         in   1      core reset, active low, asynchronous assertion
reg_clk       in   1      register port clock, asynchronous to clk
reg_rst_n     in   1      register port reset, active low, asynchronous assertion
============  ===  =====  ==========================================================

The periods in each mode are given in the specification, section Clocks,
resets and modes. Each reset leaves its domain two rising edges of that
domain's clock after the pin rises. Hold each reset pin low for at least two cycles of its clock
with that clock running.

Hit intake
==========

===========  ===  ===============  =====  ======  ===========================================
Port         Dir  Width            Clock  Budget  Description
===========  ===  ===============  =====  ======  ===========================================
hit_valid    in   L (2)            clk    285 ps  lane i offers a hit
hit_ready    out  L (2)            clk    285 ps  lane i takes a hit this cycle, from a flop
hit_attr     in   192 L (384)      clk    285 ps  lane i at bits [192i+191:192i]
hit_terms    in   32 L (64)        clk    285 ps  lane i at bits [32i+31:32i]
===========  ===  ===============  =====  ======  ===========================================

A hit is transferred on lane i at a rising edge of ``clk`` where
``hit_valid[i]`` and ``hit_ready[i]`` are both 1. The traversal unit may raise
or drop ``hit_valid`` in any cycle, and a hit offered while ``hit_ready`` is 0
is not taken. Each lane is independent. ``hit_ready`` is 0 while the core is
in reset and while CONTROL.ENABLE is 0, and drops when the lane cannot
promise room for one more hit.

================  =========  ==============
Attribute         Bits       Use
================  =========  ==============
ray ID            [15:0]     carried
hit kind          [23:16]    carried
geometry index    [39:24]    record index
instance index    [63:40]    carried
primitive index   [95:64]    carried
distance t        [127:96]   carried, FP32
barycentric u     [159:128]  carried, FP32
barycentric v     [191:160]  carried, FP32
================  =========  ==============

=======================  ========  =========
Record-index term        Bits      Width
=======================  ========  =========
ray contribution         [3:0]     4
multiplier               [7:4]     4
instance contribution    [31:8]    24
=======================  ========  =========

The fields are unsigned. The packer computes:

* index = ray contribution + multiplier x geometry index + instance
  contribution,
* address = index x TABLE_STRIDE + TABLE_BASE, modulo 2^48,
* line = address bits 47:7, granule = address bits 6:5.

A record is 64 bytes, the 32-byte shader identifier followed by 32 bytes of
local arguments (eight dwords). A record at granule g takes its identifier
from granule g of its line and its arguments from granule (g + 1) mod 4 of the
same line. A record at granule 3 straddles its line. It sets STATUS.STRADDLE,
and its arguments wrap to granule 0 of the same line. A stride under 64 makes
records overlap. It sets STATUS.OVERLAP, and the records are still handled
by the same rules.

Wave output
===========

===============  ===  ================  =====  ======  ==========================================
Port             Dir  Width             Clock  Budget  Description
===============  ===  ================  =====  ======  ==========================================
wave_valid       out  1                 clk    390 ps  a beat is on the port
wave_first       out  1                 clk    390 ps  first beat of a wave
wave_last        out  1                 clk    390 ps  last beat of a wave
wave_beat        out  B (4)             clk    390 ps  beat number k
wave_lane_valid  out  L (2)             clk    390 ps  lane j holds a hit of this wave
wave_shader_id   out  256               clk    390 ps  shader identifier of the wave
wave_uniform     out  8                 clk    390 ps  bit d is 1 when argument dword d is uniform
wave_attr        out  192 L (384)       clk    390 ps  lane j at bits [192j+191:192j]
wave_args        out  256 L (512)       clk    390 ps  lane j at bits [256j+255:256j]
wave_credit      in   1                 clk    390 ps  one pulse per free launcher slot
===============  ===  ================  =====  ======  ==========================================

The wave outputs come from flops. B is the width of the beat number,
ceil(log2(ceil(32 / L))), which is 4 at two or three lanes and 3 at four. At
two lanes a full wave is 16 beats of 2 positions.

Credits
-------

The launcher takes waves on credit. After reset it sends one
``wave_credit`` pulse (one cycle high) for each wave slot it has, and one more
each time it frees a slot. Pulses on consecutive cycles count separately.
``wave_credit`` is registered at the port, so a pulse counts one cycle after
it arrives. The packer counts credits in an 8-bit counter, so the launcher
has at most 255 slots. A wave starts only while the count is above 0, and its
first beat takes one credit. A pulse that is counted in the cycle in which a
wave takes a credit is counted too.

Beats
-----

A wave is sent as beats on consecutive cycles. ``wave_valid`` is 1 on every
beat of a wave, ``wave_first`` on its first and ``wave_last`` on its last
(both on a one-beat wave). Between waves ``wave_valid`` may stay 0 for any
number of cycles, or for none. ``wave_shader_id`` and ``wave_uniform`` hold
the same value on all beats of a wave.

A wave holds the hits of one bin, on one 128-byte line, whose records share
one shader identifier. Each hit has a position p from 0 to 31 in its bin. Beat
k carries positions Lk to Lk + L - 1, position Lk + j in lane j, and
``wave_beat`` gives k. A wave sends, in increasing k, only the beats that hold
at least one of its hits, so beat numbers may skip while the cycles do not.
Positions of 32 and above (at three lanes) are never valid.

In lane j, ``wave_lane_valid[j]`` is 1 when the position holds a hit of this
wave. ``wave_attr`` then carries that hit's 192 attribute bits and
``wave_args`` the 32 bytes of local arguments of its record. Lanes that are
not valid carry any data.

In the bin, hits on the record of the bin's first hit take positions 0, 1, 2
and so on, in the order in which they were binned. Hits on any other record
of the line take positions 31, 30, 29 and so on. Hits that were binned in the
same cycle are taken in lane order. The hits of one lane are binned in the
order in which they were transferred.

As an example at two lanes, take a bin that holds 9 hits on the record at
granule 0 (positions 0 to 8) and 5 hits on the record at granule 2 (positions
27 to 31). If the two identifiers differ, the bin is sent as two waves.

======  ==========  ===========  ====  ===============  ==============
Wave    wave_first  wave_last    beat  wave_lane_valid  positions
======  ==========  ===========  ====  ===============  ==============
1       1           0            0     2'b11            0, 1
1       0           0            1     2'b11            2, 3
1       0           0            2     2'b11            4, 5
1       0           0            3     2'b11            6, 7
1       0           1            4     2'b01            8
2       1           0            13    2'b10            27
2       0           0            14    2'b11            28, 29
2       0           1            15    2'b11            30, 31
======  ==========  ===========  ====  ===============  ==============

The beats of each wave are on consecutive cycles, and wave 2 may follow wave 1
after any gap. If the identifiers are equal, the bin is one wave of the same
eight beats on eight consecutive cycles.

Identifier, arguments and uniform flags
---------------------------------------

Bytes are little-endian. Byte n of a line is bits [8n+7:8n] of the 1024-bit
line, granule g is bytes 32g to 32g + 31, and dword d of a granule is bits
[32d+31:32d] of it. ``wave_shader_id`` is granule g of the line for a record at
granule g. ``wave_uniform[d]`` is 1 when every record of the wave has the same
dword d of its arguments, and is therefore 1 for all d when the wave holds
one record.

Order and latency
-----------------

A bin closes when it holds 32 hits, when BIN_TIMEOUT cycles have passed since
its first hit was binned, on a flush, or when all 32 bins are open and a hit
needs a bin for a new line (the oldest open bin closes). The packer sends the
oldest closed bin whose line is in its record buffer, so a bin whose line is
still being fetched does not hold back later ones. The choice is made when
the former picks the bin, and a picked bin then waits for its credit, so a
bin whose line arrives meanwhile goes after it. Bins that close in the same
cycle are taken in bin-index order. The first wave of a bin is the one
that holds the bin's lowest position, and the other waves follow in the
order of their lowest position.

When a bin closes with its line resident and no other bin in progress, and a
credit pulse arrives no later than the cycle after the close, its first beat
appears 6 cycles after the cycle in which the binner closed it, which is the
limit. With a later pulse, the first beat appears 5 cycles after the pulse.
A full bin closes in the cycle in which its 32nd hit is binned. The
specification, section Units and pipeline, gives the depth from the hit port
to that cycle.

Every transferred hit appears in exactly one wave.

L1 link
=======

=============  ===  =====  =====  ======  ==============================================
Port           Dir  Width  Clock  Budget  Description
=============  ===  =====  =====  ======  ==============================================
l1_req_valid   out  1      clk    320 ps  a line request is offered
l1_req_ready   in   1      clk    320 ps  the L1 side takes the request
l1_req_addr    out  48     clk    320 ps  byte address of the line, bits 6:0 are 0
l1_rsp_valid   in   1      clk    320 ps  a response beat is offered
l1_rsp_ready   out  1      clk    320 ps  the packer takes the beat, from a flop
l1_rsp_data    in   512    clk    320 ps  half a line
=============  ===  =====  =====  ======  ==============================================

A request is transferred at a rising edge where ``l1_req_valid`` and
``l1_req_ready`` are both 1. Once the packer raises ``l1_req_valid`` it keeps it
and ``l1_req_addr`` unchanged until the request is transferred. After each
transfer ``l1_req_valid`` is 0 for at least one cycle, so requests come at
most every other cycle.

Each request gets two response beats, low half first. Beat 0 carries bytes
0 to 63 of the line (granules 0 and 1), and beat 1 bytes 64 to 127. Byte n of
a beat is bits [8n+7:8n] of ``l1_rsp_data``. A beat is transferred where
``l1_rsp_valid`` and ``l1_rsp_ready`` are both 1, and the L1 side keeps
``l1_rsp_valid`` and ``l1_rsp_data`` unchanged until then. ``l1_rsp_ready``
comes from a flop and is 1 only while both halves of the packer's response
buffer have room, so it drops while a line read for a wave holds a fill
back. Responses come in request order, and the two beats of a line may have
any gap between them.

The packer requests a line when a bin opens for a line that its record buffer
neither holds nor is fetching. Lines held or fetched at a flush no longer
count. A line is fetched only for a bin, so at most 32 requests are
outstanding. How many requests a run makes depends on which slots are reused,
so a testbench should check the data that waves carry rather than the request
count.

Register port
=============

==========  ===  =====  =======  ======  ========================================
Port        Dir  Width  Clock    Budget  Description
==========  ===  =====  =======  ======  ========================================
reg_req     in   1      reg_clk  2.5 ns  request level
reg_write   in   1      reg_clk  2.5 ns  1 for a write, 0 for a read
reg_addr    in   16     reg_clk  2.5 ns  byte address
reg_wdata   in   32     reg_clk  2.5 ns  write data
reg_ack     out  1      reg_clk  2.5 ns  acknowledge level
reg_rdata   out  32     reg_clk  2.5 ns  read data, valid while reg_ack is 1
==========  ===  =====  =======  ======  ========================================

Handshake
---------

An access is a four-phase handshake:

#. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` stable. It keeps them stable while ``reg_req`` is 1.
#. The packer performs the access once and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid and stable while ``reg_ack`` is 1.
#. The host drops ``reg_req``.
#. The packer drops ``reg_ack``. The host raises the next request only after
   ``reg_ack`` is 0.

The request and the acknowledge each cross a two-flop synchronizer between
``reg_clk`` and ``clk``. With the core out of reset and ``clk`` at 709 ps,
``reg_ack`` rises on the fifth rising edge of ``reg_clk`` after ``reg_req``
rises. The acknowledge waits as long as the core is in reset. An access has
taken effect in the core when ``reg_ack`` rises.

Programming
-----------

To start, write TABLE_BASE_LO, TABLE_BASE_HI and TABLE_STRIDE, and
BIN_TIMEOUT if 256 cycles does not suit, then set CONTROL.ENABLE. When
records change in memory, write FLUSH after the new records are visible to
the L1 cache. To drain the packer, clear CONTROL.ENABLE, write FLUSH, and
read STATUS until IDLE is 1.

Register map
------------

Registers are 32 bits at byte addresses. Any other address, including one
whose bits 1:0 are not 0, reads 0, ignores writes and is acknowledged.
Reserved bits read 0 and ignore writes. All registers return to their reset
values on a core reset, and none is affected by a register-port reset.

======  ==============  ===========
Offset  Register        Reset value
======  ==============  ===========
0x00    TABLE_BASE_LO   0x00000000
0x04    TABLE_BASE_HI   0x00000000
0x08    TABLE_STRIDE    0x00000000
0x0C    BIN_TIMEOUT     0x00000100
0x10    FLUSH           0x00000000
0x14    STATUS          0x00000001
0x18    BIST_RESULT     0x00000000
0x1C    BIST_FAIL_MASK  0x00000000
0x20    CONTROL         0x00000000
======  ==============  ===========

STATUS reads 0x00000001 after a reset, because IDLE is 1 while nothing is in
flight.

.. list-table::
   :header-rows: 1
   :widths: 16 8 16 8 52

   * - Register
     - Bits
     - Field
     - Access
     - Meaning
   * - TABLE_BASE_LO
     - [31:6]
     - BASE_LO
     - RW
     - Table base bits 31:6, staged. The staged value takes effect with the
       next write of TABLE_BASE_HI. A read returns the value last written.
   * - TABLE_BASE_HI
     - [15:0]
     - BASE_HI
     - RW
     - Table base bits 47:32. The write commits the staged BASE_LO in the same
       cycle, so a hit never sees half of a new base.
   * - TABLE_STRIDE
     - [12:5]
     - STRIDE
     - RW
     - Record stride bits 12:5, so 0 to 8,160 bytes in steps of 32. A write
       whose stride is under 64 sets STATUS.OVERLAP.
   * - BIN_TIMEOUT
     - [15:0]
     - TIMEOUT
     - RW
     - Cycles from a bin's first hit to its close. A value of 0 acts as 1.
   * - FLUSH
     - [0]
     - FLUSH
     - WO
     - Writing 1 flushes the packer. Reads 0.
   * - STATUS
     - [0]
     - IDLE
     - RO
     - 1 when no hit is in a lane, no bin is open or closed, the write queues
       are empty, no L1 request or fill is outstanding and no wave is in
       progress.
   * - STATUS
     - [1]
     - STRADDLE
     - W1C
     - Set within 6 ``clk`` cycles of the transfer of a hit whose record
       lies at granule 3.
   * - STATUS
     - [2]
     - OVERLAP
     - W1C
     - Set by a TABLE_STRIDE write with a stride under 64.
   * - STATUS
     - [3]
     - ENABLE_REFUSED
     - W1C
     - Set when a write to set CONTROL.ENABLE is refused.
   * - STATUS
     - [4]
     - TABLE_READY
     - RO
     - 1 when TABLE_BASE_LO, TABLE_BASE_HI and TABLE_STRIDE have each been
       written, with any value, since the last core reset.
   * - BIST_RESULT
     - [0]
     - DONE
     - RO
     - The memory BIST has finished.
   * - BIST_RESULT
     - [1]
     - FAIL
     - RO
     - At least one macro failed. Valid once DONE is 1.
   * - BIST_FAIL_MASK
     - [27:0]
     - FAIL_MASK
     - RO
     - One bit per macro. Bit 3q + s is slice s (0 to 2) of staging port q
       (0 to 7), and bit 24 + g is the record SRAM of granule g.
   * - CONTROL
     - [0]
     - ENABLE
     - RW
     - 1 opens the hit ports. A write of 1 while STATUS.TABLE_READY is 0 is
       refused, so ENABLE stays 0 and STATUS.ENABLE_REFUSED is set. A write of
       0 always takes effect.

Clearing ENABLE stops new hits only. Hits already taken are binned, fetched
and sent as usual.

A flush closes all open bins and makes the lines in the record buffer
stale. Bins closed before it are sent with the lines they have. Every hit
transferred after the FLUSH write is acknowledged gets its record from an L1
request made after the flush.

Test ports
==========

=========  ===  =====  =======  ==============  ==========================================
Port       Dir  Width  Clock    Budget          Description
=========  ===  =====  =======  ==============  ==========================================
test_mode  in   1      clk      50% of period   1 in shift
scan_en    in   1      clk      50% of period   1 in shift
scan_in    in   17     clk      50% of period   chains 0 to 15 on clk, chain 16 on reg_clk
scan_out   out  17     clk      50% of period   chains 0 to 15 on clk, chain 16 on reg_clk
bist_en    in   1      clk      50% of period   1 runs the memory BIST
bist_done  out  1      clk      50% of period   BIST finished, sticky until core reset
bist_fail  out  1      clk      50% of period   a macro failed, valid once bist_done is 1
=========  ===  =====  =======  ==============  ==========================================

The budget of each test port is half the period of its clock in the mode
(scan chain 16 on ``reg_clk``). In the RTL ``scan_out`` is 0, since the chains
are stitched in the layout. In bist mode the L1 and wave ports are quiet.
Leave CONTROL.ENABLE at 0 then, so that the hit ports stay closed. The
register port works, so you can read BIST_RESULT and BIST_FAIL_MASK.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Hits of several lanes on one line in one cycle
     - They join one bin, in lane order within each direction.
   * - Hits of several lanes that each need a new bin, for different lines,
       in one cycle
     - The lowest such lane opens a bin. Each other such lane waits at least
       one cycle, and so does every lane above it.
   * - A hit is binned in the cycle in which its bin closes (full, timeout or
       flush)
     - The hit is in the bin and is sent with it.
   * - A hit's bin closes before the hit is binned
     - The hit opens a new bin for its line.
   * - A hit needs a new bin and none is free
     - If all 32 bins are open, the oldest open bin closes, once for that
       need. Otherwise the hit waits until a bin is released.
   * - Several writes reach one staging port in one cycle
     - They queue. The binner stops while any port holds more than two
       pending writes, so none is lost. At the ports this shows only as
       ``hit_ready`` falling.
   * - A row read and a pending write of the same position
     - The read returns the youngest write.
   * - A line read and a fill write on one SRAM
     - The read wins and the fill waits in the response buffer.
       ``l1_rsp_ready`` may drop.
   * - Two bins on the same line
     - They share one slot. No second request is made while the line is held
       or fetched and not stale.
   * - A flush while hits are in flight
     - A hit binned in or before the flush's cycle may be sent with the record
       as it was before or after the flush. The order is free. A hit
       transferred after the FLUSH write is acknowledged gets the new record.
   * - TABLE_BASE or TABLE_STRIDE is written while hits are in flight
     - A hit transferred after the write is acknowledged uses the new value.
       A hit in flight at the write may use any mix of the old and new base
       and stride, but never half of a base.
   * - BIN_TIMEOUT is written while bins are open
     - The new value applies to all open bins from the cycle after the
       write. A bin whose age has reached it closes.
   * - A status event and a write that clears its bit in one cycle
     - The bit stays set.
   * - A credit pulse in the cycle in which a wave takes a credit
     - Both are counted.
   * - A write sets CONTROL.ENABLE before the table is written
     - Refused, as in the register map.

Resets
======

============  =====================================  ===========================
Port          While the core is in reset             While the register port is
                                                     in reset
============  =====================================  ===========================
hit_ready     0                                      unchanged
l1_req_valid  0                                      unchanged
l1_rsp_ready  0                                      unchanged
wave_valid    0                                      unchanged
wave_credit   ignored                                counted
reg_ack       does not rise                          falls at the first rising
                                                     ``reg_clk`` edge after
                                                     ``reg_rst_n`` falls, and
                                                     stays 0
============  =====================================  ===========================

No port accepts a transfer while the logic behind it is in reset.

The core is in reset from the fall of ``rst_n``. The fall sets a reset
synchronizer at each port group, which closes ``hit_ready``,
``l1_req_valid``, ``l1_rsp_ready`` and ``wave_valid`` between clock edges, so
no transfer takes place at the next rising edge of ``clk``. The delay from
the pin through the synchronizer's asynchronous set to these outputs is not
bounded by timing analysis, as for every asynchronous reset. A fall that
comes within that delay of an edge may still let a transfer through at that
edge, and the reset drops it like one taken before the fall. With
``test_mode`` at 1 the four outputs follow the core reset from the first
``clk`` edge after the fall.

A core reset alone (``rst_n``) frees all bins, empties the FIFOs and queues,
invalidates the line slots, clears the credit count and returns the registers
to their reset values. CONTROL.ENABLE and STATUS.TABLE_READY are 0 after it,
so ``hit_ready`` stays 0 until software has written the table registers again
and set ENABLE. The contents of the macros are not cleared and are never read
before they are written again. The register port keeps working, but a request
waits for its acknowledge until the core has left reset. An access whose
handshake has not completed when the core reset is asserted keeps no effect
from before the reset. Depending on the phase of the handshake it may be
performed once more after the reset, on the reset values, and the order is
free. A read that the core performed before the reset may return the value
from before it. Software must program the table again after a core reset in
any case.

A register-port reset alone (``reg_rst_n``) returns the bridge to idle and
holds ``reg_ack`` at 0. The core, its registers and the other ports are
unaffected. An access in flight at the reset is performed once or not at all,
and the order is free. The host may raise ``reg_req`` from the rise of
``reg_rst_n`` on.

A reset of both domains acts as a core reset.

Integration requirements
========================

The L1 side must:

* be reset with ``rst_n``, so that no response to a request from before a
  reset arrives after it,
* return two beats for each request, in request order, low half first, and
  no beat without a request,
* keep ``l1_rsp_valid`` and ``l1_rsp_data`` unchanged until the beat is taken.

The launcher must:

* be reset with ``rst_n``, and drop a wave that the reset cut short,
* send no ``wave_credit`` pulse before the 8th rising ``clk`` edge after
  ``rst_n`` rises, because the packer leaves reset on the second edge,
* then send one pulse for each wave slot, at most 255, and one more each time
  it frees a slot,
* take the beats of a wave on consecutive cycles, since the port has no
  ready signal.

The register host must keep the handshake above, and drop ``reg_req`` while
``reg_rst_n`` is asserted. The test controller changes ``bist_en`` only while
``rst_n`` is asserted and holds ``test_mode``, ``scan_en`` and ``bist_en`` at 0 in
normal operation. The traversal unit has no reset requirement.

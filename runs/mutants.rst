=========================
Mutants of the testbench
=========================

The sign-off command draws 30 mutants over all modules and 20 more in control
logic, and the testbench must catch 26 and 14 of them. The first run on the
two-lane RTL caught 23 of the 30, so the testbench was not yet strong enough.

The survivors pointed at five gaps. The BIST run never saw a failing macro,
so a fail bit stuck at 0 went unseen. Nothing ran with test_mode set, so the
reset bypass of the synchronizers was never used. The L1 content gave every
record of a group the same arguments, so a uniform flag stuck at 1 passed.
Positions within a bin were not checked, so a wrong direction compare only
moved hits between the two ends of a bin. Few closes fell in the cycle in
which the staging buffer writes a macro, so the forwarding of that entry was
rarely used.

The testbench now has a BIST run with a stuck bit in every macro, which
expects all 28 fail-mask bits; a test-mode section at the end of the resets
run; L1 content with three shader classes and a quarter of common dwords; a
position check in every run (the bin's first record from 0 upward, the other
records from 31 downward); and timed closes and slot reuse in the flush and
eviction runs. Each new check was seen to fail on a copy of the RTL with the
mutant applied by hand.

Lines from the final run's report::

   all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   survivor 0 (all): rtl/hwp_record.sv:485: u_record.macro_ce[2] stuck at 1
   survivor 18 (all): rtl/hwp_record_first.sv:23: u_record.u_unused_pick.prefix[292] stuck at 1

Results
=======

===========================  ==============  ==============
Run                          All (bar 26)    Control (bar 14)
===========================  ==============  ==============
First mutant run             23 of 30        16 of 20
After the new tests          28 of 30        18 of 20
===========================  ==============  ==============

Two mutants over all modules still survive. A record SRAM enable stuck at 1
makes the macro rewrite, on idle cycles, the fill beat that it already holds,
which no output can show. A stuck bit in the free-slot picker matters only
when 37 slots are held at once, while at most 32 bins hold slots. The sign-off
command's own proof did not finish on either. The project's own proofs,
described at the end of this record, show that neither changes an output.

Whole sign-off run 4 drew the same two survivors over all modules and one in
control logic (the bar is met: the run passed ``mutants``), and runs 9 and 10
drew the same three::

   note: survivor 1 (all): rtl/hwp_record.sv:485: u_record.macro_ce[2] stuck at 1
   note: survivor 18 (all): rtl/hwp_record_first.sv:23: u_record.u_unused_pick.prefix[292] stuck at 1
   note: survivor 90 (control): rtl/hwp_staging_port.sv:99: bit 0 of a constant inverted in
     'if (rst) begin', in the logic of u_staging.g_port[4].u_port.head_valid

Survivor 90: a test
===================

The control survivor resets the write-head valid bit of staging port 4 to 1.
The port then writes its head register into row 0 while the core is in reset
and in its first cycle out of it. No read can reach that row before a new
write, but the port also reports a write in flight in that first cycle, so
the staging buffer is not idle then, and STATUS.IDLE, a registered copy of
the idle flags, reads 0 in the second cycle out of reset instead of 1.

The resets run now reads STATUS in that cycle. It raises the read during a
core reset and releases ``rst_n`` so that the bridge passes the request on
between the first two ``clk`` edges of the release. On a copy of the RTL with
the mutant applied by hand (a parameter that resets ``head_valid`` to 1 in
port 4 alone) the run fails, in Verilator and in the simulator::

   BENCH FAIL resets: STATUS read in the second cycle after a core reset gives 00000000, expected 00000001 (cycle 2246)

The same run, with the read released one cycle earlier, found that the frozen
RTL read STATUS as 0x00000000 in the core's first cycle out of reset, because
the IDLE copy of the idle flags reset to 0, while the register map gives
0x00000001. The IDLE flop now resets to 1, which the design review enters as
finding S6, and the miss is no longer listed. The resets run now checks the
first-cycle read as strictly as the second-cycle read, and passes.

Checks of the resets run on faulty copies
=========================================

Each new check of the resets run was seen to fail on a copy of the RTL with
one fault put in by hand. The fill pointer copy runs in Verilator only, since
a pointer without reset stays unknown in the four-state simulator.

=================================================  ==========================================================
Fault in the copy                                  First line of the failing run
=================================================  ==========================================================
credit count loaded from the pulses of a reset     ``wave started without a credit (launcher overrun)``
core acknowledge not held off by the core reset    ``reg_ack rose while the core was in reset``
bridge acknowledge not cleared by its reset        ``reg_ack high while the register port is in reset``
bridge state not returned to idle by its reset     ``no reg_ack for read of 000c``
L1 request pointer not reset                       ``L1 request for line 0000002000a that no hit uses``
staging port 4 head valid reset to 1 (mutant 90)   ``STATUS read in the second cycle after a core reset``
=================================================  ==========================================================

Partial sign-off run of the testbench
=====================================

The sign-off command ran the bench, mutant and coverage checks on the
testbench with the new reset sections, with two jobs, into
``build/tb_work/signoff_bench``::

   signoff run signoff/hwp.toml --only bench,mutants,coverage -j 2 --out build/tb_work/signoff_bench

   PASS  bench        16 of 16 items passed, 417 s
   PASS  coverage     3 of 3 items passed, 425 s
   PASS  mutants      2 of 2 items passed, 1164 s
     all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
     control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
     note: survivor 1 (all): rtl/hwp_record.sv:485: u_record.macro_ce[2] stuck at 1
     note: survivor 18 (all): rtl/hwp_record_first.sv:23: u_record.u_unused_pick.prefix[292] stuck at 1 in
       'prefix[level] | (prefix[level] << SPAN)', in the logic of u_record.u_unused_pick.prefix
       (Yosys's $or, pin A, bit 36 of 63)

The resets run now catches mutant 90. Coverage is
unchanged at 99.8% of lines (1,235 of 1,237) and 98.8% of branches (421 of
426). The twelve runs took 12.7 s together in Verilator, the resets run
0.79 s of it, and all twelve also pass in the simulator.

===========================  ==============  ==============
Run                          All (bar 26)    Control (bar 14)
===========================  ==============  ==============
Sign-off runs 9 and 10       28 of 30        19 of 20
With the second-cycle read   28 of 30        20 of 20
===========================  ==============  ==============


Survivors 1 and 18: proofs
==========================

A test cannot catch a mutant that changes no output, so these two get proofs
instead. The proofs run in SymbiYosys on the record buffer alone, with the
yices solver and with z3 for four of the invariant tasks. Run them with::

   make mutant-proofs

This runs ``tb/formal/prove.sh`` into ``build/formal``. ``PROOF_LIMIT`` sets
the seconds for each task (900 by default) and ``PROOF_JOBS`` the tasks run
at once (2). A task that is undecided, runs out of time or cannot run fails
its proof. The proofs on bad inputs, which must fail, run with
``bash tb/formal/prove.sh picker_any picker_bins64 macro_bist``.

Before each proof the script replaces every clock gate by a load enable on
the flops that it clocks, so that the buffer runs on one clock, removes the
record macros so that their read data is free, and maps the arrays to flops.
The solver needs the last step: with the tree of totals below held as an
array, one induction step did not finish in 15 minutes, and without it the
same step takes under a minute.

Environment
-----------

The claims hold for a buffer whose neighbours keep the rules below.

==================================================  ================
Rule                                                Proofs
==================================================  ================
Scan shift is off                                   all
The binner opens only a free bin                    all
The former releases only a bin whose line it read   all
The L1 side sends no beat it was not asked for      all
The former keeps only line reads of resident lines  macro
The BIST enable changes only in reset               macro
==================================================  ================

Invariants
----------

The claims rest on 52 invariants of the record buffer, each proved by
induction in a task of its own. A task takes as given every invariant in the
cycle before and the invariants ahead of it in the list in its own cycle.
Where a task needs only a few of them, it takes only those, which keeps the
tag compares and the sums of the others out of the solver.

Sums over the slots or bins are the hard part for the solver, so they are
followed by trees of registers that step with each lookup and release. One
tree over the slots follows the sum of the slot counts, and one over the bins
follows the bins on a picked slot. Each step of a proof then looks at one
node, and the levels of each tree are proved one at a time from the leaves
up, so that no sum wraps.

Most tasks check one picked slot, bin, entry or node, which is free in the
proof, so that the check covers every element while the solver sees only one
compare. The claim that a waiting fill entry names a filling slot is split
three ways. ``u_waiting_kept`` holds the pointer step alone (an older entry
that is waiting now was waiting in the cycle before), and
``u_queue_filling_new`` and ``u_queue_filling_old`` hold the claim for the
entry written in the cycle before and for the older entries. The older-entry
part checks one picked entry against one picked slot. Taken together the two
parts give the whole claim in every cycle, and every task that took the whole
claim takes both.

Yices left ``u_match_kept``, ``u_queue_high`` and the whole queue filling
claim undecided in 10 to 11 minutes each. With one picked slot or entry it
still had no answer when those runs were stopped after 6 to 9 minutes. The
script runs these two and both queue filling parts on z3, which decides each
in under 3 minutes.

Survivor 18
-----------

The stuck pin is bit 36 of pin A of the ``$or`` cell that reads
``prefix[292]``, in the unused-slot picker. Two claims cover it:

* ``picker_logic``: with the pin tied to 1, the picker gives the same grant,
  index and any flag as the picker itself whenever one of request bits 0 to
  36 is set. It differs exactly when those bits are clear and the lowest set
  bit is 37, 45, 53 or 61.
* ``picker_reach``: whenever a miss finds no spare slot, which is the only
  time the buffer takes the unused-slot picker's outputs, one of slots 0 to
  36 is unused. During a lookup the held slots number at most 31 (the active
  bins and a pending release), so at least 6 of slots 0 to 36 are free, and
  with no spare slot they are unused.

Survivor 1
----------

With the enable of macro 2 stuck at 1, the macro also writes granule 0 of
the high beat register to its slot in every cycle with no line read and no
high beat waiting. In BIST mode the wrapper takes the BIST enable instead,
so the mutant does nothing there. The macro model keeps its read data across
writes, so only the stored words could differ. Four claims cover it:

* ``u_bist_quiet``: in BIST mode no high beat arrives after the reset.
* ``u_resident_written``: a resident slot has taken a high beat since the
  last reset.
* ``u_idle_stored``: in an idle cycle after the first high beat, macro 2
  already holds that beat's granule at its slot.
* ``u_read_written``: a line read whose data the former keeps is of a slot
  that has taken a high beat since the last reset. The former drops the read
  of a bin whose lookup missed, which may find a slot never written.

The extra writes in idle cycles after the first high beat therefore store
the word already there. The extra writes before it go to a slot that takes a
high beat before any read of it whose data is kept.

Results
-------

``PROOF_JOBS=6 make mutant-proofs`` passes from start to end on one version
of the claims in 388 s. Every invariant is proved, so both survivors are
proved to change no output under the environment rules above.

::

   PASS picker_logic (0 s)
   PASS invariants (348 s)
   PASS picker_reach (25 s)
   PASS macro (14 s)
   4 passed, 0 failed

A second whole run on the same files, with six tasks at a time beside no
other job, passed again in 433 s (picker_logic 1 s, invariants 377 s,
picker_reach 35 s, macro 20 s), every one of the 57 tasks with PASS.

============  ===============================================  =======  =====
Proof         Claim                                            Verdict  Time
============  ===============================================  =======  =====
picker_logic  the stuck picker matches the picker whenever     PASS     0 s
              one of request bits 0 to 36 is set
invariants    52 invariants of the record buffer, a task each  PASS     348 s
picker_reach  a miss with no spare slot finds one of slots 0   PASS     25 s
              to 36 unused
macro         the four claims of survivor 1                    PASS     14 s
============  ===============================================  =======  =====

Most invariant tasks take 12 to 40 s, six at a time. The longest tasks and
the changed ones are below, with the time of the last run before the change.

=========================  ======  =====  ===============================
Invariant                  Solver  Time   Before
=========================  ======  =====  ===============================
``u_tag_single``           yices   215 s  192 s
``u_queue_high``           z3      165 s  undecided in 600 s
``u_match_single``         yices   108 s  90 s
``u_count_root``           yices   74 s   \-
``u_count_node``           yices   70 s   \-
``u_match_kept``           z3      19 s   undecided in 660 s
``u_queue_filling_old``    z3      16 s   undecided in 600 s (whole claim)
``u_queue_filling_new``    z3      14 s   undecided in 600 s (whole claim)
``u_waiting_kept``         yices   12 s   \-
=========================  ======  =====  ===============================

What is left
------------

The proofs hold for a buffer whose neighbours keep the environment rules
above, which are assumed and not proved here. The sign-off command's mutant
step runs its own proof, so its report will still list mutants 1 and 18 as
survivors, as in the runs above.

Proofs on bad inputs
--------------------

Each proof fails on a bad input. The three ran in 53 s after the whole run,
on the same version of the claims.

=============  ==========================================  =======  ==============================================
Proof          Bad input                                   Verdict  First failing line
=============  ==========================================  =======  ==============================================
picker_any     the picker claim for every request          FAIL     ``failed assertion ... at picker_logic.v:39``, 1 s
picker_bins64  a package copy with 64 bins                 UNKNOWN  ``failed assertion ... u_low_unused`` in the
                                                                    induction step, 33 s
macro_bist     the BIST enable free to change, 24 cycles   FAIL     ``failed assertion ... u_idle_stored ...
                                                                    step 8``, 19 s
=============  ==========================================  =======  ==============================================

In ``macro_bist`` the BIST enable rises in the cycle of a high-beat write,
so macro 2 takes the BIST write in its place, and the next idle cycle finds
a different word at the beat's slot. ``picker_bins64`` fails in the
induction step rather than with a trace from reset, since holding 37 slots
takes more cycles than a bounded run can reach. Its state keeps every
invariant that the task takes as given and holds slots 0 to 36 at once.

Mutants after the latency, port map and reset repairs
=====================================================

The RTL of rc10 changes the files that the draw reads, and the same draw now
gives other mutants under the same numbers. CI's bench step at commit
9a2a96d and a separate run of the mutant check (``--only
lock,design,bench,mutants``, 410 s) both caught 27 of 30 over all modules
and 19 of 20 in control logic, above the bars of 26 and 14::

   note: survivor 2 (all): rtl/hwp_staging_port.sv:205: u_staging.g_port[7].u_port.last_attr[0] stuck at 0 ...
   note: survivor 20 (all): rtl/hwp_record_first.sv:23: u_record.u_unused_pick.prefix[292] stuck at 1 ...
   note: survivor 22 (all): rtl/hwp_record.sv:542: u_record.macro_ce[2] stuck at 1
   note: survivor 90 (control): rtl/hwp_staging_port.sv:99: ... u_staging.g_port[4].u_port.head_valid

Survivors 20 and 22 are the record mutants that ``make mutant-proofs``
covers (18 and 1 above).

Survivor 2 clears bit 0 of the last written word of staging port 7 where a
row read forwards it. No run reached that forwarding path on any port,
since bins take a first port clear of the ports in use. The flush_timeout
run now has a block that makes a bin's filling write wait a cycle behind a
write of another bin on its port, so that the bin's first beat takes it from
the forwarding path, with attribute fields of all 0 and all 1. It reaches
the path on ports 3 and 5, and a copy of the RTL with bit 0 of the forwarded
word forced to 0 on every port fails it twice::

   BENCH FAIL flush_timeout: attributes of serial 3430 changed (cycle 15470)

Port 7 is not reached. With two lanes, lane 0 takes a first port from 0 to
3 and lane 1 from 2 to 5, so positions 0 and 1 of a bin never lie on port 7,
and only a write to position 2 or 3 that waited two cycles could be
forwarded there. The bench cannot steer four bins onto one port without
seeing their ports, and no test was built for it. Survivor 2 stays listed.

Survivor 90 resets the head valid bit of staging port 4 to 1, as before, and
the second-cycle STATUS read no longer sees it. The register file now takes
the core reset through a flop of its own, so STATUS holds IDLE at its reset
value through the core's first cycle out of reset, the only cycle in which
the mutant's port reports a write. The mutant's other effect is a write of
zeros (the head register loads zeros while its clock gate is forced on in
reset) into row 0 of port 4, and every position that a valid wave lane
reads is written by a hit taken after ENABLE is set, long after that
cycle. BIST writes every row before it reads. By this argument, which is
not proved, no port can show survivor 90, and no test was added. It stays
listed.

BIST address mutant: a test
===========================

A one-line fault in the BIST controller passed every test in CI at commit
65b406d. At each change of March element it loads the address with all
ones, where the RTL loads all zeros for the elements that count up::

   rtl/hwp_bist.sv:75
   old: address <= (element == UP_R1_W0 || element == DN_R0_W1) ? '1 : '0;
   new: address <= (element == UP_R1_W0 || element == DN_R0_W1) ? '1 : '1;

The first element, up(w0), starts from the reset address 0 and runs in
full. The three later up elements, up(r0,w1), up(r1,w0) and up(r0), then
start at their last address and run at address 127 alone, so the
controller sends 645 commands in place of 1,280 and ``bist_done`` rises at
the 655th rising ``clk`` edge after ``rst_n`` rises in place of the
1,290th. On clean macros every read still finds what was written, and the
two down elements still read every word as all zeros and as all ones, so a
stuck bit is found and ``bist_fail`` and the fail mask were right in both
BIST runs. The bench waited for ``bist_done`` without checking when it rose.

The two BIST runs (``bist`` and ``bist`` with ``fault_macro=all``) now count
the rising ``clk`` edges from the rise of ``rst_n``, sampling between
edges, and fail unless ``bist_done`` rises at the 1,290th, as the
specification gives in section Memory BIST. On the RTL both pass with the
count at 1,290. On a copy of the RTL with the fault applied, both runs fail
in the simulator and in Verilator::

   BENCH FAIL bist: bist_done rose at rising clk edge 655 after rst_n rose, expected 1290 (cycle 680)

and the bench of commit 65b406d passes both runs on the same copy in the
simulator.

The macro models give stuck bits only, so the bench shows the length of the
march and that it finds stuck bits, not that it finds the transition and
coupling faults that March C- is for. For example, a cell that cannot
change from 1 to 0 below address 127 is found by the full march in
down(r0,w1), after up(r1,w0) wrote it to 0. The faulty controller writes it
to 0 only in down(r1,w0), and its up(r0) reads address 127 alone, so it
finds such a cell only if the cell held 1 before up(w0). No model of such
faults was built, and a controller fault that kept the count of 1,280
commands but weakened the march in that way could pass the bench. This
stays listed.

The sign-off command ran the bench, coverage and mutant checks on the new
bench with six jobs, into a folder of its own::

   signoff run signoff/hwp.toml --only lock,design,bench,mutants,coverage -j 6 --out <folder>

   PASS  bench        16 of 16 items passed, 103 s
   PASS  coverage     3 of 3 items passed, 114 s
   PASS  mutants      2 of 2 items passed, 468 s
     all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
     control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The survivors are 2, 20, 22 and 90, as above; the draw does not hold the
BIST address mutant. Coverage reads 99.7% of lines (1,310 of 1,314) and
98.5% of branches (448 of 455), the same as the bench of commit 65b406d in
the same partial run (``--only lock,design,bench,coverage``) in a clean
clone. The new check has not yet run in a whole sign-off run, which also
runs the bench on each netlist.

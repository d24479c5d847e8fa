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
when 37 slots are held at once, while at most 32 bins hold slots. Both are
left as probable equivalents; the sign-off command's own proof did not finish
on them.

Whole sign-off run 4 drew the same two survivors over all modules and one in
control logic (the bar is met: the run passed ``mutants``)::

   note: survivor 1 (all): rtl/hwp_record.sv:485: u_record.macro_ce[2] stuck at 1
   note: survivor 18 (all): rtl/hwp_record_first.sv:23: u_record.u_unused_pick.prefix[292] stuck at 1
   note: survivor 90 (control): rtl/hwp_staging_port.sv:99: bit 0 of a constant inverted in
     'if (rst) begin', in the logic of u_staging.g_port[4].u_port.head_valid

The control survivor resets one staging port's write-head valid bit to 1.
The port then writes its head register, which the forced-on clock gate
loaded with zeros during reset, into row 0 in the first cycle after reset,
and counts one write in flight for that cycle. No bin holds a slot of that
row yet, since CONTROL.ENABLE keeps the hit port closed until software sets
it, and a position is always written before it is read, so neither the
waves nor the stop rule can show the write at a port. It is left as a
probable equivalent with the other two; no test was added for it, and the
sign-off command's proof did not settle it.

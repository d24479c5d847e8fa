======================
DRC beyond one draw
======================

The sign-off command's drc check runs the flow's KLayout deck on windows of
the die, not on the whole layout. The die of 355.536 x 213.300 µm is cut
into 36 x 22 = 792 windows of about 10 µm, and one run reads a fifth of
them, 159, drawn by its seed. The 198 windows over the notch hold nothing of
the block, so 594 windows cover the L. Sign-off runs 9 and 10 read the
default draw on rc5 and passed. To read most of the L, the check was run
again on layout rc6 with other seeds, each run with its own output folder::

   signoff run signoff/hwp.toml -D variant=notch3 --only drc --seed N -j 4 --out build/drc_rc6_seedN

Run notch3 is rc6 (see the congestion record); its GDS is the one that
``make final`` builds for the layout of record, equal in content to the
build of sign-off run 11. Each run first held the GDS to the database
(``gds/wires``, ``gds/cells``) and then ran the deck's 258 rules.

``scripts/drc_windows.py`` reads the window files that each run leaves in
its folder and places each on the grid by the shapes that lie within it.
Its count is a lower bound: a window whose shapes are few can be taken for
its neighbour, so a run of 159 windows shows 154 to 157 distinct ones.

Results
=======

==================  ======  ========  ===========  ==============  =======================
Run                 Seed    Verdict   Time         New windows     Windows read so far
==================  ======  ========  ===========  ==============  =======================
seed 1 on rc6       1       pass      4,098 s      154             154
seed 2 on rc6       2       pass      4,089 s      95              249
seed 3 on rc6       3       pass      3,204 s      74              323
seed 4 on rc6       4       pass      3,215 s      45              368
==================  ======  ========  ===========  ==============  =======================

Every run passed with no marker in a rule that stock blocks do not break.
Between 325,428 and 336,255 markers in 17 to 19 rules that stock blocks
break too were left unjudged by the command in each run, as in sign-off.
The four seeded runs read 368 of the 594 windows over the L (62.0%, 46.5% of
the die's 792). No rule failed in a new window, so nothing in the layout
had to change.

A run with seed 1 on rc5 passed too (3,190 s) and, with the default draw of
sign-off run 10, read 257 of rc5's windows. Those runs are of the earlier
layout and are not counted above.

Seeds 1 to 6 on rc8
===================

Layout rc8, the layout of record, was read again with seeds 1 to 6, each
run on the GDS that ``make final`` builds, whose DEF has the same checksum
as that of sign-off runs 13 to 15::

   signoff run signoff/hwp.toml --only drc --seed N -j 3 --out build/drc_rc8_seedN

Two runs went side by side at a time. The same six seeds had passed on rc8
in the session before, in 1,698 to 1,956 s each, but their folders were
lost with the machine, so the windows below are counted from the runs of
this session and the default draw of sign-off run 15.

==================  ======  ========  ===========  ==============  =======================
Run                 Seed    Verdict   Time         New windows     Windows read so far
==================  ======  ========  ===========  ==============  =======================
sign-off run 15     -       pass      in the run   158             158
seed 1 on rc8       1       pass      1,624 s      101             259
seed 2 on rc8       2       pass      1,643 s      68              327
seed 3 on rc8       3       pass      1,685 s      41              368
seed 4 on rc8       4       pass      1,743 s      28              396
seed 5 on rc8       5       pass      1,726 s      22              418
seed 6 on rc8       6       pass      1,746 s      15              433
==================  ======  ========  ===========  ==============  =======================

Every run passed. The stock rules that the command leaves unjudged held
323,388 to 339,161 markers in 17 to 19 rules in each run. The seven draws
read 433 of the 594 windows over the L (72.9%, 54.7% of the die's 792). No
rule failed in a new window, so nothing in the layout had to change. Each
new seed adds fewer windows, since the draws overlap more and more::

   all runs: 433 of the die's 792 windows (54.7%), 433 of the 594 outside the notch (72.9%)

What was not read
=================

On rc8, 161 windows of the L were read in none of the runs above. On rc6,
226 were left. The deck's
markers in the stock rules are not judged, as the command draws them.

Speed grade: window modes with far vectors
==========================================

The speed grade's floor of 2.04 million macroblocks a second, at most 612
cycles a macroblock at 800 ps, holds on any content. With the early strip
fill alone (``1g25/16-strip-fill.patch``) it held only while every integer
vector kept ``x`` of -39 or more. The window_rate run now has pictures whose
every integer vector has ``x`` of -48 to -40 (far), and pictures in which
such macroblocks alternate with ones whose vectors have ``x`` of 39 to 47
(swing). On the RTL with the early fill alone, the run read:

.. code-block:: text

   picture 0, frame, vectors within 12 samples: 603 cycles a macroblock from macroblock 3 to 13
   picture 1, four-vector and field, vectors within 12 samples: 611 cycles a macroblock from macroblock 3 to 13
   picture 2, frame, x of -48 to -40: 655 cycles a macroblock from macroblock 3 to 13
   picture 3, four-vector and field, x of -48 to -40: 663 cycles a macroblock from macroblock 3 to 13
   FIGURE window_far_cycles_per_mb 663

Cause
-----

The next strip overwrites the 16 columns at the window's left edge, which a
far macroblock reads up to its prediction pass. Its strip was therefore
accepted only after that pass, and the next macroblock waited for the whole
strip before its first pass, so 64 cycles followed the search in series, as
in the block.

First attempt
-------------

The next macroblock started without its strip, and only its passes that
reach the strip's columns waited for it. The strip beats still went in only
in cycles without a window read. The bench got slower: 648 cycles a
macroblock on the workload (562 before) and 664 on window_rate (611). A
trace of window_rate showed why. A strip that had not quite filled beside
the previous macroblock now crept in beside the next one's passes, which
read the window in all but about 40 of their 588 cycles, and completed 477
cycles after that macroblock's start. The next tile follows the strip on the
window port, and the next GMC pass needs that tile, so the macroblock after
started 164 cycles after the previous one's last read.

Fix
---

A window read uses only the macro of its row's parity in each bank, and the
read of the other macro was thrown away (the second read row had no load).
The window store now enables only the read's macro and writes the beat's
other row in the same cycle, and takes the beat once both rows are in
(``1g25/17-late-strip.patch``). A late strip then fills in 128 cycles beside
the frame and block passes. With the late start this gave 536 cycles on the
workload and 597 on window_rate, and on trial pictures of far vectors
(``x`` of -46 to -42) 589 and 597.

A review of the plan then showed two faults (design review, ES-4 and ES-5).
The wait had been written for the late case only, and the swing content's
cause was misstated, because most of the loss comes from the beats' row
order and not from the window's width. The plan now states one rule, and a
waiting pass waits only until the strip holds the beat with its last row.
On trial swing pictures (``x`` of 39 to 45 on odd macroblocks) that took
the rate from 627 to 613 cycles with frame predictions and from 635 to 620
with four-vector and field ones. With the right-hand macroblocks' rows low
in the window (``y`` of 40 to 44) it gave 623 and 631.

The sequencer checks in simulation that a pass of a macroblock whose strip
is still to come ends left of the strip's columns or above its first
missing row. On a copy whose beat bound was two beats short, the check
failed both trial swing cases ("pass of part 0 reads window column 114 and
row 76 before its strip holds them").

Results
-------

Bench of the grade (``signoff run signoff/steerage_me_1g25.toml``, the
window_rate run's means from macroblock 3 to 13), every run passing:

====================================== ============ ======= =================
Content                                Early strip  After   Million a second
                                       alone                after
====================================== ============ ======= =================
workload (GMC wins part)               562          536     2.33
frame, vectors within 12 samples       603          589     2.12
four-vector and field, within 12       611          597     2.09
frame, every ``x`` of -48 to -40       655          589     2.12
four-vector and field, the same        663          597     2.09
frame, swing                           629          607     2.06
four-vector and field, swing           637          622     2.01
frame, swing with ``y`` of 40 to 47    629          619     2.02
four-vector and field, the same        637          628     1.99
====================================== ============ ======= =================

The swing rows with four-vector and field predictions and those with the
right-hand rows low in the window stay below the floor of 612 cycles, and
stand in the pending list with their cause.

Layout and sign-off
-------------------

The grade was laid out again in a fresh clone at eight threads. Its first
layout (commit ce0f9a4) failed the spare report: output6405 at (187.43,
142.97) lay 15.36 um from spare_g40, with 7 cells beyond the bound of 15
um. The spare stage samples row points on a 2 um grid, which stops 1.94 um
below the core's top edge, and the groups move on legalization. The stage
now counts every placed cell's centre as a row point too in the speed
grade, which gives 90 groups where there were 86, and the worst cell lies
13.75 um from its group. The low-power grade, which uses the same stage
without the cell points, rebuilt to its DEF sum 8f9fdf55.

A whole run of that first layout also failed the goals check, because the
clone's patched sources predated the testbench's far pictures and the run
measured no ``bench_window_far_cycles_per_mb``. The sign-off run reads the
patched copy as it stands, so ``make g25-src`` must come first in a clone
that pulls a testbench change.

On the second layout (routed DEF ``bcc61071``), the whole run at commit
0577324 gave:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 266 s
   PASS  mutants      2 of 2 items passed, 1526 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS steerage_me_1g25: 30 passed; not applicable: antenna, levels, faults, record
   figures: ... bench_cycles_per_mb=536 bench_window_cycles_per_mb=597 bench_window_far_cycles_per_mb=597
   bench_window_swing_cycles_per_mb=628 ... power_mw=78.4 period_ns=0.8 setup_slack_ns=0.014089
   hold_slack_ns=0.007752 ... mb_per_us_window_far_vectors=2.0938 energy_per_mb_nj=38.89

======================= ============== ===============
Figure                  Layout of      Layout of
                        808ef33        0577324
======================= ============== ===============
setup at SS             +41.1 ps       +14.1 ps
hold at FF              +5.8 ps        +7.8 ps
power at TT, workload   86.4 mW        78.4 mW
energy a macroblock     44.5 nJ        38.9 nJ
spare groups            83             90
placed cells            78,206         78,377
======================= ============== ===============

The own checks passed 6 of 6 (scan chains of 977 to 978 flip-flops, SLVT
7.23%), the pins and outline are the block's, the spare report passes, and
``make g25-compare`` finds 113,762 transfers alike with the block's ECO in
all twelve runs, from 5,896 cycles earlier to 20 later. The design-rule
draws judged 220 of the 375 windows (the run and five draws), and the
flow's deck on the other 155 found 50,063 markers, all in rules that stock
blocks break (``make g25-drc-own``).

Not checked
-----------

The second form of the miss, a macroblock whose frame vector keeps the
strip late while one of its own block vectors reaches the new columns low
in the window (design review LS-6), has no run. The mutants that survive
the grade's draws are listed in the README, among them 95, one of the early
strip's bound checks, which no run catches.

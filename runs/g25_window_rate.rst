Speed grade: window-mode rate
=============================

The speed grade's floor is 2.04 million macroblocks a second, at most 612
cycles a macroblock at 800 ps. Its first limits judged it on the workload
run alone, whose content GMC wins in part. The window_rate run, on content
where a window mode wins every macroblock, measured the grade at the block's
rate, over the floor:

.. code-block:: text

   picture 0 row 0, frame: 655 cycles a macroblock over 7 intervals
   picture 1 row 0, four-vector and field: 663 cycles a macroblock over 7 intervals
   FIGURE window_cycles_per_mb 663

Cause
-----

In a window mode the prediction pass reads the window after the decision,
and the next macroblock's strip, which overwrites the 16 columns at the
window's left edge, was accepted only after that pass's last read. The 64
strip beats therefore followed the prediction pass, and the next search
waited for them. A GMC macroblock has no prediction pass, which is why the
workload run stayed at 600 cycles.

Fix
---

Every pass of a partition reads from window column 55 + x + its column
offset on, where x is its integer vector, because the half step, the quarter
step and the decided vector stay within one sample of it. The patch
``1g25/16-strip-fill.patch`` opens the window to the next strip from the
macroblock's start on when all seven vectors have x of -39 or more (-47 for
blocks 1 and 3, whose offset is 8) and the next macroblock's vectors are in
and do not mark a row start. A first version used -39 for every partition;
a review of the plan showed that blocks 1 and 3 stay clear down to -47. The strip is then
written in the cycles without a window read, which are the pipeline drain,
the decision and the drain after the prediction pass, so the next search
finds it complete. The window store's check that no fill ever waits on a
read gives way to a check in the sequencer that every pass of such a
macroblock starts right of column 15.

The edges case gained a picture with integer vectors at both ends of their
range and either side of the bound: macroblock 1 on it (-39, and -47 in
blocks 1 and 3), macroblock 2 one column past it everywhere, macroblock 3
past it in block 3 alone. On a copy of the grade with the bound moved one
column, to -40, the sequencer's check failed the edges run ("pass of part 0
reads window column 15, inside the strip that fills early"), and with the
blocks' bound at -48 it failed on part 4. Without that check the same copy passed every run, because
the early strip beats fell after the search passes' reads of column 15 and
the prediction did not reach it. With the bound at -48, the edges run failed
on the beats alone (picture 2 macroblock 0, pred row 0).

Results
-------

Bench of the grade (``signoff run signoff/steerage_me_1g25.toml --only
design,bench``), every run passing:

=================================== ======== ======== =====================
Run                                 Before   After    Million a second after
=================================== ======== ======== =====================
workload (GMC wins part)            600      562      2.22
window_rate, frame                  655      603      2.07
window_rate, four-vector and field  663      611      2.05
=================================== ======== ======== =====================

The transfers stay the block's ECO's in order and data on every run (``make
g25-compare``), now up to 1,871 cycles earlier. In the core reset run the
grade's sources stand a picture further on at the second reset, so both
restart at different pictures and the comparison leaves out what follows
that reset. The bench itself checks the grade's whole run.

Not checked: no run holds window-mode content with a vector past the bound
in every macroblock of a row, so the grade's rate on such content is not
measured. By the schedule it is the block's, 663 cycles, below the floor,
so the floor holds on window-mode content only within the bound.

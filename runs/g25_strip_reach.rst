Speed grade: passes that reach a strip still to come
====================================================

The window_rate run gained pictures in which a macroblock's passes read the
16 columns that the next strip replaces in some partitions and the columns
of its own strip, which may still be coming, in others (pictures 8 to 17).
On the RTL with the late strip (``1g25/17-late-strip.patch``) they read:

.. code-block:: text

   picture 8, frame, frame vector right and low, the others at x of -48 to -40: 649 cycles a macroblock from macroblock 3 to 13
   picture 10, four-vector and field, frame vector right and low, the others at x of -48 to -40: 658 cycles a macroblock from macroblock 3 to 13
   picture 12, four-vector and field, blocks and fields right and low, frame at x of -48 to -40: 618 cycles a macroblock from macroblock 3 to 13
   picture 16, four-vector and field, every vector at x of -48 to -40 and every vector right and low in turn: 627 cycles a macroblock from macroblock 3 to 13
   FIGURE window_reach_cycles_per_mb 658

Cause
-----

Where any integer vector of a macroblock reached the columns of the next
strip, the strip went in only after the macroblock's last prediction
result. In picture 8 the last read of those columns comes in the block and
field quarter steps, well before the prediction. The next macroblock then
started without its strip, and its first pass, the frame's half step,
needed rows down to 73 + ``y`` and waited for beat 56 to 60, with every pass
after it.

Fix
---

``1g25/18-strip-reach.patch`` has three parts, and
``1g25/19-prediction-order.patch`` a fourth:

* Within a step the sequencer issues the lowest part that can go, so a half
  step that waits for its strip rows gives way to later parts.
* At the decision the strip may fill where the decided mode's prediction
  passes start at column 16 or more.
* The search ends at the prediction's last window read, not at its last
  result, and the next macroblock may start there.
* The prediction runs the parts that read the strip's old columns first,
  and the strip fills once the pass after the last of them has started.

The first form opened the strip at the prediction's last read but still
started the next macroblock at the last result. Its figures and the
others, from ``signoff run --only lock,design,bench`` on each RTL, every
run passing:

====================================== ========== ========== ========== ==========
Content (window_rate)                  Late strip First form Patch 18   Patch 19
====================================== ========== ========== ========== ==========
workload (GMC wins part)               536        536        528        528
frame, near (picture 0)                589        589        570        570
four-vector and field, near (1)        597        597        578        578
frame, far left (2)                    589        589        570        570
four-vector and field, far left (3)    597        597        578        578
swing (4 to 7)                         607 to 628 589 to 605 576 to 596 576 to 591
frame right and low, the others far    649        589        570        570
left, frame wins (8, 9)
the same, four-vector and field (10,   658        597        598        588, 589
11)
blocks and fields right and low, frame 617, 618   597        586        586
far left (12, 13)
swing of every vector (14 to 17)       620 to 627 603 to 615 594 to 606 594 to 606
FIGURE window_reach_cycles_per_mb      658        615        606        606
====================================== ========== ========== ========== ==========

The decision takes the results in any order, and the quarter step still
waits for its own half result. The swing of every vector stays the dearest
kind on the window_rate run, because there the next macroblock needs the
strip's low rows in every partition.

Ends of the range
-----------------

``make g25-window-extremes`` runs the same measurement on a case written at
run time whose integer vectors lie at the ends of their range. The design
review of the change (RC-1) showed content that the window_rate pictures
miss: one partition of every macroblock at ``x`` of -48 and the others at
(47, 47), with the mode that reads the far partition winning every
macroblock. The far partition's prediction kept the strip out until the end
of the search, and ``19-prediction-order`` runs it first. On the RTL of
commit 39b0d78:

====================================== ========== ========== ==========
Pictures of window_extremes            Late strip Patch 18   Patch 19
====================================== ========== ========== ==========
frame right and low, the rest far left 651        570        570
(0, 2)
the same, four-vector and field (1, 3) 659        599        589
frame far left, the rest right and low 619        587        587
(4)
swing at the corners (5 to 10)         620 to 628 599 to 607 596 to 607
four-vector throughout, block 0 or 2   659        626        594
far left (11 to 13)
four-vector throughout, block 3 far    659        583        583
left (14)
field throughout, one field far left   659        636        633
(15 to 17)
====================================== ========== ========== ==========

Block 3 at ``x`` of -48 reads column 15 in its search, but its decided
vector lies at -48 to -47.5, so its prediction starts at column 16 and the
strip fills from the decision. Pictures 15 to 17 stay below the floor, at
633 cycles, 1.97 million macroblocks a second. A field pass reads rows of
one parity, and a beat is taken only once both its rows are in, so no beat
goes in beside the second field's prediction or the next macroblock's far
field half step. The next macroblock's other passes need the strip's rows
down to 120, and about 56 beats go in while its search waits. This stands
in the pending list (``steerage_me_1g25_window_extremes``). The target
fails on it, and ``make g25-window-extremes-fault`` passes, because on the
sources of step 17 the check fails at 659.

Checks
------

The sequencer's early-strip check, that every pass taken while the next
strip may fill starts right of column 15, now covers the fill from the
decision and the fill beside the prediction. It failed the window_rate run
on a copy whose frame bound at the decision lay two samples too far left::

   %Error: me_sequencer.v:743: Assertion failed in steerage_me_tb.dut.u_sequencer: pass of part 0 reads window column 15, inside the strip that fills early

and on a copy that ran the far parts last::

   %Error: me_sequencer.v:804: Assertion failed in steerage_me_tb.dut.u_sequencer: pass of part 3 reads window column 15, inside the strip that fills early

Mutants
-------

The first whole sign-off run of the prediction order (layout of commit
6a88fd1) passed 29 groups and failed the mutants group before any mutant::

   ERROR mutants      0 of 1 items passed, 649 s
           error run: with no mutant on, run test=workload,period_ns=0.8,cases= of steerage_me_tb does not pass
           on the RTL as Yosys reads it: BENCH FAIL, after: ERROR cycle 3634: picture 0 macroblock 4 pred row 0
           sample 8: expected 126, got 143

The group passed on the sources of step 18. On a copy that took the
prediction part from the pass count again, the workload passed and only
window_rate failed, where the fill beside the prediction needs the order.
The order had been built slot by slot with a data-dependent part-select in
a function and picked with a part-select indexed by the pass count. Each
part's slot is now the number of mode parts ahead of it, every index is
constant, and a case picks the slot (commit 2ff4ad7). The new function
equals the old one on 20,000 random records in the simulator, the RTL
bench gives the same figures, and the mutants group passes (``signoff run
--only mutants``, 294 s).

Layout and sign-off
-------------------

Every layout was made at eight threads. The first one, of the first form
of ``18-strip-reach`` in the working tree, failed sign-off's electrical
check (``signoff run --only slack,electrical``)::

   fail slew/func/SS: 9 pins over; worst u_search_engine/u_select/shift[9][1]$_DFF_P_/SE 0.4143 ns (at most 0.32)

These are scan enable pins, whose tree no stage's repair sees under the
case analysis on ``scan_en``, the cause found on the row width 8 grade. The
grade now runs the same repair stage after routing (``12_repair``), and
its layout is that stage's. On the layouts since, the stage found no pin
over a limit, and the electrical check passed. The layout of
``18-strip-reach`` rebuilt in a fresh clone to the same DEF sum, and that
of commit 6a88fd1, in a fresh clone, passed every group but mutants
(above). The layout of commit 2ff4ad7 (routed DEF ``e88118fc``) gave SIGNOFF
PASS in the whole run at commit 2bf5413, with +18.2 ps of setup and +7.6 ps
of hold, but the flow's deck then found a marker in it (next section). The
layout of commit 71c9f9c (routed DEF ``c706a06e``), with its views
committed, gave in the whole run at commit 6934dd9::

   PASS  mutants      2 of 2 items passed, 1279 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS steerage_me_1g25: 30 passed; not applicable: antenna, levels, faults, record
   figures: bench_row_width=4 bench_cycles_per_mb=528 bench_window_cycles_per_mb=578
   bench_window_far_cycles_per_mb=578 bench_window_swing_cycles_per_mb=591
   bench_window_reach_cycles_per_mb=606 synth_cells=67026 ... setup_slack_ns=0.017493
   hold_slack_ns=0.008282 ... mb_per_us_window_reach=2.06271 energy_per_mb_nj=38.690

======================= ============== ===============
Figure                  Layout of      Layout of
                        0577324        71c9f9c
======================= ============== ===============
setup at SS             +14.1 ps       +17.5 ps
hold at FF              +7.8 ps        +8.3 ps
power at TT, workload   78.4 mW        78.9 mW
energy a macroblock     38.9 nJ        38.7 nJ
static IR drop          1.86%          1.95%
tree skew               23.3 ps        22.8 ps
port registers          13.0 ps        9.6 ps
cells after synthesis   66,206         67,026
placed cells            78,377         79,175
spare groups            90             93
======================= ============== ===============

In the same clone the own checks passed 6 of 6 (16 chains of 979 to 980
flip-flops, 6.79% SLVT, rate loop 3 to 5 cycles), ``make g25-check-pins``
found the 875 pins and the outline identical to the block's, the spare
report passed with 93 groups and the worst cell 13.64 um from its group,
and ``make g25-compare`` found 141,752 transfers alike with the block's ECO
in all 12 runs. ``make g25-window-extremes`` failed at 633 cycles as
described, and ``make g25-window-extremes-fault`` passed.

The mutants group's survivors are 1, 4 and 16 of the default draw, as on
the block, and 95, 104 and 107 of the control draw. Survivor 104 keeps the
early strip from the macroblock's start off, which changes the rate alone.

Design rules
------------

The tool row was tried again on the layout of commit 2ff4ad7. The whole
run's draw and two more (``make g25-drc-draws DRC_SEEDS="1 2"``) judged 158
of the 375 windows, none of them over an SRAM, so the draws still never
reach those windows. ``make g25-drc-own`` ran the flow's deck on the other
217 and failed::

   drc-own: GATE.ACTIVE.S.4: 1 markers, judged
   drc-own: window 9,13: GATE.ACTIVE.S.4 at (93.943,127.872;93.948,127.953)
   FAIL drc-own: 1 markers in 217 windows lie in rules that no passing sign-off draw shows

The marker lies inside the layout's only AO211x2_ASAP7_75t_L, which the
route stage's repair had chosen. The deck reports the same marker on that
kit cell alone (``make stock-cell-drc STOCK_CELLS=AO211x2_ASAP7_75t_L``)::

   stock-cell-drc: AO211x2_ASAP7_75t_L N: ACTIVE.LUP.1 2 GATE.ACTIVE.S.4 1
   stock-cell-drc: AO211x2_ASAP7_75t_L FS: ACTIVE.LUP.1 2 GATE.ACTIVE.S.4 1

So it is a class that a stock block using that cell breaks. Repair in this
grade now never picks that cell (``REPAIR_DONT_USE_MORE`` in its
configuration), and the grade was laid out again (commit 71c9f9c). Its
draws judged 157 windows, and the deck on the other 218 found the same
marker in the SLVT flavour, which repair chose in its place::

   drc-own: window 9,13: GATE.ACTIVE.S.4 at (93.781,127.872;93.786,127.953)
   FAIL drc-own: 1 markers in 218 windows lie in rules that no passing sign-off draw shows

The deck gives the marker on the lone AO211x2 of every flavour. On the
layout of commit 0577324 sign-off's draws 2 to 5 each judged a window with
a GATE.ACTIVE.S.4 marker (at 160.687, 91.152) and passed, and the drc check
fails on every rule that stock blocks don't break, so sign-off counts this
rule among those that they do. The draws of this
layout never reached window 9,13, so ``make g25-drc-own`` fails on it and
the item stays open. Barring the LVT flavour alone was no cure.

Three more draws (seeds 3 to 5) passed and brought the windows judged to
217, none of them window 9,13, so the deck was not run again.

Not checked
-----------

* The field content of the extremes run stays below the floor.
* ``make g25-drc-own`` fails on the one AO211x2 marker.
* The rate figures come from the RTL. No bench run measures the rate on
  the netlist, whose transfers sign-off's gate simulation checks.
* Survivors 95, 104 and 107 of the control draw are not argued.
* The first review of the change ended without a report, and the second
  had the requirements' paragraphs that concern the review only.

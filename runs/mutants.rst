Mutation runs
=============

The sign-off command's mutants group changes one bit of the RTL at a time
(an operator, a condition, a constant or a register, inverted or stuck, or a
lost reset) and runs the testbench's nine runs on each mutant. A mutant is
caught when a run fails or hangs. It draws 30 mutants over all modules and 20
more in control logic, and the bars are 26 of 30 and 14 of 20. A mutant that
a proof shows to change no output is replaced, and so is one that only
touches a RAM's idle pins or unused reads. One left undecided after about a
minute of proof counts as a survivor.

We run the group at row width 4 together with the groups it depends on::

    signoff run signoff/steerage_me.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/survivors

The whole command takes about 7 minutes on four threads.

Results
-------

The first run is of commit 2966e0e, the second of commit 10344ba, which adds
the tests below. The draw is the same in both, because it depends only on
the text of each expression. An earlier run at width 8 left the same four
survivors.

=============================== ================= =================
Figure                          2966e0e           10344ba
=============================== ================= =================
All modules, caught             26 of 30          27 of 30
Control logic, caught           20 of 20          20 of 20
Proved equivalent, replaced     3                 3
Set aside by rule, redrawn      8                 8
Survivors                       1, 3, 15, 17      1, 3, 15
Line coverage                   99.53%            99.80%
Branch coverage                 98.44%            98.67%
Mutants group                   452 s             419 s
=============================== ================= =================

The survivors as the report of the first run names them::

    survivor 1 (all): rtl/me_tile_store.v:31: '~(rd_en & (rd_buf == tile_buf))' stuck at 1, in the logic of u_tile_store.write_go
    survivor 3 (all): rtl/me_quarter_stage.v:48: u_search_engine.g_vertical[0].u_phase.take_value[0] stuck at 0 in 'neighbour & {8{take_value[0]}}', in the logic of u_search_engine.g_vertical[0].u_phase.value (Yosys's $and, pin B, bit 6 of 8)
    survivor 15 (all): rtl/me_warp_fetch.v:137: 'used[0] & used[1]' inverted, in the logic of u_warp_unit.u_fetch.prefetch
    survivor 17 (all): rtl/me_sequencer.v:195: bit 0 of 'q - p' stuck at 0, in the logic of u_sequencer.ivec_older (Yosys's $sub, pin Y, bit 0 of 2)

The runs stay well inside the bench's budget of 40 s. Wall times are those
of the bench group's own runs and vary by about 0.1 s from one run to the
next, simulated times are those of the logs.

====================== ================= =================
Run                    2966e0e           10344ba
====================== ================= =================
workload               0.27 s, 20 us     0.22 s, 20 us
stalls, seed 1         0.25 s, 24 us     0.16 s, 24 us
stalls, seed 2         0.09 s, 7 us      0.13 s, 14 us
modes                  0.06 s, 6 us      0.15 s, 11 us
edges                  0.07 s, 6 us      0.07 s, 6 us
sets                   0.13 s, 9 us      0.11 s, 9 us
core_reset             0.31 s, 24 us     0.40 s, 43 us
ctl_reset              0.20 s, 18 us     0.12 s, 18 us
late_vectors           0.21 s, 19 us     0.13 s, 19 us
all nine               1.58 s            1.49 s
====================== ================= =================

How we judged the survivors
---------------------------

For each survivor we applied the mutant by hand to a scratch copy of the
RTL, added counters at the spot that the mutant needs, and added a hash,
taken in every cycle, of the handshake outputs and of each output stream's
data while its valid is high. These copies were never committed. Each ran the nine runs of the new testbench,
and we compared its hashes with those of the unmutated copy.

Survivor 17, picture numbers after a core reset
-----------------------------------------------

After a core reset the sequencer drops the picture of every port that holds
an older picture number than another port. ``newer(q, p)`` takes ``q - p``
modulo 4, so that 1 ahead is newer and 2 ahead is newer only for the larger
number. With bit 0 of the difference stuck at 0, 1 ahead reads as level and
3 ahead reads as 2 ahead. The mutated call is ``newer(win_pic_id,
ivec_pic_id)``, as the mutated netlist shows. Its answer alone decides
``ivec_older`` only where ``cur`` is level with ``ivec``, and it is wrong
there for one pair, ``win`` at 3 and ``ivec`` at 0, where ``ivec`` is the
newer. The two core resets of the old ``core_reset`` run never left ``win``
behind, so the mutant could not show.

``core_reset`` now ends with two more resets, taken while the streams are
idle and after the set of the next picture is committed. After the first,
``win`` resumes at slot 11 (picture number 3) and ``cur`` and ``ivec`` at
slot 12 (number 0). The block must drop slot 11 on ``win`` and run slot 12.
The mutant also drops slot 12 on ``ivec`` and aligns on slot 13, and the run
fails::

    cycle 26301: core reset at cycle 26291; win resumes at slot 11 (picture number 3), the others at slot 12 (0)
    ERROR cycle 30824: slot 12 (picture number 0) was dropped after the core reset with win a picture behind
    ERROR cycle 30824: picture 0 (slot 12) gave 0 of its 6 macroblocks

The second reset leaves ``cur`` behind in the same way, at slots 15 and 16,
for the twin mutant in ``newer(cur_pic_id, ivec_pic_id)``, which this draw
does not hold. Both pass on the design.

Survivor 1, tile write against tile read
----------------------------------------

``write_go`` holds a tile beat back while the warp unit reads the same tile
buffer, because the read takes the macros' address. The mutant lets the beat
go ahead, and that beat's words would be lost. The sequencer offers a beat
only to a buffer whose ``tile_full`` bit is clear. The warp unit reads only
buffer ``warp_buf``, and only between the start and the done of its pass.
``tile_full[warp_buf]`` is set before the start, since the GMC launch waits
for the whole tile, and it is cleared by the done, which follows the pass's
last read. A core reset clears ``tile_full``, the fetch queue and the warp
state in the same cycle. So a read and a beat never meet in one buffer, and
the mutated term is constant. The interface's table of meeting requests says
the same ("never in one tile buffer").

The counters agree. Over the nine runs no tile beat was offered in a cycle
with a tile read at all, to either buffer. The mutant passes every run, and
its output hashes equal the design's in all nine. It stays a survivor, since
no input sequence reaches it.

Survivor 3, quarter stage of candidate row 0
--------------------------------------------

``take_value[0]`` selects the sample at the position, which is the quarter
stage's output for vertical phase 0. Pass control gives candidate row 0 the
phase of ``centre_y - step``. In a half step the centre is 4 times an
integer vector and the step 2, so the phase is 2. In a quarter step the
centre is the best half-step candidate, an even number of quarter samples,
and the step 1, so the phase is 1 or 3. Only a prediction pass (step 0) puts
row 0 at phase 0, and a prediction pass writes candidate 4 alone to the
spare words and turns off every lane of the candidate engine. Candidates 0
to 2 of a prediction pass reach no output.

A counter at pipeline position 14, where the quarter stages take their
selects, saw 107,984 row steps in the nine runs. Row 0 was at phase 0 in
1,972 of them, all in prediction passes, and never in a measuring pass. We
applied a wider mutant than the drawn one, with ``take_value[0]`` cleared for
every bit and lane of ``g_vertical[0]``, and its output hashes equal the
design's in all nine runs. It stays a survivor, since no input sequence
reaches it.

Survivor 15, warp prefetch
--------------------------

The fetch logic reads the next group's first tile pair ahead of time when
no waiting lane misses a pair and a slot is free. The inverted term
prefetches only when both slots are held for waiting lanes, which evicts one
of them, and never when a slot is free. Lane release already counts the slot
written in the same cycle, so the evicted lanes wait and read their pair
again. The samples, SAD and average of the pass are unchanged, and only its
length moves.

Of the 215 GMC passes in the nine runs, 113 got longer, by up to 14 cycles.
The mean went from 144.6 to 146.7 cycles and the longest pass from 172 to
173. A pass normally runs beside the search of the macroblock before it,
whose half and quarter steps alone take 464 cycles at width 4. In eight runs
the mutant's output hashes equal the design's. In ``late_vectors``, which
holds back the vectors of picture 1 macroblock 1, that macroblock's decision
and the 16 after it come 1 to 2 cycles later, with the same data. There the
pass lies on the path to an output.

The specification sets no cycle count that a delay of two cycles would
break. The limit is 1,024 cycles a macroblock at width 4, against the 600
that the workload run measures. The testbench compares with the untimed
model, and a check fixed to the present RTL's cycle counts would fail on
every legitimate change of timing. This survivor stays, as timing only.

TILE_OUTSIDE at the top
-----------------------

No case used to set ``STATUS.TILE_OUTSIDE``, so its set line in
``me_shadow_regs`` was never reached. The ``modes`` case now has a second
picture, zoomed by 1.95 about (32, 16) with a 2 degree turn, beyond the
specification's warp range. Its four middle macroblocks need 33 tile rows,
so their last taps wrap, and GMC wins on each of them, so the wrapped
samples reach ``pred``. ``outside.hex`` gives the flag of each picture. The
``modes`` and ``stalls`` seed 2 runs hold ``win`` at the zoomed picture
until the first is decided, read the flag as 0, and read it as 1 at the end.
A write without byte 0 and a write of 0 to bit 1 must leave it set, and a
write of 2 must clear it. The other single-sequence runs read it as 0 at the
end, and every run reads ``STATUS`` as 1 after power-on. The design passed
all of this at the first try, wrapped samples included. Four of the seven
uncovered lines are now reached, the set line among them, and the three left
are in ``me_decision``. With the zoomed picture's flag changed to 0 in a
copy of the case, the run fails as it should::

    ERROR cycle 12402: STATUS.TILE_OUTSIDE reads 1 at the end, expected 0

Open points
-----------

* The reasons for survivors 1 and 3 rest on the RTL's structure and on the
  counters of nine runs, not on a proof. Sign-off's own proof left both
  undecided.
* No run offers a tile beat while the warp unit reads a tile, so the
  arbitration in ``me_tile_store`` is never exercised, for either buffer.
  That would take a tile arriving during the GMC pass of the macroblock
  before, for instance with ``cur`` late.
* The first version of the new reset test let the mutant of survivor 17
  stall the run until the 20,000-cycle watchdog. The test now ends the run as
  soon as the picture is found missing.

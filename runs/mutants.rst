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

Seed 1 draw
-----------

A second draw tries the bench on other mutants. It takes the groups of the
default run without coverage::

    signoff run signoff/steerage_me.toml --only lock,design,bench,mutants --seed 1 -j 4 --out build/signoff/mutants_seed1

The first run of this draw had the tile store check of the SRAM model (see
below) but not the two bench checks that its survivors led to. The second had
both. The default draw was run again with the same bench.

=============================== ===================== =================
Figure                          First run             Second run
=============================== ===================== =================
Seed 1, all modules, caught     27 of 30              28 of 30
Seed 1, control logic, caught   17 of 20              18 of 20
Seed 1, proved equivalent       1                     1
Seed 1, survivors               23, 24, 31, 90, 98,   23, 24, 98, 104
                                104
Default draw, all modules                             27 of 30
Default draw, control logic                           20 of 20
Line coverage                                         99.80%
Branch coverage                                       98.78%
Bench, nine runs                                      1.33 s
=============================== ===================== =================

The default draw keeps survivors 1, 3 and 15, for the reasons above. The
survivors of the seed 1 draw as its report names them::

    survivor 23 (all): rtl/me_search_engine.v:428: bit 2 of a constant inverted in 'tag[16]', in the logic of u_search_engine.pred_wr_word (Yosys's $memrd_v2, pin ADDR, bit 2 of 5)
    survivor 24 (all): rtl/me_clock_gate.v:9: u_cur_buffer.g_buffer[0].u_sram.u_gate.test_enable inverted at pin SE of u_warp_unit.u_gate.u_icg
    survivor 31 (all): rtl/me_reset_sync.v:21: '~reset_n_in' stuck at 1, in the logic of u_core_reset.reset
    survivor 90 (control): rtl/me_sequencer.v:351: '~cur_take_first' inverted, in the logic of u_sequencer.cur_section_end
    survivor 98 (control): rtl/me_decision.v:663: u_decision.head_load stuck at 1 as the condition of 'if (head_load) begin', in the logic of u_decision.gmc_head_average
    survivor 104 (control): rtl/me_warp_position.v:224: u_warp_unit.u_position.first_of_picture stuck at 0 in 'first_of_picture | first_of_row', in the logic of u_warp_unit.u_position.mb_column

For the four that stay, we ran the mutated netlist of the draw under a copy
of the bench that hashes every output in every cycle, valid or not. The
hashes equal those of the unmutated netlist in all nine runs, for each of
the four.

Survivor 31, reset in test mode
-------------------------------

In test mode the core reset comes straight from ``rst_n``. The mutant holds
the core in reset whenever ``test_mode`` is high, and no run raised it. Every
run now ends its power-on with a reset in test mode. Two edges after both
reset ports fall, the north readies and ``s_axi_arready`` must be low, which
the synchronizers alone would not yet give. In the first cycle after
``rst_n`` rises the north readies must be high. Test mode then ends, once the
synchronizers have seen the release. The mutant fails all nine runs::

    ERROR cycle 34: test mode, first cycle after the core reset: ready win 0 cur 0 ivec 0, expected 111

Survivor 90, early first beat on cur
------------------------------------

The pins hold the first beat of a macroblock until its buffer is free, and
``cur_section_end`` starts that hold at the last beat of the macroblock
before. The inverted term never starts it there, so a first beat can be
taken while its buffer still holds the macroblock two places earlier. The
beat then waits in the port register, so no data is lost. The bench now checks the interface's rule for
the current macroblock in every run without a core reset: the first beat of
macroblock n must not be taken before ``pred_first`` of macroblock n - 2 has
been offered. The read-out queue holds two beats, so the design frees a
buffer well after that. The runs with prompt streams still pass, and both
``stalls`` runs fail::

    ERROR cycle 507: cur took the first beat of macroblock 2 before pred_first of macroblock 0

Survivor 23, word bit of a prediction write
-------------------------------------------

At row width 4 a prediction row of 16 samples takes four steps of 4 samples,
and a spare word of 8 samples is written after the odd step of each pair.
The mutant takes the word bit of that write from tag stage 20 instead of 16,
that is from the step four cycles older. A pass issues one step every cycle
from its start to its end, with no gap, and each strip has at least 10
steps. Four steps before an odd strip's row lies the same strip or the even
strip before it, and both have the same word bit, because the strip column
starts at a multiple of 8. So the two bits are always equal where the write
uses them. A counter in a copy of the search engine saw no gap in the four
steps behind a write and no write whose two bits differed, in the 3,808
writes of the nine runs.

Survivor 24, warp clock gate in test
------------------------------------

The mutant raises the test enable of the warp unit's clock gate, so its data
clock runs in every cycle rather than only through a pass. Every register on
that clock is loaded under a condition that is false between passes, or is
read only under control bits of the ungated clock that are low between
passes (the order pipeline, the bilinear stages and the fetch queue's head).
The running totals of the average only add zero between passes, and the
sequencer takes the results on the edge of ``done``. The change is one of
power alone.

Survivor 98, GMC average at the decision
----------------------------------------

With the mutant the head of the GMC queue in the decision unit reloads its
average in every cycle. It reloads it from the sequencer's held average of
the buffer being searched. That value is written only when a GMC pass into
the same buffer ends, and such a pass waits for the read-out of the
macroblock now being decided. The buffer being searched changes only after
the decision. So between a macroblock's start and its decision the reloaded
value equals the one loaded at the start. A second macroblock never starts
before the first is decided, so the queue's second entry is never used.

Survivor 104, column count at a picture start
---------------------------------------------

``mb_column`` counts the macroblocks of a row for the averaged GMC vector.
The mutant restarts it at a picture's first macroblock only if that
macroblock also starts a row. Bit 48 of vector beat 1 marks the first
macroblock of each picture row, and a picture's first macroblock is the
first of row 0, so the flag is always set there. The model rejects a
picture that starts without it, and such a stream breaks the interface. No
stream that keeps to the interface reaches the mutant.

Tile store check
----------------

The SRAM model of ``fakeram7_128x64`` now checks the claim behind survivor
1 in every run, also in gate-level simulation, where the macro instances
keep their names. Each macro under ``u_tile_store`` follows the writes of a
tile load, words 0 to 127 in order, and reports an error when it is read
while a load is in progress. It counts from the second load into each
macro, because before the first reset a netlist's random state can start
one. All nine runs pass at RTL and on both netlists. A copy whose GMC launch
no longer waits for its tile fails seven of the nine runs with the check's
message, and the other two on the GMC cost::

    %Error: fakeram7_128x64.v:51: Assertion failed in steerage_me_tb.dut.u_tile_store.g_buffer[0].u_even.u_macro: tile buffer read while a tile loads, 24 of 128 words written

Open points
-----------

* The reasons for survivors 1 and 3 rest on the RTL's structure and on the
  counters of nine runs, not on a proof. Sign-off's own proof left both
  undecided. The tile store check now watches the condition of survivor 1
  in every run. The same holds for survivors 23, 24, 98 and 104 of the seed
  1 draw, whose reasons rest on structure and on output hashes.
* No run offers a tile beat while the warp unit reads a tile, so the
  arbitration in ``me_tile_store`` is never exercised, for either buffer.
  That would take a tile arriving during the GMC pass of the macroblock
  before, for instance with ``cur`` late.
* The first version of the new reset test let the mutant of survivor 17
  stall the run until the 20,000-cycle watchdog. The test now ends the run as
  soon as the picture is found missing.

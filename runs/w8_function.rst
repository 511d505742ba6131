Row width 8 function
====================

The row width 8 grade is the released RTL with the tile-edge clamp, its
model and bench changes, and a top whose ``ROW_WIDTH`` defaults to 8.
``make w8-src`` patches a copy into ``build/w8/src`` and writes the design
file ``build/w8/design.json``, which the sign-off level ``steerage_me_w8``
reads. This record gives the function checks of that copy: the sign-off
groups lock, design, bench, coverage and mutants, a second mutant draw, the
warp unit bench and the index wrap run.

The sign-off runs started on the working tree of 778dd11, and the warp unit
and index wrap runs on the working tree of 3f2c948. The derivative's
sources are the same in both. We patched a fresh copy from 3f2c948 and
compared it with ``build/w8/src`` file by file (RTL, model, bench and unit
benches), and none differed.

Runs
----

Each run used at most four threads, one at a time::

    signoff run signoff/steerage_me_w8.toml --only lock,design,bench,coverage,mutants -j 4 --out build/w8/signoff/function
    signoff run signoff/steerage_me_w8.toml --only lock,design,bench,mutants --seed 1 -j 4 --out build/w8/signoff/mutants_seed1
    make w8-warp-unit
    make w8-index-wrap-run
    make w8-index-wrap-fault

The first took 10 min 32 s and the second 8 min 28 s, nearly all of it in
the mutants group (628 s and 505 s). Both end with ``SIGNOFF PARTIAL``,
since ``--only`` leaves the other checks out, and every group that ran
passed. A whole sign-off run of the derivative's layout shared the machine
for most of this time, so the wall times are only a guide.

Results
-------

The width 4 figures are those of the released block in the records
`Mutation runs` (second run and seed 1 draw) and `Index wrap run`. The
warp unit bench runs both widths on the same RTL in one call.

=================================== ======================= =======================
Figure                              Width 4                 Width 8
=================================== ======================= =======================
Bench runs passed                   all nine                all ten (13 of 13
                                                            items)
Row width, workload run             4                       8
Cycles per macroblock, workload     600                     353
Line coverage                       99.80%                  99.80% (1,486 of 1,489)
Branch coverage                     98.78%                  99.01% (898 of 907)
Default draw, all modules           27 of 30                27 of 30
Default draw, control logic         20 of 20                19 of 20
Seed 1 draw, all modules            28 of 30                29 of 30
Seed 1 draw, control logic          18 of 20                18 of 20
Warp unit bench, clamped RTL        154 macroblocks,        154 macroblocks,
                                    0 errors                0 errors
Warp unit lane releases checked     39,424                  39,424
Index wrap, macroblocks compared    4,160                   4,160
Index wrap, cycles                  2,688,970               1,595,422
=================================== ======================= =======================

The bars of the limits are 85% for all modules and 70% for control logic,
and 90% for line and branch coverage. The default draw gives 90% and 95%,
the seed 1 draw 96.7% and 90%. The three lines left uncovered are
``me_decision.v`` lines 667 to 669, the same three as at width 4.

The ten bench runs at width 8:

=================== ============ ============ ===========
Run                 Macroblocks  Cycles       Wall clock
=================== ============ ============ ===========
workload            32           13,898       0.10 s
stalls, seed 1      32           18,474       0.17 s
stalls, seed 2      16           11,498       0.12 s
modes               16           8,420        0.11 s
clamp               54           27,368       0.22 s
edges               8            4,800        0.06 s
sets                12           7,396        0.08 s
core_reset          49           35,382       0.35 s
ctl_reset           24           13,484       0.17 s
late_vectors        24           14,316       0.15 s
=================== ============ ============ ===========

Survivors
---------

The reports name seven survivors, four in the default draw and three in
the seed 1 draw. The paths below are shortened to the build folder::

    survivor 1 (all): build/w8/src/rtl/me_tile_store.v:31: '~(rd_en & (rd_buf == tile_buf))' stuck at 1, in the logic of u_tile_store.write_go
    survivor 4 (all): build/w8/src/rtl/me_quarter_stage.v:48: u_search_engine.g_vertical[0].u_phase.take_value[0] stuck at 0 in 'neighbour & {8{take_value[0]}}', in the logic of u_search_engine.g_vertical[0].u_phase.value (Yosys's $and, pin B, bit 6 of 8)
    survivor 16 (all): build/w8/src/rtl/me_warp_fetch.v:141: 'used[0] & used[1]' inverted, in the logic of u_warp_unit.u_fetch.prefetch
    survivor 105 (control): build/w8/src/rtl/me_pass_control.v:165: u_search_engine.u_control.gen_strip[0] stuck at 1 in 'step_valid <= 1'b0;', in the logic of u_search_engine.u_control.gen_strip (Yosys's $mux, pin B, bit 0 of 2)

    survivor 26 (all): build/w8/src/rtl/me_clock_gate.v:9: u_cur_buffer.g_buffer[0].u_sram.u_gate.test_enable inverted at pin SE of u_warp_unit.u_gate.u_icg
    survivor 98 (control): build/w8/src/rtl/me_decision.v:663: u_decision.head_load stuck at 1 as the condition of 'if (head_load) begin', in the logic of u_decision.gmc_head_average
    survivor 104 (control): build/w8/src/rtl/me_warp_position.v:225: u_warp_unit.u_position.first_of_picture stuck at 0 in 'first_of_picture | first_of_row', in the logic of u_warp_unit.u_position.mb_column

Six of them are width 4 survivors, and one is new.

=========== ============= ======================= ==============================
Width 8     Draw          Width 4                 Judged
=========== ============= ======================= ==============================
1           default       survivor 1              unreachable
4           default       survivor 3              unreachable
16          default       survivor 15             timing only
105         default       proved equivalent       unreachable at the outputs
26          seed 1        survivor 24             power only
98          seed 1        survivor 98             unreachable
104         seed 1        survivor 104            unreachable
=========== ============= ======================= ==============================

How we judged them
~~~~~~~~~~~~~~~~~~

We built the mutated design of each draw (sign-off's own, which selects
one mutant by plusarg) into the bench together with a monitor bound to the
top. The monitor hashes the handshake outputs and the data of every output
in every cycle, and separately the beats that each stream hands over. Each
survivor ran all ten runs, and so did the design with no mutant. The
monitor and its builds are scratch files in ``build/w8/survivors`` and are
not committed.

The hashes can tell a mutant apart. Mutant 25 of the seed 1 draw, which
takes a prediction write's word bit from the wrong tag stage, changed the
prediction data hash in all ten runs and failed nine of them.

For survivors 1, 4, 26, 98, 104 and 105, every hash equals the design's in
all ten runs. None of these mutants changes an output in any cycle of the
bench.

Survivors 1, 4, 26, 98 and 104
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The record `Mutation runs` argues each of these at width 4, in the sections
on survivors 1, 3, 24, 98 and 104. The arguments rest on the tile store's
handshake with the warp unit, the phases of candidate row 0, the registers
behind the warp unit's clock gate, the decision unit's GMC queue and the
row start flag of the vector stream. None of these depends on the row
width. The clamp adds no register and leaves the tile store, the pass
control, the decision unit and the column count as they were. The line
numbers in ``me_warp_fetch.v`` and ``me_warp_position.v`` moved because the
clamp patch adds lines above them. Survivors 1, 4, 98 and 104 stay as
unreachable and survivor 26 as a change of power alone.

Survivor 16, warp prefetch
~~~~~~~~~~~~~~~~~~~~~~~~~~

This is the width 4 survivor 15. The data hashes of every stream equal the
design's in all ten runs. The cycle hash differs in two runs, each of which
ends later:

=============== ================ ================
Run             Design, cycles   Mutant, cycles
=============== ================ ================
clamp           27,368           27,378
late_vectors    14,316           14,319
=============== ================ ================

At width 4 only ``late_vectors`` moved. The data are the same, and the
workload run still takes 353 cycles a macroblock, against the goal of at
most 512. It stays as timing only, for the reason given at width 4.

Survivor 105, strip count at a pass end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant sets bit 0 of the strip counter ``gen_strip`` in the cycle a
pass ends, where the counter would hold. At width 4 every pass ends at
strip 1 or 3, whose bit 0 is already set, so the same mutant changes
nothing and the width 4 draw proved it equivalent and replaced it. At width
8 a pass over one of the four 8 by 8 blocks has a single strip and ends at
strip 0, so the mutant leaves the counter at 1 until the next pass starts
and clears it. Sign-off's proof left it undecided, and both of its proof
logs are empty.

While no pass runs, the counter reaches three places:

* ``pass_end``, which ``start``, ``predict_busy`` and ``predict_ended``
  read only together with ``step_valid``, so the control does not change.
* The row-step tag, which enters the search pipeline while the pipeline
  drains, as entries whose ``live`` bit is clear. The row counter holds
  H + 1 there, so both edge codes are 7 and ``step_first`` and
  ``step_last`` stay 0. Only the config bit and the word and upper bits of
  the strip column change.
* The consumers of those tag bits. The current-row read and the
  prediction write take their enables from ``live`` and the edge codes,
  and at width 8 the candidate engine takes whole words and never reads
  the upper bit. The word bit then sits on read and write addresses whose
  enables are low. The row select forms the entry's own samples with the
  changed config. The vertical history mirrors the taps above a block's
  first row (edge codes 1 to 3), so the next pass never reads them.

We counted the cases with a probe bound to the pass control of the RTL. In
the ten runs, 40 of the 4,010 pass ends would set the bit (none in the
clamp run, 11 in ``core_reset``), and the changed value would stand for
10,707 idle cycles in all. So the mutant is reached, and the hashes show
that no output sees it. It stays a survivor, unreachable at the outputs.

We then tried to prove the mutant equal to the design with the
equivalence checker, outside sign-off, with ``make w8-mutant-105-proof``.
The mutant is kept as a patch on the derivative's copy
(``tests/mutants/w8_pass_control_105.patch``). The proof compares the search
engine alone (``me_search_engine``, which contains the pass control and no
SRAM), with the unmutated RTL as the golden and the synthesized mutant as
the candidate. Both designs start from the synchronous reset, held for one
cycle, and the outputs are compared in every cycle after it, so the claim
is about the behaviour reachable from reset. Registers that the reset
leaves unset may power up in the golden as they do in the candidate.

The checker takes no induction depth. It looks for a relation between the
registers of the two designs that the reset sets up and every cycle keeps,
which would cover passes of any length. The longest pass at width 8 is the
16 by 16 frame pass: two strips of H + 2 = 18 row steps, so 36 window
reads, with the result loaded 20 cycles after the last read, 56 cycles
after the start. A pass can wait up to 36 cycles in the issue register
behind the pass before it, and 3 more after a prediction pass, so about 95
cycles can lie between taking a pass and its result. The open-tool miter
below was unrolled 64 cycles deep, above the 56 cycles of a pass.

With every output compared as it is, the checker found a real difference
in bit 0 of ``cur_rd_word``. This is the word bit of an idle entry, and it
shows while ``cur_rd_en`` is low. We replayed the case in the simulator
with both RTL copies side by side in a scratch testbench: after one block
pass (part 1) from reset the engine idles, and from cycle 26
``cur_rd_word`` reads 10010 in the design and 10011 in the mutant, with
``cur_rd_en`` low in both. The current buffer takes that address only
together with its enable, so the proof's top
(``tests/mutants/me_search_engine_read.v``) shows ``cur_rd_buf``,
``cur_rd_word``, ``pred_wr_buf``, ``pred_wr_word`` and ``pred_wr_data``
only while their enable is high, and every other output as it is. We call
these the outputs as read. In the same replay, with 40 more passes of
random parts and steps and random pauses, 236 cycles differed in the raw
addresses and data and none in the outputs as read. Mutant 5 of the default
draw, which the ``modes`` run catches, differed in 376 cycles of the
outputs as read.

=================================== ============================ =========== ========
Equivalence checker, four threads   Result                       Wall time   Memory
=================================== ============================ =========== ========
Mutant 105, every output            difference in                1 min 49 s  1.4 GB
                                    ``cur_rd_word[0]``
Mutant 105, outputs as read         no answer                    30 min 21 s 3.6 GB
Mutant 105, outputs as read, unset  no answer                    30 min 29 s 3.7 GB
registers chosen after reset
Mutant 5, outputs as read, as the   difference in                1 min 39 s  1.4 GB
line above                          ``cur_rd_word[1]``
=================================== ============================ =========== ========

The first run of the outputs as read ended with the checker's advice to
let unset registers be chosen after the reset, so the second run and the
make target name that setting. Both runs spent their search share of about
1,820 s, of a budget of 2,700 s, and found neither a relation between the
registers nor a run from reset in which the designs part. The checker
pairs most registers, but 1,283 of the golden's have no partner. These are
mostly data registers of the pipeline, which do differ in reachable states
while they hold idle entries. A relation that holds has to say that a
difference sits only in entries whose ``live`` bit is clear and never
reaches a live entry, and the checker did not find one. Mutant 5 under the
same set-up was found different in frame 30, so the set-up does see a
change in the outputs as read. The deciding lines are kept in
``tools/mutant_105_log.txt``.

As a stand-in we built a miter of the open tools (``make
w8-mutant-105-miter``): both copies flattened in Yosys, the clock gate
replaced by an enable on the free clock, which is what the gated flip-flops
do, every register starting at 0 in both copies, ``rst`` assumed in the
first cycle and every output as read asserted equal after it. The miter has
18,517 register bits.

========================================= ======================================== ===========
Open-tool miter, 18,517 register bits     Result                                   Wall time
========================================= ======================================== ===========
Mutant 105, k-induction 64 deep           stopped: base case held through cycle    24 min 26 s
(SymbiYosys, Yices)                       19, cycle 20 undecided; induction
                                          failed for windows of up to 9 cycles,
                                          10 undecided
Mutant 105, pdr (SymbiYosys, ABC)         time-out at 45 min: 12 of the 18         45 min 2 s
                                          outputs proved, 6 undecided
Mutant 105, signal correspondence, then   stopped: 2,557 of 17,004 register bits   38 min 23 s
pdr (ABC, by hand)                        merged in 24 min, then pdr held at
                                          frame 19 for 14 min
Mutant 5, k-induction 24 deep             base case fails at cycle 15              58 s
Mutant 5, pdr                             ``cur_rd_word`` fails at cycle 22        1 min 55 s
========================================= ======================================== ===========

The k-induction's base case stalled at cycle 20, about when the first
rows of a pass reach the candidate engine. Its induction step failed for
windows of up to 9 cycles, from start states that we could not look at,
because the run writes no trace before it ends. Such a state may well be
one that no run from reset reaches, since the two copies' pipelines can
hold any data there, but we did not add strengthening invariants. The pdr run proved, from reset
and for any number of cycles, that these outputs agree: ``pass_ready``,
``win_rd_en``, ``win_rd_group``, ``win_rd_row``, ``cur_rd_en``,
``cur_rd_buf``, ``cur_rd_word``, ``pred_wr_en``, ``pred_wr_buf``,
``pred_wr_word``, ``res_valid`` and ``busy``, with the buffer addresses as
read. These include the current-row read address, where the mutant's word
bit would show first. ``pred_wr_data``, ``res_part``,
``res_step``, ``res_center``, ``res_sad`` and ``res_best`` stayed open
after 45 minutes. Note that ABC proved each output alone, that the miter
takes one power-up, with every register at 0 in both copies, and that these
per-output results come from ABC's own lines in the log, since SymbiYosys
reports only the whole run, which timed out. In the same miter mutant 5
fails the base case 15 cycles after reset, during a pass of part 4, with
``cur_rd_en`` high and ``cur_rd_word`` reading 10001 in the design and
10011 in the mutant, and pdr finds ``cur_rd_word`` failing too.

The make targets were not run as such. Their steps ran as the script
calls that ``make -n w8-mutant-105-proof w8-mutant-105-miter`` prints,
with the same arguments, and these commands ran besides, with at most four
threads busy at any time::

    bash tools/mutant_proof.sh --threads 4 --wall 1800 --outputs all build/w8/mutant_105/all \
        tests/mutants/w8_pass_control_105.patch tests/mutants/me_search_engine_read.v $(W8_ENGINE_RTL)
    bash scripts/mutant_miter.sh --depth 64 --timeout 2700 build/w8/mutant_105/miter_induction \
        tests/mutants/w8_pass_control_105.patch tests/mutants/me_search_engine_read.v $(W8_ENGINE_RTL)
    bash scripts/mutant_miter.sh --depth 24 --expect fail build/w8/mutant_105/miter_fault \
        tests/mutants/w8_pass_control_5.patch tests/mutants/me_search_engine_read.v $(W8_ENGINE_RTL)
    yosys-abc -c 'read_aiger design_aiger.aig; fold; strash; print_stats; scorr -v; print_stats; pdr -v -T 2400; print_status'

The first run of the outputs as read used the proof step's command in the
work folder ``build/w8/mutant_105/read``, before the script named the
setting for unset registers. The k-induction was stopped by hand after 24
minutes, and the by-hand ABC run after 38. The last line ran in
``build/w8/mutant_105/abc_scorr`` on the AIGER file of the pdr run.

One output at a time
^^^^^^^^^^^^^^^^^^^^

After the release the same miter was built once for each output, with
only that output asserted (``scripts/mutant_miter.sh --output NAME``).
Yosys then keeps only the registers in that output's fan-in, so each miter
is far smaller than the whole one.

First, ``make w8-mutant-105-outputs`` gave each of the six open outputs its
own pdr run of SymbiYosys and ABC, six side by side, with a time-out of
4,800 s. All six timed out:

================ ================= ====================== ==============
Output           Registers in the  Last pdr frame in the  Result
                 miter             log
================ ================= ====================== ==============
``pred_wr_data`` 6,847             20                     time-out
``res_part``     161               42                     time-out
``res_step``     151               9                      time-out
``res_center``   371               41                     time-out
``res_sad``      16,181            7                      time-out
``res_best``     16,015            3                      time-out
================ ================= ====================== ==============

Mutant 5 on ``cur_rd_word`` alone (``make w8-mutant-105-output-fault``)
failed as it must, in 6 s, with a counterexample 18 steps from reset.

Then ``make w8-mutant-105-dprove`` gave every output of the 18 to ABC's
sequential equivalence check (``dprove``), with 3,600 s each. SymbiYosys
builds the same model as before, in bounded mode one cycle deep, and ABC
reads it, folds the reset assumption into the output, and looks for a
counterexample by bounded model checking, then merges the registers that it
can show equal in every reachable state (register correspondence, by
induction), and last tries interpolation and pdr on what remains. The
script passes an output only on ABC's line ``Networks are equivalent``,
takes ``Networks are not equivalent`` as a difference, and takes anything
else as no answer. ABC counts one register more than the model above, for
the folded assumption. Mutant 5 on ``cur_rd_word`` alone
(``make w8-mutant-105-dprove-fault``) was found not equivalent, with a
counterexample in frame 15, in 0.07 s.

=================================================== =============== ==================== ===========
Outputs                                             Registers, as   Result               ABC time
                                                    ABC reads them                       each
=================================================== =============== ==================== ===========
``pass_ready``, ``win_rd_en``, ``win_rd_group``,    44 to 398       equivalent           0.01 to
``win_rd_row``, ``cur_rd_en``, ``cur_rd_buf``,                                           0.57 s
``cur_rd_word``, ``pred_wr_en``, ``pred_wr_buf``,
``pred_wr_word``, ``res_valid``, ``busy``
``res_part``, ``res_step``, ``res_center``          152 to 372      equivalent           0.03 to
                                                                                         0.09 s
``pred_wr_data``                                    6,848           no answer in 61 min  --
``res_sad``                                         16,182          no answer in 61 min  --
``res_best``                                        16,016          no answer in 61 min  --
=================================================== =============== ==================== ===========

So 15 of the 18 outputs are proved equal to the design's from reset, for
any number of cycles: the 12 that pdr had proved and ``res_part``,
``res_step`` and ``res_center``. In 13 of them register correspondence and
one step of induction left no register, which shows every register pair in
the output's fan-in equal in every reachable state. ``cur_rd_word`` and
``pred_wr_word`` kept 113 and 143 registers after that step, and ABC's
later steps closed them.

The three others ran until the script's outer time limit of 3,660 s
stopped them (ABC's own limit of 3,600 s did not end the step it was in).
For ``res_sad`` and ``res_best`` ABC's log ends with the bounded check of
20 frames, which found no difference, so register correspondence never
finished. For ``pred_wr_data`` it merged 6,848 registers down to 5,706,
interpolation gave no answer in 19 s, and pdr stayed in frame 19 for the
rest of the hour. By hand, on the ``res_sad`` miter, four other orders ran
side by side for 39 minutes and were stopped in the same state: ABC's newer
register correspondence (``&scorr``), latch correspondence first
(``lcorr``, down to 15,058 registers, then ``scorr`` down to 14,198, then
``dprove``), correspondence of registers alone (``scorr -l``) and
correspondence over two frames (``scorr -F 2``). This fits what the
equivalence checker showed: in these three outputs' fan-in the pipeline's
data registers do differ between the copies in reachable states, while
they hold idle entries, so no correspondence of registers can merge them.
A proof needs an invariant that a difference stays in entries whose
``live`` bit is clear, and none was written.

Five of the 18 runs first stopped in the script, because their fan-in
holds no gated flip-flop and the script required a clock gate. The script
now accepts a miter without one when a single output is named, and still
fails on a gate cell that it cannot read. The five ran again and passed.
Both targets ran as make targets, on the RTL of commit 38b6146, with at
most nine runs side by side.

So the mutant is proved equal to the design on 15 of the search engine's
18 outputs and stays undecided on three. It stays listed as a survivor,
unreachable at the outputs, on the argument above, the hashes of the ten
runs and the replay.

Width 4 survivor 23
~~~~~~~~~~~~~~~~~~~

The seed 1 draw at width 8 holds the width 4 survivor 23 as mutant 25, and
the ``sets`` run catches it. At width 4 the word bit of a prediction write
is the same four steps earlier, because an even and an odd strip share a
word. At width 8 each strip is a whole word, and four steps before the
first rows of a wide pass's second strip lies the first strip, whose word
bit differs.

Weaknesses
~~~~~~~~~~

No survivor is a gap that a bench run could close. The reasons for 1, 4,
98, 104 and 105 rest on the RTL's structure and on the hashes of ten runs,
not on a proof. For 105 the equivalence checker and the open tools gave
no answer for the whole search engine, and the open tools proved 15 of its
18 outputs equal, one output at a time, leaving ``pred_wr_data``,
``res_sad`` and ``res_best``. The bench compares with the untimed model and
checks no cycle count, so a change like survivor 16 that only moves the
timing passes it. Only the goal of 512 cycles a macroblock bounds the timing.

Warp unit bench
---------------

``make w8-warp-unit`` runs ``build/w8/src/tests/unit/warp_unit/run.sh``,
which takes ``me_tile_clamp.v`` from the copy it runs from, with its build
folder in ``build/w8/warp_unit``. It ran in 28 s::

    154 macroblocks, width 8: 0 errors
    39424 lane releases checked against the pairs read
    1 passed, 0 failed
    154 macroblocks, width 4: 0 errors
    39424 lane releases checked against the pairs read
    1 passed, 0 failed

The four macroblocks of the ``steep`` case are left out at both widths,
since a gradient component reaches 8 samples per sample there, where the
clamped samples are not specified. At width 8 a pass took 77 to 103
cycles from start to done, and 286 to 294 in the ``wild`` case.

Index wrap
----------

The generic ``make w8-index-wrap`` runs the block's ``index-wrap`` target
with the derivative's settings. We checked with ``make -n`` that its RTL
list is the derivative's, but that it writes the case with
``model/make_cases.py`` of the released tree and runs the released bench.
``w8-index-wrap-run`` therefore writes the case with the patched model in
``build/w8/src/model``, runs the patched bench, and keeps both in
``build/w8/wrap``. ``w8-index-wrap`` now stands for it.

The model wrote the same picture of 80 by 52 macroblocks as at width 4,
with 1,683 frame, 841 four-vector, 856 field and 780 GMC macroblocks and no
position outside a tile. Its files are byte for byte those that the
released model wrote for width 4, since no tap of this case leaves its
tile. The run passed::

    cycle 1570889: picture 0 macroblock 4095 compared, index 4095
    cycle 1571218: picture 0 macroblock 4096 compared, index 0
    index wrap: 4160 macroblocks compared, the last with index 63, 1 wraps
    test index_wrap, case index_wrap, seed 1: 4160 macroblocks checked in 1595422 cycles, 0 errors
    BENCH PASS
    PASS index-wrap: 4160 macroblocks compared across the index wrap

================================== ==================================
Figure                             Value
================================== ==================================
Macroblocks compared               4,160, of which 64 after the wrap
Cycles simulated                   1,595,422 (1.44 ms at 900 ps)
Cycles per macroblock, mean        384
Whole target from no case          12 min 35 s
Simulation, wall clock             9 s
Peak memory of the target          383 MB
================================== ==================================

``make w8-index-wrap-fault`` gives the derivative the block's two bad
inputs, and both runs failed as they must::

    ERROR cycle 1572592: picture 0 macroblock 4100 (slot 0, dec_first at cycle 1572591) dec frame vector: expected (-8, -7), got (-7, -7)
    FAIL index-wrap: no BENCH PASS

    ERROR cycle 13898: no compared macroblock index wrapped from 4095 to 0
    FAIL index-wrap: no BENCH PASS
    FAIL index-wrap: 32 macroblocks compared, not more than 4096

Not run
-------

* No gate-level run of the bench at width 8, and no coverage of the seed 1
  draw, which that run leaves out by design.
* The clamp fault runs and the look-ahead fault run, which the ECO has at
  width 4, did not run on the derivative. The warp unit bench is the same
  file, and in the ECO's fault run it failed on the broken look-ahead at
  width 8.
* The index wrap ran once, on the RTL only, with prompt streams, and the
  ``index_wrap_tb`` top ran only in the project's simulator.
* Survivors 1, 4, 98, 104 and 105 have no proof, and survivor 105's
  argument follows the tag bits by hand. Its proof attempts left
  ``pred_wr_data``, ``res_sad`` and ``res_best`` undecided, and no
  strengthening invariant was tried.

Index wrap run
==============

The dec beat gives the macroblock index modulo 4096 (Steerage-ME interface,
Decision). The index counts the macroblocks of one picture in raster order
from 0, and both the sequencer's 12-bit counter and the model restart it at
every picture's first macroblock. No register sets the picture size, since
``ivec`` marks each row start, so only one picture of more than 4,096
macroblocks takes the index across the wrap. ``make index-wrap`` runs such a
picture on the frozen RTL, outside CI. The run below is on the RTL of commit
6073da1 at row width 4.

The case
--------

The picture is 80 macroblocks wide and 52 rows high, 4,160 macroblocks in
all. Index 4095 is macroblock 4,095 and index 0 follows at macroblock 4,096,
which is column 16 of the last row, so 64 macroblocks are compared after the
wrap. The wrap does not fall on a row start, where the window load would
also change. The texture is the natural one of the workload case, and the
true motion is frame, four-vector, field or GMC at random (frame twice as
often as each of the others). The model decided 1,683 frame, 841
four-vector, 856 field and 780 GMC macroblocks. LAMBDA is 6 and the other
registers keep their reset values, so the GMC pass copies the tile.

``python3 model/make_cases.py --long index_wrap --out DIR`` writes the case
into ``DIR/index_wrap/`` (41 MB, of which 37 MB is ``win.hex``). The
generator checks that the model's dec index of every macroblock is its
number modulo 4096. The case is written into ``build/w4/index_wrap/run`` and
never committed, and the committed cases stay as they are.

The run
-------

``+test=index_wrap`` feeds the case with prompt streams and ready sinks, as
the workload run does. The bench's case arrays are parameters, and the top
``index_wrap_tb`` gives them room for a million ``win`` beats. The other
runs keep their sizes. The bench reads ``tests/cases/NAME/`` below its
working folder, so the run starts in the folder that holds the case.

The bench matches each decision to a macroblock by its picture number and
index. A decision with index 0 now continues the current picture when the
picture has more macroblocks to come and its last index was 4095, and only
otherwise starts the next picture. Every dec beat and every pred row is
compared with the model's, as in the other runs. At the end the bench prints
the macroblocks compared, the last index and the number of wraps, and it
reports an error when no index wrapped. The target passes only when the
simulation exits with 0, the bench prints ``BENCH PASS`` and more than 4,096
macroblocks were compared.

Result
------

========================================= ===================================
Figure                                    Value
========================================= ===================================
Macroblocks compared (dec and pred)       4,160, of which 64 after the wrap
Cycles simulated                          2,688,970 (2.42 ms at 900 ps)
Cycles per macroblock, mean               646
Index wraps seen                          1
Last index compared                       63
Errors                                    0
Case generation by the model, one core    10 min 45 s, and about 9 min 40 s
                                          in a second run
Simulation, wall clock on four cores      6 to 12 s in three runs
Whole target from no case                 9 min 51 s
Peak memory of the target                 321 MB
========================================= ===================================

The lines of the simulation log around the wrap and at the end:

::

    cycle 2646990: picture 0 macroblock 4094 compared, index 4094
    cycle 2647645: picture 0 macroblock 4095 compared, index 4095
    cycle 2648206: picture 0 macroblock 4096 compared, index 0
    cycle 2648767: picture 0 macroblock 4097 compared, index 1
    index wrap: 4160 macroblocks compared, the last with index 63, 1 wraps
    test index_wrap, case index_wrap, seed 1: 4160 macroblocks checked in 2688970 cycles, 0 errors
    BENCH PASS
    PASS index-wrap: 4160 macroblocks compared across the index wrap

The model took almost all of the time, about 0.15 s a macroblock, most of it
in the half and quarter interpolation in Python. The generator runs the model
twice, once while it builds the case and once more on the beats as written.
The design review had estimated 2.5 million cycles, which is close, but the
simulation itself took only seconds.

Faults
------

``make index-wrap-plain-fault``, which ``make index-wrap-fault`` includes,
runs the same check twice on bad input and passes only if each run fails
with the expected message. In the first, the expected
dec beat 0 of macroblock 4,100, four after the wrap, has bit 16 flipped (the
frame vector's ``x``). The second runs ``+test=index_wrap`` on the workload
case, whose 32 macroblocks never reach the wrap.

=================================== ============= ====== ===================
Input                               Compared      Errors Target
=================================== ============= ====== ===================
``index_wrap`` case                 4,160         0      passes
dec beat of macroblock 4,100 with   4,160         1      fails
bit 16 flipped
workload case                       32            1      fails
=================================== ============= ====== ===================

::

    ERROR cycle 2650544: picture 0 macroblock 4100 (slot 0, dec_first at cycle 2650543) dec frame vector: expected (-8, -7), got (-7, -7)
    FAIL index-wrap: no BENCH PASS

    ERROR cycle 21786: no compared macroblock index wrapped from 4095 to 0
    FAIL index-wrap: no BENCH PASS
    FAIL index-wrap: 32 macroblocks compared, not more than 4096

With the bench changes the nine runs of the sign-off bench gave the same
logs as before, line for line, in the project's simulator. In Verilator the
changed bench built and passed the workload, sets and core reset runs.

Back-pressure and core reset runs
---------------------------------

Two more runs take the same picture through a testbench of its own,
``wrap_stress_tb``, which instantiates the block directly and reads the case
from a folder given on the command line. It compares every ``dec`` beat and
every ``pred`` beat with the model's. A macroblock is identified by its
place in the output order, not by its index, so the index field is compared
like any other field. A macroblock counts as compared once both its ``dec``
beats and all 16 ``pred`` beats have arrived. The run fails on a mismatch,
on a macroblock that ends with a beat missing, on a beat after the last
macroblock, on a macroblock never seen, on an output beat withdrawn or
changed while its ready was low, and on a time-out (no output beat for
100,000 cycles, or a cycle budget of 4,000 cycles a macroblock spent). The
bench ends with ``WRAP STRESS PASS`` or ``WRAP STRESS FAIL``, and make
passes a run only with exit status 0, ``WRAP STRESS PASS`` and at least
4,160 macroblocks compared (8,250 in the reset run).

``make index-wrap`` now runs the plain run and then the new runs at row
width 4 (``index-wrap-stalls``, ``index-wrap-reset``,
``index-wrap-reset-stalls`` and ``index-wrap-twice``, the last two added
after the release). ``make
w8-index-wrap`` does the same on the row width 8 RTL of the derivative's
copy, with the case that the derivative's model wrote. The runs below used
the RTL of commit 38b6146 with the working tree's new bench files.

In the back-pressure run every input stream leaves gaps and every sink
stalls, from seed 1. Before a beat of macroblocks 4,090 to 4,100 a source is
eight times as likely to wait 16 to 63 cycles and about four times as likely
to wait 1 to 6 cycles (1 to 3 elsewhere). The sinks start a stall of 8 to 63
cycles six times as often there, and are ready in about 36% of the other
cycles instead of 80%.

In the reset run the streams are prompt and the sinks always ready. The
reset run with back-pressure (``+test=reset_stalls``) is the same run with
the back-pressure run's gaps and stalls, from the same seed, in both
pictures. In both the
bench waits until ``win``, ``cur`` and ``ivec`` have taken every beat of
macroblock 4,095 and the ``dec`` beats of macroblock 4,094 have left, and
asserts ``rst_n`` 100 cycles later for 8 cycles. When the synchronized reset
reaches the logic it checks from the ports that no ``dec`` beat of
macroblock 4,095 has left. It also reads the sequencer's count and state
through the hierarchy, and fails unless the sequencer is in the search
passes with a count of 0. The count steps on when a macroblock's search
starts, so it has already wrapped during macroblock 4,095. After the release
we follow the interface document (Steerage-ME interface, Resets and Picture
start and commit). The bench checks that readies and valids stay low while
the synchronized reset is asserted and that all three inputs are ready in
the first cycle after it. Each port then offers a few beats of the cut
picture (40 on ``win``, 10 on ``cur``, 3 on ``ivec``), which the block must
take and discard. STATUS.WAIT_COMMIT must read 1 and COMMIT 0. The bench
writes the register set, sets COMMIT and only then feeds the picture again
from its first beats, with picture number 1. Once the first decision is out,
STATUS.WAIT_COMMIT and COMMIT must read 0.

The cases
~~~~~~~~~

``model/make_wrap_cases.py`` derives the expected beats from the plain run's
case, which is not written again. The picture fed again carries picture
number 1 on every input beat, so its ``dec`` beats are the model's with bits
3:2 set to 1 and its ``pred`` beats are the model's. This holds because the
model starts over at a first-of-picture macroblock. It sets the macroblock
index and position back to 0 and takes the picture's register set. The
window load of the row start rewrites the whole window, the left neighbour
is used only away from a row start, and the tile is read for each
macroblock. We checked it by reading ``me_model.py`` and by running the
model. The generator runs the model on the first 96 macroblocks (row 0 and
16 macroblocks of row 1), then on the first 96 of the picture fed again in
the same model instance, and requires exactly the derived beats. The same 96
macroblocks of the first picture must match the case, which shows that the
case still matches the current model. The check failed as it should when the
picture numbers were left unchanged (at macroblock 0 of the picture fed
again) and with one ``pred`` row of macroblock 10 changed in a copy of the
case. It takes about 17 s.

The generator also writes the fault case ``wrap4095``, whose index field is
the macroblock number modulo 4095 in both pictures. It differs from the good
case in 130 ``dec`` lines, from macroblock 4,095 of each picture on.

Results
~~~~~~~

The index wraps are counted at ``dec`` (an index 0 after 4095 in one
picture) and in the sequencer's count, read through the hierarchy. In the
reset run macroblock 4,095 of the first picture, the first with index 4095,
is cut before its ``dec`` beats, so ``dec`` shows the wrap only in the
picture fed again. The count wrapped in both pictures, 2 in all. The bench
requires exactly these numbers.

Row width 4:

============== ========= ============================ ========== ====== ======
Run            Cycles    Macroblocks compared         Wraps,     Errors Result
                                                      dec/count
============== ========= ============================ ========== ====== ======
plain          2,688,970 4,160                        1 / --     0      pass
back-pressure  2,833,004 4,160                        1 / 1      0      pass
core reset     5,340,809 4,095 before, 4,095 cut,     1 / 2      0      pass
                         4,160 after (8,255)
core reset,    5,619,660 4,095 before, 4,095 cut,     1 / 2      0      pass
back-pressure            4,160 after (8,255)
============== ========= ============================ ========== ====== ======

Row width 8:

============== ========= ============================ ========== ====== ======
Run            Cycles    Macroblocks compared         Wraps,     Errors Result
                                                      dec/count
============== ========= ============================ ========== ====== ======
plain          1,595,422 4,160                        1 / --     0      pass
back-pressure  1,739,734 4,160                        1 / 1      0      pass
core reset     3,170,697 4,095 before, 4,095 cut,     1 / 2      0      pass
                         4,160 after (8,255)
core reset,    3,450,071 4,095 before, 4,095 cut,     1 / 2      0      pass
back-pressure            4,160 after (8,255)
============== ========= ============================ ========== ====== ======

The reset with back-pressure came at cycle 2,783,298 at row width 4 and
1,706,952 at row width 8, again with macroblock 4,095 cut before any of its
beats and the sequencer in its search passes with a count of 0. At row
width 4 the sinks held 366 ``dec`` and 2,507 ``pred`` cycles in
macroblocks 4,090 to 4,100 of either picture, and 59,949 and 209,435
elsewhere. At the reset no output beat was open or held in either width,
so this run, like the prompt one, cuts at a macroblock boundary of the
outputs.

Each simulation took 6 to 21 s on three pinned cores, and the largest target
used 476 MB. The stalls near the wrap were real back-pressure. At row width
4 the sources waited 5,428 (``win``), 566 (``cur``) and 199 (``ivec``)
cycles before the beats of macroblocks 4,090 to 4,100, and the sinks held
198 ``dec`` and 2,012 ``pred`` cycles there. The ``dec`` beats of
macroblocks 4,093 to 4,097 came 696 to 1,022 cycles after the ones before,
against 681 on average over the run.

Back-pressure run at row width 4, around the wrap:

::

    cycle 2782833: picture 0 macroblock 4094 dec index 4094
    cycle 2783699: picture 0 macroblock 4095 dec index 4095
    cycle 2784395: picture 0 macroblock 4096 dec index 0
    cycle 2785385: picture 0 macroblock 4097 dec index 1
    index wraps: 1 at dec, 1 in the sequencer's counter
    wrap stress: 4160 macroblocks compared, 8320 dec and 66560 pred beats taken, in 2833004 cycles
    WRAP STRESS PASS

Reset run at row width 4, at the reset and at the second wrap:

::

    cycle 2646903: picture 0 macroblock 4094 dec index 4094
    cycle 2647161: reset: taken through beats win 547633, cur 65551, ivec 16389 (macroblock 4095's last: 547583, 65535, 16383)
    cycle 2647161: reset: ports: dec_valid 0, pred_valid 0, dec beats of macroblock 4095 taken 0
    cycle 2647164: reset: 4095 macroblocks compared before the reset; cut: 4095 (dec 0 of 2 beats, pred 0 of 16)
    cycle 2647164: reset: sequencer macroblock index 0, search state 1 (1 is the search passes)
    cycle 2647172: core reset asserted at cycle 2647162 and released at cycle 2647170
    cycle 2647172: first cycle after the core reset: ready win 1 cur 1 ivec 1
    cycle 2647176: STATUS after the core reset reads 0x00000001
    cycle 2647212: stale beats taken after the core reset: win 40, cur 10, ivec 3
    cycle 2647270: COMMIT before the picture is fed again reads 0x00000001
    cycle 2647274: picture fed again with picture number 1
    cycle 2648420: STATUS once the picture runs reads 0x00000000
    cycle 5294742: picture 1 macroblock 4095 dec index 4095
    cycle 5295303: picture 1 macroblock 4096 dec index 0
    reset run: 4095 macroblocks compared before the reset, 1 cut from macroblock 4095, 4160 compared after it
    index wraps: 1 at dec, 2 in the sequencer's counter
    WRAP STRESS PASS

At row width 8 the reset was asserted at cycle 1,570,638, 223 cycles after
the first ``dec`` beat of macroblock 4,094, with the sequencer again in the
search passes of macroblock 4,095.

Two pictures back to back
~~~~~~~~~~~~~~~~~~~~~~~~~

Added after the release, ``make index-wrap-twice`` (and ``make
w8-index-wrap-twice``) feeds the picture twice back to back without a reset,
once with prompt ports (``+test=twice``) and once with the back-pressure
run's gaps and stalls (``+test=twice_stalls``). The bench writes the
register set and sets COMMIT once, before the first picture. COMMIT is 0
when the second picture starts, so by the interface document (Picture start
and commit) it runs on the shadows of the first, and its beats carry picture
number 1. They are compared with the same expected beats as the picture fed
again in the reset run. The run requires both pictures whole, two wraps at
``dec`` and two in the sequencer's count, and COMMIT and STATUS 0 at the
end.

============== ============== ========= ================ ========== ====== ======
Run            Width          Cycles    Macroblocks      Wraps,     Errors Result
                                        compared         dec/count
============== ============== ========= ================ ========== ====== ======
twice          4              5,382,114 4,160 + 4,160    2 / 2      0      pass
twice, stalls  4              5,664,882 4,160 + 4,160    2 / 2      0      pass
twice          8              3,194,938 4,160 + 4,160    2 / 2      0      pass
twice, stalls  8              3,478,380 4,160 + 4,160    2 / 2      0      pass
============== ============== ========= ================ ========== ====== ======

At row width 4 the second picture's index went from 4095 to 0 at cycles
5,336,039 and 5,336,600 in the prompt run, and at 5,616,036 and 5,616,804
under back-pressure, where the sinks held 573 ``dec`` and 3,578 ``pred``
cycles in macroblocks 4,090 to 4,100 of the two pictures.
``index-wrap-twice-fault`` gives each run the ``wrap4095`` case (130
errors, the first ``picture 0 macroblock 4095 dec macroblock index:
expected 0, got 4095``) and the back-pressure run's dropped ``pred`` beat 7
of macroblock 4,096 (3 errors, the first ``missing beat: pred of picture 0
macroblock 4096 ended after 15 of 16 beats``). All eight fault runs fail as
they must, at both widths.

Faults of the new runs
~~~~~~~~~~~~~~~~~~~~~~

``make index-wrap-fault`` and ``make w8-index-wrap-fault`` run the plain
run's two faults and four more, and now two more for the reset run with
back-pressure. Each new run is given the ``wrap4095`` case
and, on the good case, a sink that drops one beat that it has taken: the
back-pressure run's ``pred`` sink drops beat 7 of macroblock 4,096 and the
reset run's ``dec`` sink drops beat 1 of macroblock 4,096 of the picture fed
again. A fault passes only if the run fails with the expected error line and
the ``no WRAP STRESS PASS`` line.

============== ================== ======= ========== ======== ==============
Run            Bad input          Width   Compared   Errors   Result
============== ================== ======= ========== ======== ==============
back-pressure  index wraps at     4 and 8 4,160      65       fails
               4,095
back-pressure  ``pred`` beat      4 and 8 4,159      3        fails
               dropped
core reset     index wraps at     4 and 8 8,255      65       fails
               4,095
core reset     ``dec`` beat       4 and 8 8,254      3        fails
               dropped
core reset,    index wraps at     4 and 8 8,255      65       fails
back-pressure  4,095
core reset,    ``dec`` beat       4 and 8 8,254      3        fails
back-pressure  dropped
============== ================== ======= ========== ======== ==============

The first error lines at row width 4 (row width 8 gives the same lines at
other cycles):

::

    ERROR cycle 2783699: picture 0 macroblock 4095 dec macroblock index: expected 0, got 4095
    ERROR cycle 2784596: missing beat: pred of picture 0 macroblock 4096 ended after 15 of 16 beats (pred_last came)
    ERROR cycle 5294742: picture 1 macroblock 4095 dec macroblock index: expected 0, got 4095
    ERROR cycle 5295864: missing beat: dec of picture 1 macroblock 4096 ended after 1 of 2 beats
    ERROR cycle 5570396: picture 1 macroblock 4095 dec macroblock index: expected 0, got 4095
    ERROR cycle 5572014: missing beat: dec of picture 1 macroblock 4096 ended after 1 of 2 beats

Faults of the other checks
~~~~~~~~~~~~~~~~~~~~~~~~~~

The stress bench's other checks have fault runs of their own: ``make
index-wrap-check-faults`` at row width 4 and ``make
w8-index-wrap-check-faults`` at row width 8, seventeen runs each. Thirteen of
them upset, in one cycle, what the checks see of the block's pins or of one
register read (``+upset=NAME``), and never the block itself. The other four
hold both sinks, spend a small cycle budget, assert the core reset 1,000
cycles after its trigger instead of 100, name a case that does not exist, or
expect another row width. A fault passes only if the run's first error line
holds the check's own message, the upset's ``fault:`` line was printed
(upsets only) and the run ends without ``WRAP STRESS PASS``.

============ ============================================ ======================================== ==================
Name         Run and bad input                            First error line                         Cycle, width 4
                                                                                                   and 8
============ ============================================ ======================================== ==================
changed      back-pressure: bit 0 of a ``dec`` beat       ``dec beat withdrawn or changed while    70,044 and 43,364
             stalled from macroblock 100 on flips         its ready was low``
extra        back-pressure: a ``dec_first`` beat 100      ``extra dec beat after the last          2,827,944 and
             cycles after the last output beat            macroblock``                             1,734,857
unknown      back-pressure: ``dec_valid`` unknown in      ``X or Z on the readies of win, cur,     69,411 and 42,961
             macroblock 100                               ivec or the valids of dec, pred: 100x0``
reset_valid  core reset: ``pred_valid`` high while the    ``synchronized core reset asserted, but  2,647,165 and
             synchronized reset is held                   the readies ... are 00001``              1,570,641
reset_ready  core reset: ``win_ready`` low in the first   ``an input port is not ready in the      2,647,172 and
             cycle after the reset                        first cycle after the core reset``       1,570,648
quiet        back-pressure: both sinks never ready from   ``time-out: no output beat for 100000    169,411 and
             macroblock 100 on                            cycles``                                 142,961
budget       core reset with a budget of 200,000 cycles   ``time-out: cycle budget of 200000       200,001 and
                                                          cycles spent``                           200,001
first_last   back-pressure: ``dec_last`` set on a first   ``dec_first and dec_last on one beat``   71,473 and 44,249
             ``dec`` beat
no_last      back-pressure: ``dec_last`` clear on a       ``picture 0 macroblock 100 second dec    70,075 and 43,404
             second ``dec`` beat                          beat without dec_last``
no_first     back-pressure: ``dec_first`` clear on a      ``missing beat: dec of picture 0         71,473 and 44,249
             first ``dec`` beat                           macroblock 102 has no first beat``
pred_first   back-pressure: ``pred_first`` clear on a     ``extra pred beat: pred beat without     70,151 and 43,855
             first ``pred`` beat                          pred_first``
pred_row     back-pressure: bit 0 of a first ``pred``     ``picture 0 macroblock 100 pred row 0:   70,195 and 43,900
             beat flips                                   expected ..., got ...``
status       back-pressure: bit 0 of STATUS read at the   ``STATUS at the end reads 0x00000001,    2,833,004 and
             end flips                                    expected 0x00000000 ...``                1,739,734
rresp        core reset: the first read is answered       ``read of 0x000 answered with 10``       27 and 27
             with SLVERR
reset_late   core reset 1,000 cycles after its trigger    ``macroblock 4095's dec beats were       2,648,061 and
                                                          already offered at the reset``           1,571,537
nocase       back-pressure on a case folder that does     ``case file .../cases/none/win.hex not   0 and 0
             not exist                                    found``
width        back-pressure, expecting row width 2         ``CONFIG.ROW_WIDTH reads 4, expected 2`` 32 and 32
                                                          (8 at width 8)
============ ============================================ ======================================== ==================

The beat upsets act on a beat that was taken and not stalled in the cycle
before, so that the check for a changed stalled beat does not answer first.
The row width 8 runs name macroblock 101 in ``pred_row``; the other lines
are the same. The late reset also fails later on ``the sequencer is not in
macroblock 4095's refinement at the reset``, on ``macroblock 4095 was not
cut before its dec beats`` and on ``index wraps: 2 at dec and 2 in the
counter, expected 1 and 2``.

All 34 runs failed as expected, on the RTL of commit 38b6146 with the bench
that has ``+upset``: each width's target took about 90 s, eight runs at a
time. The target itself was seen to fail on a bad input three times: the
``changed`` run without its upset passed the bench, the ``extra`` run, told
to expect the ``changed`` message, gave another first error, and the first
``first_last`` and ``no_first`` runs, which upset a stalled beat, answered
with the changed-beat check first. With the upset empty the bench gives the
same cycles and figures as before in the back-pressure and reset runs and
their fault runs at both widths.

Not checked
-----------

The runs cover the RTL only, with one seed, in the project's simulator. The
stress bench passes Verilator's lint at the default warning level with no
warning of its own, but it did not run in Verilator, and it reads the
sequencer through the hierarchy, so it can't run on a netlist as it stands.
The reset runs reset at one point only, and in both the reset found no
output beat open or held. In the back-to-back runs the second picture uses
the same register set as the first, with COMMIT 0 at its start, so a change
of set between two wrapping pictures did not run, and only one picture
follows a wrapped one. Row width 8 ran the ECO's
clamp as part of the derivative, but the ECO at row width 4 did not run the
case. The fault runs of the checks upset what the bench sees of the pins, not
the block, so they show that each check can fail, not that the block could
make it fail. These checks of the stress bench have no fault run and were
never seen to fail: an AXI write answered with an error, an AXI read or
write not answered, a macroblock incomplete before the cut and the count
compared before the reset, a macroblock that left ``dec`` before its inputs
were all taken, stale beats not taken after the reset, no ``dec`` beat of
the picture fed again, the back-pressure run's index wrap counts (the
reset run's failed in ``reset_late``), a beat still open at the end, and the
case checks other than a missing file.
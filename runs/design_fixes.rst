Three design fixes
==================

Three faults of the shared RTL were found by reading the interface against
the RTL, and every level carried them: a search on another macroblock's
buffer when ``dec`` or ``pred`` is held, input ports that stop at every
picture start, and GMC positions floored where ISO/IEC 14496-2 rounds them.
We wrote the tests first, from the interface, and saw them fail on the RTL
of commit b458698 (below, with the bench of commit 63c779b, whose
``held_outputs`` and ``late_vectors`` runs later became ``late_streams``).
Then we mended the RTL at each cause (commits 8cf5936 and eac40aa), and
every run passes on every level. All runs are the sign-off command's bench
group on the committed cases, and the team's simulator gives the same first
errors on the new runs.

Held outputs
------------

A macroblock's current rows may go into a buffer only once that buffer has
streamed out the prediction of the macroblock two places earlier (Steerage-ME
interface, Current macroblock), and every decision and prediction must come
from the macroblock's own samples. The run feeds a picture of three
macroblocks at full rate with ``pred_ready`` low for 15,000 cycles, and then a
second one with ``dec_ready`` low for 15,000 cycles. The block decides
macroblock 2 from the rows of macroblock 0 before ``cur`` has taken its rows,
and later overwrites macroblock 0's prediction::

    ERROR cycle 2637: picture 0 macroblock 2 (slot 0, dec_first at cycle 2636): dec_first offered when cur had taken 32 beats and ivec 12, before its own 48 and 12
    ERROR cycle 2637: picture 0 macroblock 2 (slot 0, dec_first at cycle 2636) dec mode: expected 3 (0x3), got 2 (0x2)
    ERROR cycle 15216: picture 0 macroblock 0 pred row 4 sample 0: expected 79, got 76

The first picture's last prediction never comes, so a core reset clears the
block before the second picture. With ``dec_ready`` low, the search of
macroblock 2 then reads current buffer 0 while macroblock 0's prediction
streams out of it, and the RTL's own assertion stops the run::

    %Error: me_cur_buffer.v:107: Assertion failed in steerage_me_tb.dut.u_cur_buffer.g_buffer[0]: two clients in current buffer 0 at once

With that assertion ignored (``+verilator+error+limit+100000``), the bench
catches the second part as well: macroblock 0's prediction differs in 6 rows
and macroblock 2 is decided field instead of frame.

Cause and fix. The search of a macroblock started on ``gmc_done`` of its
buffer, which macroblock m's GMC pass set and only m's read-out cleared. With
the read-out held, macroblock m + 2's search started on m's stale flag while
the buffer still held m's rows, GMC cost and prediction. The search now also
waits until the buffer's prediction has been read out (``~pred_done``), so
every flag that it reads belongs to the macroblock that starts. The GMC
launch and the read-out were checked for the same sharing: both wait on flags
that m's read-out clears, so neither can act for m + 2 early.

Serial ports
------------

The input ports must take a picture's first macroblock whenever their
buffers allow, also into the next picture, and stop a port at the first beat
of a macroblock only until the other ports have taken the first beat of the
picture that the port is in. The block stops every port after its
first-of-picture beat until all three hold one, so each part of the run
fails::

    ERROR cycle 2371: win took 2 of the first 576 beats of picture 1 (slot 1) in 1000 cycles, while cur and ivec waited at its first beat
    ERROR cycle 3371: cur took 2 of the first 16 beats of picture 1 (slot 1) in 500 cycles, while ivec waited at its first beat
    ERROR cycle 13215: win took 2 of the first 64 beats of picture 0 (slot 4) in 2000 cycles, while cur and ivec waited at the last beats of slot 3
    ERROR cycle 16594: win took 2 of the first 576 beats of picture 1 (slot 5) in 3000 cycles, after the core reset, with cur and ivec idle
    ERROR cycle 27917: serial feed: win_ready low for 4000 cycles at beat 2 of picture 0 macroblock 0 (slot 8), with the other ports idle

After the core reset the block still starts from slot 5, the first picture
that all ports share, and gives nothing of slot 4. The serial source hangs
the block for good, so the run ends there.

Cause and fix. Each stream stopped in front of every first-of-picture beat
until the sequencer decided the picture, which needed a first-of-picture
beat on all three ports and an empty vector queue. The streams now pass
picture boundaries and fill their buffers by the buffer rules alone. The
vector queue keeps each macroblock's first-of-picture flag and picture
number, and the picture start (copy, run on the shadows or discard) is
decided at the GMC launch of a picture's first macroblock, once every
macroblock before it has ended its passes. A bound at the pins keeps the
ports within one picture, so the pairing after a core reset stays defined:
a port starts a macroblock only once both others have taken the first beat
of its picture, and without valid shadows only a picture's first macroblock.
An older port after a reset, or a discarded picture, drops what it holds
once its port register is empty, because the buffers write a beat in two
halves. The first try dropped at any time and failed the core reset run
(``picture 0 macroblock 0 (slot 16) dec frame cost: expected 1222, got
1552``, after a drop of ``cur`` in the middle of a beat).

GMC rounding
------------

With two or three warping points the map divides by ``W'`` or ``H'``, and
the standard rounds the position to the nearest 1/16 sample. The model now
adds half a 1/16 step to ``A0``, and every case was written again. The modes
case gains two pictures of one row whose positions round up in every
macroblock and whose current rows are the warped samples. Picture 1 uses
the set of the worked example (two points, ``W' = H' = 512``, WARP0 (428,
-269), WARP1 (516, -120), LAMBDA 156), whose sample (0, 1) lies at ``x =
427.71``. Run alone, the two pictures fail at once::

    ERROR cycle 1319: picture 0 macroblock 0 (slot 0, dec_first at cycle 1318) dec averaged GMC vector: expected (107, -66), got (107, -67)
    ERROR cycle 1319: picture 0 macroblock 0 (slot 0, dec_first at cycle 1318) dec GMC cost: expected 0 (0x0), got 294 (0x126)

The pictures of the other cases that warp with two or three points change
too, so eight runs fail first on a GMC cost:

=================================== =================================================
Run                                 First error
=================================== =================================================
``+test=workload``                  picture 1 macroblock 0 GMC cost: expected 293,
                                    got 529
``+test=stalls +seed=1``            the same
``+test=stalls +seed=2``            picture 0 macroblock 0 GMC cost: expected 306,
                                    got 377
``+test=modes``                     the same
``+test=sets``                      picture 3 macroblock 0 GMC cost: expected 293,
                                    got 358
``+test=core_reset``                picture 0 macroblock 0 GMC cost: expected 306,
                                    got 460
``+test=ctl_reset``                 the same
``+test=late_vectors``              the same
=================================== =================================================

The cases written with the floor instead pass all nine older runs and
``window_rate`` on the same bench, so these runs fail on the rounding alone.
The warp unit bench takes its expected results from the model and fails too
(``make warp-unit``, first at macroblock 18, the case ``rotate_4``)::

    ERROR cycle 3294: macroblock 18: sad 18352, expected 18254

Cause and fix. ``me_warp_position`` started each picture's position at the
first warping point with zero fraction bits and took the integer part, the
floor. It now starts half a 1/16 step up (``12'h800`` in the 12 fraction
bits), so every position rounds to the nearest 1/16 sample. Positions with
zero or one point are whole 1/16 steps and do not change. The warped
samples, the GMC cost, the averaged vector and TILE_OUTSIDE follow, in the
frozen version's wrap and in the ECO's clamp alike. The warp unit bench
passes again (40,448 lane releases checked).

Window-mode rate
----------------

``window_rate`` runs the window case with prompt streams and ready outputs
and measures, as the workload run does, the cycles between the
``dec_first`` of neighbouring macroblocks of a row:

========================================= =========================
Rows                                      Cycles a macroblock
========================================= =========================
picture 0, frame, rows 0 and 1            655
picture 1, four-vector and field, rows    663
0 and 1
``FIGURE window_cycles_per_mb``           663
========================================= =========================

All 32 macroblocks are decided in their intended modes. The run passes.

Checks
------

The bench checks in every run that a port takes the first beat of a
macroblock only after the other ports have taken the first beat of the
picture that it is in, and up to a run's first core reset that a decision
is offered only after its macroblock's rows and vectors and that a
macroblock's first ``cur`` beat follows the transfer of ``pred_first`` two
macroblocks earlier. Each was seen to fail on a copy of the RTL with a
fault: streams that no longer stop at a later first-of-picture beat
(``win took the first beat of picture 1 macroblock 1 (slot 1) before cur took
the first beat of slot 1``), and a ``cur`` port that no longer waits for a
free buffer (``cur took the first beat of macroblock 2 before pred_first of
macroblock 0 was taken``). The window rate run fails on the workload case
(``picture 0 macroblock 0 decided mode 3, intended 0``).

After the fixes
---------------

Every run passes on every level, with the cases of the mended model.
``held_outputs`` and ``late_vectors`` were then merged into one run,
``late_streams``, so that each derived level with the ECO's ``clamp`` run
keeps the sign-off limit of 12 runs. A copy without the search's wait for
the read-out fails the merged run on macroblock 2's decision and on the
RTL's buffer assertion, and a copy whose fill does not wait for the
macroblock before fails it at the pins. ``make index-wrap`` passes its six
runs.

=================== ====== ============= =========================== ====================
Level               Runs   Bench         Workload, cycles a          Window modes, worst
                                         macroblock                  row
=================== ====== ============= =========================== ====================
frozen block        11     pass          600                         663
ECO                 12     pass          600                         663
row width 8 grade   12     pass          353                         391
low-power grade     12     pass          353                         391
its metal-only ECO  12     pass          353                         391
speed grade         12     pass          562                         611
=================== ====== ============= =========================== ====================

At row width 8 the frame rows take 387 cycles and the four-vector and
field rows 391, within the count of 398. The speed grade's figures are
those with its early strip fill, which took its window-mode rate from 663
to 611 cycles a macroblock, 2.05 million a second at 800 ps (run record
`Speed grade: window-mode rate`). The edges case has since gained a
picture with vectors at both ends of their range, and every level passes
with it.

Not checked
-----------

The window load fence of the serial ports run was seen to report only when
moved to beat 1 of the tile. No run asserts a second core reset during a
realignment, nor a core reset between a copy and the COMMIT clear
(design review SR-5 and SR-7).

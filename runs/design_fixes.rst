Bench misses on the released RTL
================================

The bench has three runs more, ``held_outputs``, ``serial_ports`` and
``window_rate``, and the model rounds GMC positions as ISO/IEC 14496-2
clause 7.8.7 does. The RTL of commit b458698 fails the first two runs and
every run whose pictures warp with two or three points. These are listed
misses until the RTL follows the rules below. All runs are the sign-off
command's bench group on the committed cases at row width 4, and the simulator
of the team gives the same first errors on the three new runs.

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

Not checked
-----------

No RTL that follows the rules was at hand, so the new runs were never seen to
pass. The window load fence of the serial ports run was seen to report only
when moved to beat 1 of the tile. ``make index-wrap``, the coverage and
mutant groups and the derived levels were not run. The ECO's model patch no
longer applies to the list of cases, and with the ECO's ``clamp`` run every
derived level would have 13 runs, one over the sign-off limit.

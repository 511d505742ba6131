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

``make index-wrap-fault`` runs the same check twice on bad input and passes
only if each run fails with the expected message. In the first, the expected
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

Not checked
-----------

The run covers one wrap in one picture of the RTL. It has no stalls or
back-pressure at the wrap, no core reset near it, no picture after a
wrapped one, and no second wrap. Neither the netlist, the ECO's patched
RTL nor row width 8 ran the case, and the ``index_wrap_tb`` top ran only in
the project's simulator.

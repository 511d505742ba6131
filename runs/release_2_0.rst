Release 2.0
===========

Release 2.0 hands over three levels: the frozen block, its tile-edge clamp
ECO and the row width 8 grade, ``steerage_me_w8``. All three were built
from one fresh clone of commit 38b6146, signed off at their limits, and then
judged again with sign-off's release bars. The released levels' RTL, flow
scripts and databases are those of Release 1.1.

Fresh build
-----------

A fresh clone of commit 38b6146 in ``/work/rel20``, with ``build/`` a link
to an empty folder, ran ``make signoff THREADS=8`` in 5,800 s (96.7
minutes), starting at 09:39:40. It rebuilt the three levels from the
committed files (synthesis, the flow to GDS, the ECO's patched copy and its
stage, the derivative's patched sources and its flow, and the views of every
level), then ran the whole sign-off of each, our own checks on every routed
netlist and the comparison of the ECO's pins and outline with the block's.
It exited with 0:

::

    SIGNOFF PASS steerage_me: 31 passed; not applicable: frozen, antenna, levels
    PASS own-checks: 6 of 6 checks
    SIGNOFF PASS steerage_me_eco: 31 passed; not applicable: antenna, levels, faults
    PASS own-checks: 6 of 6 checks
    PASS check-pins: 875 pins and the outline are identical
    SIGNOFF PASS steerage_me_w8: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS own-checks: 6 of 6 checks

Each run compared its figures with ``runs/signoff.csv`` and found them
within the record's allowances, so the record was not written again.

The routed DEF files have these SHA-256 sums:

=================== ====================== ==================================================================
Level               File                   SHA-256
=================== ====================== ==================================================================
``steerage_me``     ``11_route.def``       e75a32a63e1cac62a5b7890fd65c1785387c8e079b628a2f8c1917d3f220489a
``steerage_me_eco`` ``12_eco.def``         37afc7f57a6f50a472253da5b72a0c1f1bafe8049f94ff9dad9ab4cc549bff16
``steerage_me_w8``  ``11_route.def``       e0842579fee82629e282ab67a01222a0793eeaf63d358e32e3e7a2122e282fad
=================== ====================== ==================================================================

The first two equal those of Releases 1.0 and 1.1. The third is the row
width 8 grade's release sum, and it equals the sum of its first sign-off
at commit 4196c79.

Figures
-------

From the three sign-off reports of the fresh build:

=============================== ================ ================ ================
Figure                          Frozen block     ECO              Row width 8
=============================== ================ ================ ================
Setup slack, func, SS           +25.4 ps         +25.0 ps         +42.1 ps
Hold slack, func, FF            +8.0 ps          +6.5 ps          +7.6 ps
Hold slack, func, SS            +20.0 ps         +18.2 ps         +25.4 ps
Setup slack, shift, SS          +1,556 ps        +1,543 ps        +1,456 ps
Clock slew at TT                35.8 ps          35.8 ps          36.9 ps
Port registers from the mean    9.0 ps           9.8 ps           11.6 ps
Power at TT, workload           72.9 mW          72.9 mW          79.4 mW
of which SRAMs (estimate)       39.6 mW          39.6 mW          38.1 mW
Static IR drop, worst rail      1.80% (12.6 mV)  1.80% (12.6 mV)  1.91% (13.4 mV)
Cells after synthesis           63,238           63,311           88,499
Cells placed                    73,929           74,163           101,362
Die                             35,141 um2       35,141 um2       42,263 um2
Wire length                     515,124 um       538,876 um       726,190 um
Cycles a macroblock, row width  600, 4           600, 4           353, 8
Lines and branches covered      99.8%, 98.8%     99.8%, 99.0%     99.8%, 99.0%
Mutants caught, all and control 90%, 100%        90%, 100%        90%, 95%
Markers judged, router faults   0, 0             0, 0             0, 0
=============================== ================ ================ ================

Our own checks on the three routed netlists:

=============== ======================== ======================== ========================
Check           Frozen block             ECO                      Row width 8
=============== ======================== ======================== ========================
scan-chains     16 chains of 933 to 934  16 chains of 933 to 934  16 chains of 1,146 to
                                                                  1,147
outline         237.60 x 140.94 um core, the frozen floorplan's   260.98 x 154.98 um core,
                51.95%                                            51.97%
slvt-share      4.39% (3,248 of 73,929)  4.59% (3,404 of 74,163)  6.58% (6,669 of 101,362)
scan-sim        16 of 16 chains shift    16 of 16 chains shift    16 of 16 chains shift
four-state      17 outputs known         17 outputs known         17 outputs known
rate-loop       3 cycles, limit 5        3 cycles, limit 5        3 cycles, limit 5
check-pins      --                       875 pins and the outline --
                                         identical
=============== ======================== ======================== ========================

Release runs
------------

Then ``signoff run signoff/NAME.toml --release -j 8`` ran on each of the
three configurations in the same clone, one after the other, on that fresh
build:

::

    SIGNOFF PASS steerage_me: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS steerage_me_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS steerage_me_w8: 30 passed; not applicable: frozen, antenna, levels, faults

============================= ============ ==========
Run                           Wall time    Exit
============================= ============ ==========
``make signoff THREADS=8``    5,800 s      0
release, ``steerage_me``      1,503 s      0
release, ``steerage_me_eco``  1,388 s      0
release, ``steerage_me_w8``   2,161 s      0
============================= ============ ==========

No pending list exists, so nothing was open. Each release run compared its
figures with the record and found them within its allowances (record: 18,
18 and 17 items passed). The frozen block's one project fault, a GMC pass
that starts before its tile is whole, failed the bench as it must. The
ECO's faults and the derivative's fault runs are make targets outside
sign-off, and the kit has no antenna rules. The design-rule deck ran on 75
of the 375 windows of the block and of the ECO and on 87 of the derivative's
432, and judged no marker.

Not checked
-----------

The SRAMs have no layout, and their timing and power rest on typical-only
views, so those figures are estimates. The design-rule draws of these runs
are sign-off's default ones, which never reach the windows over the SRAMs.
The windows that no draw judged were judged by the flow's deck in the
closure, ECO and row width 8 records, on GDS files streamed from DEF files
with the same sums as this build's. The kit has no antenna rules. The
index wrap runs and the proof attempt on mutant 105 run outside sign-off
and are recorded in the index wrap record and the row width 8 function
record.

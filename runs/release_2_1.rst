Release 2.1
===========

Release 2.1 hands over four levels: the frozen block, its tile-edge clamp
ECO, the row width 8 grade ``steerage_me_w8`` and its low-power grade
``steerage_me_w8_lp``. All four were built from one fresh clone of commit
b01e52e, signed off at their limits, and then judged again with sign-off's
release bars. The first three levels' RTL, flow scripts and databases are
those of Release 2.0, and the low-power grade is new.

Fresh build
-----------

A fresh clone of commit b01e52e in ``/work/rel21``, with ``build/`` a link
to an empty folder, ran ``make signoff THREADS=8`` in 5,924 s (98.7
minutes), starting at 22:13:09. It rebuilt the four levels from the
committed files (synthesis, the flow to GDS, the ECO's patched copy and its
stage, both grades' patched sources and their flows, and the views of every
level) in the first 13 minutes. Then it ran the whole sign-off of each
level, our own checks on every routed netlist, the comparison of the ECO's
and the low-power grade's pins and outline with their references, and the
port comparison of the two grades. It exited with 0:

::

    SIGNOFF PASS steerage_me: 31 passed; not applicable: frozen, antenna, levels
    PASS own-checks: 6 of 6 checks
    SIGNOFF PASS steerage_me_eco: 31 passed; not applicable: antenna, levels, faults
    PASS own-checks: 6 of 6 checks
    PASS check-pins: 875 pins and the outline are identical
    SIGNOFF PASS steerage_me_w8: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS own-checks: 6 of 6 checks
    SIGNOFF PASS steerage_me_w8_lp: 31 passed; not applicable: antenna, levels, faults
    PASS own-checks: 6 of 6 checks
    PASS check-pins: 875 pins and the outline are identical
    PASS lp-compare: all 10 runs, 155022 cycles, 51 ports each, alike in w8 and w8_lp

Each run compared its figures with ``runs/signoff.csv`` and found them
within the record's allowances (18, 18, 17 and 18 items), so the record
was not written again. The low-power grade's record check now has its rows
and passes, where its first sign-off had nothing to compare.

The routed DEF files have these SHA-256 sums:

===================== ================= ==================================================================
Level                 File              SHA-256
===================== ================= ==================================================================
``steerage_me``       ``11_route.def``  e75a32a63e1cac62a5b7890fd65c1785387c8e079b628a2f8c1917d3f220489a
``steerage_me_eco``   ``12_eco.def``    37afc7f57a6f50a472253da5b72a0c1f1bafe8049f94ff9dad9ab4cc549bff16
``steerage_me_w8``    ``11_route.def``  e0842579fee82629e282ab67a01222a0793eeaf63d358e32e3e7a2122e282fad
``steerage_me_w8_lp`` ``11_route.def``  601f51ab1aacecc27fa19b34d54afd1156487b9538d2d1270dec61d791ecf35f
===================== ================= ==================================================================

The first three equal those of Release 2.0. The fourth is the low-power
grade's sum, the same as at its first sign-off (commit 1bed2e0) and its
rebuild at 3222792.

Figures
-------

From the four sign-off reports of the fresh build:

=============================== ================ ================ ================ ================
Figure                          Frozen block     ECO              Row width 8      Low-power
=============================== ================ ================ ================ ================
Setup slack, func, SS           +25.4 ps         +25.0 ps         +42.1 ps         +34.9 ps
Hold slack, FF, worst mode      +8.0 ps          +6.5 ps          +7.6 ps          +7.9 ps
Hold slack, func, SS            +20.0 ps         +18.2 ps         +25.4 ps         +20.2 ps
Setup slack, shift, SS          +1,556 ps        +1,543 ps        +1,456 ps        +1,485 ps
Clock slew at TT                35.8 ps          35.8 ps          36.9 ps          33.6 ps
Port registers from the mean    9.0 ps           9.8 ps           11.6 ps          13.1 ps
Clock skew (sign-off's measure) 25.9 ps          27.8 ps          19.5 ps          23.7 ps
Power at TT, workload           72.85 mW         72.90 mW         79.45 mW         62.29 mW
Energy a macroblock             --               --               31.05 nJ         24.35 nJ
Static IR drop, worst rail      1.80% (12.6 mV)  1.80% (12.6 mV)  1.91% (13.4 mV)  1.87% (13.1 mV)
Cells after synthesis           63,238           63,311           88,499           82,464
Cells placed                    73,929           74,163           101,362          97,234
Die                             35,141 um2       35,141 um2       42,263 um2       42,263 um2
Wire length                     515,124 um       538,876 um       726,190 um       728,996 um
Cycles a macroblock, row width  600, 4           600, 4           353, 8           353, 8
Lines and branches covered      99.8%, 98.8%     99.8%, 99.0%     99.8%, 99.0%     99.8%, 98.8%
Mutants caught, all and control 90%, 100%        90%, 100%        90%, 95%         87%, 95%
Markers judged, router faults   0, 0             0, 0             0, 0             0, 0
=============================== ================ ================ ================ ================

The low-power grade's hold at FF is worst in the shift mode (+7.9 ps); in
the func mode it is +8.6 ps. The energy of the row width 8 grade comes from
the breakdown below, since its configuration records no energy goal. The
clock skew row is sign-off's ``clock_skew_ns``. Every tree is built with a
bound of 20 ps, but sign-off's measure on the routed layout reads more than
that on the block and the ECO as well as on the low-power grade.

Our own checks on the four routed netlists:

=============== ==================== ==================== ==================== ====================
Check           Frozen block         ECO                  Row width 8          Low-power
=============== ==================== ==================== ==================== ====================
scan-chains     16 chains of 933 to  16 chains of 933 to  16 chains of 1,146   16 chains of 1,146
                934                  934                  to 1,147             to 1,147
outline         237.60 x 140.94 um   the frozen           260.98 x 154.98 um   260.98 x 154.98 um
                core, 51.95%         floorplan's          core, 51.97%         core, 50.75%
slvt-share      4.39% (3,248 of      4.59% (3,404 of      6.58% (6,669 of      4.49% (4,366 of
                73,929)              74,163)              101,362)             97,234)
scan-sim        16 of 16 chains      16 of 16 chains      16 of 16 chains      16 of 16 chains
                shift                shift                shift                shift
four-state      17 outputs known     17 outputs known     17 outputs known     17 outputs known
rate-loop       3 cycles, limit 5    3 cycles, limit 5    3 cycles, limit 5    3 cycles, limit 5
check-pins      --                   875 pins and the     --                   875 pins and the
                                     outline identical                         outline identical
                                     to the block's                            to the row width 8
                                                                               grade's
=============== ==================== ==================== ==================== ====================

Power before and after
----------------------

``make w8-breakdown`` and ``make lp-breakdown`` in the same clone grouped
the two grades' sign-off power from this build by kind. Both tables equal
those of the low-power grade's sign-off record:

======================== ================= =============== ===========
Kind (mW at TT)          Row width 8 grade Low-power grade Change
======================== ================= =============== ===========
Clock tree and gates     7.22              5.36            -1.86
Registers                21.93             15.32           -6.61
Combinational            12.05             11.52           -0.53
SRAM Liberty             21.91             13.77           -8.14
Fixed SRAM power         14.40             14.40           0
Leakage                  1.94              1.92            -0.02
Total                    79.45             62.29           -17.16
Energy a macroblock      31.05 nJ          24.35 nJ        -21.6%
======================== ================= =============== ===========

The SRAM figures are estimates, because the kit's SRAMs have typical-only
views and no layout. The grade is under its limit of 71.5 mW by 9.2 mW.

Port comparison
---------------

In the fresh build the port comparison found every port of the two grades
alike at every rising edge of ``clk`` in all ten testbench runs (155,022
cycles). ``make lp-compare-fault`` in the same clone, which delays the first
prediction beat after each reset by one cycle in a copy of the grade's
sources, failed the comparison in all ten runs, as it must::

    FAIL lp-compare-fault: first mismatch in run 'test=late_vectors' at cycle 1094, output port pred_valid: w8 1, w8_lp_fault 0
    PASS lp-compare-fault: the comparison failed on the late prediction beat in 10 runs

Release runs
------------

Then ``signoff run signoff/NAME.toml --release -j 8`` ran on each of the
four configurations in the same clone, one after the other, on that fresh
build:

::

    SIGNOFF PASS steerage_me: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS steerage_me_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS steerage_me_w8: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS steerage_me_w8_lp: 31 passed; not applicable: antenna, levels, faults

================================ ============ ==========
Run                              Wall time    Exit
================================ ============ ==========
``make signoff THREADS=8``       5,924 s      0
release, ``steerage_me``         1,112 s      0
release, ``steerage_me_eco``     999 s        0
release, ``steerage_me_w8``      1,548 s      0
release, ``steerage_me_w8_lp``   1,401 s      0
================================ ============ ==========

No pending list exists, so nothing was open. Each release run read the same
figures as the build's sign-off run and compared them with the record,
within its allowances (18, 18, 17 and 18 items). The design-rule deck ran
on 75 of the 375 windows of the block and of the ECO and on 87 of the 432
windows of each grade, and judged no marker. The frozen block's one project
fault failed the bench as it must. The other levels' fault runs are make
targets outside sign-off, and the kit has no antenna rules.

Not checked
-----------

The SRAMs have no layout, and their timing and power rest on typical-only
views, so those figures are estimates. The design-rule draws of these runs
are sign-off's default ones, which never reach the windows over the SRAMs.
The windows that no draw judged were judged by the flow's deck in the
closure, ECO, row width 8 and low-power records, on GDS files streamed from
DEF files with the same sums as this build's. The kit has no antenna rules.
The low-power grade's tree skew target of 20 ps stays missed (23.7 ps,
low-power sign-off record, section Clock skew). The low-power grade's
survivor runs (``make lp-survivors``), the index wrap runs and the proof
attempts on mutant 105 run outside sign-off and were not repeated in this
clone.

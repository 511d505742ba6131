Release 3.0
===========

Release 3.0 hands over five levels: the frozen block, its tile-edge clamp
ECO, the row width 8 grade ``steerage_me_w8``, its low-power grade
``steerage_me_w8_lp`` laid out again with spare cells and a revision field,
and that grade's first metal-only ECO ``steerage_me_w8_lp_eco``. All five
were built from one fresh clone of commit 9018649 and judged with sign-off's
release bars. The first three levels' RTL, flow scripts and databases are
those of Release 2.1.

Fresh build
-----------

A fresh clone of commit 9018649 in ``/work/rel30``, with ``build/`` a link
to an empty folder, ran ``make signoff THREADS=8 SIGNOFF_ARGS=--release``,
so that each whole sign-off run in it was ``signoff run NAME.toml
--release``, starting at 04:26:36 and ending at 06:25:15 (7,118 s, 1 h 59 min). It
rebuilt the five levels from the committed files (synthesis, the flows to
GDS, both ECO stages, the patched sources of the grades and the ECOs, and
the views of every level) in the first 18 minutes. Then it ran the whole
sign-off of each level under the release bars, our own checks on every
routed netlist, the pin comparisons, both port comparisons, both spare
reports and the metal-only ECO's change report. It exited with 0:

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
    PASS lp-compare: all 10 runs, 155048 cycles, 51 ports each, alike in w8 and w8_lp
    PASS spare-report: inventory, rules, reach and revision ties within their bounds
    SIGNOFF PASS steerage_me_w8_lp_eco: 31 passed; not applicable: antenna, levels, faults
    PASS own-checks: 6 of 6 checks
    PASS eco-report: no cell changed, 10 nets changed, on M1 V1 M2 V2 M3 V3 M4 V4 M5
    PASS spare-report: inventory, rules, reach and revision ties within their bounds
    PASS lpe-compare: all 10 runs, 155048 cycles, 51 ports each, alike in w8_lp and w8_lp_eco,
        but s_axi_rdata after reads of 0x000 (0x534d4501 in w8_lp, 0x534d4502 in w8_lp_eco)
        on 126 edges and 0x00C (0x00000008 in w8_lp, 0x00000018 in w8_lp_eco) on 8904 edges

Each run compared its figures with ``runs/signoff.csv`` and found them
within the record's allowances (18, 18, 17, 18 and 18 items), so the record
was not written again. The largest process held 16.5 GB.

A separate run of ``signoff run --release`` after ``make signoff`` would
have repeated the same five whole runs, about an hour and three quarters
more, so the release bars were given to the runs of ``make signoff``
itself.

The routed DEF files have these SHA-256 sums:

========================= ================= ==================================================================
Level                     File              SHA-256
========================= ================= ==================================================================
``steerage_me``           ``11_route.def``  e75a32a63e1cac62a5b7890fd65c1785387c8e079b628a2f8c1917d3f220489a
``steerage_me_eco``       ``12_eco.def``    37afc7f57a6f50a472253da5b72a0c1f1bafe8049f94ff9dad9ab4cc549bff16
``steerage_me_w8``        ``11_route.def``  e0842579fee82629e282ab67a01222a0793eeaf63d358e32e3e7a2122e282fad
``steerage_me_w8_lp``     ``11_route.def``  c374b74942d4985043a23a15e12eac7d024a9e6ff64997b4958716ddd7774523
``steerage_me_w8_lp_eco`` ``12_eco.def``    9b8cfffe7d2876c532c5a87b196855f7c3a53f60b8aead6c47fe047966bcfb93
========================= ================= ==================================================================

The first three equal those of Release 2.1. The low-power grade's and its
ECO's equal those of their sign-off runs at commit 99d092c
(``runs/lp_spares.rst``, ``runs/lp_eco.rst``). Release 2.1's layout of
the grade (``601f51ab...``) is built from commit b01e52e.

Figures
-------

============================== ============ ============ ============ ============ ============
Figure                         Frozen block ECO          Row width 8  Low-power    Metal-only
                                                         grade        grade        ECO
============================== ============ ============ ============ ============ ============
setup at SS (ps)               +25.4        +25.0        +42.1        +20.8        +20.8
hold at FF (ps)                +8.0         +6.5         +7.6         +5.4         +5.4
power at TT (mW)               72.9         72.9         79.4         62.4         62.4
tree skew (ps)                 25.9         27.8         19.5         23.5         23.5
port registers (ps)            9.0          9.8          11.6         11.3         11.3
static IR drop                 1.80%        1.80%        1.91%        1.87%        1.87%
cycles a macroblock            600          600          353          353          353
ID, CONFIG                     0x534D4501,  0x534D4501,  0x534D4501,  0x534D4501,  0x534D4502,
                               0x04         0x04         0x08         0x08         0x18
============================== ============ ============ ============ ============ ============

Tree skew is recorded as a figure: the 20 ps bound is a setting of the
tree builder, and the specification's skew figure is the port registers'
45 ps, which sign-off judges with setup and hold.

Spares and the metal-only ECO
-----------------------------

The base's spare report in the clone read 96 groups of 12 cells, 1,152
spare cells over 89.6 um2, none sequential and none in use, revision 0x01,
and every standard cell within 14.23 um of a group. The ECO's read two
spares in use (``spare_g64_aoi21_0`` and ``spare_g64_inv_0``) and revision
0x02, and its change report listed no cell changed and wiring changed on M1
to M5 and V1 to V4 only. Its sign-off's frozen check kept pins, pin order,
outline, placement, base layers and every layer from V5 up, with cells
added, removed, resized and moved 0 and nets rerouted 8.

Not run in this clone
---------------------

``make lp-survivors`` was not run again; Release 3.0's default mutant draw
of the grade has the same five survivors. The eight further design-rule
draws and the flow's deck on the windows that the draws leave ran on the
same layouts (the same DEF sums) in the working tree, not in this clone:
290 of 432 windows judged by the draws and 142 by the deck on the grade,
and 1 and 5 of the ECO's 6 changed windows, with no marker outside the
rules that stock blocks break (``runs/lp_drc_own.txt``).

Tile-edge clamp ECO
===================

The late change clamps warped positions to the tile's edges. The ECO plan
(`Tile-edge clamp ECO`) gives the method. This record gives the trials that
led to the clamp's place beside the tile macros, what the stage did on the
signed-off routed database and what the ECO's own sign-off found. The stage
runs with ``make eco-layout`` and writes
``build/w4/eco/reports/eco_instances.txt``, of which ``eco_instances.txt``
here is a copy.

Trials
------

Each trial is the ECO stage (``flow/eco_clamp.tcl``) with other settings, on
the routed database of the signed-off block, judged first at the stage's
own extraction and then by sign-off's ``slack`` group on a copy of the ECO's
configuration that names the trial's DEF (``make eco-trial-NAME-slack``).
Slack is the worst setup slack in ps at SS in functional mode, of the block
and of the look-ahead stage (lane register to the fetch queue's count).

================ =========================== =========== =========== ===========
Trial            Clamp and change            Stage,      Stage,      Sign-off,
                                             block       look-ahead  block
================ =========================== =========== =========== ===========
beside lanes     beside the lane registers,  +13.5       +13.5       +25.4
(Release 1.0)    on the look-ahead path
beside tiles     beside the tile macros, on  -310.4      -310.4      not run
(first trial)    the look-ahead path,
                 repaired (-375.0 before
                 any repair)
fast (second)    beside the tile macros,     -163.0      -160.9      -152.5
                 rebuilt for speed, fed
                 through buffers, repaired
look-ahead on    beside the tile macros, on  +17.5       +128.9      see below
lanes (third,    the entries' data path,
the ECO)         fed through buffers
================ =========================== =========== =========== ===========

The first two trials keep the clamp between the lane registers and the
look-ahead compare, the block's longest path into the fetch logic, which
had +137.3 ps at the stage's extraction before the change. Beside the tile
macros every input and output of the clamp crosses about 140 um.

The first trial (Release 1.0, ``make eco-trial-beside-tiles``) placed the
clamp there with both crossings unbuffered and was judged before any
repair, at -375.0 ps. With the stage's repair of Release 1.1 it ends at
-310.4 ps, after 118 changed cells.

The second trial (``make eco-trial-fast``) rebuilt the clamp for speed: the detector of positions beyond the tile
reads the bits above the integer part apart from the integer select, and
the last-sample test moves to the fraction alone (``eco/trials``), with a
delay budget of 30 ps. Synthesis estimated 133 ps for it against 156 ps
before. Each clamp input was fed by a buffer beside its lane register, and
the repair was free to size and buffer every new net. It found 27 slew
misses, inserted 18 buffers and resized 27 cells, and then stopped with 355
endpoints still missing. Its worst path at sign-off::

    fail setup/func/SS: -0.15247 ns (at least 0), u_warp_unit/u_position/lane_u[0][32]$_DFFE_PP_/QN
         to u_warp_unit/u_fetch/count[1]$_DFF_P_/D; 355 of 30631 endpoints miss, by 32.79 ns in all

At the stage's extraction the worst path spends 35 ps in the feed buffer,
88 ps in the first clamp gate with the crossing before it, 135 ps in the
rest of the clamp, and 114 ps in the first gate after the crossing back,
where the frozen path had one inverter of 39 ps. Even with ideal repeaters on both
crossings (about 60 ps each) and the faster clamp, the path needs some 250
ps more than the frozen one, against 137 ps of slack, so this placement
cannot close. An earlier run of the same trial without the feed buffers
let the repair buffer the lane registers' own nets. That slowed every path
from the lanes, and it ended at -576.5 ps.

The third trial takes the clamp off the look-ahead path. The look-ahead
compares the coming group's first pair before the clamp, and the clamp then
feeds only the data inputs of the fetch queue's entries, which have far
more time. Two positions that clamp to different samples are still never
taken as one pair, because a slot's record is always the pair that was read
into it (the plan's `Correct pairs` section). The hazard of a look-ahead on
unclamped pairs is whether a slot can hold data other than what its record
names, and the warp unit bench now checks that at every release. The clamp
of the suggested direction, moved to the tile read and tap registers beside
the macros, would have needed the clamp's decision carried through the
queue in new registers and a rebuilt read decision, where this one adds no
register. The trial met setup, so it became the ECO.

Stage
-----

The stage's log on the signed-off database, with the settings of the ECO
(``make eco-layout``, commit ee7c8a7):

::

    eco: 2 lanes
    eco: 220 cells added, 115 loads on 76 gates moved, 8 inverters, 8 gates split
    eco: 0 repeaters removed
    eco: 119 fill cells taken out, 110 put in
    eco: round 1, 0 violations at the end
    eco: repair changed 30 cells
    eco: round 2, 0 violations at the end
    eco: 374 added, 128 removed, 0 resized, 0 moved

.. image:: eco_clamp.png
   :width: 640

The picture (``make eco-picture``) shows x = 40 to 242 um and y = 96 to
145 um of the ECO database: the lane registers and the fetch queue at the
west, the feed buffers among the lane registers, and the clamp's cells in
the rows beside the tile macros at the east.

The repair found 21 slew misses on the crossings, inserted 14 buffers and
resized 13 of the new cells. The stage placed each repaired cell again in a
gap, routed its nets again, and the router ended with no violation. This is
the first change on which the repair's second round ran. Every instance of
the report, with its cell and place, is in ``eco_instances.txt``.

=================== ============ ====================================
Instances           ECO report   Sign-off frozen figure
=================== ============ ====================================
added               374          234 (``cells_added``, fill left out)
removed             128          0 (``cells_removed``)
resized             0            0 (``cells_resized``)
moved               0            0 (``cells_moved``)
=================== ============ ====================================

The 234 functional cells are the two lanes' clamps (108), their 96 feed
buffers, 8 inverters for loads that read a lane bit inverted, 8 split
look-ahead selects and 14 repair buffers. The 128 removed and 140 added
cells besides them are fill and decaps in the gaps that the new cells took.

First build
-----------

The first build of this ECO gave the split selects the clamped bit on one
pin only, where the synthesized select reads the lane bit on two (an
``AO32x1`` with the bit on ``A2`` and ``A3``). Sign-off's equivalence
failed on seven of the eight look-ahead entry bits, and the gate-level
clamp run failed::

    fail registers: 7 of 14960 registers' next states differ from the synthesised netlist:
         u_warp_unit.u_fetch.entry0[10], u_warp_unit.u_fetch.entry0[3], ...
    fail final/test=clamp,cases=: ... dec GMC cost: expected 307 (0x133), got 1841 (0x731)

Two crossing pins also ended 2 ps over the slew limit of 320 ps. The stage
now moves every pin of a split gate that reads the bit, and the repair
keeps a margin of 10% on slew and load. A run of the fixed stage passed
sign-off's ``equiv``, ``electrical`` and ``slack`` groups before the whole
sign-off below.

Sign-off
--------

The ECO's whole sign-off on the database of commit ee7c8a7, with the clamp
case of six pictures (commit ebf0d30), passed every check but its record::

    PASS  frozen       4 of 4 items passed, 399 s
    PASS  equiv        6 of 6 items passed, 427 s
    PASS  slack        36 of 36 items passed, 350 s
    PASS  gatesim      20 of 20 items passed, 1130 s
    PASS  drc          3 of 3 items passed, 1382 s
    PASS  goals        5 of 5 items passed, 0 s
    FAIL  record       17 of 18 items passed, 0 s
            fail wire_length_um: 5.3888e+05, recorded as 5.1632e+05 (within 1.03e+04)
    SIGNOFF FAIL steerage_me_eco (not signed off): 30 passed; failed: record;
            not applicable: antenna, levels, faults

The crossings to the clamp and back add 22,560 um of wire, more than the
record allows for Release 1.0's figure, so the release run records the
ECO's figures again. Figures beside the frozen block's (sign-off at commit
257c6f1) and Release 1.0's ECO:

=============================== ============ ============ ============
Figure                          Frozen       ECO 1.0      ECO
                                             (beside      (beside
                                             lanes)       tiles)
=============================== ============ ============ ============
setup slack, SS (ps)            +25.4        +25.4        +25.0
hold slack, FF (ps)             +8.0         +8.0         +6.5
synthesized cells               63,238       63,797       63,311
placed cells                    73,929       74,044       74,163
cells added, removed (frozen)   --           116, 1       234, 0
nets rerouted                   --           253          393
cell area (um2)                 11,647       11,656       11,669
wire length (um)                515,120      516,320      538,880
power at TT (mW, estimate)      72.87        72.86        72.90
static IR drop                  1.80%        1.80%        1.80%
mutants caught                  90% / 100%   90% / 100%   90% / 100%
line and branch coverage        99.8% /      99.8% /      99.8% /
                                98.8%        99.0%        99.0%
=============================== ============ ============ ============

The worst setup path of the block stays in the decision unit, and so does
the worst hold path, the scan path from ``g_slot[1].center[9]`` to
``g_slot[3].center[9]``, which the ECO does not touch. It reads 1.5 ps less
than in the frozen block's sign-off. The patched RTL now synthesizes to 486
cells fewer than Release 1.0's, which we did not trace further, since the
ECO takes only the clamp from synthesis. The gate-level runs include the
clamp run, which passes on the routed netlist.

Design-rule windows
-------------------

``scripts/eco_windows.py`` compares the ECO's DEF with the signed-off one:
502 cells (fill included) and 393 nets differ, in 99 windows of the die's
375. The ECO's whole sign-off run judged 28 of them in its draw of 75, with
no judged marker. ``make drc-own-eco`` ran the flow's deck on the other 71
(the closure record gives the method)::

    drc-own: 75 windows judged by sign-off's draws, 71 to run, 14 rules that stock blocks break: ...
    PASS drc-own: 71 windows, 37753 markers, all in rules that stock blocks break

Not checked
-----------

The clamp's synthesis sees no wires, so its budget is a guess that the
stage's timing then judges. The crossings are judged at one placement of
the clamp, the rows west of the tile macros' halo at the height of the
nearest macro.

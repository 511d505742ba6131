Tile-edge clamp ECO
===================

The late change clamps warped positions to the tile's edges. The ECO plan
(`Tile-edge clamp ECO`) gives the method. This record gives what the stage
did on the signed-off routed database and what the ECO's own sign-off
found. The stage runs with ``make eco-layout`` and writes
``build/w4/eco/reports/eco_instances.txt``, of which ``eco_instances.txt``
here is a copy.

Stage
-----

The stage's log on the signed-off database of commit b2e3f9e:

::

    eco: 2 lanes
    eco: 116 cells added, 115 loads on 76 gates moved, 8 inverters
    eco: 1 repeaters removed
    eco: 67 fill cells taken out, 74 put in
    eco: round 1, 0 violations at the end
    eco: repair changed 0 cells
    eco: 190 added, 68 removed, 0 resized, 0 moved

.. image:: eco_clamp.png
   :width: 480

The picture (``make eco-picture``) shows x = 44 to 92 um and y = 104 to
142 um of the ECO database: the lane registers in yellow, the fetch queue in
cyan and the clamp's small cells in green between and among them.

Every instance of the report, with its cell and place, is in
``eco_instances.txt``. The counts beside sign-off's frozen figures:

=================== ============ ====================================
Instances           ECO report   Sign-off frozen figure
=================== ============ ====================================
added               190          116 (``cells_added``, fill left out)
removed             68           1 (``cells_removed``)
resized             0            0 (``cells_resized``)
moved               0            0 (``cells_moved``)
nets rerouted       253          253 (``nets_rerouted``)
=================== ============ ====================================

The 116 functional cells are the two lanes' clamps (108) and the 8
inverters for loads that read a lane bit inverted. The one removed cell is
``rebuffer4996``, an inverter whose loads all moved to the clamp. The other
67 removed and 74 added cells are fill and decaps in the gaps that the new
cells took.

First runs
----------

The first sign-off of the ECO failed on parasitics (16 of 79,265 nets with
no or partial parasitics), power and IR drop::

    FAIL  parasitics   0 of 3 items passed, 733 s
            fail SS: 16 of 79265 loaded nets have no or partial parasitics (unrouted or open?):
            eco_clamp_u0/fraction[2], eco_clamp_u0/fraction[2]_n, ...
    ERROR power        0 of 1 items passed, 1099 s
            error run: the parasitics do not fit the layout (net eco_clamp_v1/invert_whole\[2\] not found)

The 16 nets were those of the 8 inverters, routed in the DEF, but named
``invert_fraction[2]`` and the like. Sign-off's parasitics took the
bracketed index of the instance name for a bus bit. The stage now names
every new cell and net without brackets (``invert_fraction_2``), and the
next run passed these checks.

The plan's first delay budget for the clamp was 100 ps. With the stage's
own extraction the position-to-address stage then kept +10.8 ps at SS. A
budget of 60 ps gave the same cell count and +13.5 ps, and preferring gaps
already opened cut the fill cells taken out from 99 to 67.

A trial with the clamp beside the tile macros (``make
eco-trial-beside-tiles``) placed the same cells in the rows west of the
tile macros' halo. It missed setup by 375.0 ps before any repair, since the
clamp's inputs and loads are 140 um away, so the ECO keeps its cells beside
the lane registers (design review, E-1).

Sign-off
--------

The ECO's whole sign-off on the ECO database of commit 13597e9 (its bench
copy already held the testbench edits committed later in b8860f4) passed
every check but one::

    PASS  frozen       5 of 5 items passed, 327 s
    PASS  equiv        6 of 6 items passed, 328 s
    PASS  slack        36 of 36 items passed, 303 s
    PASS  goals        5 of 5 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for steerage_me_eco: run once with --record, and commit it
    SIGNOFF FAIL steerage_me_eco (not signed off): 30 passed; failed: record

The record fails until the ECO's figures are recorded, which the release
run does. Figures beside the frozen block's (sign-off at commit 257c6f1):

=============================== ============ ============
Figure                          Frozen       ECO
=============================== ============ ============
setup slack, SS (ps)            +25.4        +25.4
position-to-address stage, SS   +97.6        +25.6
hold slack, FF (ps)             +8.0         +8.0
synthesized cells               63,238       63,797
cell area (um2)                 11,647       11,656
wire length (um)                515,120      516,320
power at TT (mW, estimate)      72.87        72.86
static IR drop                  1.80%        1.80%
mutants caught                  90% / 100%   90% / 100%
line and branch coverage        99.8% /      99.8% /
                                98.8%        99.0%
=============================== ============ ============

The worst setup path of the block stays in the decision unit. The ECO's
stage, from ``lane_u[0][28]`` through the clamp to the fetch queue's count,
is now the next at +25.6 ps, where the worst path into that count in the
frozen block started at the fetch queue (+97.6 ps). Sign-off reads it 12 ps
better than the stage's own extraction (+13.5 ps).

Not checked
-----------

The clamp's synthesis sees no wires, so its budget is a guess that the
stage's timing then judges. No repair was needed, so the stage's repair
round (placing and routing repaired cells) has not run on a change.

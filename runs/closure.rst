Closure under a wider look
==========================

The routed block of commit b2e3f9e signed off with no pending row. Before the
late change was built on it, we ran the whole sign-off again with the frozen
outline among the locked limits, four more draws of the design-rule windows,
and another draw of mutants.

Whole run with the outline
--------------------------

The locked limits now hold the outline frozen with the RTL as a goal on
``die_area_um2`` (35,140 to 35,143 um2). After copying them we ran the whole
sign-off with ``--record`` at commit 257c6f1, on the layout that make
rebuilt unchanged from b2e3f9e:

::

    PASS  goals        3 of 3 items passed, 0 s
    figures: ... die_area_um2=35141 core_area_um2=33487 cell_area_um2=11647 ...
             setup_slack_ns=0.025356 hold_slack_ns=0.007951 ...
    SIGNOFF PASS steerage_me: 28 passed; not applicable: frozen, antenna,
             rebuilt, levels, faults, record

Every figure equalled the one recorded before, so ``runs/signoff.csv`` was
written again without a change. The run took 21 minutes on 10 cores.

Design-rule draws
-----------------

The deck judges 75 of the die's 375 windows in each run, drawn by the seed.
We ran ``drc`` alone on the signed-off GDS with seeds 1 to 4 (``make
drc-draws``). No draw found a marker in a judged rule, so nothing needed a
fix in the flow.

========= ======== ============== ====================================
Draw      Windows  Judged markers Markers in rules not judged
========= ======== ============== ====================================
whole run 75       0              35,234 in 13 rules
seed 1    75       0              33,515 in 12 rules
seed 2    75       0              34,349 in 12 rules
seed 3    75       0              35,524 in 13 rules
seed 4    75       0              34,267 in 13 rules
========= ======== ============== ====================================

``scripts/drc_windows.py`` names each draw's windows by the lower-left
corner of the region that the window's GDS holds, and counts them over all
draws. The five draws judged 211 different windows of the 375, so 164
windows were never judged. The full list of corners is in
``drc_windows.txt``, which the script wrote. Markers in rules that stock
blocks break too (12 or 13 rules, depending on what the windows hold) are
reported by sign-off and not judged.

Another draw of mutants
-----------------------

See the section on the seed-1 draw in the mutant record (`Mutants`), which
also gives the testbench assertion on the tile store that every run now
checks.

Not checked
-----------

164 of the 375 windows were in no draw. The SRAMs have no layout, so the
deck saw none of their inside.

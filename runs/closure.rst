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

Every window
------------

Release 1.1 set out to judge every window. A sixth draw (seed 5) raised the
windows judged by sign-off to 223 of 375, again with no judged marker. The
draws do not pick windows evenly, so we cut the windows of seeds 6 to 45 as
well and stopped each run before the deck, which showed where the draws go:
the 46 draws together reach 304 windows, and 71 windows never came up. Of
those, 55 lie at least 90% under an SRAM and its halo, and the others lie
partly under one, at the die's edges or between the current macroblock
SRAMs. Windows with few
cells come up seldom, so the last windows that any draw reaches would take
dozens of further whole draws. The sign-off command cannot judge every
window of this die by its draws. This is a limit of the command, written
down in the README's open items.

The smallest own check stands in (``make drc-own``). It cuts each window
that no sign-off draw judged, with 1 um of margin, and runs the flow's
KLayout deck on it as it is installed. Markers in the outer half of the
margin are left out, since the cut itself makes short ends there. A marker
fails when its rule is none of the 14 rules that the passing sign-off draws
show, those that stock blocks break too. On the signed-off GDS it ran on the
152 windows that no draw judged:

::

    drc-own: 223 windows judged by sign-off's draws, 152 to run, 14 rules that stock blocks break: ...
    PASS drc-own: 152 windows, 47745 markers, all in rules that stock blocks break

``make drc-own-fault`` draws a 9 nm wide M2 wire into a window over an SRAM,
and the check fails there::

    drc-own: window 4,5: M2.W.1 at (42.5455,53.262;44.5455,53.271)
    FAIL drc-own: 1 markers in 1 windows lie in rules that no passing sign-off draw shows

=============================== ========== ============== ================
Windows of the signed-off GDS   Windows    Judged markers Check
=============================== ========== ============== ================
sign-off draws 0 to 5           223        0              sign-off drc
no draw, flow's deck            152        0              ``make drc-own``
all                             375        0
=============================== ========== ============== ================

On the ECO's GDS, ``scripts/eco_windows.py`` compares the ECO's DEF with
the signed-off one and lists the windows that hold an added, removed or
moved cell or a net whose wiring changed: 502 cells (fill included) and 393
nets, in 99 windows. The ECO's whole sign-off run judged 28 of them, and
``make drc-own-eco`` runs the deck on the other 71 (see the ECO record).

``drc_windows.txt`` names each sign-off draw's windows by column (0 to 24
from the west) and row (0 to 14 from the south) and maps how often each
was judged. It replaces the earlier naming by the corner of each window's
shapes, which counted 211 windows in the first five draws where the grid
counts 212.

Not checked
-----------

The SRAMs have no layout, so the deck saw none of their inside. The own
check uses the flow's deck, where sign-off runs its own copy of it, so the
two can differ in rules that neither shows here.

Sign-off after the design fixes
===============================

The three design fixes of the shared RTL, the speed grade's early strip and
the removal of the stream tracking's dead guard change the RTL of every
level, so every level was laid out again and signed off once more. All of it
ran in one fresh clone with an empty build folder, on eight threads, one
whole sign-off run at a time.

Runs
----

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on commit 808ef33 built all
six layouts, which matched those built beside it in the working tree sum
for sum, and signed off the block: SIGNOFF PASS, 30 passed, with the
project's own checks 6 of 6. Two levels then failed, and the run was stopped
during the row width 8 grade's sign-off:

* The ECO failed equivalence on one register, and the clamp run of the
  gate-level simulation with it::

      fail registers: 1 of 14969 registers' next states differ from the synthesised netlist: u_warp_unit.u_fetch.entry0[6]
      fail final/test=clamp,cases=: ... dec GMC cost: expected 310 (0x136), got 361 (0x169)

  On the new frozen layout synthesis had built the select between
  ``entry1`` and lane 0's row bit 0 from two gates (an OR2 into an OAI21)
  and shared it between the look-ahead pair and ``entry0``'s next state.
  The ECO splits a gate whose own loads reach the entry bit, but here the
  OR2's one load was the OAI21, which reaches the look-ahead as well, so
  ``entry0[6]`` kept the unclamped bit. Splitting such loads at any depth
  cloned 80 gates along the read decision and left repeaters without a
  load. One level more (commit b9b3606) clones 9 gates, and equivalence
  passed 6 of 6 and the frozen check 4 of 4 before the level was signed off
  again.

* The row width 8 grade failed the electrical check on its scan enable
  tree::

      fail slew/func/SS: 34 pins over; worst u_search_engine/u_engine/current[4]$_DFF_P_/SE 0.3691 ns (at most 0.32)

  Both modes hold ``scan_en`` at a constant, so no stage's repair saw that
  tree switch. With the case analysis lifted, the layout's own extraction
  shows the same 34 pins (up to 384 ps). A stage after routing (commit
  f37a655, ``flow/repair.tcl``) repairs the tree there and routes again the
  6 nets of the 3 cells that it adds or moves. On the repaired layout the
  electrical check passed 13 of 13 with setup +20.0 ps and hold +8.3 ps.
  The block, the low-power grade and the speed grade passed the check
  without it.

The speed grade's layout of commit 808ef33 was signed off with ``signoff
run --record``. In the same clone, pulled to commit 0829a7e, the ECO and the
row width 8 grade were built again (their DEF sums matched the working
tree's), and they, the low-power grade and its metal-only ECO were signed
off with ``signoff run --record`` and the same own checks, comparisons and
reports as ``make signoff``. The block's and the speed grade's inputs are
the same at both commits.

The metal-only ECO then failed:

.. code-block:: text

   fail registers: 1 of 18364 registers' next states differ from the synthesised netlist: u_control_regs.s_axi_rdata[1]
   ERROR cycle 24: ID after the power-on reset: register 0x000 reads 0x534d4500, expected 0x534d4502

Synthesis gives each revision bit's AND-OR gate in the read path the bit on
two pins, and placement's repair had given the second pin (A3) a tie cell
of its own. Moving the bit's tie left that copy at the old value, so bit 1
still read 0. The stage now puts every load that synthesis gave a bit's net
back on it before the ties move (commit f64fa71, ``scripts/revision_loads.py``),
and changes ten nets instead of eight. Its equivalence then passed 6 of 6
and its frozen check 15 of 15 in the working tree, and the level was built
and signed off again in the clone at that commit. That run passed 29 checks
and failed only ``rebuilt``, because the committed views predated the fix.
With the views rebuilt and committed (commit e66ccac), ``signoff run
--only rebuilt`` passed 6 of 6. Its change report (12 nets on M1 to M5 and
V1 to V4, no cell), spare report and port comparison passed.

========================= ============ ======= ========== ========= ======== ========
Level                     Sign-off     Commit  Own checks Setup, SS Hold, FF Power, TT
========================= ============ ======= ========== ========= ======== ========
``steerage_me``           SIGNOFF PASS 808ef33 6 of 6     +23.0 ps  +8.3 ps  73.6 mW
``steerage_me_eco``       SIGNOFF PASS 0829a7e 6 of 6     +23.0 ps  +8.3 ps  73.6 mW
``steerage_me_w8``        SIGNOFF PASS 0829a7e 6 of 6     +20.0 ps  +8.3 ps  80.2 mW
``steerage_me_w8_lp``     SIGNOFF PASS 0829a7e 6 of 6     +22.8 ps  +8.0 ps  62.5 mW
``steerage_me_w8_lp_eco`` SIGNOFF FAIL f64fa71 6 of 6     +22.8 ps  +8.0 ps  62.5 mW
``steerage_me_1g25``      SIGNOFF PASS 808ef33 6 of 6     +41.1 ps  +5.8 ps  86.4 mW
========================= ============ ======= ========== ========= ======== ========

The ECO's and the speed grade's pins and outline are the block's, the
low-power grade's pins are the row width 8 grade's, the low-power grade is
alike with the row width 8 grade at every port and edge of all 12 runs, the
speed grade's 96,609 transfers are alike with the ECO's in all 12 runs, and
both spare reports pass.

Design rules
------------

Each whole run judged a sample of its die's windows with no judged marker:
75 of 375 at row width 4, 87 of 432 at row width 8. On the block five more
draws brought the judged windows to 221, and the flow's deck on the other
154 (``make drc-own``) found markers only in the 14 rules that stock blocks
break. On the speed grade the draws judged 218 and the deck the other 157,
with the same result. On the ECO the deck ran on the 12 changed windows that
its run did not judge, likewise. The row width 8 grade, the low-power grade
and its metal-only ECO had no further draw and no deck run.

Not checked
-----------

No run with the release bars was made. The design rules of the row width 8
grades beyond their runs' samples were not checked on these layouts. The
scan enable repair serves the row width 8 grade alone, while the cause, the
case analysis that hides the tree from every stage's repair, holds on every
level; the others passed sign-off's electrical check without it.

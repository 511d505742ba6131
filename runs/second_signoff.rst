Second sign-off run
===================

The first whole run failed drc on the power grid's via stacks from the M6
straps to the M9 mesh, structure on the AXI bits that the interface leaves
unused, and record on its missing file. Three changes followed:

* The M6 to M9 connect keeps two columns of V6 bars at a pitch of 0.34 um
  (``flow/pdn.tcl``). Each stack's pad on M7 then stays under the 0.64 um
  limit of rule M7.W.2, and the bars stand 45 nm apart as V6.S.1-2-3 asks.
* ``[[allow]]`` entries name the always-OKAY responses and the unread byte
  offsets and upper data half, with the interface's reasons.
* The outline was frozen at the numbers that the floorplan had computed (a
  core of 4,400 sites by 522 rows), so the layout itself is unchanged.

The layout of commit 7c8087b went through the whole run with ``--record``:

::

    signoff run signoff/steerage_me.toml -j 12 --record --out build/signoff/steerage_me

It took 30 min 2 s. Every check passed; drc and record failed only on the
three pending rows, under which nothing failed any more:

::

    FAIL  drc          3 of 5 items passed, 1232 s
            fail pending/rule/M7.W.2: nothing fails under the pending row steerage_me:drc:rule/M7.W.2: remove the row
            fail pending/rule/V6.S.1-2-3: nothing fails under the pending row steerage_me:drc:rule/V6.S.1-2-3: remove the row
            note: the deck ran on 75 of the die's 375 windows; --seed draws others
    FAIL  record       0 of 1 items passed, 0 s
            note: 16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL steerage_me (not signed off): 27 passed; failed: drc, record; not applicable: frozen, antenna, rebuilt, levels, faults

The rows were removed and ``runs/signoff.csv`` committed (b2e3f9e).

============================ =============== ===============
Figure                       First run       Second run
============================ =============== ===============
setup slack (func, SS)       +20.2 ps        +25.4 ps
hold slack (FF)              +6.1 ps         +8.0 ps
judged DRC markers           630             0
IR drop                      1.32%           1.80%
power at TT, workload        72.9 mW         72.9 mW
============================ =============== ===============

The IR drop rose because each stack now has fewer cuts; it stays under the 3%
limit. The deck still runs on a fifth of the die's windows, which the tool
draws; another seed would judge other windows. The SRAMs are black boxes in
the GDS, since the kit has no layout for them, and their power and timing are
estimates from typical-only views.

``make signoff`` at commit b2e3f9e then rebuilt the same layout from the
committed files, ran the whole sign-off without pending rows and the project's
own checks on the routed netlist, in 21 min 48 s on 12 threads:

::

    SIGNOFF PASS steerage_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS scan-chains: 16 chains of 933 to 934 flip-flops, 0 faults
    PASS outline: core 237.60 x 140.94 um, utilization 51.95%, die 241.92 x 145.26 um, aspect 1.665, 0 faults
    PASS slvt-share: 4.39% (3,248 of 73,929 standard cells), limit 32%
    PASS scan-sim: 16 of 16 chains shift, lengths 933 to 934
    PASS four-state: 17 outputs known in all 210 cycles, 10 in reset and 200 after
    PASS rate-loop: 3 to 3 cycles over 1428 blocks, limit 5

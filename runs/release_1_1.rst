Release 1.1
===========

Release 1.1 hands over the frozen block, unchanged since Release 1.0, and
its tile-edge clamp ECO, now with the clamp beside the tile macros. Both
were built from a fresh clone and signed off at the same limits, and then
judged again with sign-off's release bars.

Fresh build
-----------

A fresh clone of commit 9a93428, with ``build/`` an empty folder, ran
``make signoff SIGNOFF_ARGS=--record THREADS=8`` in 62 minutes. It rebuilt
both levels from the committed files (synthesis, the flow to GDS, the
patched copy and its synthesis, the ECO stage and the views of both levels),
then ran the whole sign-off of each, our own checks on both routed
netlists, and the comparison of the ECO's pins and outline with the block's.
It exited with 0:

::

    SIGNOFF PASS steerage_me: 30 passed; not applicable: frozen, antenna, levels, record
    PASS own-checks: 6 of 6 checks
    SIGNOFF PASS steerage_me_eco: 30 passed; not applicable: antenna, levels, faults, record
    PASS own-checks: 6 of 6 checks
    PASS check-pins: 875 pins and the outline are identical

The recorded figures went into ``runs/signoff.csv`` at commit
212743b. The frozen block's figures equalled Release 1.0's, so its
row did not change. The ECO's row took the new figures, of which the wire
length had moved past the record's allowance (ECO record).

Our own checks on both routed netlists:

=============== =============================== ===============================
Check           Frozen block                    ECO
=============== =============================== ===============================
scan-chains     16 chains of 933 to 934         16 chains of 933 to 934
outline         237.60 x 140.94 um core, 51.95% the frozen floorplan's
slvt-share      4.39% (3,248 of 73,929)         4.59% (3,404 of 74,163)
scan-sim        16 of 16 chains shift           16 of 16 chains shift
four-state      17 outputs known                17 outputs known
rate-loop       3 cycles, limit 5               3 cycles, limit 5
check-pins      --                              875 pins and the outline
                                                identical
=============== =============================== ===============================

Release runs
------------

``signoff run --release`` on both configurations, from the clone moved to
commit 212743b, whose ``build/`` was that fresh build:

::

    SIGNOFF PASS steerage_me: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS steerage_me_eco: 31 passed; not applicable: antenna, levels, faults

Both runs compared their figures with the record and found them within its
allowances (record passed). The frozen block's one project fault, a GMC
pass that starts before its tile is whole, failed the bench as it must. The
ECO's faults run outside sign-off, in CI (``make eco-lookahead-fault`` and
``make eco-clamp-faults``), and the kit has no antenna rules.

Not checked
-----------

The SRAMs have no layout, and their timing and power rest on typical-only
views, so those figures are estimates. The design-rule draws of the release
runs are sign-off's default ones. Every other window of the frozen block,
and every changed window of the ECO, was judged by the flow's deck in the
runs of the closure and ECO records, on GDS files streamed from the same
DEF files as the fresh build's (equal SHA-256 sums).

Checks of our own
=================

The sign-off command does not measure the scan chains in shift, the outputs
after reset in four states, the SLVT share, the outline or the four-vector
rate loop. ``checks.mk`` holds a target for each, and ``make own-checks``
runs all six, going on after a failure. Each target prints one ``PASS`` or
``FAIL`` line with its figure and exits non-zero on a fault or when it can't
run. ``make own-faults`` hands each check a broken
copy of its input and passes only if the check fails on it.

The layout checks read the stage named by ``NETLIST_STAGE``, which is
``9_place`` unless given, so ``make own-checks NETLIST_STAGE=11_route``
checks the routed layout. The runs use three cores, pinned by ``OWN_CPUS``
(12 to 14 by default).

The figures below are from the checks of commit 9b6924b at row width 4, on
the RTL of commit 78218f1, whose SRAM wrappers reset their request
registers. Synthesis of that RTL gives the netlist of the layout in
``build/w4`` bit for bit. The routed stage is the one then in ``build/w4``.

How each check works
--------------------

``scan-sim`` writes the stage's netlist from the layout database with
``flow/write_stage_netlist.tcl``, leaving out taps, fill and decaps. The
bench holds ``test_mode``, ``scan_en`` and both resets high, every other
input at 0, and runs ``clk`` at 10 ns. The kit's RVT cell models are read by
path, and the LVT and SLVT cells become small wrappers around them, written
into ``build/w4/own/scan_sim/flavours.v``. The clock gates and SRAMs use the
models of ``sim/``. The simulation starts from x in four states.

The bench first shifts zeros for twice the even chain length plus 16 cycles
(1,884 cycles), then 2,892 cycles of a random word on the 16 ``scan_in``
pins. It writes ``scan_out`` once a cycle, before the next bit goes in. We
take a chain's polarity from its output at the end of the zeros (1 means the
chain inverts), and its length as the one delay at which the whole random
pattern comes back at ``scan_out`` with that polarity. A chain of odd length
inverts, because each SDFH flip-flop stores SI and drives QN. The first
known bits show this. Chains 0 and 8 hold 933 flip-flops and come out of x
one cycle before the others::

    xxxxxxxxxxxxxxxx
    xxxxxxx1xxxxxxx1
    0000000100000001

``four-state`` runs ``tests/four_state/`` on the RTL of ``design.json``,
from x through a reset of 16 cycles and 200 idle cycles after it. It checks
17 handshake and flag outputs in every cycle from the seventh on, by which
both synchronized resets have reached their registers. Its README gives the
details.

``slvt-share`` counts the components of the stage's DEF whose master ends
in ``_SL``, against all standard cells without taps, fill and decaps. The
SRAMs are not counted. A master that is neither a kit cell nor an SRAM, or a
component count that differs from the DEF's own, fails the check.

``outline`` and ``scan-chains`` call ``scripts/check_floorplan.py``, which
already holds both rules, through ``scripts/floorplan_parts.py``. That runs
only the part asked for, so a fault in the pins or SRAMs does not fail it.
The outline part takes the floorplan DEF and holds the utilization of cells
and SRAMs over the rows' area to 52% within 0.5 points, and the die to 5:3
within 1% with the north edge long. The chain part traces the stage's DEF
from each ``scan_in[i]`` through buffers and inverters to ``scan_out[i]``,
and requires 16 chains within one flip-flop of each other, every scan
flip-flop in exactly one chain, and no chain ending on a stage of
``u_core_reset`` or ``u_ctl_reset``.

``rate-loop`` runs the decision unit bench (``tests/unit/decision/run.sh``,
seed 1) and reads its ``rate loop`` line. The bench times the loop from a
block's decided vector register to the next block's rate term register.
The check fails when the longest loop is over 5 cycles, when the bench
measured no block, when it failed, or when the line is missing.

Results
-------

=============== ======================== ================================ ================================ ========
Target          Limit                    9_place                          11_route                         Time
=============== ======================== ================================ ================================ ========
scan-chains     16 chains, within one    16 chains of 933 to 934          16 chains of 933 to 934          3 s
outline         52% +/- 0.5, 5:3 +/- 1%  51.96%, 241.87 x 145.26 um       (floorplan only)                 2 s
                                         (1.665)
slvt-share      at most 32%              4.12% (2,790 of 67,773)          4.04% (2,956 of 73,157)          1 s
scan-sim        16 chains shift, within  16 of 16, 933 to 934             16 of 16, 933 to 934             5 s
                one
four-state      no x or z                17 outputs known in 210 cycles   (RTL)                            1 s
rate-loop       at most 5 cycles         3 cycles over 1,428 blocks       (RTL)                            17 s
=============== ======================== ================================ ================================ ========

Times are from an empty ``build/w4/own``. Those of ``scan-sim`` include the
netlist (1 s) and the simulation of 68,000 cells for 4,776 cycles (3 s).
``rate-loop`` spends most of its time building the bench, and takes 1 s
once the bench is built. ``make own-checks`` took 21 s and ``make
own-faults`` 25 s.

The four-state bench also passed on the RTL of commit 5d4fe5c, before the
SRAM wrappers had their resets. No watched output is unknown after the
reset at the RTL, including ``ivec_ready`` and the AXI outputs of
``me_control_regs``.

Faults
------

=============== ================================================ =======================================================
Target          Broken input                                     What the check printed
=============== ================================================ =======================================================
scan-chains     the first SI pin in the DEF's nets taken off     ``FAULT: chain 9 forks or breaks after 922
                its net                                          flip-flops``
outline         die width and height exchanged                   ``FAULT: the north edge is not the long one``
outline         the eight window SRAMs left out of the           ``FAULT: utilization 35.18% at the floorplan``
                floorplan
slvt-share      the same DEF against a limit of 1%               ``FAIL slvt-share: 4.12% ... limit 1%``
slvt-share      every RVT cell relabelled as SLVT                ``FAIL slvt-share: 65.75% ... limit 32%``
scan-sim        the first SI pin in the netlist tied to          ``FAULT: chain 10 matches no single delay up to 1868``
                ``scan_en``
four-state      ``b_pending`` in ``me_control_regs.v`` without   ``FAULT: s_axi_bvalid unknown in 197 of 210 cycles``,
                its reset                                        and the same for ``s_axi_awready`` and
                                                                 ``s_axi_wready``
rate-loop       the next block's predictor job three cycles      ``FAIL rate-loop: 3 to 6 cycles over 1427 blocks,
                late, with the RTL's own loop assertion taken    limit 5``
                out
rate-loop       the bench output without its ``rate loop`` line  ``FAIL rate-loop: 0 loop measurements``
=============== ================================================ =======================================================

The broken copies are made by ``scripts/make_faults.py``, which stops if a
change does not apply exactly, so a fault run cannot pass on an unchanged
copy. The rate-loop fault runs the unit bench in a copy of the tree under
``build/w4/own/faults``. Its records still matched the model, so only the
loop measurement caught it. On the routed stage the scan and SLVT
faults were caught as well. A missing simulator ends ``scan-sim`` and ``four-state`` with a
``FAIL`` line too.

Not checked
-----------

* Scan capture (a cycle with ``scan_en`` low between shifts) and the
  ``test_mode`` reset bypass. The shift is simulated without delays.
* X after reset in the netlist. The four-state check reads the RTL only.
* The top-level bench's view of the rate loop. The RTL assertion in
  ``me_decision.v`` covers it whenever the bench runs with assertions.
* The outline of any stage but the floorplan.

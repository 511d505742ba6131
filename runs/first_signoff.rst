First sign-off run
==================

The routed width-4 layout of commit 3560f7d, with the RTL of 78218f1 and the
bench as it stood then, went through the whole sign-off run once:

::

    signoff run signoff/steerage_me.toml -j 8 --out build/signoff/steerage_me

It read ``build/w4/final/steerage_me.def`` and the GDS that ``make gds``
merges from it, and took 25 min 40 s on 8 threads. The verdict was:

::

    SIGNOFF FAIL steerage_me (not signed off): 26 passed; failed: structure, drc, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check spoke. Timing, clocks, routing, LVS, both equivalence proofs,
the bench on the RTL and on both netlists, coverage, mutants, power and IR
drop passed. Two timing runs with ``--only slack,electrical,clocks`` came
before it, and the first of them led to the port buffers and the scan shift
scenes of ``clock_tree.rst``.

Main figures
------------

======================= ================================================
Figure                  Value
======================= ================================================
setup slack             +20.2 ps, func at SS, ``j_cost`` to ``decided``
hold slack              +6.1 ps, func and shift at FF, into ``addr_in[0]``
                        of ``g_bank[2].u_odd``
clock latency, skew     300.8 ps (ctl_clk at SS), 17.2 ps
port skew               8.5 ps (bound 45 ps)
clock-pin slew at TT    28.7 ps (bound 60 ps)
cells, cell area        73,479 placed, 11,623 um2, 58.3% utilization
wire, vias              513,840 um, 766,438, none above M7
router violations       0
power                   72.9 mW at TT on the workload, 39.7 mW of it SRAMs
IR drop                 1.32% on VDD, 1.22% on VSS (bound 3%)
DRC                     630 judged markers, 36,544 in rules that stock
                        blocks break too
======================= ================================================

Failed checks
-------------

**drc.** Two rules that stock blocks keep fail, both in the power grid's
via stacks from the M6 straps to the M9 straps (``flow/pdn.tcl``,
``add_pdn_connect -layers {M6 M9} -cut_pitch 0.114``). The deck ran on 75 of
the die's 375 windows, and the stacks repeat over the whole mesh, so the die
likely holds about five times as many.

::

    rule/M7.W.2 | 56 of 'Max. horizontal width of M7 : 640nm' at (155.36, 35.07), (68.96, 40.47), (71.56, 40.86) and 53 more
    rule/V6.S.1-2-3 | 574 of 'Min. spacing between V6 : 45nm' at (68.48, 40.36), (68.80, 40.36), (69.12, 40.59) and 571 more

Each stack lands on M7 with a pad 1.51 to 1.58 um wide (cells
``VIA_via6_7_1600_288_3_5_322_114`` and ``VIA_via7_8_1600_288_3_14_114_114``),
where M7 may be 0.64 um wide at most. Its V6 cuts are 0.288 um bars at a
pitch of 0.322 um, which leaves 34 nm between them against the 45 nm the
deck asks. The given pitch of 0.114 um set the rows of the array, and along
the bars the pitch stayed 0.322 um. The grid is the floorplan's and was left
as it is here.

**structure.** The netlist has constant outputs and unread inputs that no
``[[allow]]`` entry names. Both follow from the interface and the register
set, not from the layout:

::

    constant_output | 4 constant outputs not listed under [[allow]] what = "constant_output": s_axi_bresp[0], s_axi_bresp[1], s_axi_rresp[0], s_axi_rresp[1]
    unread_input | 22 unread inputs not listed under [[allow]] what = "unread_input": s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1], s_axi_wdata[16] and 17 more

The responses are always OKAY, as the interface states. The unread inputs
are the byte offsets of the word addresses (``s_axi_araddr[1:0]`` and
``s_axi_awaddr[1:0]``) and the upper half of the write data and strobes
(``s_axi_wdata[31:16]``, ``s_axi_wstrb[3:2]``), which no register stores.

**record.** ``runs/signoff.csv`` has no row for ``steerage_me`` yet, so the
check could not compare the run's figures with a recorded one.

Each failing item has a row in ``signoff/pending``.

Next steps
----------

* drc: in the grid, give the V6 bars at least 0.34 um of pitch and keep
  the stacks' M7 pads within 0.64 um. A trial of ``flow/pdn.tcl`` with
  ``add_pdn_connect -layers {M6 M9} -cut_pitch {0.34 0.114} -max_columns 2``
  cleared both rules in a 50 x 30 um clip of the grid (60 to 110 um across,
  30 to 60 um up) under the flow's KLayout deck, where the stock grid had 12
  markers of each, and added no other rule. With one column the M7 pads
  passed but the M8 pads broke M8.W.2. The trial was not routed, and the
  grid then has fewer cuts, so IR drop must be judged again (1.32% of 3%
  now). Then judge DRC on all windows.
* structure: list the four response bits and the 22 input bits under
  ``[[allow]]`` with the reasons above.
* record: once the rest passes, run with ``--record`` and commit
  ``runs/signoff.csv``.
* hold: the SRAM lead is tuned on placement estimates and lost up to 16 ps
  in routing. Tuning it again on the global routes would give the 6 ps at
  ``g_bank[2].u_odd`` more room.

Unchecked
---------

* DRC ran on a fifth of the windows (``--seed`` draws others).
* The SRAMs are black boxes with their LEF pins: no GDS of the fakerams
  exists, so their cells in the GDS are empty, and their power is only the
  limits' estimate.
* IR drop fed each rail over its 11 M9 pin shapes, with ideal supplies; the
  bumps of the package are not known yet.
* Timing through the SRAMs uses their one typical view at every corner,
  derated 10%.

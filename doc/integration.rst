Steerage-ME integration
=======================

Steerage-ME is one flat, hardened ASAP7 block of 241.92 x 145.26 um with 14
SRAMs inside. It runs on one clock, ``clk`` at 900 ps, and its AXI4-Lite
slave runs on ``ctl_clk``, which the block makes from ``clk`` with its own
clock gate. The five streams of the encoder pipeline enter on the north
edge, and the clock, resets, AXI slave and test ports on the west edge. The
block is signed off as it stands, and this page gives what the chip team
needs to place it, clock it, feed it and time it. The ports themselves are
described in Steerage-ME interface, section Ports.

Unless a figure names another run, it comes from ``make signoff`` at commit
b2e3f9e, the sign-off row of that commit in the run table (Runs, section
Results, and Steerage-ME, section Targets and results). The Release 2.0 run,
a fresh build of commit 38b6146, gave the same figures for the block and its
ECO, and the row width 8 grade's figures below come from it too. The Release
2.1 run, a fresh build of commit b01e52e, gave the same figures again for
all four levels (Runs, Release 2.1), and so did the Release 3.0 run, a fresh
build of commit 9018649, for the first three. The low-power grade's and its
metal-only ECO's figures come from the Release 3.0 run (Runs, Release 3.0).

Levels and views
----------------

Release 4.0 holds six hardened levels. The block and its ECO are two
versions of one macro, at row width 4, with the same outline, pins and
name, and the chip takes one of them. The ECO adds the tile-edge clamp and
is the version to take. The row width 8 grade is a larger block of its own
for the four-stream encoder, and the low-power grade is a drop-in
replacement for it (section `Low-power grade`). Release 3.0 lays the
low-power grade out again with spare cells, and adds its first metal-only
ECO, which is the version of the grade to take (section `Low-power grade's
metal-only ECO`). Release 4.0 adds the speed grade, a faster version of
the block's ECO for a 1.25 GHz chip in the same place (section `Speed grade
at 1.25 GHz`).

========================= ===================== =========================== ============================================================
Level                     Macro name            Built from                  Committed views
========================= ===================== =========================== ============================================================
``steerage_me``           steerage_me           the frozen RTL and flow     ``views/steerage_me.lef``, ``views/steerage_me_ss.lib``
                                                                            (also ``_tt``, ``_ff``), ``views/steerage_me_func.sdc``
                                                                            (also ``_shift``)
``steerage_me_eco``       steerage_me           the block's routed database ``views/steerage_me_eco.lef``,
                                                and the ECO stage           ``views/steerage_me_eco_ss.lib`` (also ``_tt``, ``_ff``),
                                                                            ``views/steerage_me_eco_func.sdc`` (also ``_shift``)
``steerage_me_w8``        steerage_me_w8        the released RTL with the   ``views/steerage_me_w8.lef``,
                                                clamp at row width 8, and   ``views/steerage_me_w8_ss.lib`` (also ``_tt``, ``_ff``),
                                                its own layout              ``views/steerage_me_w8_func.sdc`` (also ``_shift``)
``steerage_me_w8_lp``     steerage_me_w8_lp     the row width 8 grade's RTL ``views/steerage_me_w8_lp.lef``,
                                                with three power patches    ``views/steerage_me_w8_lp_ss.lib`` (also ``_tt``, ``_ff``),
                                                and the revision field, on  ``views/steerage_me_w8_lp_func.sdc`` (also ``_shift``)
                                                that grade's outline, with
                                                spare cells
``steerage_me_w8_lp_eco`` steerage_me_w8_lp_eco the grade's routed database ``views/steerage_me_w8_lp_eco.lef``,
                                                and the metal-only ECO      ``views/steerage_me_w8_lp_eco_ss.lib`` (also ``_tt``,
                                                stage                       ``_ff``), ``views/steerage_me_w8_lp_eco_func.sdc`` (also
                                                                            ``_shift``)
``steerage_me_1g25``      steerage_me_1g25      the ECO's RTL with four     ``views/steerage_me_1g25.lef``,
                                                pipeline patches, at 800    ``views/steerage_me_1g25_ss.lib`` (also ``_tt``, ``_ff``),
                                                ps, in the block's outline  ``views/steerage_me_1g25_func.sdc`` (also ``_shift``)
========================= ===================== =========================== ============================================================

The GDS, both netlists, the parasitics and the pin list are built, not
committed: ``make views`` writes them into ``build/w4/views/steerage_me/``,
``build/w4/views/steerage_me_eco/``, ``build/w8/views/steerage_me_w8/``,
``build/w8_lp/views/steerage_me_w8_lp/`` and
``build/w8_lp_eco/views/steerage_me_w8_lp_eco/``.
A view of one level never serves another. The ECO's Liberty and
constraints differ from the block's in their timing and in the reference
pin of the constraints, although its abstract equals the block's.

The two grades can be told apart in four ways:

* The macro, Liberty cell, netlist module and GDS top cell are
  ``steerage_me`` at row width 4 and ``steerage_me_w8`` at row width 8.
* The die is 241.92 x 145.26 um at row width 4 and 265.30 x 159.30 um at
  row width 8.
* Software reads CONFIG.ROW_WIDTH, which is 4 or 8. ID reads 0x534D4501 on
  both, revision 0x01 in its low byte.
* On the testbench's workload the block takes 600 cycles a macroblock and
  the row width 8 grade 353.

Software can't tell the block from its ECO. The two differ only for a warped
position outside its tile, which the ECO clamps to the tile's edge.

Outline and pins
----------------

The block's outline is its die, 241.92 x 145.26 um, with the core 2.16 um
inside it on every side. Every signal pin lies on the die edge, north pins
on M5 and M7 in turn and west pins on M4 and M6 in turn. North pins run from
west to east in the order of the encoder pipeline, about 0.32 um apart, and
west pins run from north to south at 0.384 um, with ``clk`` at the middle of
the edge. Positions are pin centres.

=========================== ====== ===== ========== ======================
Ports                       Pins   Edge  Layers     Position (um)
=========================== ====== ===== ========== ======================
``win_*``                   263    north M5, M7     x 4.14 to 88.24
``cur_*``                   133    north M5, M7     x 88.53 to 130.90
``ivec_*``                  69     north M5, M7     x 131.24 to 153.04
``dec_*``                   132    north M5, M7     x 153.36 to 195.42
``pred_*``                  132    north M5, M7     x 195.73 to 237.76
``s_axi_*``                 106    west  M4, M6     y 113.36 to 73.02
``clk``                     1      west  M6         y 72.656
``rst_n`` to ``test_mode``  5      west  M4, M6     y 72.25 to 70.72
``scan_in``                 16     west  M4, M6     y 70.35 to 64.57
``scan_out``                16     west  M4, M6     y 64.21 to 58.43
=========================== ====== ===== ========== ======================

The west group from ``rst_n`` holds ``rst_n``, ``ctl_rst_n``, ``ctl_clk_en``,
``scan_en`` and ``test_mode`` in that order. The order of every bit is the
committed pin order, ``flow/pin_order.txt``, and ``make views`` writes each
pin's edge, layer and position from the routed database into
``steerage_me_pins.txt``. It also checks that the order is the committed one.

A pin is 0.024 x 0.084 um on M5, 0.032 x 0.070 um on M7, 0.084 x 0.024 um on
M4 and 0.070 x 0.032 um on M6, with its long side into the die.

Placement and routing over the block
------------------------------------

Give the block a halo of 2 um on every side, as it gives its own SRAMs.
Nothing of the top may route over the block. The block's signals use M2 to
M7 (M1 to M7 are allowed), and M8 and M9 carry its power mesh, so the
abstract blocks M1 to M9 over the whole die. Top wires reach the north pins
on M5 and M7 and the west pins on M4 and M6.

Clocks
------

``clk`` enters on M6 at the middle of the west edge. Every register of the
core runs on it, and so do the SRAMs.

``ctl_clk_en`` must be high in every other cycle of ``clk``. It goes to the
enable of the control clock gate, a latch that is open while ``clk`` is low,
so ``ctl_clk_en`` is sampled at the rising edge of ``clk`` like any other
input, with the budget given below. ``ctl_clk`` then passes the high phase
of ``clk`` in each cycle that follows an edge where ``ctl_clk_en`` was high.
The constraints define it as a clock generated from edges 1, 2 and 5 of
``clk``, which is 1,800 ps with 450 ps high. Paths between the two clocks
are timed as synchronous, with 900 ps either way.

======================================== ===== ===== ===== ===== =====
``clk`` rising edge                      0     1     2     3     4
======================================== ===== ===== ===== ===== =====
``ctl_clk_en`` in the cycle before       1     0     1     0     1
``ctl_clk`` rises                        yes   no    yes   no    yes
======================================== ===== ===== ===== ===== =====

The AXI fabric must be clocked with the same phase, that is, its clock must
rise on exactly the ``clk`` edges where ``ctl_clk`` rises. The simplest way
is to drive ``ctl_clk_en`` from a register on ``clk`` that toggles every
cycle, and to gate the fabric's clock with the same signal. During scan shift ``scan_en`` holds
the gate open, so the control registers shift on every edge of ``clk``.

The timing models give the block's clock insertion from the ``clk`` pin,
rising edge at zero input slew:

====== ======= ======= =====================
Corner Min     Max     Libraries
====== ======= ======= =====================
SS     156 ps  289 ps  0.63 V, 100 C
TT     117 ps  217 ps  0.70 V, 25 C
FF     95 ps   178 ps  0.77 V, 0 C
====== ======= ======= =====================

The spread includes the 5% derates of the constraints and the SRAM clocks,
which the block hangs near the root, about 50 ps ahead of the registers.
These figures come from ``make views`` on the signed-off layout.

Resets
------

Both resets are asynchronous and active low. Each passes through a
two-flip-flop synchronizer in its own clock domain, so its assertion and its
release reach the logic on a clock edge.

=============== ============ =========================== =====================
Reset           Clock        Resets                      Synchronizer
=============== ============ =========================== =====================
``rst_n``       ``clk``      core, buffers, shadows      ``u_core_reset``
``ctl_rst_n``   ``ctl_clk``  control registers           ``u_ctl_reset``
=============== ============ =========================== =====================

At power-up, assert both with ``clk`` running and ``ctl_clk_en`` toggling.
Hold each for at least three edges of its own clock, at power-up and at every
later assertion, which is three cycles of ``clk`` for ``rst_n`` and six for
``ctl_rst_n``. The reset check of the RTL holds them for 16 cycles. They can
be released in either order, but ``ctl_rst_n`` is asserted and released
together with the AXI fabric's reset, whose masters keep their valid signals
low meanwhile. After that, software must write a register set and set COMMIT
before the first picture, because the block discards pictures until one
starts with COMMIT set (Steerage-ME interface, sections Picture start and
commit, and Resets). Either reset can later be asserted alone.

In ``test_mode`` the synchronizers are bypassed and the reset ports act
directly.

Port budgets
------------

A budget is the time that the top may take outside the block, counted from
the block's clock. An input budget of 330 ps means that the input may
change up to 330 ps after the clock edge, and an output budget of 330 ps
means that the top needs the output 330 ps before the next edge. Budgets
count from the mean clock arrival at the block's registers, not from the
``clk`` pin. Every minimum is 0 ps, so the top must hold each input until
that mean arrival.

================================ ========== ========= =======================
Ports                            Clock      Budget    Note
================================ ========== ========= =======================
``win_*``                        ``clk``    330 ps    both directions
``cur_*``                        ``clk``    330 ps    both directions
``ivec_*``                       ``clk``    400 ps    both directions
``dec_*``                        ``clk``    450 ps    both directions
``pred_*``                       ``clk``    360 ps    both directions
``s_axi_*``                      ctl_clk    990 ps    both directions
``ctl_clk_en``                   ``clk``    400 ps
``scan_*``, ``test_mode``        ``clk``    360 ps    ``scan_en`` and
                                                      ``test_mode`` at 0
``rst_n``, ``ctl_rst_n``         none       900 ps    to the first stage,
                                                      no hold check
================================ ========== ========= =======================

These are the budgets of mode ``func``, with 27 ps of setup and 8 ps of
hold uncertainty, 5% derates on cells and wires and 10% on the SRAMs.
Inputs are driven by a BUFx4_ASAP7_75t_R, and each output carries 4 fF. In
mode ``shift`` every port has 4,000 ps of a 10 ns period.

Supply and IR drop
------------------

The supply pins are ``VDD`` and ``VSS``, each eleven straps on M9 of 1.6 um
width at a pitch of 21.6 um, running from y = 2.151 to 143.109 um. ``VSS``
straps start at x = 3.36 um and ``VDD`` straps at x = 5.96 um. Below them
lie an M8 mesh at the same pitch, M5 and M6 straps at 5.4 um and the M1 and
M2 rails. The top connects its grid to the M9 straps.

The block's own static IR drop is 1.94% against the limit of 3%, computed
at TT (0.70 V) on the testbench's workload with ideal supplies on the M9
straps. In the sign-off run of commit 808ef33 the worst rail was ``VDD``
with 1.94% (13.6 mV), and ``VSS`` had 1.83%. The drop of the top's grid
and bumps down to the M9 straps comes on top of this, so if the chip keeps
to 3% at the cells, the top has 1.06% (about 7 mV) left for its share. The
block draws 73.6 mW at TT on that workload, 39.8 mW of it in the SRAMs,
which is an estimate.

Scan
----

The block holds 16 scan chains, each from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 and 8 hold 933 flip-flops and the others 934
(``make scan-sim``, 16 of 16 chains shift). A chain of odd length inverts,
because each scan flip-flop drives its next one from QN, so chains 0 and 8
give out the complement of what went in.

================= ========================================================
Mode              Settings
================= ========================================================
func              ``scan_en`` = 0, ``test_mode`` = 0
shift             ``scan_en`` = 1, ``test_mode`` = 1, ``clk`` at most
                  100 MHz
================= ========================================================

In shift, ``test_mode`` takes the resets straight from their ports and
``scan_en`` opens the control clock gate, so every scan flip-flop shifts
on ``clk``. A load of 934 cycles takes 9.34 us at 100 MHz.

Views
-----

``make views`` writes the hand-off views of the signed-off routed database
into ``build/w4/views/steerage_me/``, and those of the ECO database (the
tile-edge clamp) into ``build/w4/views/steerage_me_eco/`` by the same rules.
The ECO keeps the block's outline, pins and every signed-off cell's place,
which ``make check-pins`` and the ECO's sign-off confirm, so its abstract
equals the block's and the chip team can take either. The ECO's clamp
stands in the rows west of the tile macros, fed from the warp unit's lane
registers about 140 um further west (ECO plan, Placement).
The abstract, the timing models and the constraints are also committed in
``views/``, where ``make views-copy`` puts them. Each committed file begins
with a line that names its generator, and a second build gives the same
files.

========================== ==================================================
File                       Content
========================== ==================================================
``steerage_me.gds``        the layout, with the SRAMs as empty cells
``steerage_me.v``          routed netlist without taps, fill and decaps
``steerage_me_physical.v`` routed netlist with every cell
``steerage_me.lef``        abstract: pins as placed, M1 to M9 blocked
``steerage_me_ss.lib``     timing model at SS, also ``_tt`` and ``_ff``
``steerage_me_ss.spef``    parasitics at SS, also ``_tt`` and ``_ff``
``steerage_me_func.sdc``   stand-alone constraints of mode func, also
                           ``_shift``
``steerage_me_pins.txt``   edge, layer and position of every signal pin
========================== ==================================================

Each timing model is written in a session of its own, with only that
corner's libraries loaded, so that no corner takes another's delays. The
models are written from the functional constraints without their input
driver, because a driver on ``clk`` would add its delay to every arc. They
keep the constraints' derates and the block's clock tree. The layout tool
extracts each corner with the kit's RC rules, which hold one set for every
corner, so the three parasitics files describe the same wires and the
corners differ in their libraries only. Sign-off extracts on its own. At SS
the views' session reads +16.5 ps of setup slack where sign-off read
+23.0 ps, and at FF +8.0 ps of hold where sign-off read +8.3 ps. On the ECO
database the views' session reads +16.5 ps of setup at SS and +8.0 ps of
hold at FF.

The stand-alone constraints are written from the committed SDC on the
routed block, at all three corners at once. Every port budget is a plain
number against the clock pin of one register, so the file needs neither
the sign-off helper nor any variable. Before a file is kept, a fresh
session reads it back with every name found and must get the same slack as
the committed SDC.

Reference pins
~~~~~~~~~~~~~~

The committed SDC finds, on each layout, the register of each clock whose
arrival lies nearest the mean arrival at every corner, and the stand-alone
constraints name that register's clock pin with ``-reference_pin``. The
name is the flat netlist's, which synthesis forms from the RTL register:
the instance path with ``/`` between the levels, a generate block's name
and index before a dot, the bit in brackets, and a suffix from ``$`` that
names the kind of flip-flop that synthesis first inferred. ``$_DFF_P_`` is
a flip-flop on the rising edge, and ``$_DFFE_PP_`` one with an enable that
is active high. The scan swap keeps the name. The whole path is one
instance name in the flat netlist, so the SDC escapes each ``/`` inside it
as ``\/``, and the pin follows the last plain ``/``.

========================= =========== =================================================================== =============================================
Level                     Clock       Reference pin in the SDC                                            RTL register
========================= =========== =================================================================== =============================================
``steerage_me``           ``clk``     ``u_search_engine\/g_down[1].u_second\/sum_q[1]$_DFF_P_/CLK``       ``sum_q[1]`` in ``me_half_filter``
                                                                                                          (``u_search_engine.g_down[1].u_second``)
``steerage_me``           ``ctl_clk`` ``u_control_regs\/warp[26]$_DFFE_PP_/CLK``                          ``warp[26]`` in ``me_control_regs``
                                                                                                          (``u_control_regs``)
``steerage_me_eco``       ``clk``     ``u_search_engine\/g_horizontal[1].u_phase\/value[22]$_DFF_P_/CLK`` ``value[22]`` in ``me_quarter_stage``
                                                                                                          (``u_search_engine.g_horizontal[1].u_phase``)
``steerage_me_eco``       ``ctl_clk`` ``u_control_regs\/warp[26]$_DFFE_PP_/CLK``                          as the block's
``steerage_me_w8``        ``clk``     ``u_sequencer\/warp_tile_y[3]$_DFFE_PP_/CLK``                       ``warp_tile_y[3]`` in ``me_sequencer``
                                                                                                          (``u_sequencer``)
``steerage_me_w8``        ``ctl_clk`` ``u_control_regs\/warp[51]$_DFFE_PP_/CLK``                          ``warp[51]`` in ``me_control_regs``
                                                                                                          (``u_control_regs``)
``steerage_me_w8_lp``     ``clk``     ``u_decision\/g_slot[3].sad[59]$_DFF_P_/CLK``                       ``sad[59]`` of generate block ``g_slot[3]``
                                                                                                          in ``me_decision`` (``u_decision``)
``steerage_me_w8_lp``     ``ctl_clk`` ``u_control_regs\/warp[91]$_DFFE_PP_/CLK``                          ``warp[91]`` in ``me_control_regs``
                                                                                                          (``u_control_regs``)
``steerage_me_w8_lp_eco`` ``clk``     ``u_decision\/g_slot[3].sad[59]$_DFF_P_/CLK``                       as the grade's
``steerage_me_w8_lp_eco`` ``ctl_clk`` ``u_control_regs\/warp[91]$_DFFE_PP_/CLK``                          as the grade's
``steerage_me_1g25``      ``clk``     ``u_decision\/g_slot[0].sad[9]$_DFF_P_/CLK``                        ``sad[9]`` of generate block ``g_slot[0]``
                                                                                                          in ``me_decision`` (``u_decision``)
``steerage_me_1g25``      ``ctl_clk`` ``u_control_regs\/warp[4]$_DFFE_PP_/CLK``                           ``warp[4]`` in ``me_control_regs``
                                                                                                          (``u_control_regs``)
========================= =========== =================================================================== =============================================

Both modes of a level name the same pins. The ``clk`` pin serves every port
of that clock and the ``ctl_clk`` pin the ``s_axi_*`` ports. The ECO's new
wiring moved the arrivals slightly, so its ``clk`` reference differs from
the block's. The pins depend on the layout, and these are the current
layouts' (run record `Sign-off after the design fixes`). A chip team that renames the netlist must rename these pins in
the constraints too.

Figures that rest on the SRAMs are estimates. The kit has one typical view
of each SRAM, which serves every corner with a 10% derate, so the SRAM arcs
of the SS and FF models and the SRAM power are estimates. The kit has no
layout for the SRAMs, so they are empty cells in the GDS.

Row width 8 grade
-----------------

The row width 8 grade is a second block, ``steerage_me_w8``, for the
four-stream encoder. It has the released block's ports, clocks, modes,
port budgets, resets and scan, and the tile-edge clamp in its RTL. Its
views carry the name ``steerage_me_w8`` as LEF macro, Liberty cell,
netlist module and GDS top cell, so that neither can be taken for the
other. Everything above holds for it except what this section gives.

=========================== ====== ===== ========== ======================
Ports                       Pins   Edge  Layers     Position (um)
=========================== ====== ===== ========== ======================
``win_*``                   263    north M5, M7     x 4.19 to 96.64
``cur_*``                   133    north M5, M7     x 96.98 to 143.57
``ivec_*``                  69     north M5, M7     x 143.96 to 167.96
``dec_*``                   132    north M5, M7     x 168.27 to 214.52
``pred_*``                  132    north M5, M7     x 214.86 to 261.13
``s_axi_*``                 106    west  M4, M6     y 120.34 to 80.03
``clk``                     1      west  M6         y 79.632
``rst_n`` to ``test_mode``  5      west  M4, M6     y 79.26 to 77.72
``scan_in``                 16     west  M4, M6     y 77.33 to 71.58
``scan_out``                16     west  M4, M6     y 71.18 to 65.44
=========================== ====== ===== ========== ======================

The die is 265.30 x 159.30 um (42,263 um2), with the core 2.16 um inside
it. The north pins keep the committed order at about 0.353 um, so their
positions differ from the released block's, by up to 23 um at the east
end. ``steerage_me_w8_pins.txt`` gives every pin. The supply pins are
twelve M9 straps of each net at 21.6 um, VSS from x = 3.36 um and VDD from
x = 5.96 um, running from y = 2.151 to 157.149 um.

The block draws 80.2 mW at TT on the testbench's workload, 38.3 mW of it in
the SRAMs (an estimate), and its own static drop is 1.90% (13.3 mV on VSS),
which leaves the top 1.10 points of the 3%. The clock tree has 16.3 ps of
skew and 37.6 ps of slew at TT, and the port registers lie within 7.6 ps of
the mean arrival. The 16 scan chains hold 1,146 or 1,147 flip-flops, so a
load takes 11.47 us at 100 MHz. These figures come from the sign-off run of
commit 0829a7e (run record `Sign-off after the design fixes`).

``make views`` writes its views into ``build/w8/views/steerage_me_w8/``,
from a copy of the routed database whose block is renamed, and ``make
views-copy`` commits the abstract, the timing models and the constraints
as ``views/steerage_me_w8*``. Its stand-alone constraints name their own
reference pins, given in section Reference pins. At SS the views' session reads
+7.7 ps of setup slack where sign-off read +20.0 ps, and at FF +8.2 ps of
hold where sign-off read +8.3 ps.

Low-power grade
---------------

The low-power grade, ``steerage_me_w8_lp``, is a drop-in replacement for
the row width 8 grade. It has that grade's ports, pin positions, pin order,
die (265.30 x 159.30 um), supply straps, clocks, port budgets, resets and
scan, and the same function at its pins in every cycle: a chip built around
the row width 8 grade takes it in the same place with no change around it.
Only its views differ, and they carry the name ``steerage_me_w8_lp`` as LEF
macro, Liberty cell, netlist module and GDS top cell.

It draws 62.5 mW at TT on the testbench's workload against the row width 8
grade's 80.2 mW, 30.1 mW of it in the SRAMs (an estimate), and 24.21 nJ a
macroblock against 31.06 nJ. Window reads clock only the SRAMs that the
search engine takes, and 104 clock gates stop registers whose enables are
low. Its clock tree has 18.4 ps of skew at TT by sign-off's measure (the row
width 8 grade's 16.3 ps), and 31.5 ps of clock-pin slew, and the port
registers lie within 10.4 ps of the mean arrival. The 16 scan chains hold
1,146 or 1,147 flip-flops, as in the row width 8 grade. These figures come
from the sign-off run of commit 0829a7e (run record `Sign-off after the
design fixes`).

A chip team tells the two grades apart by the name in the views, and by
power. Software can't tell the row width 8 grade from the low-power grade as
it is built in Release 3.0, since ID, CONFIG.ROW_WIDTH and CONFIG.LOW_POWER
read the same values on both. The grade's metal-only ECO is the version to
take: it reads revision 0x02 and LOW_POWER 1 (section `Low-power grade's
metal-only ECO`).

========================= ============ ========== ========== =======
Level                     ID           ROW_WIDTH  LOW_POWER  CONFIG
========================= ============ ========== ========== =======
``steerage_me``           0x534D4501   4          0          0x04
``steerage_me_eco``       0x534D4501   4          0          0x04
``steerage_me_w8``        0x534D4501   8          0          0x08
``steerage_me_w8_lp``     0x534D4501   8          0          0x08
``steerage_me_w8_lp_eco`` 0x534D4502   8          1          0x18
``steerage_me_1g25``      0x534D4501   4          0          0x04
========================= ============ ========== ========== =======

``make views`` writes its views into ``build/w8_lp/views/steerage_me_w8_lp/``,
and ``views/steerage_me_w8_lp*`` holds the abstract, the timing models and
the constraints, with the reference pins of section Reference pins. At SS
the views' session reads +14.4 ps of setup slack where sign-off read
+22.8 ps, and at FF +7.3 ps of hold where sign-off read +8.0 ps. The
metal-only ECO's views (``build/w8_lp_eco/views/steerage_me_w8_lp_eco/``,
``views/steerage_me_w8_lp_eco*``) read the same slacks and take the same
reference pins.

Low-power grade's metal-only ECO
--------------------------------

In Release 3.0 the low-power grade is laid out again as a base for
metal-only changes, with the same function, outline, pins, pin order and
views' names as before. Its first metal-only ECO, ``steerage_me_w8_lp_eco``,
sets the revision in ID to 0x02 and CONFIG.LOW_POWER to 1, so software reads
CONFIG 0x18. It is the same routed layout with different wiring below M6,
so the chip takes it in place of the grade with no change around it, and
its views carry the name ``steerage_me_w8_lp_eco``.

The ECO is made from the base's masks up to the new ones below:

============ ==================================================================
Masks        ECO
============ ==================================================================
new          M1, V1, M2, V2, M3, V3, M4, V4 and M5
reused       every base layer (wells, active, gate, V0 and the implants), V5,
             M6, V6, M7, V7, M8, V8, M9, V9 and the pad layer
============ ==================================================================

It changes twelve nets and uses two spare gates (an AOI21 and an inverter
of group ``spare_g64``, beside the read data registers) and the open
revision ties of bits 0 and 1, whose nets take back the two read-path pins
that placement had given tie copies. ``make lpe-report`` lists them, and the
ECO's sign-off holds every cell and its place, the pins and the kept layers
against the base.

Spare cells for later changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base holds 96 spare groups of 12 cells, 1,152 cells and 89.6 um2 in
all, all of them regular threshold:

============ ======= ===========================================================
Cell         Count   Note
============ ======= ===========================================================
NAND2x1      192     two a group
NOR2x1       192     two a group
INVx2        192     two a group
AOI21x1      96
OAI21x1      96
BUFx4        96      for a net that crosses the block
TIEHIx1      96      a constant 1 by metal alone
TIELOx1      96      a constant 0 by metal alone
TIELOx1      96      holds the group's inputs (``spare_gNN_tie``, net
                     ``spare_gNN_inputs``)
============ ======= ===========================================================

Every input of an unused spare is on its group's tie net and every output
is open. The groups lie on a staggered lattice of 24 by 20 um over the rows,
with more wherever a row would otherwise be far from a group, and with
groups beside the control registers (six in their placement region under
the AXI pins), the shadow registers, the sequencer, the search engine's
control, the warp fetch and the decision unit. No standard cell lies more
than 14.5 um from the centre of a group. ``make lp-spares`` writes the
report (``build/w8_lp/spares/report.txt``) with every group's centre, and
``make lpe-spares`` the same for the ECO, with the spares that it uses.
The spares hold no flip-flop, so a change that needs state needs new base
layers. Every bit of the revision field still has an open tie of the other value
beside it on the ECO (bits 0 and 1 kept the ties that they left), so a
later revision again costs one metal change a bit.

Speed grade at 1.25 GHz
-----------------------

The speed grade, ``steerage_me_1g25``, is a drop-in for the block's ECO on
a chip whose encoder runs at 1.25 GHz. It has the block's die, pins, pin
order, supply pins and SRAMs, and the same function, with the tile-edge
clamp. Only its clock changes: ``clk`` is 800 ps and ``ctl_clk`` 1,600 ps,
from the same clock gate and ``ctl_clk_en``. The port budgets are those of
the section `Port budgets` in ps, not scaled with the clock, so the top
keeps its side of each boundary path as it is at 900 ps. Scan shift stays
at 100 MHz on the same 16 chains.

Software sees the block: ID reads 0x534D4501 and CONFIG 0x04, and every
register, its reset value and the STATUS flags behave as on the block. The
grade takes window strip beats earlier than the block (interface, `Window
fill`), so ``win_ready`` rises earlier. On the testbench's workload, whose
content GMC wins in part, it takes 528 cycles a macroblock, 2.37 million
macroblocks a second against 1.85 on the block. Where a window mode wins
every macroblock (the window_rate run) it takes 570 cycles with frame
predictions and 578 with four-vector and field ones, 2.19 and 2.16 million
a second, whether the vectors lie near the macroblock or at the left end of
their range, and at most 606 cycles where vectors at both ends of the range
meet. It misses its floor of 2.04 million a second on one kind of content
that ``make g25-window-extremes`` measures: where field wins every
macroblock while one field vector lies at the left end and every other
vector at the right end and low in the window, it takes 633 cycles, 1.97
million a second. The plan's section `Rate and energy` of the speed grade
gives the rate by content and the cause.

The order and the data of every transfer on ``win``, ``cur``, ``ivec``,
``dec`` and ``pred`` are the block's, and so are the AXI writes and reads.
Over all twelve testbench runs (``make g25-compare``, against the block's
ECO, at commit 6934dd9) the grade makes each transfer between 18,536
cycles earlier and one cycle later than the block:

=================================== ========== ================
Ports                               Transfers  Cycles later
=================================== ========== ================
``win``                             118,782    -18,536 to 0
``cur``                             8,706      -18,059 to 1
``ivec``                            2,182      -18,078 to 0
``dec``                             1,068      -18,175 to 1
``pred``                            8,529      -18,175 to 1
``s_axi`` writes                    633        -16,480 to 0
``s_axi`` reads                     293        -422 to 0
=================================== ========== ================

The transfers one cycle later are in run ``late_streams``. A
poll of STATUS or COMMIT may see a change at another time. In the core
reset run the grade has drawn its sources a picture further on when the
second reset comes, so after it the two restart at different pictures, and
the comparison leaves out what follows. A consumer that takes each port by
its handshake, as the interface requires, sees no difference.

The core reset acts on the ports as on the block: the valid and ready
outputs are low from the second edge with ``rst_n`` low, and every input
port is ready in the first cycle after the second edge with ``rst_n``
high.

``make views`` writes the grade's views into
``build/1g25/views/steerage_me_1g25/``, and ``views/steerage_me_1g25*``
holds the abstract, the timing models at SS, TT and FF and the constraints
of both modes, under the macro name ``steerage_me_1g25``. The grade's
whole sign-off run of commit 6934dd9 read +17.5 ps of setup at SS, +8.3 ps
of hold at FF, 78.9 mW at TT on the workload, 38.7 nJ a macroblock, and a
static IR drop of 1.95% (run record `Speed grade: passes that reach a strip
still to come`). Its spare groups (93 of 12 cells) and revision ties are laid
out as on the low-power grade's base, so a later revision of the grade can
be a metal-only change.

What sign-off did not judge
---------------------------

* The design-rule deck runs on a sample of 75 of the die's 375 windows,
  which the sign-off command draws, and its draws never reach the windows
  over the SRAMs. Six draws on the signed-off GDS judged 223 windows with
  no judged marker. The flow's own deck judged the other 152, and the 71 of
  the ECO's 99 changed windows that its draw missed, with no marker outside
  the rules that stock blocks break (Runs, closure record).
* On the speed grade, six draws judged 217 of the die's 375 windows. The
  flow's deck on the 218 that the first three missed found one
  GATE.ACTIVE.S.4 marker inside the kit's AO211x2_ASAP7_75t_SL, a marker
  that the lone kit cell gives too and that sign-off's draws passed with on
  the grade's earlier layout (run record `Speed grade: passes that reach a
  strip still to come`).
* On the row width 8 grade, sign-off's three draws judged 184 of the
  die's 432 windows and the flow's deck the other 248, with no marker
  outside the 14 rules that stock blocks break (``runs/w8_drc_windows.txt``).
* On the low-power grade, sign-off's nine draws judged 289 of the die's
  432 windows and the flow's deck the other 143, with no marker outside the
  14 rules that stock blocks break (``runs/lp_drc_own.txt``). One of them,
  V1.S.4, is broken inside the stock DFFHQNx1 of the reset synchronizers,
  which every level uses.
* Markers of 13 rules that stock blocks break too are not judged (35,234
  markers in the second sign-off run, commit 7c8087b).
* The SRAMs have no layout, so design rules and connectivity inside them
  are not checked, and LVS takes them by their LEF pins.
* The kit has no LVS deck. Sign-off traced the metal and vias to the cells'
  pins and extracted no devices.
* The kit has no antenna rules, so antennas are not checked.
* Capture with ``test_mode`` = 1 and ``scan_en`` = 0 is not a timed mode.
* Power comes from a run without cell delays, so it leaves out glitches.

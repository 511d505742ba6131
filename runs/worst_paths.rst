Worst paths after routing
=========================

The routed block meets its 900 ps clock at SS with 25 ps to spare and holds
at FF with 8 ps. This record looks at where those margins sit, unit by unit,
what limits each kind of path, and what we would try first for a faster
clock. No part of the flow was changed.

The figures come from ``make unit-paths THREADS=4``, which runs
``flow/unit_paths.tcl`` once at SS for setup and once at FF for hold, mode
func in both. Each session loads the routed database
(``build/w4/pnr/11_route.odb``) and sign-off's own extraction
(``parasitics/SS.spef`` or ``FF.spef``) of the whole sign-off run of commit
257c6f1, then the constraints. The extraction is read before the
constraints, as sign-off does, because the port budgets refer to the mean
clock arrival found when the constraints are read. Every constrained
endpoint is timed (30,949 for setup, 30,945 for hold), and a unit is the
top-level instance that the endpoint belongs to. The prediction read-out
(``u_sequencer/u_readout``) is listed apart from the rest of the sequencer.
The tables, the contributors of each path and the full path reports are
in ``build/w4/paths/``.

Setup at SS
-----------

Depth counts the cells between the launching and the capturing register.
The last two columns count the unit's endpoints with less than 50 and 100 ps
of slack.

====================== ====== ===== ==== ===== ===================================================== ==============================================================
Unit                   Slack  Depth < 50 < 100 Start                                                 End
====================== ====== ===== ==== ===== ===================================================== ==============================================================
u_decision             25.3   25    122  236   u_decision/issue_part[1]                              u_decision/l_class_y[6]
u_warp_unit            25.9   18    10   93    u_warp_unit/g_tap[1].tap11[0]                         u_warp_unit/g_tap[1].u_bilinear/bottom_q[11]
u_search_engine        26.5   21    25   159   u_search_engine/u_engine/use_previous[8]              u_search_engine/u_engine/g_lane[8].u_row/pairs[17]
u_ivec_port            85.8   7     0    2     ivec_valid                                            u_ivec_port/entry1[63]
u_dec_port             106.1  7     0    0     dec_ready                                             u_dec_port/skid_data[120]
u_window_store         121.7  12    0    0     u_win_port/entry0[258]                                u_window_store/g_bank[3].u_even/access_data[30]
u_cur_port             122.0  8     0    0     cur_valid                                             u_cur_port/entry1[99]
u_win_port             122.2  8     0    0     win_valid                                             u_win_port/entry0[91]
u_sequencer            129.8  9     0    0     win_pic_first                                         u_sequencer/win_in_fill
u_tile_store           135.1  18    0    0     u_warp_unit/u_fetch/entry0[29]                        u_tile_store/g_buffer[1].u_even/access_address[6]
u_pred_port            171.4  5     0    0     pred_ready                                            u_pred_port/skid_data[96]
u_shadow_regs          185.3  16    0    0     u_ivec_port/read_pointer                              u_shadow_regs/take
u_cur_buffer           193.1  9     0    0     u_cur_buffer/fill_half                                u_cur_buffer/g_buffer[0].u_sram/access_data[47]
u_sequencer/u_readout  248.0  5     0    0     u_cur_buffer/g_buffer[1].u_sram/read_data[40]         u_sequencer/u_readout/queue1[104]
u_ctl_clock_gate       250.0  1     0    0     ctl_clk_en                                            u_ctl_clock_gate/u_icg/ENA
u_control_regs         276.1  4     0    0     scan_in[10]                                           u_control_regs/w_data[4]/SI
u_core_reset           716.1  4     0    0     rst_n                                                 u_core_reset/stage1
u_ctl_reset            716.3  5     0    0     ctl_rst_n                                             u_ctl_reset/stage1
====================== ====== ===== ==== ===== ===================================================== ==============================================================

Three units hold all but two of the 490 endpoints under 100 ps. In the
decision unit 101 of its 122 endpoints under 50 ps are the ``decided``
registers, reached from ``j_cost`` through the least-of-nine compare and
the vector select. The worst single path is stage L, from ``issue_part``
through the block or frame predictor select, the 12-bit difference and the
code length class. In the search engine all 25 are the ``pairs`` registers
of the SAD lanes, from ``use_previous`` or ``previous``. In the warp unit
they are the bilinear stage and the position sums.

The time goes almost entirely into cells. The table gives the worst path of
a few units and classes. Clock is the capture arrival less the launch
arrival, after the reconvergence pessimism is given back, so a positive
value helps setup. Cells include the launching register or SRAM, and Check
is the setup time or, for an output, its budget. Uncertainty is 27 ps on
every row. For a port the launch is the port's arrival, its budget counted
from the reference register.

======================= ====== ======= ===== ====== ===== ===== =====
Path                    Slack  Launch  Clock Cells  Wires Check Depth
======================= ====== ======= ===== ====== ===== ===== =====
decision, stage L       25.3   307.4   +9.2  825.5  5.2   26.2  25
warp unit, bilinear     25.9   312.4   +0.1  823.1  1.8   22.4  18
search engine, SAD pair 26.5   311.8   -14.3 812.3  4.6   15.4  21
tile store address      135.1  312.3   -26.0 668.9  26.1  16.9  18
window SRAM read        540.1  258.3   +11.4 307.7  2.1   34.5  1
``ivec_valid`` in       85.8   713.4   --    316.1  12.0  15.3  7
``dec_valid`` out       115.5  308.1   -23.6 266.8  17.1  450.0 5
======================= ====== ======= ===== ====== ===== ===== =====

Wires add under 6 ps to the three critical paths, and the clock moves them
by at most 14 ps. The adders were built as ripple chains of ``FAx1`` and
``MAJx2`` cells, and the search engine path alone passes nine ``FAx1``
cells of 31 to 45 ps each. Most cells on the search engine and warp paths
are LVT or RVT (16 of 21 and 14 of 18), while the decision path already has
13 of its 25 in SLVT. The search engine path spends 110 ps before its first
adder on the select between the current and the previous row, in a buffer
and an inverter that fan ``use_previous`` out to the lane's 32 bits and
then the AND-OR. The decision path spends 81 ps on decoding ``issue_part``
and fanning out the predictor select before its adder.

The SRAM paths are far from limiting. Addresses and write data are
registered beside each macro, and read data land in a register next to it,
so the worst read path has one cell after the macro's own 240 ps (its
typical view with the 10% derate) and keeps 540 ps. The worst path into an
SRAM input keeps 406 ps.

Ports
-----

Budgets count from the mean clock arrival at the registers (the
constraints' reference register). Inputs are registered beside their pins.
The worst path to every north output starts at the core reset
synchronizer, because each valid and ready pin is gated by the reset.

=============== ======== ========================================== ======== ==================================
Ports           Setup    Worst setup path                           Hold     Worst hold end
=============== ======== ========================================== ======== ==================================
``win_*`` in    122.2    ``win_valid`` to ``entry0[91]``            16.9     ``u_win_port/entry0[181]``
``win_*`` out   187.9    ``u_core_reset/stage2`` to ``win_ready``   71.8     ``win_ready``
``cur_*`` in    122.0    ``cur_valid`` to ``entry1[99]``            16.8     ``u_cur_port/entry0[128]``
``cur_*`` out   222.2    reset to ``cur_ready``                     37.7     ``cur_ready``
``ivec_*`` in   85.8     ``ivec_valid`` to ``entry1[63]``           18.5     ``u_ivec_port/entry0[66]``
``ivec_*`` out  152.9    reset to ``ivec_ready``                    42.4     ``ivec_ready``
``dec_*`` in    106.1    ``dec_ready`` to ``skid_data[120]``        18.3     ``u_dec_port/out_data[100]``
``dec_*`` out   115.5    reset to ``dec_valid``                     27.3     ``dec_data[115]``
``pred_*`` in   171.4    ``pred_ready`` to ``skid_data[96]``        21.7     ``u_pred_port/out_data[111]``
``pred_*`` out  138.3    reset to ``pred_valid``                    29.0     ``pred_data[5]``
``s_axi_*`` in  341.6    ``s_axi_araddr[9]`` to ``s_axi_rdata[2]``  9.5      ``u_control_regs/s_axi_rdata[22]``
``s_axi_*`` out 506.5    ``u_ctl_reset/stage2`` to ``s_axi_rvalid`` 47.8     ``s_axi_rdata[26]``
``ctl_clk_en``  222.3    to ``u_shadow_regs/take``                  34.9     ``u_shadow_regs/take``
``scan_in``     272.2    to ``u_win_port/entry1[9]/SI``             19.8     ``u_control_regs/s_axi_rdata[31]/SI``
``scan_out``    214.5    from ``u_cur_port/entry0[9]``              32.9     ``scan_out[6]``
``rst_n``       716.1    to ``u_core_reset/stage1``                 --       no hold check
``ctl_rst_n``   716.3    to ``u_ctl_reset/stage1``                  --       no hold check
=============== ======== ========================================== ======== ==================================

The tightest input, ``ivec_valid``, is the load enable of a skid entry.
After the input buffer and a NAND, an OR and an ``INVx3`` fan it out to 38
bits in 140 ps (101 ps slew), then come the AND-OR of each bit and two hold
buffers of 60 ps. Hold buffers are needed on such inputs because their
minimum delay is 0 against the reference register, while the capturing
register's clock comes about 20 ps later at FF. The tightest output,
``dec_valid``, spends 155 ps between the synchronizer and the gate with
``out_valid``, in the test-mode reset bypass (an AND-OR that ``rst_n`` also
enters) and two ``INVx1`` with a 113 ps slew.

Hold at FF
----------

The last two columns count the unit's endpoints with less than 10 and 20 ps
of hold slack.

===================== ===== ==== ==== ================================================= ====================================================
Unit                  Slack < 10 < 20 Start                                             End
===================== ===== ==== ==== ================================================= ====================================================
u_decision            8.0   2    1129 u_decision/g_slot[1].center[9]                    u_decision/g_slot[3].center[9]/SI
u_warp_unit           8.3   9    746  u_shadow_regs/picture[4]                          u_warp_unit/u_position/diff1_v[0]/SI
u_search_engine       8.6   20   2972 u_search_engine/u_select/pairs1[43]               u_search_engine/u_select/pairs1[44]/SI
u_dec_port            8.8   2    240  u_dec_port/out_data[14]                           u_dec_port/skid_data[37]/SI
u_window_store        9.2   28   1142 u_window_store/g_bank[2].u_even/access_address[2] u_window_store/g_bank[2].u_even/access_address[0]/SI
u_sequencer           9.4   5    718  u_sequencer/u_vector_queue/vectors0[1][54]        u_sequencer/u_vector_queue/vectors0[0][56]/SI
u_control_regs        9.5   1    193  s_axi_arvalid                                     u_control_regs/s_axi_rdata[22]
u_win_port            9.5   4    504  u_win_port/entry0[29]                             u_win_port/entry0[49]/SI
u_tile_store          9.6   5    539  u_tile_store/g_buffer[1].u_odd/read_data[63]      u_tile_store/g_buffer[1].u_odd/access_data[1]/SI
u_cur_port            9.6   1    256  u_cur_port/entry1[129]                            u_cur_port/entry0[129]/SI
u_sequencer/u_readout 9.7   6    316  u_sequencer/u_readout/queue0[30]                  u_sequencer/u_readout/low_word[30]/SI
u_pred_port           9.8   4    250  u_pred_port/out_data[22]                          u_pred_port/out_data[18]/SI
u_cur_buffer          9.9   2    136  u_cur_buffer/g_buffer[1].u_sram/read_data[19]     u_cur_buffer/g_buffer[1].u_sram/read_data[52]/SI
u_ivec_port           10.0  1    124  u_sequencer/u_vector_queue/vectors0[0][52]        u_ivec_port/entry0[12]/SI
u_core_reset          11.0  0    1    u_core_reset/stage1                               u_core_reset/stage2
u_ctl_reset           14.6  0    1    u_ctl_reset/stage1                                u_ctl_reset/stage2
u_shadow_regs         14.7  0    41   u_shadow_regs/warp[46]                            u_shadow_regs/warp[30]/SI
u_ctl_clock_gate      51.7  0    0    ctl_clk_en                                        u_ctl_clock_gate/u_icg/ENA
===================== ===== ==== ==== ================================================= ====================================================

Of the 9,308 endpoints under 20 ps, 8,455 are scan inputs, and the worst
hold path of almost every unit is a scan link from one flip-flop's output
straight to the next one's SI. The repair after global routing aims at 5 ps
of hold slack, and these links ended between 8 and 20 ps. The SRAM inputs
come next, with 341 pins under 20 ps and the worst at 9.6 ps
(``u_window_store/g_bank[3].u_odd/u_macro/wd_in[45]``).

Here Clock is the capture arrival less the launch arrival after the
pessimism is given back, so a positive value hurts hold. Uncertainty is
8 ps on every row.

======================== ====== ====== ===== ===== ===== ===== =====
Path                     Slack  Launch Clock Cells Wires Check Depth
======================== ====== ====== ===== ===== ===== ===== =====
scan link, decision      8.0    164.2  +11.1 32.1  0.1   5.1   0
scan link, warp unit     8.3    162.9  +20.1 42.9  0.1   6.5   1
SRAM write data          9.6    161.0  -11.6 53.5  2.6   50.0  1
``s_axi_arvalid`` in     9.5    171.3  --    45.3  2.3   5.7   4
``win_data[181]`` in     16.9   163.7  --    50.8  2.9   6.6   3
======================== ====== ====== ===== ===== ===== ===== =====

A scan link has nothing but the flip-flop's own 30 ps against its hold time,
the 8 ps uncertainty and whatever skew separates the two flip-flops. The
worst ones join two branches of the tree (two slot clock gates in the
decision unit, an ungated shadow register and the warp unit's gated clock,
two leaf buffers in the search engine), where 11 to 20 ps of skew remain
after the pessimism is given back. At an SRAM input the macro's view asks
for 50 ps of hold, which the SRAM's earlier clock (12 ps on this pin) and
one cell between the registers and the pin just cover.

Against sign-off
----------------

Sign-off's own per-endpoint slacks of the same run (its timing folder, mode
func) agree on the worst paths. Setup is +25.28 ps here and +25.36 ps in
sign-off, on the same path, and hold is +8.00 ps here and +7.95 ps in
sign-off, also on the same path. Unit by unit the hold figures agree within
0.1 ps, apart from the clock gate enable (0.6 ps) and the control
registers, whose worst endpoint here is the port path in the table. Some
setup figures and the ports differ more.

=========================================== ======== ====== ==========
Worst endpoint                              Sign-off Here   Difference
=========================================== ======== ====== ==========
design, ``u_decision/l_class_y[6]``         25.36    25.28  -0.08
u_search_engine, ``pairs[17]``              28.27    26.5   -1.8
u_warp_unit, ``bottom_q[11]``               26.36    25.9   -0.5
u_cur_buffer, ``access_data[47]``           207.94   193.1  -14.8
u_shadow_regs, ``take``                     193.12   185.3  -7.8
``ivec_valid`` in                           84.91    85.8   +0.9
outputs, ``dec_valid``                      143.24   115.5  -27.7
``s_axi_arvalid`` in, hold at FF            32.86    9.5    -23.4
outputs, ``dec_data[115]``, hold at FF      42.95    27.3   -15.7
=========================================== ======== ====== ==========

The inputs are the same. Timed by hand with OpenROAD, which sign-off runs,
on sign-off's own database (its layout folder) and the same SS extraction,
the figures come back exactly as sign-off's (25.36 ps worst, 28.27 ps for
the search engine, 207.9 ps for the current buffer and 274.80 ps for
``scan_in[10]``), and so does the 32.9 ps hold path at FF. The differences
are those of the two timers. Inside the core they come from delay
calculation, the largest where a cell sees a slow input. On the current
buffer path ``_110873_`` (OA332x1, 135 ps input slew) takes 125.7 ps here
and 111.4 ps in sign-off. On the search engine path the layout tool's timer
also picks a different way through the same adder. At the ports the two
timers treat the reference register differently. For an output budget sign-
off counts from the reference register's late arrival, with no pessimism
given back, and the layout tool from its early arrival with the pessimism
given back, which costs the outputs 28 ps of setup and 16 ps of hold here.
For an input's hold at the control registers sign-off gives back 20.9 ps of
pessimism between the reference register and the capturing one, and the
layout tool none. The two also pick different reference registers (the
layout tool ``u_dec_port/skid_data[40]`` at SS, sign-off
``u_search_engine/g_half.pending[6][3]``), which moves the inputs by about 1
ps. Every figure here passes either way, and the sign-off figures remain the
block's own.

A faster clock
--------------

A same-edge path loses slack one for one as the period shrinks, and every
endpoint under 100 ps is such a path. With nothing changed the clock could
go to about 875 ps at SS. At 850 ps the 157 endpoints under 50 ps would
fail, all of them in the decision unit, the search engine and the warp
unit. At 800 ps all 490 under 100 ps would fail, two of them behind
``ivec_valid`` if the port budgets stay in ps, and the outputs follow below
785 ps. Hold does not depend on the period, but every change to cells and
the clock tree moves it.

For the register-to-register arithmetic in the search engine and the warp
unit, we would first move the critical cells to SLVT. Their chains are
mostly LVT and RVT, and the block uses 4.39% SLVT against its ceiling of 32%
(Steerage-ME, Targets and results), so this costs leakage but no area and no
RTL. In the search engine nine registered reference rows (288 flip-flops) in
place of the select after the registers would then take its 110 ps out of
the SAD pair stage. The decision path is half SLVT already, so there the
first step is a register. Its least-of-nine stage holds 101 of the 122
endpoints under 50 ps, and the four-vector loop takes 3 cycles against its
limit of 5, so by that count one register in this stage and one in stage L
still fit. The bilinear stage of the warp unit could take a register between
the products and the sum, if the unit's control allows a cycle more of
latency. The GMC pass overlaps the search of the macroblock before, so the
cycle costs no throughput.

For the SRAM paths nothing is needed. They keep 406 ps (writes) and 540 ps
(reads), so they would still pass at a period of 600 ps.

For the ports, the budgets are the encoder's to give, but two things on our
side would be tried first. On the outputs the two ``INVx1`` of the reset
can be sized up, or the north pin gates can get their own copy of the
synchronizer's last stage and bypass, so that they no longer wait on the
reset's fanout. On ``ivec_valid`` the 38-bit enable fanout can be split
into one gate per byte, and a minimum input delay that matches the
encoder's real hold would let the repair drop the two hold buffers.

For hold, the scan links are the class that a setup fix would break first,
because useful skew or a faster flip-flop at a decision or search engine
register shifts exactly these 8 to 20 ps links. We would stitch the chains
again after the clock tree, in order of clock gate and leaf buffer, so that
a link crosses between branches only at the ends of a group. Where a setup
fix needs skew at the SRAMs, the lead of their clocks should not shrink,
since it is what keeps the 50 ps SRAM hold.

Not checked
-----------

Mode shift was not timed by the script, nor were setup at FF and TT or hold
at SS and TT. Sign-off's own run times them all and passes (shift setup
+1,556 ps at SS, shift hold +8.0 ps at FF). Sign-off's three extractions are
identical, so the wires have one RC at every corner, and the SRAMs have
typical views only. Each row gives a unit's single worst endpoint, and the
counts give the rest. The OpenROAD comparison was run by hand, not by
``make unit-paths``, and only on the paths named above. None of the items
for a faster clock was tried, and their gains are not measured.

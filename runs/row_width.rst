Row width
=========

The RTL supports a row width of 4 or 8. Both widths were synthesized and
placed from commit 93db787, with the same constraints and flow, to pick the
one whose size is nearest the first estimate of 50,000 cells.

=============================== ========== ==========
Figure                          Width 4    Width 8
=============================== ========== ==========
cells after synthesis           63,497     88,430
standard cell area (um2)        9,613      13,216
flip-flops                      14,945     18,340
SLVT share after synthesis      4.5%       7.1%
core (um)                       237.60 x   260.87 x
                                140.94     154.71
cells after placement           68,282     94,988
SLVT share after placement      6.5%       4.1%
WNS at placement (ps)           +3.1       -12.0
TNS at placement (ps)           0          -29.0
=============================== ========== ==========

Width 4 is nearest the first estimate, 27% over it, and meets the clock at
placement. Its 63,497 cells after the first synthesis are the planned size
from then on.
Width 8 needs 39% more cells and a core of 20% more area, and misses by
12 ps in the warp unit's bilinear stage. The build is width 4 (``flow/config.mk``).

Worst paths
-----------

The worst endpoint of each unit at placement, width 4. Depth counts the
cells between the launching and the capturing flip-flop.

======== ====== ================================================= ================================================================
Slack    Depth  Start                                             End
======== ====== ================================================= ================================================================
3.1      24     u_decision/j_cost[97]                             u_decision/decided[1][8]
18.7     22     u_search_engine/u_engine/use_previous[1]          u_search_engine/u_engine/g_lane[1].u_row/pairs[17]
22.2     22     u_warp_unit/g_tap[1].u_bilinear/top_q[0]          u_warp_unit/g_tap[1].u_bilinear/sample[7]
56.4     16     u_warp_unit/u_fetch/entry0[25]                    u_tile_store/g_buffer[0].u_even/access_address[6]
65.6     7      win_valid                                         u_sequencer/win_in_fill
111.9    18     u_warp_unit/u_fetch/entry0[5]                     u_win_port/ready_q
126.5    12     u_warp_unit/control4[3]                           u_cur_buffer/g_buffer[0].u_sram/access_address[6]
139.0    6      u_core_reset/stage2                               pred_valid
167.9    12     u_cur_port/read_pointer                           u_shadow_regs/warp[52]
440.8    7      s_axi_araddr[10]                                  u_control_regs/s_axi_rdata[0]
======== ====== ================================================= ================================================================

The decision unit holds the only paths under 10 ps. The 30 worst endpoints
of the design all start at ``u_decision/j_cost[97]`` and end in the
``u_decision/decided`` registers, 24 or 25 cells deep. At width 8 the warp unit's bilinear stage
(``g_tap[3].u_bilinear``, depth 22) is the worst at -12.0 ps, and the decision
unit has 11.5 ps. The full lists are in ``build/wN/reports/worst_paths.txt``.

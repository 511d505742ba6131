Steerage-ME units
=================

This page lists the signals between the units of the plan, so that each unit
can be built and tested on its own. Every unit runs on ``clk`` and takes ``rst``,
the synchronized core reset, active high and synchronous, unless it says
otherwise. A unit with a clock gate also takes ``scan_en``, which drives the
gate's test enable. Vectors are in quarter samples, signed 10-bit, as ``{y, x}``
pairs where packed. ``ROW_WIDTH`` (4 or 8) is a parameter of the top, passed down.

Memories
--------

Reads of the window store and the current macroblock buffer have a fixed
latency: data requested in cycle ``t`` is valid in cycle ``t + 3`` (the address
register beside the macro, the macro, the read register).

Window store (``me_window_store``)

================== ====== ====== =============================================
Signal             Dir    Width  Meaning
================== ====== ====== =============================================
fill_valid         in     1      one beat to write (strip or window load)
fill_ready         out    1      beat written
fill_strip         in     1      1 strip, 0 window load
fill_beat          in     9      beat number in its strip (0-63) or load (0-511)
fill_column        in     7      first window column of a strip (multiple of 16)
fill_data          in     256    the beat
rd_en              in     1      read request
rd_group           in     4      first column group, ``x[6:3]``
rd_row             in     7      first row ``y``
rd_row0            out    256    samples of row ``y``, columns ``8 rd_group`` on
rd_row1            out    256    samples of row ``y + 1``
================== ====== ====== =============================================

Current macroblock buffer (``me_cur_buffer``): two macros, buffer 0 and 1. Words 0
to 31 of a buffer hold the macroblock (row ``r``, columns 0 to 7 at word ``2r``,
8 to 15 at ``2r + 1``) and words 32 to 63 its prediction, in the same order. The
sequencer assigns each buffer to one client at a time, so only one port per
buffer is active in a cycle.

================== ====== ====== =============================================
Signal             Dir    Width  Meaning
================== ====== ====== =============================================
fill_valid         in     1      one beat (row) of a macroblock
fill_ready         out    1      beat written (two write cycles)
fill_buf           in     1      buffer
fill_row           in     4      row
fill_data          in     128    the row
eng_rd_en          in     1      candidate engine read of the macroblock
eng_rd_buf         in     1
eng_rd_word        in     5
eng_rd_data        out    64
eng_wr_en          in     1      prediction pass write of a spare word
eng_wr_buf         in     1
eng_wr_word        in     5      spare word, 0 to 31
eng_wr_data        in     64
gmc_rd_en          in     1      warp unit read of the macroblock
gmc_rd_buf         in     1
gmc_rd_word        in     5
gmc_rd_data        out    64
gmc_wr_en          in     1      warp unit write of a spare word
gmc_wr_buf         in     1
gmc_wr_word        in     5
gmc_wr_data        in     64
out_rd_en          in     1      prediction read-out of a spare word
out_rd_buf         in     1
out_rd_word        in     5
out_rd_data        out    64
================== ====== ====== =============================================

Search engine
-------------

``me_search_engine`` holds the pass controller, the row select, the filters, the
quarter stages and the candidate engine. It takes one pass at a time into its
issue stage and keeps several in its pipeline; results leave in pass order.

================== ====== ====== =============================================
Signal             Dir    Width  Meaning
================== ====== ====== =============================================
pass_valid         in     1      a pass to issue
pass_ready         out    1      pass taken
pass_part          in     3      0 frame, 1 to 4 block 0 to 3, 5 top field,
                                 6 bottom field
pass_step          in     2      2 half step, 1 quarter step, 0 prediction
pass_center        in     20     centre vector ``{y, x}``
pass_column        in     7      window column of the macroblock's left edge
pass_buf           in     1      current macroblock buffer
pass_rounding      in     1      rounding control
win_rd_*           out           to the window store (``rd_en``, ``rd_group``,
                                 ``rd_row``), and ``win_rd_row0``, ``win_rd_row1`` in
cur_rd_*           out           ``eng_rd_*`` of the current macroblock buffer
pred_wr_*          out           ``eng_wr_*`` of the current macroblock buffer
res_valid          out    1      a pass has finished (for a prediction pass, its
                                 last word is written)
res_part           out    3
res_step           out    2
res_center         out    20     the pass's centre
res_sad            out    144    SAD of candidate ``i`` in bits ``16i+15:16i``
res_best           out    4      least SAD, lowest index on a tie
busy               out    1      a pass is in the pipeline
================== ====== ====== =============================================

The window row of region row ``r`` is ``56 + by + oy0 + r`` for the frame and the
blocks and ``56 + parity + 2 (oy0 + r)`` for a field, and the window column of
region column ``c`` is ``(pass_column + bx + ox0 + c) mod 128``, where ``(bx, by)``
is the partition's position and ``(ox0, oy0)`` the lower integer origin of its
candidates. Partition row ``j`` is macroblock row ``by + j``, or ``2j + parity`` for
a field.

Warp unit and tile store
------------------------

``me_warp_unit`` runs the GMC pass of one macroblock; ``me_tile_store`` holds the
two tiles.

================== ====== ====== =============================================
Signal             Dir    Width  Meaning
================== ====== ====== =============================================
tile_valid         in     1      tile store: one tile beat
tile_ready         out    1      beat written (two write cycles)
tile_buf           in     1      tile buffer
tile_beat          in     6      beat number
tile_data          in     256
start              in     1      warp unit: start a GMC pass (pulse, when idle)
idle               out    1
start_buf          in     1      tile and current macroblock buffer
pic_first          in     1      the macroblock is the first of its picture
row_first          in     1      the macroblock is the first of its row
tile_x             in     12     tile origin
tile_y             in     12
warp_points        in     2      shadow register set
warp_du0 .. dv2    in     16     each
log2_w, log2_h     in     4      each
rounding           in     1
cur_rd_*, cur_wr_* out           ``gmc_rd_*`` and ``gmc_wr_*`` of the current
                                 macroblock buffer
done               out    1      pulse: pass finished, spare words written
sad                out    16     GMC SAD
average            out    20     averaged GMC vector
outside            out    1      pulse: a position fell outside the tile
================== ====== ====== =============================================

Decision
--------

``me_decision`` takes the macroblock's context at its start, each quarter-step
result and the GMC result, and gives the decision record.

================== ====== ====== =============================================
Signal             Dir    Width  Meaning
================== ====== ====== =============================================
mb_start           in     1      pulse: a macroblock starts
row_first          in     1      left neighbour missing
above_valid        in     1
above_right_valid  in     1
above_b2           in     20
above_b3           in     20
above_right_b2     in     20
lambda             in     8
f_code             in     3
pic_id             in     2
mb_index           in     12
quarter_valid      in     1      a quarter-step result (``res_*`` of the engine)
quarter_part       in     3
quarter_center     in     20
quarter_sad        in     144
gmc_valid          in     1      the macroblock's GMC result
gmc_sad            in     16
gmc_average        in     20
record_valid       out    1      pulse: decision done
record             out    256    the two ``dec`` beats, beat 1 in bits 255:128
================== ====== ====== =============================================

The record carries the decided vectors, from which the sequencer issues the
prediction pass. ``me_decision`` asserts that from one block's decided vector to
the next block's nine rate terms it takes at most 5 cycles.

Control registers and shadows
-----------------------------

``me_control_regs`` runs on ``ctl_clk`` with ``ctl_rst``, the synchronized control
reset. It drives the register set and COMMIT to the core, and clears COMMIT on a
control clock edge where the core's ``take`` is high. ``me_shadow_regs`` runs on
``clk`` and copies the set on ``copy``.

================== ====== ====== =============================================
Signal             Dir    Width  Meaning
================== ====== ====== =============================================
s_axi_*                          the AXI4-Lite slave
set_picture        out    14     PICTURE
set_lambda         out    8      LAMBDA
set_warp           out    96     WARP0_DU in bits 15:0 to WARP2_DV in 95:80
commit             out    1      COMMIT
take               in     1      clear COMMIT (core domain, one control edge)
wait_commit        in     1      STATUS.WAIT_COMMIT (core domain)
tile_outside       in     1      STATUS.TILE_OUTSIDE (core domain)
outside_clear      out    1      W1C of TILE_OUTSIDE, high for one control cycle
================== ====== ====== =============================================

STATUS.TILE_OUTSIDE is kept on the core side, in ``me_shadow_regs``, with a
clear from the control side that lasts a whole control cycle.

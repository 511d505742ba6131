Steerage-ME interface
=====================

Steerage-ME sits in the encoder pipeline between the fetch unit and integer
search on one side and the mode encoder on the other. Five valid/ready streams
cross the north edge, all on the core clock ``clk``. Software sets the block up
over an AXI4-Lite slave on the west edge, clocked by ``ctl_clk``, which is
``clk`` gated by ``ctl_clk_en`` inside the block.

A transfer takes place on a rising edge of its clock where valid and ready are
both high. Valid never waits for ready, and a source holds its data stable while
valid is high and ready low. Every input is registered at the port, so ready
depends only on the block's state, never on the data offered in the same cycle.

Ports
-----

North edge, west to east, in the order of the encoder pipeline.

================== ====== ===== ===================================================
Port               Dir    Width Description
================== ====== ===== ===================================================
win_valid          in     1     window fill beat valid
win_ready          out    1     window fill beat accepted
win_data           in     256   two rows of 16 samples (see `Window fill`_)
win_kind           in     2     0 strip, 1 tile, 2 window load, 3 reserved
win_pic_first      in     1     first beat of a picture
win_pic_id         in     2     picture number, modulo 4
cur_valid          in     1     current macroblock beat valid
cur_ready          out    1     current macroblock beat accepted
cur_data           in     128   one row of 16 samples
cur_pic_first      in     1     first beat of a picture
cur_pic_id         in     2     picture number, modulo 4
ivec_valid         in     1     integer vector beat valid
ivec_ready         out    1     integer vector beat accepted
ivec_data          in     64    see `Integer vectors`_
ivec_pic_first     in     1     first beat of a picture
ivec_pic_id        in     2     picture number, modulo 4
dec_valid          out    1     decision beat valid
dec_ready          in     1     decision beat accepted
dec_data           out    128   see `Decision`_
dec_first          out    1     first beat of a macroblock
dec_last           out    1     last beat of a macroblock
pred_valid         out    1     prediction beat valid
pred_ready         in     1     prediction beat accepted
pred_data          out    128   one row of 16 predicted samples
pred_first         out    1     first beat of a macroblock
pred_last          out    1     last beat of a macroblock
================== ====== ===== ===================================================

West edge.

================== ====== ===== ===================================================
Port               Dir    Width Description
================== ====== ===== ===================================================
clk                in     1     core clock, 900 ps
rst_n              in     1     core reset, asynchronous, active low
ctl_rst_n          in     1     control reset, asynchronous, active low
ctl_clk_en         in     1     control clock enable, high in every other cycle
s_axi_awvalid      in     1     AXI4-Lite write address
s_axi_awready      out    1
s_axi_awaddr       in     12
s_axi_wvalid       in     1     AXI4-Lite write data
s_axi_wready       out    1
s_axi_wdata        in     32
s_axi_wstrb        in     4
s_axi_bvalid       out    1     AXI4-Lite write response
s_axi_bready       in     1
s_axi_bresp        out    2     always OKAY
s_axi_arvalid      in     1     AXI4-Lite read address
s_axi_arready      out    1
s_axi_araddr       in     12
s_axi_rvalid       out    1     AXI4-Lite read data
s_axi_rready       in     1
s_axi_rdata        out    32
s_axi_rresp        out    2     always OKAY
scan_en            in     1     scan shift enable
test_mode          in     1     test mode: resets taken from the ports
scan_in            in     16    scan chain inputs
scan_out           out    16    scan chain outputs
================== ====== ===== ===================================================

``s_axi_awprot`` and ``s_axi_arprot`` are not provided, because the block
ignores protection. All AXI signals are sampled on ``ctl_clk``. The SoC clocks
its AXI fabric with the same phase as ``ctl_clk_en``, so both sides agree on the
control clock's edges.

In the RTL ``scan_out`` is driven low and ``scan_in`` is unused. The chains are
stitched after the first placement, and they then run from ``scan_in[i]`` to
``scan_out[i]``.

Samples and vectors
-------------------

A sample is an unsigned 8-bit luma value. In every data bus, sample ``i`` of a
row lies in bits ``8*i+7`` to ``8*i``.

An integer vector is a pair of signed 8-bit components ``{y, x}``, with ``x`` in
bits 7 to 0 and ``y`` in bits 15 to 8, in whole samples. A quarter-sample vector
is a pair of signed 10-bit components ``{y, x}`` (``x`` in bits 9 to 0), in
quarter samples.

Streams and macroblock order
----------------------------

Macroblocks arrive in raster order. A picture is a sequence of picture rows, and
a picture row is a sequence of macroblocks. For each macroblock, in this order on
each port:

* ``win``: its tile (64 beats), then its window strip (64 beats), or for the
  first macroblock of a picture row its window load (512 beats);
* ``cur``: its 16 rows (16 beats);
* ``ivec``: its four vector beats.

The three input streams are independent: a source may run ahead of the others
by as much as the block's buffers accept, also into the next picture. A port
that has taken the first beat of picture ``p`` takes the first beat of any
later macroblock only once both other ports have taken the first beat of
``p``, so the ports are never more than one picture apart. ``*_pic_first`` is
high on the first beat of the first macroblock of a picture on each port, and
``*_pic_id`` carries the picture number on every beat. Consecutive pictures
have consecutive numbers modulo 4. The block pairs the ports' macroblocks by
their order, so every source must send the same pictures with the same
number of macroblocks, whole and in the order above. What the block does
with other streams is not specified.

Window fill
-----------

The search window holds 128 x 128 reference samples. For macroblock ``k`` of a
picture row (``k`` counted from 0 at the row start) it holds reference columns
``16k - 56`` to ``16k + 71`` and rows ``-56`` to ``71``, counted from the top left
sample of the row's first macroblock. The macroblock's own position in the
window is therefore column 56 (for ``k = 0``) and row 56.

Each beat carries two rows of 16 samples: bits 127 to 0 hold the even row and
bits 255 to 128 the odd row.

============ ====== ======================================================
Kind         Beats  Beat ``n``
============ ====== ======================================================
window load  512    rows ``2p`` and ``2p + 1`` of the window, columns
                    ``16g`` to ``16g + 15``, where ``n = 8p + g``
strip        64     rows ``2n`` and ``2n + 1``, the 16 new columns, that is
                    reference columns ``16k + 56`` to ``16k + 71``
tile         64     rows ``2p`` and ``2p + 1`` of the tile, columns ``16g``
                    to ``16g + 15``, where ``n = 4p + g``
============ ====== ======================================================

A window load is sent only for the first macroblock of a picture row, and a
strip only for the others. The tile is the 64 x 32 sample region of the
reference picture whose top left sample is the macroblock's tile origin (see
`Integer vectors`_).

The block accepts a tile beat when the tile buffer it goes to is free, which is
the case unless the GMC pass of the macroblock two places earlier is still
running. It accepts a strip or window load beat only after the macroblock before
it in stream order has made its last window read, whether or not that
macroblock has started. The last window read of a macroblock is the last row of
its prediction pass, and when GMC wins it counts from the decision, which
follows the quarter step's last row.

The speed grade (``steerage_me_1g25``) also accepts a strip beat from the
start of the macroblock before it until that macroblock's last window read,
in every cycle in which both of these hold:

* every integer vector of the macroblock before has ``x`` of -39 or more,
  and those of blocks 1 and 3 have ``x`` of -47 or more;
* the block holds all four vector beats of the strip's own macroblock, and
  bit 48 of its beat 1 is 0.

Such a macroblock reads no sample of the 16 columns that the strip
replaces. After the decision of the macroblock before, and while the second
condition holds, the grade also accepts the strip in these cases:

* the decided mode's prediction reads none of those columns, that is the
  decided frame vector, the four decided block vectors or both decided
  field vectors, by mode, have a quarter-sample ``x`` of -160 or more
  (-192 or more for blocks 1 and 3), from the decision on;
* some of the prediction's parts read them, and the prediction pass after
  the last of those has started, because the grade runs those parts'
  passes first.

Otherwise the strip waits for the last window read as in the block. In
the grade the last window read is the decision when GMC wins and otherwise
the prediction's last row, which comes before that row's result reaches the
spare words. The next macroblock may start there, before its strip is in.
A pass of that macroblock that reads the strip's columns then waits until
the beat with the pass's last row is in (plan, section `Rate and energy` of
the speed grade).

In the grade the two rows of a beat go in separately: row ``2n`` in a
cycle without a window read of an even row, row ``2n + 1`` in a cycle
without one of an odd row. The beat is accepted in the cycle in which its second
row goes in, or both go in together. A window load is accepted by the
block's rule alone, and its rows go in the same way.

Current macroblock
------------------

Sixteen beats, row 0 first. The block accepts a macroblock's beats once the
current macroblock buffer that it goes to has streamed out the prediction of the
macroblock two places earlier.

Integer vectors
---------------

Four beats per macroblock. The block holds the vectors of two macroblocks
and frees those of a macroblock when its search ends, which in the speed
grade is at its last window read. It takes the first
beat of macroblock ``m`` once it holds all beats of macroblock ``m - 1``, and
then up to one more beat in its port register, so beats 2 and 3 of ``m``
wait until the search of macroblock ``m - 2`` has ended.

====== ======= ===========================================================
Beat   Bits    Field
====== ======= ===========================================================
0      15:0    frame vector (16x16), integer
0      31:16   block 0 vector (8x8, top left), integer
0      47:32   block 1 vector (top right), integer
0      63:48   block 2 vector (bottom left), integer
1      15:0    block 3 vector (bottom right), integer
1      31:16   top field vector (even rows), integer, ``y`` in field rows
1      47:32   bottom field vector (odd rows), integer, ``y`` in field rows
1      48      first macroblock of a picture row
1      49      the macroblock above lies in the picture
1      50      the macroblock above and to the right lies in the picture
1      63:51   reserved, 0
2      19:0    block 2 vector of the macroblock above, quarter sample
2      39:20   block 3 vector of the macroblock above, quarter sample
2      59:40   block 2 vector of the macroblock above right, quarter sample
2      63:60   reserved, 0
3      11:0    tile origin ``tx``, signed, in samples of the picture
3      23:12   tile origin ``ty``, signed, in samples of the picture
3      63:24   reserved, 0
====== ======= ===========================================================

The vectors of the row above are those macroblocks' vectors as neighbours, by
the rule of the plan's Decision section: the frame vector of a frame
macroblock, the block vector of a four-vector one, the average of the field
vectors of a field one and the averaged GMC vector of a GMC one. The encoder's
controller forms them from the ``dec`` beats and keeps one picture row of them.
Where the neighbour is missing, the field is ignored.

Integer vector ranges, which keep every candidate inside the window:
``x`` of every vector and ``y`` of the frame and block vectors lie in -48 to 47,
and ``y`` of the field vectors in -24 to 23. The specification's warp keeps every
warped position of the macroblock inside its tile (see the plan's `Global motion`
section); a position outside it sets ``STATUS.TILE_OUTSIDE``. The frozen
version of the block wraps such a position at the tile's edges, and the ECO
version and the row width 8 grade clamp it to the nearest edge sample (the
plan's `Global motion` section gives both rules and examples).

Decision
--------

Two beats per macroblock, ``dec_first`` on beat 0 and ``dec_last`` on beat 1.

====== ========= =========================================================
Beat   Bits      Field
====== ========= =========================================================
0      1:0       mode: 0 frame, 1 four-vector, 2 field, 3 GMC
0      3:2       picture number
0      15:4      macroblock index in the picture, raster order, modulo 4096
0      35:16     frame vector, quarter sample
0      55:36     block 0 vector, quarter sample
0      75:56     block 1 vector
0      95:76     block 2 vector
0      115:96    block 3 vector
0      127:116   0
1      19:0      top field vector, quarter sample (``y`` in quarter field rows)
1      39:20     bottom field vector
1      59:40     averaged GMC vector, quarter sample, the block's own
                 candidate for its rate terms, not the standard's averaged
                 vector, which the mode encoder forms itself
1      76:60     frame cost
1      93:77     four-vector cost
1      110:94    field cost
1      127:111   GMC cost
====== ========= =========================================================

Every field is reported whatever the mode; the mode says which vectors the
prediction used. The costs are the Lagrangian costs defined in the plan.

Prediction
----------

Sixteen beats per macroblock, row 0 first, ``pred_first`` on beat 0 and
``pred_last`` on beat 15. A macroblock's ``dec`` beats are offered before its
``pred`` beats start, and both streams keep macroblock order.

Registers
---------

Byte addresses on the AXI4-Lite slave. Registers are 32 bits wide; accesses are
to whole words (``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]`` are ignored),
and ``s_axi_wstrb`` selects the bytes written. Unmapped addresses read as 0 and
ignore writes. Every response is OKAY.

======= ============ ====== ==================================================
Offset  Name         Access Fields
======= ============ ====== ==================================================
0x000   ID           RO     bits 31:8 0x534D45; bits 7:0 REVISION, 0x01
                            on every level but the low-power grade's
                            metal-only ECO, where it is 0x02
0x004   COMMIT       RW1S   bit 0 COMMIT: 1 requests that the next picture
                            start copies the register set; cleared by the block
                            when it copies
0x008   STATUS       RO/W1C bit 0 WAIT_COMMIT (RO): 1 from power-up and
                            from each core reset until a picture starts with
                            COMMIT set, and while it reads 1 the block discards
                            pictures; bit 1 TILE_OUTSIDE (W1C): a warped
                            position fell outside its tile
0x00C   CONFIG       RO     bits 3:0 ROW_WIDTH, 4 in the released block
                            and 8 in the row width 8 grade; bit 4 LOW_POWER,
                            1 only on the low-power grade's metal-only ECO
                            (CONFIG then reads 0x18)
0x010   PICTURE      RW     bit 0 ROUNDING (rounding control); bits 3:1 F_CODE
                            (1 to 7, 0 reads back as written and acts as 1);
                            bits 5:4 WARP_POINTS (0 to 3); bits 9:6 LOG2_W;
                            bits 13:10 LOG2_H
0x014   LAMBDA       RW     bits 7:0 LAMBDA
0x020   WARP0_DU     RW     bits 15:0, signed, 1/16 sample
0x024   WARP0_DV     RW     bits 15:0, signed, 1/16 sample
0x028   WARP1_DU     RW     bits 15:0
0x02C   WARP1_DV     RW     bits 15:0
0x030   WARP2_DU     RW     bits 15:0
0x034   WARP2_DV     RW     bits 15:0
======= ============ ====== ==================================================

Reset values are 0, except ``PICTURE.F_CODE`` = 1 and ``PICTURE.LOG2_W`` =
``PICTURE.LOG2_H`` = 4. Unused bits read as 0.

The register set is PICTURE, LAMBDA and the six WARP registers. Software writes
the set while COMMIT reads 0 and then writes 1 to COMMIT. A write to a register
of the set while COMMIT reads 1 is ignored, so a set that has been committed
cannot change before it is copied. Software polls COMMIT for 0 before it writes
the next set.

Picture start and commit
------------------------

A picture starts when its first macroblock is next in the block's schedule (its
tile, its current rows and its vectors are in, and its GMC pass is next) and
every macroblock of the previous picture has ended its use of the set: it has
been decided and, in a window mode, the last row of its prediction pass has
been written into its buffer. At that point, if COMMIT is 1, the block copies
the register set into its core-side shadow registers and clears COMMIT, and
the GMC pass of the first macroblock follows. If COMMIT is 0, the picture runs
with the shadows that it already has. A picture therefore never mixes two
sets, and the GMC pass of a picture's first macroblock never runs while a
macroblock of the picture before still reads the shadows.

After power-up and after each core reset the block holds no valid shadows. It
discards whole pictures (``STATUS.WAIT_COMMIT``) until a picture starts while
COMMIT is 1, so software commits a set before the first picture. Meanwhile
the bound above gives way to a stricter one: each port takes only the first
macroblock of a picture until that picture has started or been discarded, and
a port that discards takes beats freely. The beats of a discarded picture that
the block holds are dropped, and the rest are taken and dropped. A core reset,
a discard and a port that drops an older picture empty the buffers of what
they drop. Their next macroblock then counts as the first after a reset, goes
to the first buffer of each pair, and waits for no earlier macroblock.
``STATUS.WAIT_COMMIT`` rises with the synchronized core reset and falls on the
core edge of the copy.

Resets
------

``rst_n`` resets the core and ``ctl_rst_n`` the control registers. Each passes
through a plain two-flip-flop synchronizer in its own clock domain, so both its
assertion and its release reach the logic on a clock edge, and the logic uses the
synchronized reset synchronously. In ``test_mode`` the synchronizers are bypassed
and the reset ports act directly.

Core reset alone. While the synchronized core reset is asserted, ``win_ready``,
``cur_ready``, ``ivec_ready``, ``dec_valid`` and ``pred_valid`` are low, and the
macroblocks in flight, the buffers and the shadows are dropped. The control
registers keep their values. In the first cycle after the reset ends, every
input port is ready. Each of ``win``, ``cur`` and ``ivec`` takes and discards
beats up to its first first-of-picture beat, and from there takes that
picture's first macroblock as its buffers allow. Because of the bound in
`Streams and macroblock order`_, the pictures that the ports start from differ
by at most one. Once all three hold a first-of-picture beat, the ports whose
picture is older drop what they hold of it and discard on to the next
first-of-picture beat, so that all three start from the same picture. That
picture then starts as described above, or is discarded if COMMIT is 0.
A second core reset before any picture has started can leave the ports two
pictures apart. The block then takes the larger picture number as the newer,
which can pair two different pictures, so software asserts ``rst_n`` again
only after ``STATUS.WAIT_COMMIT`` has fallen, or resets the sources with the
block. A macroblock
whose ``dec`` or ``pred`` beats were cut by the reset is incomplete: its
``dec_last`` or ``pred_last`` never comes, and the consumer drops the partial
macroblock when the next ``*_first`` arrives.

Control reset alone. While the synchronized control reset is asserted,
``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and
``s_axi_rvalid`` are low, and the registers return to their reset values with
COMMIT clear. The core keeps its shadows and goes on with the pictures in
flight. ``ctl_rst_n`` is asserted together with the AXI fabric's reset, whose
masters hold their valid signals low meanwhile, so no transfer is cut. On the
first control clock edge after the reset ends, the slave accepts a write address,
write data or read address, and a read then returns the reset value.

Where requests meet
-------------------

A write takes effect on the control edge after both its address and its data
have been accepted, which is the edge that raises ``s_axi_bvalid``. A read
returns the value from before the edge of its address handshake. The block
copies the set on a core edge and clears COMMIT on the next control edge,
which is the copy's edge in this table. A clear of TILE_OUTSIDE clears every
position that fell outside before its edge.

=================================================== =============================================
Case                                                Outcome
=================================================== =============================================
AXI read and write to one register, same edge       the read returns the value before the write
write of 1 to COMMIT on the edge where the block    COMMIT ends at 0, and the set is the one
copies the set                                      copied
TILE_OUTSIDE cleared on the edge where a new        TILE_OUTSIDE stays set
position falls outside
write of 1 to COMMIT on the edge where the block    the picture is discarded, and the next one
discards a picture                                  copies the set
core reset between the copy and the COMMIT clear    the clear is dropped, so COMMIT stays 1 and
                                                    the first picture after the reset copies
                                                    the set again
write to a register of the set while COMMIT is 1    ignored
write address before write data, or the other way   both orders are accepted
strip or window load beat versus window reads       the beat waits for the last window read of
                                                    the macroblock before it; in the speed grade
                                                    each row of the beat goes in during a cycle
                                                    without a read of its row parity, and a read
                                                    of a strip still to come waits for the beat
                                                    with the pass's last row
tile beat versus tile reads                         never in one tile buffer: tiles ping-pong
current macroblock beat versus its buffer's reads   never in one buffer: buffers ping-pong
=================================================== =============================================

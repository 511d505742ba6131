Steerage-ME plan
================

Steerage-ME is the quarter-sample motion and mode engine of an MPEG-4 Advanced
Simple Profile encoder. For each 16x16 luma macroblock it takes the integer
vectors of the integer search, refines the frame vector, the four 8x8 block
vectors and the two 16x8 field vectors to quarter sample, evaluates global motion
compensation (GMC) on a warped reference tile, picks the coding mode by a
Lagrangian cost and streams the chosen luma prediction. It is one flat block of
about 63,000 cells and 14 SRAMs at 1.111 GHz, built at a row width of 4. The
first estimate was about 50,000 cells; the first synthesis at width 4 gave
63,497, which is now the planned size (see the run record `Row width`). The ports, registers and resets
are specified in the interface document (Steerage-ME interface).

Function
--------

This section is the reference model's definition. Where the encoder has a free
choice (search order, costs, tie breaks), we give ours; where the decoder must
agree (interpolation, GMC samples), we follow ISO/IEC 14496-2 (MPEG-4 Visual),
clause 7.6.2 for quarter-sample interpolation and clause 7.8.7 for GMC.

Quarter-sample interpolation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A partition of ``W`` x ``H`` samples (16x16, 8x8 or 16x8) predicted with the
quarter-sample vector ``(vx, vy)`` takes its reference block at the integer origin
``(ox, oy) = (floor(vx / 4), floor(vy / 4))`` with phase ``(fx, fy) = (vx mod 4,
vy mod 4)``. The reference block is ``(W + 1)`` x ``(H + 1)`` samples ``R[j][i]``,
``i`` in 0 to ``W``, ``j`` in 0 to ``H``. As in the standard, the filter mirrors
this block at its own edges: an index ``i < 0`` reads ``-1 - i``, and ``i > W``
reads ``2W + 1 - i`` (so -1, -2, -3 read 0, 1, 2 and ``W+1``, ``W+2``, ``W+3`` read
``W``, ``W-1``, ``W-2``).

With rounding control ``rc`` (``PICTURE.ROUNDING``):

* half sample: ``h(a) = clip((20 (a[0] + a[1]) - 6 (a[-1] + a[2]) + 3 (a[-2] +
  a[3]) - (a[-3] + a[4]) + 16 - rc) >> 5)``, clipped to 0 to 255, where ``a[k]``
  are the samples around the half position;
* bilinear: ``avg(p, q) = (p + q + 1 - rc) >> 1``;
* phase value of position ``k`` from integer samples ``I`` and the half sample
  ``H[k]`` between ``I[k]`` and ``I[k+1]``: phase 0 gives ``I[k]``, 1 gives
  ``avg(I[k], H[k])``, 2 gives ``H[k]``, 3 gives ``avg(H[k], I[k+1])``.

The order is separable, as the standard requires: each reference row ``j`` (0 to
``H``) is first filtered horizontally and taken to its horizontal phase ``fx``,
giving ``W`` values ``T[j][k]``. The columns of ``T`` are then filtered
vertically with the same mirroring over rows and taken to the vertical phase
``fy``. Note that the vertical eight-tap runs on values that are already at the
horizontal quarter phase, and that ``T`` is clipped to 0 to 255 before it.

Refinement
~~~~~~~~~~

Each of the seven partitions is refined in two steps of nine candidates:

============== ========== ================================ ==================================
Partition      Size       Position                         Rows of the macroblock
============== ========== ================================ ==================================
frame          16 x 16    (0, 0)                           0 to 15
block 0 to 3   8 x 8      (0, 0), (8, 0), (0, 8), (8, 8)   0 to 7, or 8 to 15
top field      16 x 8     (0, 0)                           even rows, ``y`` in field rows
bottom field   16 x 8     (0, 0)                           odd rows, ``y`` in field rows
============== ========== ================================ ==================================

The half step takes the centre ``c = 4 v`` from the integer vector ``v`` and the
candidates ``c + 2 (dx, dy)``; the quarter step takes the half step's best ``b``
and the candidates ``b + (dx, dy)``, with ``dx`` and ``dy`` in -1, 0, 1. Candidate
index ``3 (dy + 1) + (dx + 1)`` orders them. The cost of a candidate is its SAD
over the partition against the current macroblock. The half step keeps the
candidate with the least SAD, the lowest index on a tie.

A field partition reads only the reference rows of its own parity: the field's
reference row ``r`` is window row ``56 + parity + 2 r``, and its current rows are
the macroblock rows of that parity.

Global motion
~~~~~~~~~~~~~

The warp maps the picture sample ``(X, Y)`` to a reference position in 1/16
sample. The block counts ``(X, Y)`` from the streams: ``X = 16 k + i`` and
``Y = 16 r + j`` for sample ``(i, j)`` of the macroblock, where ``k`` counts the
macroblocks since the last row start (``ivec`` beat 1 bit 48) and ``r`` the
picture rows before this one. With ``s = 16``, the warping point displacements
``(du_i, dv_i)`` of registers WARP0 to WARP2 (in 1/16 sample) belong to the
points ``(0, 0)``, ``(W', 0)`` and ``(0, H')``, with ``W' = 2^LOG2_W`` and
``H' = 2^LOG2_H``. We keep the warp as an affine map in fixed point with 12
fraction bits below 1/16 sample (``F = 12``, so ``LOG2_W`` and ``LOG2_H`` are
at most 12):

* 0 points: ``P(X, Y) = 16 (X, Y)``;
* 1 point: ``P = 16 (X, Y) + (du0, dv0)``;
* 2 points: ``P = 16 (X, Y) + (du0, dv0) + (X (du1 - du0) - Y (dv1 - dv0), X (dv1 -
  dv0) + Y (du1 - du0)) / W'``;
* 3 points: ``P = 16 (X, Y) + (du0, dv0) + X (du1 - du0, dv1 - dv0) / W' + Y (du2 -
  du0, dv2 - dv0) / H'``.

In fixed point the map is ``A(X, Y) = A0 + X gx + Y gy`` with ``A0 = 2^12 (du0,
dv0)``, ``gx = 2^12 (16, 0) + 2^(12 - LOG2_W) (du1 - du0, dv1 - dv0)`` and so on,
which is exact. The position used is ``P = floor((A + 2^11) / 2^12)``, in 1/16
sample, which rounds to the nearest position as ISO/IEC 14496-2 (clause 7.8.7)
does for two and three points. The block starts ``A0`` at half a 1/16 step
for this, and positions with zero or one point stay exact. For example, with
two points, ``LOG2_W = 9``, WARP0 ``(428, -269)`` and WARP1 ``(516, -120)``,
sample ``(0, 1)`` has ``P_x = 428 - 149 / 512 = 427.71``, so 428.
Positions relative to the tile are ``u = P_x - 16 tx`` and ``w = P_y - 16 ty``,
with integer part ``(u >> 4, w >> 4)`` and fraction ``(rx, ry) = (u & 15, w &
15)``. The warped sample follows the standard's bilinear form:

``g = ((16 - ry) ((16 - rx) t00 + rx t10) + ry ((16 - rx) t01 + rx t11) + 128 - rc)
>> 8``

where ``t00`` is the tile sample at the integer position, ``t10`` the one to its
right, ``t01`` the one below and ``t11`` below right. Any position whose integer
part, or the neighbour taps, leave the tile sets ``STATUS.TILE_OUTSIDE``.

What happens at the tile's edges differs between the two versions of the
block, and both are specified:

* The frozen version (the RTL freeze) wraps tile coordinates, column mod 64
  and row mod 32.
* The ECO version (the tile-edge clamp of the late change) first clamps the
  position to the tile, ``u' = min(max(u, 0), 1008)`` and ``w' = min(max(w,
  0), 496)``, which are columns 0 to 63 and rows 0 to 31, and takes the
  integer part and fraction from ``(u', w')``. Where a component clamps, its
  fraction is zero, so the edge sample is replicated as a padded reference
  would give it.

Two examples of the ECO version, with the tile row ``r`` inside the tile and
no vertical fraction: ``x = -3.25`` (``u = -52``) clamps to ``u' = 0`` and
gives ``t(0, r)``, and ``x = 63.5`` (``u = 1016``) clamps to ``u' = 1008`` and
gives ``t(63, r)``, where the frozen version gives ``(t(63, r) + t(0, r) + 1 -
rc) >> 1``. A corner clamps both components. The clamp changes only the
samples. ``STATUS.TILE_OUTSIDE`` and the averaged GMC vector use the unclamped
positions in both versions, so a position on the last column (``x = 63``) still
sets the flag, although its right tap has no weight. The ECO version's samples are specified only
while no component of ``gx`` or ``gy`` reaches 8 samples per sample, far
outside the specification's warp range, because the position lanes keep 36
bits (see the ECO plan, `Tile-edge clamp ECO`). The rate holds for
the specification's warp range, which the worst warp of the workload spans: a
rotation of up to 4 degrees and a zoom of up to 3%.

The GMC cost is the SAD of the warped macroblock against the current
macroblock. The averaged GMC vector, which the next macroblock's predictor uses
where this one is coded in GMC, is ``floor((S + 512) / 1024)`` for each component,
where ``S`` is the sum over the 256 samples of ``P - 16 (X, Y)``, the displacement
in 1/16 sample. It is the block's own candidate for its rate terms, not the
standard's averaged vector, which the mode encoder forms itself. It is kept as
a 10-bit two's complement number of quarter samples for each component, both
in the ``dec`` beat and as the next macroblock's predictor, so the
specification takes warping-point displacements and warps whose averaged
vector lies within -512 to 511 quarter samples (128 samples). Larger ones
wrap and are not specified.

Decision
~~~~~~~~

Each vector is coded against a predictor, the component-wise median of three
candidate vectors ``MV1`` (left), ``MV2`` (above) and ``MV3`` (above right):

============= ======================= ======================= =======================
Vector        MV1                     MV2                     MV3
============= ======================= ======================= =======================
frame, field  left block 1            above block 2           above right block 2
block 0       left block 1            above block 2           above right block 2
block 1       this block 0            above block 3           above right block 2
block 2       left block 3            this block 0            this block 1
block 3       this block 2            this block 0            this block 1
============= ======================= ======================= =======================

A neighbour outside the picture (left at a row start, above and above right as
flagged on ``ivec``) is not valid. If one candidate is not valid it counts as
(0, 0); if two are not valid, both take the value of the third; if none is
valid, the predictor is (0, 0). The vector of a decided macroblock as a
neighbour is its frame vector in frame mode, its block vectors in four-vector
mode, the average of its field vectors in field mode (``x = (tx + bx) >> 1``, ``y
= ty + by``), and its averaged GMC vector in GMC mode.

The code length of a vector difference component ``d`` (quarter samples), with
``r = F_CODE - 1`` and ``F_CODE`` 0 taken as 1, is 1 for ``d = 0`` and otherwise
``M[m] + 1 + r`` with ``m = min(((|d| - 1) >> r) + 1, 16)``. ``M`` holds the
motion code lengths of the standard's Table B-12 without the sign bit: 1, 2, 3,
4, 6, 7, 7, 7, 9, 9, 9, 10, 10, 10, 10, 10, 10 for ``m`` = 0 to 16. The rate
``R(v, p)`` of vector ``v`` with predictor ``p`` is the sum of the two
components' lengths.

The quarter step judges its nine candidates by ``J = SAD + LAMBDA R(v, p)``,
least ``J`` and then lowest index. The frame and field vectors use the frame
predictor (field vectors as they stand, in field rows). The four block vectors
are decided in order 0 to 3, each with the predictor from the vectors decided
before it; this is the four-vector rate loop, which takes at most 5 cycles
from one block's decided vector to the next block's nine rate terms. The mode
costs are the frame ``J``, the sum of the four block ``J``, the sum of the two
field ``J``, and the GMC SAD. The least cost wins, and on a tie the first of
frame, GMC, four-vector, field.

Prediction
~~~~~~~~~~

A window mode streams the interpolation of the decided vectors (the frame vector
over 16x16, the four block vectors over their 8x8 blocks, or the two field
vectors over their rows). GMC streams the warped samples of the GMC pass.

Units and pipeline
------------------

``ROW_WIDTH`` is the number of output positions that a row step pushes through
the filters and the candidate engine. The RTL supports 4 and 8, the two widths
at which the strips of the 8- and 16-column partitions run without idle lanes
and a strip row fills whole 8-sample SRAM words.

================================ =========================================================
Unit                             Job
================================ =========================================================
port registers (``me_port_in``,  register every north port beside its pins, two-entry
``me_port_out``)                 skid buffers
window store                     8 x fakeram_256x64, fill writes, reads of 32 samples
row select                       cut the partition's reference row out of a 32-sample
                                 read, mirror it for both integer origins
half-sample filter               horizontal and vertical eight-tap filters
quarter stages                   horizontal and vertical bilinear phases
candidate engine                 nine SAD lanes, running minimum
current macroblock buffer        2 x fakeram7_128x64, macroblock, GMC or window prediction
warp unit and tile store         GMC positions, tile reads, bilinear samples, SAD,
                                 averaged vector, 4 x fakeram7_128x64
decision                         predictors, code lengths, lambda, four-vector loop, mode
sequencer                        macroblock schedule, vector queue, picture start, reset
                                 realignment
control registers                AXI4-Lite slave, register set, commit, status
wrappers                         SRAMs with their clock gates, clock gates, reset
                                 synchronizers
================================ =========================================================

Window store
~~~~~~~~~~~~

Window sample ``(x, y)`` lies in bank ``x[4:3]``, macro ``y[0]`` of that bank, word
``{y[6:1], x[6:5]}``, byte ``x[2:0]``. A read names a column group ``x[6:3]`` and a
row ``y``. Each bank reads its 8 samples of the 32 that start at that group,
wrapping at column 128, from both macros, so one read gives rows ``y`` and ``y+1``
of 32 contiguous samples. The read address is registered beside each bank and
the data lands in read registers in the bank's channel, three cycles after the
request. Columns are circular: the strip of macroblock ``k`` goes to window columns
``(16k + 112) mod 128`` and up, which held the columns that macroblock ``k - 1``
was the last to need.

Row steps and strips
~~~~~~~~~~~~~~~~~~~~

A pass evaluates one partition in one step. Its nine candidates have at most two
integer origins in each direction, ``ox0`` and ``ox0 + 1`` (and ``oy0``, ``oy0 +
1``), so the pass reads the ``(W + 2)`` x ``(H + 2)`` region from ``(ox0, oy0)``. A
strip covers ``ROW_WIDTH`` output columns; a pass takes ``W / ROW_WIDTH`` strips of
``H + 2`` row steps each, and each row step reads one region row.

For a row step the row select cuts the region row out of the 32 samples (it
starts at most 7 samples into them and is at most 18 long) and emits, for each
horizontal origin, the ``ROW_WIDTH + 8`` samples around the strip with that
origin's mirroring. The horizontal eight-tap filters give one half sample per
origin and position, and the horizontal bilinear stage gives the three
horizontal candidate phases. A vertical register keeps the last eight rows of
these. For each horizontal phase and vertical origin, the vertical eight-tap
picks its eight taps from the register with that origin's mirroring, and the
vertical bilinear stage gives the nine candidates' values. Output row ``j`` of
vertical origin ``p`` leaves when region row ``j + 4 + p`` enters, so strips and
passes follow back to back without a drain. Each eight-tap takes two register
stages, a compressor tree and then the final add, rounding and clip.

The candidate engine subtracts the current macroblock's row, read from its
buffer, from each candidate's ``ROW_WIDTH`` values and accumulates nine SADs. At
the end of a pass the nine costs are registered, and the nine-way compare and
select into the running minimum closes in one cycle as four levels of compare
and select.

A prediction pass is a pass with a step of 0: all nine candidates equal the
decided vector, and candidate 4's values are written into the current
macroblock buffer's spare words, from which the prediction streams out.

Macroblock schedule
~~~~~~~~~~~~~~~~~~~

The sequencer issues the seven half-step passes (frame, blocks 0 to 3, top and
bottom field) and then the seven quarter-step passes, so that each quarter step
finds its half step finished without waiting. The decision follows the last
quarter-step result. A window mode then runs the prediction pass, after which
the strip of the next macroblock may fill. The GMC pass of the next macroblock
runs in the warp unit beside all this, on the other tile and current buffer.

A pass of a ``W`` x ``H`` partition takes ``ceil(W / ROW_WIDTH)`` strips of
``H + 2`` row steps. The table counts the cycles of one macroblock in steady
state within a picture row, for every width from 4 to 8.

=========================================== ====== ====== ====== ====== ======
Step (cycles)                               4      5      6      7      8
=========================================== ====== ====== ====== ====== ======
strips of a 16-column / 8-column partition  4 / 2  4 / 2  3 / 2  3 / 2  2 / 1
half step: frame, four blocks, two fields   232    232    194    194    116
quarter step                                232    232    194    194    116
pipeline drain after the last pass          21     21     21     21     21
decision, four-vector loop                  20     20     20     20     20
prediction pass, 16x16, with the pipeline   93     93     75     75     57
strip fill                                  64     64     64     64     64
total                                       662    662    568    568    394
limit (4,096 / width)                       1024   819    683    585    512
=========================================== ====== ====== ====== ====== ======

Every width meets its limit by this count, but widths 5 to 7 leave lanes idle
in the last strip of each partition, and their strip rows do not fill whole
8-sample words of the current macroblock buffer. The RTL therefore offers
only 4 and 8. The first synthesis gave 63,497 cells at width 4 and 88,430 at
width 8 (run record Row width), so the block is built at width 4, and the
workload run of the testbench measures 600 cycles a macroblock there, against
the limit of 1,024.

The GMC pass (warp unit, ``ROW_WIDTH / 2`` samples a cycle) takes 64 cycles at
width 8 plus one for each group that needs another tile word, about 77 to 98
cycles from start to done at the 4 degree rotation, and 141 to 156 at width 4. It overlaps the search of the macroblock before, so it is
not on the critical path while it is shorter than that search. A row start also
loads the whole window (512 beats), which counts separately.

Clocks and resets
-----------------

``clk`` enters at the middle of the west edge and drives every register but the
control registers. ``ctl_clk`` is ``clk`` through the control clock gate, whose
enable is the port ``ctl_clk_en``. The SDC defines it as a generated clock on the
gate's output with edges 1, 2 and 5 of ``clk``. Paths between the two clocks are
synchronous and timed, with 900 ps either way.

The block copies the register set at picture start. Copying takes one core
cycle, reading the control registers directly. To clear COMMIT the core raises a
request in a cycle where ``ctl_clk_en`` is high, so that exactly one control clock
edge sees it.

Floorplan
---------

The outline is a 5:3 rectangle with the north edge long, sized at 52%
utilization with 2 um halos around the macros. The macros take 7,785 um2
(eight 16.72 x 42.0 um and six 16.72 x 21.6 um). With the 9,613 um2 of
standard cells of the first synthesis at width 4, 52% gives a core of 33,460
um2, or 236 x 142 um at 5:3. The floorplan snaps this to the rows and sites
as a core of 237.60 x 140.94 um in a die of 241.92 x 145.26 um (35,141 um2).
This outline was frozen with the RTL and is one of the specification's
limits. The window banks stand in the
south-west as two rows of two facing pairs, the current macroblock pair at the
south edge under the filters, and the four tile macros in a column on the east
edge with the warp unit's data path beside them. The placer pulled the warp
unit's position lanes and fetch queue toward the control registers on the
west edge, about 140 um from the tile macros (see the ECO plan). North pins alternate on M5 and M7, west
pins on M4 and M6. Signals route on M1 to M7, and M8 and M9 carry the power
mesh.

Row width 8 grade
-----------------

The released block runs at row width 4 and takes 600 cycles a macroblock on
the workload run, 1.85 million macroblocks a second at 1.111 GHz or three
1080p60 streams, and 655 in steady state with frame predictions. The
four-stream encoder needs one macroblock per 512 cycles or fewer, so we build
the specification's planned width 8 as a derivative, the row width 8 grade.
It is its own sign-off level, ``steerage_me_w8``, and it carries the late
tile-edge clamp in its RTL rather than as a change to a routed database.

======================== =====================================================
Item                     Row width 8 grade
======================== =====================================================
sign-off level           ``steerage_me_w8``, with its own limits
top module               ``steerage_me`` with ``ROW_WIDTH`` 8 as its default,
                         because the testbench instantiates ``steerage_me``
                         and overrides no parameter
hand-off views           ``steerage_me_w8`` as LEF macro, Liberty cell, netlist
                         module and GDS top cell, written from a copy of the
                         routed database whose block is renamed
ports, clocks, modes     the released block's, with the same north pin order
                         at a wider pitch
SRAMs                    the same 14 macros
tile edges               the clamp of the ECO version (`Global motion`)
rate                     at most 512 cycles a macroblock; at most 398 by the
                         count below, 353 measured by the workload run
======================== =====================================================

Sources
~~~~~~~

The released RTL, scripts and databases must rebuild exactly as they were
signed off, so the derivative never edits them. Its sources are the released
RTL, model and testbench with patches applied to a copy by make: first the
ECO's clamp, model and testbench patches, unchanged, and then the
derivative's own patches under ``w8/``, which set ``ROW_WIDTH`` to 8. Its
settings in ``w8/config.mk`` add its outline and build folder, and a stage
script under ``flow/w8/`` stands in for the block's where the derivative
differs. Every difference from the released block is thus a short diff that
can be read and reviewed. Every change made for the derivative goes into a
patch under ``w8/`` or a script under ``flow/w8/``. A shared RTL file or
stage script changes only for a defect that both levels have, and such a
change reopens the sign-off of the released block and of its ECO. The make
rules and the check scripts are shared too and took the derivative as a
third level, which ``make signoff`` confirms by rebuilding the released
levels with their recorded DEF sums.

Units at width 8
~~~~~~~~~~~~~~~~

Width 8 doubles the samples that a row step carries. The units that carry
them grow, the control stays as it is.

==================== =========================================================
Unit                 At width 8
==================== =========================================================
row select           16 samples for each origin around a strip of 8 positions
half-sample filter   twice the horizontal and vertical eight-taps
quarter stages       twice the bilinear phases
candidate engine     nine SAD lanes of 8 positions, a two-level compressor
                     ahead of each row sum
current buffer       a whole 64-bit word a row step instead of half a word
pass control         2 strips for a 16-column partition and 1 for an 8-column
                     one
warp unit            4 position lanes and 4 bilinear taps instead of 2, so a
                     GMC pass takes 64 cycles plus one for each extra tile word
control registers    ``CONFIG.ROW_WIDTH`` reads 8
==================== =========================================================

The `Macroblock schedule` count gives 394 cycles a macroblock at width 8
with a 16x16 prediction pass. A four-vector or field prediction streams
four 8x8 blocks or two 16x8 fields of 10 row steps a strip, 40 row steps
in all against 36, so the bound at width 8 is 398 cycles (670 at width 4).
With every port at full rate, the window-mode rate run of the testbench
measures 387 cycles a macroblock in steady state with frame predictions and
391 with four-vector and field ones, and 655 at width 4 with frame
predictions. The workload run measures 353 at width 8 and 600 at width 4.

Clamp in the RTL
~~~~~~~~~~~~~~~~

The clamp is the ECO's function exactly (`Global motion`, ECO version), from
the ECO's RTL patch unchanged. It stands in the position unit
(``me_warp_position``), between the position lanes' registers and the fetch
queue, as one ``me_tile_clamp`` on the column and one on the row of every
lane of the generate loop, so all four lanes clamp at width 8. In the
released block the ECO had to fit it into a routed database. In the RTL it
needs no room of its own, since synthesis and placement take it with the
lanes. The fetch logic's look-ahead compares the next group's first tile
pair before the clamp, as in the ECO, so the clamp stays off the path into
the read decision. Because the clamp's bounds (columns 0 and 63, rows 0 and
31) lie on tile word and row pair edges, equal unclamped pairs give equal
clamped pairs, and the look-ahead can only fetch a word too many, never
miss one.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The first synthesis of the derivative's RTL gave 88,499 cells and 13,233.6
um2 of standard cells. With the macros' 7,784.8 um2, 52% utilization needs
a core of 40,420 um2. At 5:3 with a 2.16 um margin for the pins, the
floorplan snaps this to 4,833 sites by 574 rows, a core of 260.98 x 154.98
um in a die of 265.30 x 159.30 um (42,263 um2, 51.97% at the floorplan).
This outline is frozen with the derivative's RTL.

The macros stand as in the released block, placed by the same queries: the
window banks in the south-west under the window fill pins, the current
macroblock pair at the south edge between the banks and the tile column,
and the four tile macros in a column on the east edge, pins facing west,
with the warp unit and its clamp beside them. The doubled filters and SAD
lanes go east of the banks and above the current pair, the decision unit
and prediction buffer under their pins in the north-east, and the control
registers at the west edge under the AXI pins. The macros and pins are
fixed by script, and the placer puts the logic by its connections. At
width 8 it puts the warp unit's position lanes and fetch queue beside the
tile column (x 211 to 244 um), where the clamp was meant to be, but it
also pulls the control registers 190 um east to the shadow registers that
read them. A placement region therefore holds the control registers under
the AXI pins (x 2.2 to 42.2 um, y 93.7 to 122.3 um), between the window
banks' halo and the top AXI pin. Their copy into the shadows then crosses
the die within its core cycle.

The 729 north pins keep their order and spread over the longer edge at a
pitch of 0.353 um (0.321 um at width 4), which is 0.706 um between
neighbours on one layer, or 14 M5 tracks and 11 M7 tracks. The positions
thus differ from the released block's, by up to 23 um at the east end, and
the derivative's pin list in its hand-off views gives them to the abutting
pipeline.

Power grid
~~~~~~~~~~

The released block draws 72.9 mW at TT on the workload, 39.7 mW of it in
the SRAMs (estimates), and its worst rail drops 1.80%. At width 8 the logic
grows with the cells and does the same work a macroblock in fewer cycles.
The SRAMs do not scale that way: a window read serves a whole row step, so
the window banks do 268 reads a macroblock at width 8 against 536, which is
0.85 times the released reads a cycle. We expected 80 to 96 mW, 114 to 137
mA at 0.70 V, on a die 1.20 times larger, so the released grid would drop
about 1.7 to 2.0%, under the limit of 3%.

The grid is therefore the released one: M1 and M2 rails, M5 and M6 straps
at 5.4 um, and the M8 and M9 mesh at 21.6 um whose M9 straps are the
supply pins (12 a net on this die). Where the drop arises decided it. In
the released block the worst node lies in the channel of the first window
bank, where the bank registers, the SRAM clock buffers and the hold
buffers of the SRAM inputs sit densely between two macros. At 21.6 um the
M9 straps of both nets cross both bank channels (VSS at x = 25.0 and 68.2
um, VDD at 27.6 and 70.8 um). A closer mesh of 16.2 um, which we tried
first, put them at 19.6 and 35.8 um, either side of the first channel, and
the derivative's drop was 2.19% against 1.86% with the released mesh on the
same layout (run record `Row width 8 sign-off`). The built derivative draws
79.4 mW and drops 1.91%, which leaves the top 1.09 points of the 3% for its
grid and bumps.

Clock tree
~~~~~~~~~~

The tree has the released structure: one tree for ``clk`` and its gated
branches, with the 14 SRAM clock gates hung on it after it is built. Width
8 has 18,341 flip-flops instead of 14,945 and a die 10% wider, so the tree
gains about a fifth more buffers and one more level at most, and its
insertion delay grows by a buffer and the extra wire. The skew bound of 20
ps and the slew aim of 55 ps stay, and so does the SRAMs' lead of about 50
ps. In the built layout the tree builder used 577 buffers (596 at width
4) in up to 9 levels, with an insertion delay of 341 to 363 ps by its own
estimate. Sign-off reads 19.5 ps of skew and 36.9 ps of clock-pin slew at
TT.

Timing
~~~~~~

At placement at the slow corner (scan flip-flops, clock gates, 5% OCV and
the uncertainty in, ideal clocks), the first layout of the derivative had
-21.7 ps, 2.4% of the period, within the 5% that the RTL freeze asks for.
The path was the candidate engine's current row register, which at width
8 feeds nine lanes of eight positions, through a lane's difference and
compressor into its row sum. Most of its loss was the register's fanout
(147 ps of buffering between its output and the first gate of a lane), which repair after
the tree buffers. The tree and its repair took that layout to +15.6 ps,
routing to +8.3 ps and sign-off to +15.5 ps, so the RTL keeps the register
as it is (design review G-1). With the control registers held under their
pins, the placer spreads the search engine differently, and the worst
placed path is the warp unit's bilinear stage at -0.5 ps. The clamp's own
stage, from the position lanes' registers through the clamp into the fetch
queue's entries, keeps 142.6 ps at placement.

Both modes hold ``scan_en`` at a constant, so no stage's repair sees its
tree switch, while sign-off judges the tree's slews like any other. In the
derivative's layout the repair of the other paths left weak branches on
that tree, with 34 scan enable pins at up to 369 ps at SS against the
cells' limit of 320 ps. A stage after routing (``flow/repair.tcl``, stage
``12_repair``) lifts the case analysis on ``scan_en``, repairs slew and
capacitance on the route's extraction with a margin of 10%, and routes
again only the nets of the cells that it adds or moves. The block and the
low-power grade keep their slews without it, so their layouts end with the
route.

Sign-off at this size
~~~~~~~~~~~~~~~~~~~~~

After routing the derivative holds 101,362 cells with fill and taps.
Sign-off was expected to need about 36 GB at 90,000 cells, on a machine of
47 GB, so one whole sign-off runs at a time and nothing else large runs
beside it. Measured, a whole run of the derivative held at most 22.7 GB and
took 48 min on six workers (run record `Row width 8 sign-off`).

Low-power grade
---------------

The row width 8 grade draws 79.4 mW at TT on the workload. The low-power
grade, ``steerage_me_w8_lp``, is the same design cycle for cycle, at the same
rate, on the same outline and pins, built to draw at most 71.5 mW, 10% less.
It replaces the row width 8 grade in a four-stream encoder without any change
around it.

======================== =====================================================
Item                     Low-power grade
======================== =====================================================
sign-off level           ``steerage_me_w8_lp``, with its own limits
top module, ports        ``steerage_me`` with ``ROW_WIDTH`` 8, the row width 8
                         grade's ports, clocks, modes and SRAMs
outline and pins         the row width 8 grade's die (265.30 x 159.30 um),
                         pins and pin order, held against its routed layout
rate                     the row width 8 grade's, at most 398 cycles a
                         macroblock by its count; the workload run keeps its
                         353 cycles a macroblock and 13,898 cycles in all
power                    at most 71.5 mW at TT on the whole workload run
energy                   the workload run's energy over its 32 macroblocks,
                         recorded
======================== =====================================================

Its sources are the row width 8 grade's with the patches under ``w8_lp/``
applied on top, in a copy of their own, so no released level's build reads
them. The released levels keep the two-row window read.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The breakdown below is sign-off's per-instance power of the row width 8
grade's routed layout (release 2.0 DEF sum e0842579), grouped by the units of
`Units and pipeline` and by kind (``make w8-breakdown``). Synthesis names
only registers, clock gates and SRAMs by the RTL hierarchy, so a gate
without such a name counts in the unit of the registers it drives. Leakage
stands in a column of its own, and the 14.4 mW that sign-off adds for the
SRAMs (1.2 mW for each window macro, 0.8 mW for each of the other six)
stands in a row of its own. All figures are mW at TT.

========================== ====== ========= ============= ======= ======= =====
Unit                       clock  registers combinational SRAM    leakage total
                           tree                           Liberty
========================== ====== ========= ============= ======= ======= =====
port registers             0.00   2.06      0.52          0.00    0.01    2.59
window store               0.02   1.84      0.81          16.96   1.04    20.67
row select                 0.00   1.29      0.90          0.00    0.00    2.19
half-sample filter         0.00   8.08      6.18          0.00    0.04    14.29
quarter stages             0.00   1.27      1.05          0.00    0.00    2.33
candidate engine           0.00   1.28      1.18          0.00    0.01    2.47
pass control and tags      0.00   1.19      0.11          0.00    0.00    1.31
current macroblock buffer  0.00   0.44      0.14          2.38    0.26    3.23
warp unit and tile store   0.01   1.60      1.06          2.56    0.54    5.76
decision                   0.00   0.80      0.03          0.00    0.02    0.86
sequencer                  0.00   1.79      0.06          0.00    0.00    1.86
control registers          0.00   0.29      0.00          0.00    0.00    0.29
clock tree (shared)        7.19   0.00      0.00          0.00    0.00    7.19
fixed SRAM power                                          14.40           14.40
total                      7.22   21.93     12.05         36.31   1.94    79.45
========================== ====== ========= ============= ======= ======= =====

A flip-flop's per-instance figure joins its clock and data arcs. We estimate
the clock share from each flip-flop's clocked cycles, read from the activity
of its clock pin, and the Liberty energy of a clock cycle with the data held
(1.13 fJ for SDFHx1 at a 20 ps clock slew, the VDD and VSS arcs added).
Flip-flops on the free clock whose data never toggles read 1.41 uW each in
the per-instance report, 1.27 fJ a cycle, so the Liberty figure is about 11%
low. By this estimate 15.0 mW of the 21.9 mW in registers is their clock.
Registers on the free clock make most of it: the port registers, the window
store's and current buffer's SRAM request and read registers, and the
sequencer are clocked in every cycle, while the search engine's pipeline runs
63% of the cycles and the warp unit's 37%.

The SRAMs are clocked only in a cycle with an access. The window store
clocks its macros 2,452 times a macroblock (268 reads on all eight macros,
and the fills), and all 14 macros together are clocked 7.26 times in an
average cycle. The window store's SRAM Liberty power, 17.0 mW, is the
largest item that a design change can move. The fixed SRAM power, the SRAM
leakage (1.8 mW) and the vertical filter's row history, which must see every
row (5.0 mW in 3,072 flip-flops), stay.

Changes
~~~~~~~

=============================== ================== ===========================
Change                          Group it attacks   Expected saving
=============================== ================== ===========================
window reads clock one macro    window store SRAM  8.2 mW: 2,452 to about
of the requested row's parity,  Liberty power      1,270 macro clocks a
only in the banks that the row                     macroblock
select takes
clock gates on the SRAM         registers of the   1.5 mW: 1,918 flip-flops
wrappers' request, write data   window store,      from every cycle to their
and read registers              current buffer and accesses
                                tile store
clock gates on 36 register      registers, clock   3.9 mW: 4,525 flip-flops
groups with a low-duty enable   arcs               clocked 0.3 to 21% of the
                                                   cycles
=============================== ================== ===========================

A window read returns one 32-sample row to the row select, which takes the
samples from the region's offset in the first column group to 17 places
after it. So it needs the first three banks from the read's group, and the
fourth only when the offset is 7. Each bank clocks only the macro of the row's
parity (``y[0]``), and both macros of a bank hold row ``y`` at the same word.
The search engine passes the step's offset beside the read, and the second
row (``rd_row1``), which no unit takes, goes. A bank that is not read keeps
its last read data, which the row select never takes. The read latency stays
three cycles, and the data that reaches the row select stays cycle-exact.
Measured by sign-off's activity, this and the SRAM wrapper gates alone took
the grade to 68.1 mW.

The SRAM wrappers' request registers (write flag, address) are clocked only
in a cycle with a request, the write data register only with a write,
because the macro reads it only then, and the read register only when read
data arrives. The registers with a reset value (the access flag and the read
flag) stay on the free clock.

The register gates take the port entries and skid registers, the control,
shadow and sequencer registers, the vector queue and prediction readout,
the decision unit's cost and mode registers, the pass control's issue and
result queues, the candidate engine's result registers and the warp
position set-up. Each group shares one enable, low on the workload for 79 to
99.8% of the cycles, and each gate covers the group's existing load enable.
Each gate is the project's clock-gate wrapper, with scan enable as its test
enable, so every flip-flop shifts in scan and the 16 chains keep their
lengths. A register with a reset value is reset synchronously, so its gate
opens on the functional enable or on its domain's synchronized reset,
applied directly. The control registers PICTURE, LAMBDA and the warp set
take this form (design review LP-2). Other registers with a reset value stay
on the free clock. A pipeline register is held only where no later cycle
reads its value, so the vertical filter's row history, which takes rows whose
own results are not used, stays on the search engine's pipeline clock
(LP-3). The sequencer's decision record keeps its load enable inside its gate,
because before the first record its idle bits would otherwise take a value
where the row width 8 grade holds them unknown, and the port comparison would
see ``dec_data`` differ.

An enable into a gate is checked at the gate, ahead of the data path. Most
enables are registered or decoded from registers through two or three gates.
The deepest are the pass control's issue and start enables (five or six
gates) and the vector queue's write (four or five). The port entries' gates
take the valid input after its port budget (0.33 to 0.40 ns of the 0.9 ns).
Setup and hold of every gate are checked at SS and FF, with the derate and
uncertainty.

Expected in all: about 13.6 mW, or about 66 mW. The SRAM figures rest on the
SRAMs' typical-only Liberty, so they are estimates.

Function
~~~~~~~~

The testbench judges the grade with its cases, as it judges the row
width 8 grade, and the model is the row width 8 grade's. Beyond it, every
port of the grade is compared with the row width 8 grade's at every clock
edge of every testbench run (``make lp-compare``): the grade must be
indistinguishable at its pins.

Layout
~~~~~~

The grade keeps the row width 8 grade's floorplan, outline, macro and pin
placement and power grid, through the same stage scripts and placement
region. Its sign-off configuration holds its pins, pin order and outline
against the row width 8 grade's routed DEF, and ``make check-pins`` compares
the two. The outline was frozen with the row width 8 grade's netlist, so the
grade's own cells fill 50.75% of it at the floorplan, and the floorplan
check holds its sites and rows in place of the 52%.

The placer puts each clock gate by its connections, between its enable's
driver and its registers, and the tree builder then takes every gate as a
branch point of the tree, with the bound of 20 ps on skew. Each gate adds a
cell stage below its branch point, and the grade has 104 gates against the
row width 8 grade's 28. The built grade reads 23.7 ps of tree skew at sign-off
(19.5 ps in the row width 8 grade, 25.9 ps in the released block). The 20 ps
bound is a setting of the tree builder, not a target: the specification's
skew figure is the port registers' 45 ps, which sign-off judges with setup
and hold. The grade's port registers lie within 13.1 ps of their mean
arrival, and setup and hold are met, so the tree skew of every level is
recorded as a figure and none counts as a miss. Moving each gate to the
centre of its registers before legalization, and taking the AXI read data
register off its second gate, were tried and kept the figure above 20 ps
(run record `Low-power grade sign-off`, section Clock skew).

Spare cells and a metal-only ECO
--------------------------------

The released levels carry no spare cells, so any change after tape-out
would need new base layers, and software could not tell the levels apart:
ID read 0x534D4501 on all of them. The low-power grade is therefore laid
out again as a base that takes metal-only changes. It gains spare cell
groups and a revision field set by tie cells, with the same function,
outline and pins, and its first metal-only ECO, ``steerage_me_w8_lp_eco``,
uses both so that software can read the revision and the grade.

======================== =====================================================
Item                     Base and ECO
======================== =====================================================
base                     ``steerage_me_w8_lp``, laid out again with the spare
                         groups and revision ties; limits, outline, pins and
                         pin order as in Release 2.1
ECO level                ``steerage_me_w8_lp_eco``, with the low-power
                         grade's limits
ID[7:0] REVISION         0x01 on the base and every other level, 0x02 on the
                         ECO
CONFIG bit 4 LOW_POWER   1 on the ECO (CONFIG reads 0x18), 0 elsewhere
masks the ECO changes    M1 to M5 and V1 to V4; the base layers and V5 to the
                         pad layer are reused
======================== =====================================================

Revision field
~~~~~~~~~~~~~~

``me_revision`` holds two tie cells for each of the eight bits, a TIEHIx1
and a TIELOx1, and the bit's net comes from the one that its parameter
names. Each tie cell sits in a one-cell wrapper (``me_tie_high``,
``me_tie_low``) that synthesis takes as a black box, so it can't know the
value and fold it into the read multiplexer: the ID read logic takes the
eight nets as real inputs. The synthesis script appends the wrappers' text
to the netlist, so that layout and sign-off see the cells. The spare stage places each
bit's open tie beside its driving one (0.16 to 0.27 um apart in the built
base), so a bit changes by moving one net from one output to the other,
which is a change of metal alone. The field is added by a patch on the
grade's RTL, so the released levels' RTL and builds do not change.

Spare groups
~~~~~~~~~~~~

Each group holds twelve cells of the regular threshold flavour, since a
spare costs leakage only:

================ ====== ========================================================
Cell             Count  Use
================ ====== ========================================================
NAND2x1          2      decodes and gating terms
NOR2x1           2      decodes of zero fields and clear terms
INVx2            2      either polarity of any signal
AOI21x1          1      an OR into an existing term, or an enable on a mux leg
OAI21x1          1      the dual of the AOI21
BUFx4            1      drives an ECO net across the block
TIEHIx1          1      a constant 1 by metal alone
TIELOx1          1      a constant 0 by metal alone
TIELOx1          1      holds the group's inputs (``spare_gNN_tie``)
================ ====== ========================================================

The mix comes from the changes that this design's control and register
logic would take: a new read field, a decode of one more address, a gating
term on a register enable or a forced value. There is no flip-flop. A scan
flip-flop added after stitching would lie outside every chain, and one
present at stitching would be chained with a tied clock and stop its chain;
a plain flip-flop would be state that scan cannot reach. A change that needs
state therefore waits for new base layers (design review MX-3).

The stage script ``flow/w8_lp/spares.tcl`` runs after placement. It finds
the standard-cell area from the rows, which the tap stage cuts at the SRAM
halos, less any placement blockage. Groups are put on a staggered lattice
of 24 um by 20 um over that area, then extra groups go wherever a 2 um
sample of the rows is still more than 14 um from the nearest group, and
nine more sit at the centroids of the control registers (three), the
shadow registers, the sequencer (two), the search engine's control, the
warp fetch and the decision unit. A group whose centre falls in the control
registers' placement region joins that region, since the legalizer keeps
every other cell out of it. The groups are legalized with every other cell
locked, then fixed and marked don't-touch with their input nets, so that no
later placement, sizing, buffering or removal reaches them. In the built
base this gives 96 groups (62 on the lattice, 9 beside sequencing logic and
25 filling gaps), 1,152 cells and 89.6 um2.

``make lp-spares`` measures the routed base: the inventory by kind and
cell, that no spare is sequential, that every unused spare has every input
on its group's tie net and no load, the revision ties, and the largest
distance from any standard cell to the centre of the nearest group, against
15 um. ``make lp-spares-fault`` shows it failing on a copy without the
groups of one region and on one in which a spare is a flip-flop.

Metal-only ECO
~~~~~~~~~~~~~~

The ECO's RTL is a patch on the grade's RTL (``w8_lp/eco/``): revision 0x02
and LOW_POWER 1, with the testbench told both by defines in the level's
design description (design review MX-4). The ECO itself is a stage script,
``flow/w8_lp_eco/eco.tcl``, on the base's routed database. It adds, removes,
resizes and moves no cell:

* Bits 0 and 1 of the revision move to their open ties, which gives 0x02.
  Repair in placement gives loads of a tie net tie cells of their own, so
  the stage first puts every load that synthesis gave a bit's net back on
  it (``scripts/revision_loads.py``). In the built base each bit's AND-OR
  gate takes the bit on two pins, one of them from such a copy.
* The read data register's bit 4 takes ``old | config``, where ``config`` is
  the decode of word 0x003 as the AND of two nets of the existing address
  decode, or of three where no pair decodes it. ``scripts/eco_decode.py``
  finds them by evaluating the base's routed netlist with the cells' Liberty
  functions over all 1,024 word addresses, and prefers the nets wired
  lowest. In the built base it finds 544 nets that depend on the address
  alone and two pairs that decode the word, and takes the pair wired up to
  M3. In the group nearest the register (``spare_g64``, 4.7 um away) a
  spare AOI21 and inverter do the AND and the OR. Where three nets are
  needed, a spare NAND2 and inverter of the same group AND two of them.

On a routed block the router also moves wires of nets that nobody changed,
clock trunks among them (design review MX-2). So the stage strips the wires
of the changed nets only, and ``flow/w8_lp_eco/eco_route.tcl`` routes them
in a session of their own, read from that DEF, in which every other net's
wires are special wiring that the router holds as fixed shapes. The top
layer there is M5, the highest layer that the ECO changes anyway, since two
of the nets that it reconnects climb to M5 in the base. The routed nets are
then put into the patched DEF by ``scripts/splice_def.py``.

Sign-off holds the ECO against the base's routed DEF with pins, pin order,
outline, placement and base layers kept, and with every layer from V5 up
kept as well. Its own goals hold cells added, removed, resized and moved at
0 and nets rerouted at the ten that the stage lists. ``make lpe-report``
lists the spares used, the nets changed and the layers changed, and fails
on any cell change or on wiring changed on a kept layer.

Speed grade at 1.25 GHz
-----------------------

The speed grade, ``steerage_me_1g25``, is the block's function with the
tile-edge clamp in its RTL, at row width 4, for a chip whose encoder runs at
1.25 GHz. It takes the block's place on the chip: the same die, pins, pin
order, supply straps and SRAMs, the same modes and scan chains, and an
800 ps core clock.

======================== =====================================================
Item                     Speed grade
======================== =====================================================
sign-off level           ``steerage_me_1g25``, with its own limits
top module, ports        ``steerage_me`` with ``ROW_WIDTH`` 4, the block's ports,
                         modes and 14 SRAMs
clocks                   ``clk`` 800 ps at SS with 5% OCV, ``ctl_clk`` 1,600 ps
                         from the same clock gate, scan shift at 100 MHz;
                         uncertainty 27 ps setup and 8 ps hold
port budgets             the specification's, in ps (below)
rate                     at least 2.04 million macroblocks a second, so at
                         most 612 cycles a macroblock (measured by content
                         in `Rate and energy`); the four-vector loop at
                         most 5 cycles
energy                   at most 49.1 nJ a macroblock on the workload run
cells                    at most 130,000 at synthesis
outline and pins         the block's die (241.92 x 145.26 um), pins and pin
                         order, held against its routed layout
spares, revision         the low-power base's spare groups and revision ties;
                         ID 0x534D4501 and CONFIG 0x04, as on the block
======================== =====================================================

Its sources are the block's with the ECO's clamp, model and testbench
patches, the low-power grade's revision ties (``w8_lp/04-revision-ties.patch``)
and its own patches under ``1g25/``, applied by make to a copy
(``make g25-src``), so no released level reads them.

Port budgets
~~~~~~~~~~~~

The budgets stay in ps, as the specification gives them, and are not scaled
with the period. Most of each budget is a fixed distance outside the block:
the integer search sits beyond the fetch unit (70 ps more for the vectors)
and the decision goes to the far encoder controller (90 ps more). Those
wires don't get shorter at 1.25 GHz. Scaled as a share of the period, the
decision budget would be 400 ps, while the outside needs about
360 x 0.889 + 90 = 410 ps, so the boundary path would be 810 ps in an 800 ps
clock (design review SG-2). The block therefore keeps its side of each
boundary in 800 ps less the same budget:

==================== ========= ====================== ===========================
Ports                Budget    Left inside at 800 ps  Inside at 900 ps (block)
==================== ========= ====================== ===========================
``win_*``, ``cur_*`` 330 ps    470 ps                 570 ps
``ivec_*``           400 ps    400 ps                 500 ps
``dec_*``            450 ps    350 ps                 450 ps
``pred_*``           360 ps    440 ps                 540 ps
``ctl_clk_en``       400 ps    400 ps                 500 ps
``s_axi_*``          990 ps    610 ps of 1,600        810 ps of 1,800
==================== ========= ====================== ===========================

Every north input is registered beside its pins and every output leaves a
register, so the inside share holds a flip-flop, a gate or two and the wire
to the pin.

Rate and energy
~~~~~~~~~~~~~~~

On the testbench's workload, whose content GMC wins in part, the block runs
600 cycles a macroblock at 900 ps, 1.852 million macroblocks a second. The
grade must give 10% more, 2.04 million, which at 800 ps allows 1000 / (0.8 x
2.04) = 612 cycles, on the workload and on content that window modes win.
Every register that the grade adds must therefore cost the macroblock at
most 12 cycles in all, and the four-vector loop can take one more register
at most (5 cycles by the unit bench's count, from ``j_valid`` to
``l_valid``).

The grade's registers cost no cycle of the macroblock. In the block a
window mode runs its prediction pass and then waits 64 cycles for the next
strip, because the strip overwrites the 16 window columns at the left edge
(`Window store`), which the prediction may read. The grade lets the strip
in beside the passes instead, by the rules below.

We count window columns from the macroblock's left edge, where the next
strip goes. A pass of a partition with integer vector ``(x, y)`` reads
columns 55 + x to 73 + x for the frame, the fields and blocks 1 and 3
(whose first column is 63 + x), and 55 + x to 65 + x for blocks 0 and 2.
Its last window row is 73 + y for the frame and blocks 2 and 3, 65 + y for
blocks 0 and 1, and 74 + 2y plus the field's parity for a field. This holds
for the half step, the quarter step and the decided vector, because they
all lie within one sample of the integer vector. The sequencer takes these
bounds from the integer vectors when the macroblock starts, and from the
decided vectors at the decision. Its rules are:

* The search of a macroblock ends at its decision when GMC wins, and
  otherwise once every prediction pass has been issued and the search
  engine's issue register and row-step generator are idle, which is the
  last window read (``18-strip-reach``). Before the decision the search
  never ends, even while the engine is idle. The next macroblock may start
  at the end of the search, while the last prediction rows are still on
  their way to the spare words. The prediction read-out and a picture start
  wait for the last prediction result, as in the block.
* The next strip may fill before the end of the search only once the next
  macroblock's vectors are in and do not mark a row start. It then fills
  from the macroblock's start when no pass of the macroblock reads columns
  0 to 15, that is ``x`` of -39 or more (-47 or more for blocks 1 and 3)
  (``16-strip-fill``). Otherwise it fills from the decision where no
  prediction pass of the decided mode reads those columns, quarter-sample
  ``x`` of -160 or more (-192 for blocks 1 and 3), because every search pass
  has then made its reads (``18-strip-reach``). Otherwise the prediction
  runs the parts that read them first, and the strip fills once the pass
  after the last of them has started, which is when that one has made its
  last read (``19-prediction-order``). Where every prediction pass reads
  them, the strip fills after the end of the search.
* A macroblock that takes a strip starts when the one before has ended its
  search and the previous strip is complete, whether or not its own strip
  is in (``17-late-strip``). Seen from that macroblock, its own strip lies
  at columns 112 to 127. A pass that reaches those columns, with ``x`` of
  39 or more (47 or more for blocks 0 and 2), waits until the strip holds
  the beat with its last row.
* Within the half step and within the quarter step, the sequencer issues
  the lowest part that can go (``18-strip-reach``). A half step that waits
  for its strip rows gives way to later parts, and a quarter step gives way
  to later parts whose half results are back. Where every part can go, the
  order is 0 to 6 as in the block. The decision takes the results in any
  order.
* A macroblock at a row start waits for its whole window load, as in the
  block.

For example, take macroblocks whose frame vector is (45, 44) while their
block and field vectors have ``x`` of -44. Blocks 0 and 2 and both fields
read from column 11 on, so the next strip can't fill beside the passes.
Frame wins, and at the decision the strip begins to fill while the frame
prediction reads columns 100 to 118. The next macroblock starts with its
strip still coming. Its frame half step reaches column 112 and needs rows
down to 117, strip beat 58, so it gives way to the six block and field half
steps, which read nothing of the strip, and runs seventh.

The strip also goes in beside the reads (``17-late-strip``). A read of row
``y`` uses only the macro of ``y``'s parity in each bank, so the grade
enables only that macro, and the beat's row of the other parity goes in in
the same cycle. A beat is taken once both its rows are in. Frame and block
passes read rows of both parities in turn, so a beat goes in beside every
two reads, a field pass, which reads one parity, lets one row in, and an
idle cycle takes a whole beat. A late strip must be in early in the
macroblock, because the next tile follows it on the window port and the
next GMC pass needs that tile. Beside the first passes a late strip takes
128 cycles.

The strip still costs cycles where a macroblock reads the strip's old
columns in its prediction and the next one reaches the new columns in
every partition, low in the window. A beat holds all 16 columns of its two
rows and the beats come in row order, so the next macroblock's first
reaching pass waits until about 55 beats are in. At the extremes the two
macroblocks need more than the window's 128 columns (130 for ``x`` of -48
and then 47), so no fill order could avoid that wait. A field pass reads
rows of one parity only, so it lets no beat in after the first row, and a
wait for the strip beside field passes is a wait of about one cycle a
beat.

=================================== ============= ============================
Content (pictures of one row of 14) Cycles a      Million macroblocks a second
                                    macroblock    at 800 ps
=================================== ============= ============================
workload, GMC wins part (workload)  528           2.37
frame, vectors within 12 samples    570           2.19
four-vector and field, vectors      578           2.16
within 12 samples
frame, every ``x`` of -48 to -40    570           2.19
four-vector and field, every ``x``  578           2.16
of -48 to -40
frame, swing: ``x`` of -48 to -40   576           2.17
and of 39 to 47 in turn
four-vector and field, swing        579           2.16
frame, swing with the right-hand    591           2.12
macroblocks' ``y`` of 40 to 47
four-vector and field, swing with   584           2.14
``y`` of 40 to 47
frame, the frame vector right and   570           2.19
low, the other vectors far left
four-vector and field, the same     588 and 589   2.12
four-vector and field, the blocks   586           2.13
and fields right and low, the
frame far left
frame, swing of every vector (far   595 and 594   2.10
left, then right and low)
four-vector and field, the same     594 and 606   2.06
extremes: swing at the corners of   599 to 607    2.06
the range
extremes: four-vector throughout,   594           2.10
block 0 or 2 at ``x`` of -48, the
rest at (47, 47)
extremes: field throughout, one     633           1.97, below the floor
field at ``x`` of -48, the rest at
(47, 47) and (47, 23)
=================================== ============= ============================

The rows without a prefix are the window_rate run's, the rows "extremes"
those of ``make g25-window-extremes``. Both give means from macroblock 3 to
13 of each picture. The last row misses the floor. There the far field's
prediction reads the strip's old columns, and the other field's prediction
and the next macroblock's far field half step read rows of one parity, so
no beat goes in beside them, while the next macroblock's other passes need
the strip's rows down to 120. About 56 beats then go in while the search
waits, one a cycle.

The block's energy is 72.85 mW over 21,786 cycles of 0.9 ns for the
workload run's 32 macroblocks, 44.6 nJ a macroblock. The grade may use 10%
more, 49.1 nJ. With the same cycles at 800 ps that allows about 90 mW on
the workload, against the block's 72.9 mW. Dynamic power grows with the
clock by 900 / 800 = 1.125, to about 82 mW, so the added registers, SLVT
cells and clock buffers have about 8 mW.

The SRAMs' power is the specification's estimate scaled with the clock, the
same energy a cycle: 1.2 x 1.125 = 1.35 mW for each 256x64 macro and
0.8 x 1.125 = 0.9 mW for each 128x64 macro, 16.2 mW for the 14 in all.

Utilization
~~~~~~~~~~~

The core is the block's, 237.60 x 140.94 um (33,487 um2). The grade's
netlist has 15,670 flip-flops, and at the floorplan its 10,039.6 um2 of
standard cells with 7,784.8 um2 of SRAMs and tap cells fill 53.2% of the
core. The spare stage adds 93 groups of 12 cells (86.8 um2) after
placement, and repair and the clock tree raise the whole to 60%, as on the
block (run record `Speed grade: passes that reach a strip still to come`). The
stage counts every placed cell's centre as a row point in this grade,
because its cells fill the core's edge rows, which the stage's 2 um grid
leaves out.

Changes
~~~~~~~

We judged each change on the placed design at SS, with wires estimated
from the placement and ideal clocks (``make g25-stepNN-place``, ``make
g25-stepNN-unit-paths-placed``), against a trial of the block's RTL with
the clamp at 800 ps (``make g25-trial-place``). Each row names the path
class, its cause in the block's worst-path record and in the trial, and the
cycles that it adds.

=========================== =================== ================================== =====================
Change                      Path class          Cause in the path report           Cycles added
=========================== =================== ================================== =====================
sizing and SLVT at          adder chains of the ripple chains of LVT ``FAx1`` and   none
placement, before the tree  search engine, warp ``MAJx2`` cells, 31 to 45 ps each,
(change 1)                  unit and decision   nine on the search engine's path
registered reference rows   search engine, SAD  110 ps before the first adder on   none
(``12-reference-rows``)     pairs               the select of the current or the
                                                previous row, ``use_previous``
                                                fanned out to 32 bits
a register after the second decision, least of  ``j_cost`` through four compare    none a macroblock; the
compare level of the least  nine and stage L    levels and the vector select, and  loop from 3 to 5 by
of nine, and one after the                      ``issue_part`` through the         the unit bench
predictor select and its                        predictor select, the 12-bit
differences                                     difference and the class (depth
(``13-decision-registers``)                     25)
products registered ahead   warp unit, bilinear a subtract, a 4 x 12 product and   none a macroblock; one
of the sums in the bilinear stage               an add in one stage, in both       a GMC pass
stage                                           bilinear stages
(``14-bilinear-register``)
byte enables at the ports   north ports         ``ivec_valid`` fanned out to the   none
(``15-port-gating``)                            64-bit entries' enable, and the
                                                output registers' load to every
                                                data bit
strip filled beside the     sequencer, window   none, a rate change: the strip     52 fewer in a window
passes (``16-strip-fill``)  fill                waited for the last window read    mode, 38 fewer on the
                                                                                   workload
late strip and fill rows    sequencer, window   none, a rate change: a strip that  14 fewer in a window
beside reads                store               the macroblock's reads kept out    mode and 26 fewer on
(``17-late-strip``)                             still waited for its last window   the workload (rows
                                                read, and a strip beat only went   beside reads), 66 fewer
                                                in without a read                  with every ``x`` of -48
                                                                                   to -40 (late strip)
passes of a strip to come   sequencer           none, a rate change: passes issued 8 fewer on the
last, strip from the                            in part order, the strip after the workload, 19 fewer in
decision, search ends at                        prediction's last result, and the  a window mode, 79 fewer
the last read                                   next macroblock started only then  where the frame vector
(``18-strip-reach``)                                                               lies right and low and
                                                                                   the others far left
prediction of the far parts sequencer           none, a rate change: prediction    32 fewer where block 0
first, strip beside the                         passes in part order, and the      or 2 lies far left in
rest                                            strip after the whole prediction   four-vector content,
(``19-prediction-order``)                                                          12 fewer on swing with
                                                                                   low rows
=========================== =================== ================================== =====================

The decision registers stand inside the four-vector loop, so the unit
bench's loop grows to 5 cycles, the limit. To keep the macroblock at 600
cycles, the pick stage takes a result in the cycle it arrives, so the
macroblock's last quarter result still reaches the decision record 8 cycles
later, as before. The bilinear stages take a cycle more, and the current
macroblock word for the GMC SAD is registered as it arrives. The warp unit's
pass runs beside the search of the macroblock before, so the macroblock
rate doesn't see it.

At the ports, the input port registers load each byte lane on its own
enable, and the output registers load each lane on its own copy of the
empty flag, while the skid registers load on every accepted beat.

The plan also gave each of the five gated pins (``win_ready``,
``cur_ready``, ``ivec_ready``, ``dec_valid``, ``pred_valid``) its own copy
of the core reset synchronizer's last stage. We built that twice and took it
out again. Copies fed by the first stage, beside the second, failed the
sign-off crossing check, because a synchronizer's first stage may feed the
second stage and nothing else. Copies of the second stage, with the core's
reset taken from a third twin, passed that rule but ended the core reset one
cycle later, and the testbench, which expects every input port ready in the
first cycle after the second edge with ``rst_n`` high, failed its core reset
run. Independent synchronizers for the ports would release on different
edges when ``rst_n`` rises near a clock edge, so a port could take a beat
that the logic behind it drops. The pins are therefore gated by the
synchronized core reset, as on the block. That costs no timing that the
port table shows, since the gated outputs had over 100 ps at placement
before the copies (``dec_*`` +107.1 ps, ``win_*`` +181.5 ps).

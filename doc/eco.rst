Tile-edge clamp ECO
===================

After first sign-off the tiles at picture edges turned out to be clipped, so a
warped position outside its tile must take the nearest edge sample instead of
wrapping. The plan's `Global motion` section specifies both versions. This
document is the plan of the change on the signed-off routed database. The
outline, the macros and every pin stay as they are, and the frozen RTL and
scripts stay in place, so that make still rebuilds the signed-off block.

Logic
-----

The clamp sits between the warp unit's position lanes and its fetch logic.
Each of the two lanes (``ROW_WIDTH / 2``) gets a clamp for its column and one
for its row, in a new module ``me_tile_clamp`` that ``me_warp_position``
instantiates. It takes the position in 1/16 sample (lane bits 35 to 12) and
gives the clamped integer part and fraction:

=================== ================================ ========================
Condition           Integer part                     Fraction
=================== ================================ ========================
bit 35 set          0                                0
beyond the last     63 (column) or 31 (row)          0
sample
otherwise           lane bits 21:16 or 20:16         lane bits 15:12
=================== ================================ ========================

"Beyond the last sample" means a position of 63 1/16 or more for a column
(31 1/16 for a row). The outside flag (``outside_seen``), the displacement sum
of the averaged vector (``group_sum_u``, ``group_sum_v``, ``total_u`` and
``total_v``, all in ``u_position``) and the lane adders keep reading the
unclamped lane registers.

No register is added, removed or renamed. What changes is the logic that
reads the lanes' low bits on the fetch side: the two-entry fetch queue
(``u_fetch/entry0``, ``entry1``), the look-ahead pair compare, and through
them the tile read addresses, the slot shadow and the tap offsets and
fractions that travel with each read. The RTL change and the bench changes
are patches in ``eco/``.

Netlist change
--------------

No tool computes a functional patch, so the ECO stage builds it from the
patched RTL and the database:

#. Synthesis of ``me_tile_clamp`` alone, once with 6 and once with 5 integer
   bits, wrapped so that its inputs are the inverted lane bits. Every lane
   register is an ``SDFHx1``, whose only output is ``QN``. With a delay
   budget of 100 ps the clamps take 28 and 26 cells.
#. The lane registers are found by name (``u_warp_unit/u_position/lane_u``
   and ``lane_v``). From the ``QN`` net of each bit 12 to 21 (``u``) and 12 to
   20 (``v``) we trace forward through buffers and inverters to the first
   logic gates, and sort each of those loads by the registers that its cone
   reaches. A load whose cone reaches only registers of ``u_position`` (the
   lanes, the setup registers and the displacement sum) and the outside flag
   keeps the unclamped bit. A load whose cone reaches only other registers,
   macros or ports moves to the clamp's output. A scan-in pin always keeps
   its net. A load that reaches both kinds, or none, stops the stage, since
   the netlist would then need a cloned gate.
#. A moved load that saw the bit inverted gets the clamp's output through
   one new inverter per bit.
#. Buffers and inverters of the old trees that are left without a load are
   removed.

On the signed-off database this moves 115 load pins on 76 gates, and 8 of
the 38 clamped bits need an inverter. 211 loads keep the unclamped bits, and
one inverter (``rebuffer4996``) is left without a load and removed.

Placement
---------

The lane registers stand at x = 46 to 71 um and y = 108 to 139 um, and the
fetch queue at x = 70 to 87 um and y = 109 to 121 um. This is about 140 um
west of the tile macros on the east edge, because the warp unit's setup
registers are fed from the control registers on the west edge and the
placer pulled the position logic toward them. Only the tile read registers
and the tap registers stand beside the tile macros, so the floorplan's
picture of the warp unit beside them holds for its data path alone.

The requirements place the change beside the tile macros. Every input of the
clamp comes from the lane registers and every output goes to the fetch
queue, so cells beside the macros would put two crossings of 140 um into the
position-to-address stage. A trial stage (``make eco-trial-beside-tiles``)
placed the clamp in the rows just west of the tile macros' halo and missed
setup by 375.0 ps before any repair. The clamp cells therefore go in the rows
beside the lane registers and the fetch queue, the part of the warp unit that
turns positions into tile addresses. This is a deviation from the
requirements' wording, kept in the design review (E-1).

Each new cell goes to the nearest filler or decap gap that is wide enough,
near the mean position of the placed pins on its nets. A gap already opened
is preferred to a new one up to 2 um further away. The filler or decap is
removed, and the rest of its gap is filled again with the widest fill cell
that fits, then narrower ones. Places of removed repeaters are gaps too. No
other cell moves.

Routing and repair
------------------

Only the touched nets are rerouted: the lane bits' ``QN`` nets, the nets of
the moved loads and the clamps' own nets, 253 in all. Their wires are
removed, the global router adds their guides incrementally, and the
detailed router routes them while the other nets keep their wires. The stage
then extracts the layout and repairs by sizing and buffering alone, on the
new cells and nets only, since every signed-off cell and net is held. A
resized cell gives its place back as a gap and is placed again, and the
nets of any repaired cell are routed again. On the signed-off database the
repair found no violation and changed nothing. The stage writes the ECO
database (odb and DEF), its GDS, its netlist and a report of every instance
added, removed, resized and moved.

Timing
------

The position-to-address stage runs from a lane register through the fetch
queue's input multiplexers and the look-ahead compare into the queue's
count. With the stage's own extraction at SS in functional mode:

================================== ========== ========
Figure                             Before     After
================================== ========== ========
worst slack of the stage           +137.3 ps  +13.5 ps
worst setup slack of the block     +18.0 ps   +13.5 ps
worst hold slack of the block      +8.4 ps    +8.4 ps
================================== ========== ========

The clamp costs 124 ps, far more than the 50 ps first estimated. Its worst
path starts at a high lane bit (``lane_u[0][28]``) and runs through the
detector of positions beyond the tile (an AND4 and an AND5 of the inverted
bits 22 to 34), an inverter that drives the ten outputs, and the output
gate, 150 ps in all, where the frozen stage had one inverter. The stage is
now the block's worst setup path. Hold does not change, because the scan
paths from the lane registers keep their nets and the repair found no
miss. Sign-off's figures for both levels stand in the ECO's run record.

Cell count
----------

=============================================== ========== ==========
Cells                                           At most    Added
=============================================== ========== ==========
clamps (2 lanes x (28 + 26))                    108        108
inverters for the inverted loads                38         8
repair buffers                                  46         0
fill cells that close the opened gaps           576        74
all added cells                                 768        190
=============================================== ========== ==========

Each clamped bit needs at most one inverter (38 bits, of which 8 on the
signed-off database). The repair may buffer each net that a new cell drives
toward the old loads, one buffer for each of the 38 clamped bits and the 8
inverted ones. A new cell or a removed repeater opens at most one gap, and a
resized cell gives back one. A gap is narrower than the widest decap (22
sites) once a cell stands in it, and closes with at most three fill cells,
because the widths 22, 14, 10, 6, 4, 2 and 1 sites leave at most three for
any rest of 1 to 21 sites (19 = 14 + 4 + 1, for example). With 108 + 38 + 46
= 192 functional cells and one removed repeater, the fill adds at most 3 x
192 = 576 cells. The ECO's sign-off holds the added cells to 768 and the
moved cells to none. 67 fill cells and the one repeater were removed.
Sign-off's frozen check leaves fill out of its counts, so it reports 116
cells added (the clamps and the inverters) and one removed.

Testbench
---------

The ECO's testbench adds the case ``clamp`` and its run. Every picture of the
case has three rows of three macroblocks, all decided GMC, so the prediction
carries each warped sample and the testbench compares every ``dec`` and
``pred`` beat with the model. The middle macroblock stays inside its tile.
Each other macroblock puts its outermost warped samples at a target beyond
its side of the tile. The left column of macroblocks lies beyond the left
edge, the right column beyond the right edge, the top row beyond the top edge
and the bottom row beyond the bottom edge, so the four corner macroblocks
cover the four corners. Targets are tile-relative positions in samples, as in
the plan's `Global motion` section. A component without a target stays inside
the tile across the whole macroblock, at the fraction in the table.

======= ================================ =================== =================== ======== ===================== ========
Picture Targets                          Columns (x)         Rows (y)            Inside   Warp (first point in  Rounding
                                                                                 fraction 1/16 sample)
======= ================================ =================== =================== ======== ===================== ========
0       1/16 sample outside              -0.0625 and 63.0625 -0.0625 and 31.0625 7/16     zoom 14/16, (-1, 15)  0
1       the plan's examples              -3.25 and 63.5      -3.25 and 31.5      0        zoom 20/16, (-4, 12)  1
2       several samples outside          -6.4375 and 68.5625 -6.4375 and 36.5625 9/16     pan, (25, -7)         0
3       beyond a tile's width or height  -70.375 and         -40.375 and         3/16     zoom 23/16 in x and   1
                                         135.1875            71.1875                      7/16 in y, (-6, 10)
======= ================================ =================== =================== ======== ===================== ========

Each warp has three points with W' = H' = 16 and scales about the picture's
origin. Zoom and first point are chosen so that the outermost column and row
of every macroblock carry the targets' fractions. Every gradient stays far
below the 8 samples per sample up to which the ECO version is specified.

A component beyond an edge takes that edge's column or row at fraction 0. At
x = 63.0625 we expect column 63 alone, where the frozen version mixes in 1/16
of column 0. A corner target gives the corner sample t(0, 0), t(63, 0),
t(0, 31) or t(63, 31). In picture 1 the inside fraction is 0, so every target
gives a tile sample exactly, as in the plan's examples: x = -3.25 gives
t(0, r) and x = 63.5 gives t(63, r). In picture 3 the targets x = 135.1875 and
y = 71.1875 have integer parts whose low six (column) or five (row) bits read
7, inside the tile, and whose next bit is clear. A clamp that looks only at
the field and the bit above it therefore misses them. Every picture sets
``STATUS.TILE_OUTSIDE``. The middle macroblocks and the averaged GMC vectors
follow the unclamped positions.

The case generator checks on the beats it writes that each target is met by
a warped sample, that no sample lies further out, and that a component
without a target never leaves the tile. It also checks that every
macroblock is decided GMC, and that the clamped sample differs from the
frozen version's wrapped one at every target. Across all cases it checks
that no gradient component reaches 8 samples per sample, where the model
gives no clamped samples. The ECO model also writes the modes case again, in
which the last taps of the zoomed picture's four middle macroblocks now
clamp to row 31.

=================== ====== ==========================================================
Run (plusargs)      Case   What it checks
=================== ====== ==========================================================
``+test=clamp``     clamp  every ``dec`` and ``pred`` beat of the four pictures with
                           prompt streams, ``TILE_OUTSIDE`` reads 1 at the end and a
                           write of 1 clears it
=================== ====== ==========================================================

Every run takes the plusarg ``+cases``, the folder of the cases (default
``tests/cases/``), which the patched copy's design file points at its own
cases. The ECO's bench runs the nine frozen runs and the clamp run. On the
frozen RTL with the ECO's model, cases and testbench, three runs must fail
and the other seven pass, which ``make eco-bench-on-frozen`` checks:

===================== ===============================
Run                   Errors on the frozen RTL
===================== ===============================
``+test=clamp``       143
``+test=modes``       7
``+test=stalls``,     7
seed 2 (modes case)
===================== ===============================

Sign-off
--------

The ECO has its own configuration, with the same locked limits as the
frozen block. It reads the patched RTL, its synthesized netlist and the ECO
database, and judges every check that the frozen block's sign-off judges:
the bench with the clamp run, coverage and mutants, equivalence of the ECO
netlist with the patched RTL, timing in both modes at every corner, IR drop,
DRC and LVS. Its ``[frozen]`` table holds pins, pin order, outline and the
placement of every signed-off cell against the routed block, and excepts
only the removed repeater. Its goals are the bounds above. ``make
check-pins`` compares the ECO's pins and outline with the block's, and
``make views`` writes the ECO's hand-off views with the same rules as the
block's.

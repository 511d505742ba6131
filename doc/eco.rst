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

The clamp acts on the positions that the warp unit's fetch queue takes in.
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

The two-entry fetch queue (``u_fetch/entry0``, ``entry1``) holds the clamped
columns, rows and fractions, and the read decision of the queue's head, the
tile read addresses and the tap offsets and fractions that travel with each
read work on them. The look-ahead is the exception. While the queue holds fewer than two groups, it compares
the first lane's pair of the group that is coming (``lane_ahead``, new
output of ``me_warp_position`` and input ``group_ahead`` of
``me_warp_fetch``) with the two slots, and fetches that pair ahead of time
when it is missing. It takes that pair before the clamp. With two groups
queued it takes the first lane's pair from ``entry1``, which is clamped.

The look-ahead is on the block's longest path into the fetch logic, from a
lane register through the pair compare and the read decision to the queue's
count. Taking its pair before the clamp keeps the clamp off that path, so
the clamp only feeds the entries' data inputs, which have far more time.
That is what lets the clamp stand beside the tile macros (see Placement).

Correct pairs
-------------

Two positions that clamp to different samples must never be taken as one
pair. A lane is released only when the slots hold both of its pairs, by the
compare of the head's pairs with each slot's record (``slot_pair0``,
``slot_pair1``, the slot shadow) or with this cycle's read. The head's pairs
are clamped. A slot's record and the read address are written from one
signal, ``read_pair``, in the same cycle, so a slot always holds the data of
the pair that its record names, whether the read was for a lane of the head
(clamped) or ahead of time (unclamped while fewer than two groups wait). A
miss of the head always wins the read port over the look-ahead, which reads
only in a cycle where no waiting lane misses a pair. A released lane therefore gets
the data of its own clamped pairs, and two positions share a pair only when
their clamped pairs are equal.

The look-ahead can only choose what is read. When the coming group's first
lane clamps, the pair fetched ahead of time is its unclamped one, which the
lane then misses, so it costs one read cycle and never a wrong sample. For
example, a coming first lane at column 66.5 (beyond the tile) is fetched
ahead at column word 0, whose record then says word 0. Its clamped pair is
word 7, which misses and is read in its own cycle. A later lane at column 2
of the same row pair, while the slot still holds it, hits the prefetched
word 0, which holds column 2.

The warp unit bench checks this in every run. It keeps its own record of
the pair that the read port fetched into each slot, and at every release it
compares the lane's left and right pairs from the head with what the read
port put into the slots that the lane takes. ``make eco-warp-unit`` runs it
on the patched copy, where it checks 39,424 releases at both row widths.
``make eco-lookahead-fault`` runs it on a copy whose prefetch records the
clamped pair of the coming lane while it reads the unclamped one, and the
bench fails there::

    ERROR cycle 22176: lane 0 released with left pair 08, its slot was read at 0f

No register is added, removed or renamed. The RTL change and the bench
changes are patches in ``eco/``.

Netlist change
--------------

No tool computes a functional patch, so the ECO stage builds it from the
patched RTL and the database:

#. Synthesis of ``me_tile_clamp`` alone, once with 6 and once with 5 integer
   bits, wrapped so that its inputs are the inverted lane bits. Every lane
   register is an ``SDFHx1``, whose only output is ``QN``. With a delay
   budget of 60 ps the clamps take 28 and 26 cells.
#. The lane registers are found by name (``u_warp_unit/u_position/lane_u``
   and ``lane_v``). Each clamp input is fed by a new ``BUFx4f`` beside its
   lane register, so that the long wire to the clamp is a net of its own and
   the lane register's other loads see one small pin more.
#. From the ``QN`` net of each bit 12 to 21 (``u``) and 12 to 20 (``v``) we
   trace forward through buffers and inverters to the first logic gates. A
   gate whose cone reaches only the entry bit that holds this lane bit
   (``entry0`` and ``entry1`` at one index) is on the entries' data path
   and moves to the clamp's output. A gate whose cone reaches no entry, or
   the entries together with other registers, keeps the unclamped bit: the
   position unit's own registers, the outside flag and the look-ahead. The
   look-ahead reaches every entry bit through the queue's load enable, never
   only one. A register pin that the lane bit reaches directly, such as the
   scan input of the next register in a chain, always keeps it, so scan
   chains are unchanged. A gate of the second kind that has loads of the
   first kind is split: a copy takes the clamped bit and drives those loads.
   That is the select of the look-ahead pair between ``entry1`` and the
   lanes, once for each of the eight bits of the first lane's pair. Where
   synthesis built that select from two gates and shares it with the
   entries' next state, the second gate is split behind the first one's
   copy (for ``lane_v[0][16]``, an OR2 into an OAI21), so 9 gates are split.
#. A buffer or inverter whose loads are all of the first kind is fed from
   the clamp as a whole, so no cell of the signed-off layout is left without
   a load.
#. A moved load that saw the bit inverted gets the clamp's output through
   one new inverter per bit.

Equivalence of the ECO's netlist with the patched RTL, in the ECO's
sign-off, confirms the sorting of the loads in functional mode. The scan
shift simulation through every chain and the four-state simulation of the
ECO's netlist (``make own-checks-eco``) cover scan mode, which equivalence
compares with ``scan_en`` held at 0.

Placement
---------

The lane registers stand at x = 182 to 211 um and y = 90 to 131 um, and the
fetch queue's entries at x = 202 to 220 um and y = 91 to 113 um, north-west
of the tile macros on the east edge (x = 223 um, y = 2 to 80 um and up).

The clamp's cells go in the rows just west of the tile macros' halo, at the
height of the nearest macro, as the requirements ask. Its feed buffers go
beside the lane registers, and the inverters and split gates near their
loads in the fetch queue. The clamps stand at x = 214 to 222 um and y = 92
to 105 um. The path from a lane register through its feed buffer, the
clamp and back to an entry is a plain register-to-register path of one
cycle with no decision logic on it.

Each new cell goes to the nearest filler or decap gap that is wide enough,
near the target for its kind. A gap already opened is preferred to a new one
up to 2 um further away. The filler or decap is removed, and the rest of its
gap is filled again with the widest fill cell that fits, then narrower ones.
Places of removed repeaters are gaps too. No other cell moves.

Routing and repair
------------------

Only the touched nets are rerouted: the lane bits' ``QN`` nets, the nets of
the moved loads, the split gates' nets and the new cells' own nets. Their
wires are removed, the global router adds their guides incrementally, and
the detailed router routes them while the other nets keep their wires. The
stage then extracts the layout and repairs by sizing and buffering alone,
on the new cells and nets only, since every signed-off cell and net is held.
Signed-off cells stand locked while the repair runs, because it legalizes
what it changes and would otherwise shift their neighbours. A cell that the
repair resized or moved gives its first place back as a gap and is placed
again, a buffer from the repair goes to the gap nearest the place the repair
gave it, and the nets of every repaired cell are routed again. The stage
writes the ECO database (odb and DEF), its GDS, its netlist and a report of
every instance added, removed, resized and moved.

Timing
------

Two stages meet in the change. The look-ahead stage runs from a lane register
through the look-ahead's pair select and compare and the read decision into
the fetch queue's count, and it keeps the unclamped bits, so it sees only the
split select's changed load. The clamp stage runs from a lane register
through its feed buffer and the clamp into an entry. With the stage's own
extraction at SS in functional mode:

================================== ========== ========
Figure                             Before     After
================================== ========== ========
look-ahead stage, worst slack      +82.6 ps   +64.7 ps
clamp stage, worst slack           --         +463.7 ps
worst setup slack of the block     +16.5 ps   +16.5 ps
worst hold slack of the block      +8.2 ps    +8.2 ps
================================== ========== ========

The worst clamp path (``lane_u[1][30]`` to ``entry0[33]``) spends 105 ps in
the lane register, whose ``QN`` drives seven loads, 30 ps in the feed
buffer, 151 ps in the clamp and 95 ps in the two gates after it. The worst
look-ahead path (``lane_v[0][17]`` to ``count[1]``) is the same path as
before the change and loses 17.9 ps with the feed buffer's pin, the
rerouted net and the split select. The repair may only size and buffer the new cells and nets, so a
hold miss on a kept branch of a rerouted lane net (for example a lane
register's scan input) could not be mended in the stage. Sign-off times
hold at the fast corner in both modes, and its figures for both levels
stand in the ECO's run record.

Cell count
----------

=============================================== ========== ==========
Cells                                           At most    Added
=============================================== ========== ==========
clamps (2 lanes x (28 + 26))                    108        108
feed buffers, one for each clamp input          96         96
inverters for the inverted loads                38         7
split look-ahead selects                        16         9
repair buffers, one for each net a new cell     258        0
drives (96 + 108 + 38 + 16)
functional cells                                516        220
fill cells that close the opened gaps           3,210      114
=============================================== ========== ==========

Each new cell stands at the west end of the free part of its gap, so a gap
keeps one rest however many cells it takes. Each new cell (516), each cell
that the repair resizes or moves (516 more) and each removed repeater (one
for each clamped bit, 38) opens at most one gap, 1,070 in all. A rest is narrower than the
widest decap (22 sites) and closes with at most three fill cells, because
the widths 22, 14, 10, 6, 4, 2 and 1 sites leave at most three for any rest
of 1 to 21 sites (19 = 14 + 4 + 1, for example). Sign-off's frozen check
counts the functional cells alone, and its goal keeps the bound of 768
added cells that the first plan of the ECO set, which the 516 above stay
within. No cell may move. The stage took out 143 fill and decap cells and
no repeater, and its repair changed no cell.

Testbench
---------

The ECO's testbench adds the case ``clamp`` and its run. Every picture of the
case has three rows of three macroblocks, all decided GMC, so the prediction
carries each warped sample and the testbench compares every ``dec`` and
``pred`` beat with the model. The middle macroblock stays inside its tile.
In pictures 0 to 4 each other macroblock puts its outermost warped samples at
a target beyond its side of the tile. The left column of macroblocks lies
beyond the left edge, the right column beyond the right edge, the top row
beyond the top edge and the bottom row beyond the bottom edge, so the four
corner macroblocks cover the four corners. Targets are tile-relative
positions in samples, as in the plan's `Global motion` section. A component
without a target stays inside the tile across the whole macroblock. At the
samples that meet a target it has the fraction in the table. Elsewhere its
fraction changes with the zoom, and only the pan of picture 2 keeps it at
every sample.

======= ================================ =================== =================== ========= ===================== ========
Picture Targets                          Columns (x)         Rows (y)            Inside    Warp (first point in  Rounding
                                                                                 fraction  1/16 sample)
                                                                                 at target
======= ================================ =================== =================== ========= ===================== ========
0       1/16 sample outside              -0.0625 and 63.0625 -0.0625 and 31.0625 7/16      zoom 14/16, (-1, 15)  0
1       the plan's examples              -3.25 and 63.5      -3.25 and 31.5      0         zoom 20/16, (-4, 12)  1
2       several samples outside          -6.4375 and 68.5625 -6.4375 and 36.5625 9/16      pan, (25, -7)         0
3       beyond a tile's width or height  -70.375 and         -40.375 and         3/16      zoom 23/16 in x and   1
                                         135.1875            71.1875                       7/16 in y, (-6, 10)
4       far beyond the tile              -2040.375 and       -1016.375 and       3/16      as picture 3          1
                                         2055.1875           1031.1875
5       edges across the macroblocks     edge through the    edge through the    none      rotation by 45        0
                                         middle sample       middle sample                 degrees about
                                                                                           (24, 24), (384, -159)
======= ================================ =================== =================== ========= ===================== ========

Each warp has three points with W' = H' = 16. Pictures 0 to 4 scale about the
picture's origin, and zoom and first point are chosen so that the outermost
column and row of every macroblock carry the targets' fractions. Every
gradient stays far below the 8 samples per sample up to which the ECO
version is specified.

A component beyond an edge takes that edge's column or row at fraction 0. At
x = 63.0625 we expect column 63 alone, where the frozen version mixes in 1/16
of column 0. A corner target gives the corner sample t(0, 0), t(63, 0),
t(0, 31) or t(63, 31). In picture 1 the inside fraction at each target is 0,
so a sample that meets a target gives a tile sample exactly, as in the
plan's examples: x = -3.25 gives t(0, r) and x = 63.5 gives t(63, r). The
other samples beyond that edge take the edge column or row too, but mix two
rows or columns at their own inside fraction. Every picture sets
``STATUS.TILE_OUTSIDE``. The middle macroblocks and the averaged GMC vectors
follow the unclamped positions.

In picture 3 the targets x = 135.1875 and y = 71.1875 have integer parts
whose low six (column) or five (row) bits read 7, inside the tile, and whose
next bit is clear. A clamp that looks only at the field and the bit above it
therefore misses them. Picture 4 moves the targets to the integer parts
7 - 2^11 and 7 + 2^11 for columns and 7 - 2^10 and 7 + 2^10 for rows. The
low bits read 7 again and every bit above them up to bit 9 is clear, so a
target beyond the tile sets only lane bit 27 (column) or 26 (row) above the
field, and a target before it sets the sign and the bits from there up. The
tiles of picture 4 lie about 2,000 samples (columns) or 1,000 samples (rows)
from their macroblocks, with origins 2,040 and -1,988 in x and 1,017 and -1,010 in y.
Only the origin on ``ivec`` places a tile, so the generator cuts these
tiles' samples from the reference where the macroblock's own tile would be
centred. With a 12-bit tile origin and a picture 48 samples wide, no
position of the case lies 2^12 samples or more beyond its tile, so no case
sets lane bits 28 to 34 in a position beyond the tile.

Pictures 0 to 4 are zooms or a pan, in which the row of a sample depends on
its picture row alone. The two lanes of a group (samples 2g and 2g + 1 of a
row at ``ROW_WIDTH`` 4) therefore always share a row there. Picture 5 turns
the picture by 45 degrees about its middle (24, 24), so that neighbouring
samples of a row lie 0.71 sample apart in both column and row. The tile of
each outer macroblock is placed so that its left or right edge and its top
or bottom edge run through the macroblock's middle sample. Along such a
slanted edge the two lanes of a group often fall on either side of it. A
group that straddles the top edge has lane 0 above the tile and lane 1
inside, and one that straddles the bottom edge has lane 0 inside and lane 1
below. The left and right edges do the same for columns.

The case generator checks on the beats it writes that each target is met by
a warped sample, that no sample lies further out, and that a component
without a target never leaves the tile. It also checks that every
macroblock is decided GMC, and that the clamped sample differs from the
frozen version's wrapped one at every target. It requires a far target on
each of the four sides, whose integer part has its bits from the field up
to bit 9 clear, and for columns and for rows a group in which lane 0 alone
clamps and one in which lane 1 alone clamps. Picture 5 has 24 groups of
each kind for columns, and 24 (lane 0) and 23 (lane 1) for rows. Across all cases it checks that no gradient
component reaches 8 samples per sample, where the model gives no clamped
samples. The ECO model also writes the modes case again, in which the last
taps of the zoomed picture's four middle macroblocks now clamp to row 31.

=================== ====== ==========================================================
Run (plusargs)      Case   What it checks
=================== ====== ==========================================================
``+test=clamp``     clamp  every ``dec`` and ``pred`` beat of the six pictures with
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
``+test=clamp``       231
``+test=modes``       7
``+test=stalls``,     7
seed 2 (modes case)
===================== ===============================

``make eco-clamp-faults`` runs the clamp run alone on two copies of the
patched source, each with a fault of the clamp from ``eco/faults``, and
passes only when the run fails with the testbench's own verdict. Both faults
pass the case's first four pictures:

======================== ============== ========== ==========================================
Fault                    Errors         Errors in  Change
                                        pictures
                                        0 to 3
======================== ============== ========== ==========================================
``clamp_row_from_lane0`` 20 (picture 5) 0          lane 1's row clamp decided on lane 0's row
``clamp_near_bits``      24 (picture 4) 0          "beyond" taken from lane bits 22 and 23
                                                   (column) or 21 and 22 (row)
======================== ============== ========== ==========================================

Sign-off
--------

The ECO has its own configuration, with the same locked limits as the
frozen block. It reads the patched RTL, its synthesized netlist and the ECO
database, and judges every check that the frozen block's sign-off judges:
the bench with the clamp run, coverage and mutants, equivalence of the ECO
netlist with the patched RTL, timing in both modes at every corner, IR drop,
DRC and LVS. Its ``[frozen]`` table holds pins, pin order, outline and the
placement of every signed-off cell against the routed block. Its goals hold
the added cells to 768 and the moved cells to none. ``make
check-pins`` compares the ECO's pins and outline with the block's, and
``make views`` writes the ECO's hand-off views with the same rules as the
block's.

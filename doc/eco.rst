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
and the tap registers stand beside the tile macros. Cells placed there would
add two crossings of that distance (about 60 ps at SS each way, with
buffers), so the clamp cells go in the rows beside the lane registers and
the fetch queue, which is the position-to-address stage that the
requirements name. Each new cell goes to the nearest filler or decap gap
that is wide enough, nearest to the mean position of the pins on its nets.
The filler or decap is removed and the rest of its gap is filled again. No
other cell moves.

Routing and repair
------------------

Only the touched nets are rerouted: the lane bits' ``QN`` nets, the moved
loads' nets and the clamps' own nets. Their wires are removed, the global
router adds their guides incrementally, and the detailed router routes
them. The stage then extracts the layout at SS and FF and repairs by sizing
and buffering alone, on the new cells and nets only, so that no signed-off
cell is touched. If a repair changes anything, the touched nets are routed
again. The stage writes the ECO database (odb and DEF), its GDS, its
netlist and a report of every instance added, removed and resized.

Timing
------

The position-to-address stage runs from a lane register through the fetch
queue's input multiplexers and the look-ahead compare. On the signed-off
database its worst setup slack is +137.3 ps at SS (lane ``v[0]`` bit 19 to
the fetch queue's count, functional mode, with the layout's own extraction).
The clamp puts three gate levels in front of it, about 50 ps at SS, so we
expect about +85 ps after the change. Hold is not at risk, because every
changed path gets longer. The measured figures stand in the ECO's run
record.

Cell count
----------

======================================== ==========
Cells                                    At most
======================================== ==========
clamps (2 lanes x (28 + 26))             108
inverters for the inverted loads         38
repair buffers                           24
fillers and decaps that close the gaps   510
all added cells                          680
======================================== ==========

Each clamped bit needs at most one inverter (38 bits, of which 8 on the
signed-off database). The repair bound allows one buffer for every moved
gate in ten and the lane nets. A new cell takes at most one filler or decap
out, and goes to the left end of what is free there. The rest of that gap is
narrower than the widest decap (22 sites) and closes with at most three
cells, the widest decap that fits and then fillers of 2 and 1 sites, so the
fill adds at most 3 x 170 cells. The ECO's sign-off holds the added cells to
680 and the moved cells to none.

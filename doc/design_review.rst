Steerage-ME design review
=========================

Before the RTL, the plan was reviewed against the requirements by reading only
the two. The review worked concrete cases through the plan, recomputed its
budgets, and kept only faults it could show. A second reading of the plan later
added cases R2-1 to R2-5. Each finding below was fixed in the plan or the
specification, and each has the test or run that covers it. The result column
gives what those runs showed on the routed width-4 layout of commit 7c8087b,
with the testbench and cases of commit 10344ba.

.. list-table::
   :header-rows: 1
   :widths: 6 6 26 24 18 20

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Result
   * - DR-1
     - serious
     - The first plan took 0.53 um2 a cell, so 26,500 um2 for 50,000 cells, and drew a south row of macros 308 um long. SDFHx1 is 0.365 um2 and NAND2xp5 0.058 um2, so the core is near 235 x 141 um and the row does not fit.
     - Area from the ASAP7 cell mix (about 0.19 um2 a cell), a core near 240 x 145 um, window banks as two rows of two facing pairs in the south-west.
     - First synthesis (cell count and area in runs/), the floorplan run and the floorplan check script.
     - First synthesis 63,497 cells and 9,613 um2 of cells; the SRAMs fit as drawn in a core of 237.60 x 140.94 um at 51.95% (floorplan check and sign-off placement pass).
   * - DR-2
     - serious
     - For a pan of (4.5, 0.5), half of the 64 warp groups straddle two tile words; with the prediction re-warping, a GMC macroblock took 520 to 552 cycles against 512.
     - The warp unit keeps the previous word pair, GMC samples are kept in the current buffer's spare words, and the next GMC pass runs beside the current macroblock.
     - Workload run with GMC-chosen macroblocks and the 4 degree rotation, FIGURE cycles_per_mb.
     - Workload run (GMC chosen for 20 of 32 macroblocks, a 4 degree rotation): 600 cycles a macroblock at width 4 against 1,024; the GMC pass took 77 to 98 cycles at width 8 at that rotation.
   * - DR-3
     - serious
     - Tile (128 write cycles) and strip (64) did not fit the 120 cycles that win_ready left open, and a tile sent after the strip deadlocked the GMC pass.
     - Tile beats precede the strip and enter the idle tile at any time; win_ready holds only strip beats that arrive before the last window read.
     - Stall runs with gaps and back-pressure on every stream, tile and strip beats included.
     - Stall runs with gaps on every stream and back-pressure on dec and pred pass, with no deadlock.
   * - DR-4
     - serious
     - Candidates at -1/2 and +1/2 have origins v-1 and v, each mirrored at its own block edge: with ref[v-1] = 0 and 100 elsewhere the shared half sample is 109 for one and 100 for the other.
     - Interior samples shared, the edge outputs computed once for each origin, Q+2 rows a strip.
     - Edges run: steps at every block edge of every partition, against the model.
     - Edges run passes: steps at every block edge of every partition, against the model; the search engine's unit bench covers both origins at every edge.
   * - DR-5
     - serious
     - Quarter samples averaged vertically filtered rows, giving avg(V8(I), V8(H)) instead of V8(avg(I, H)) for a (1/4, 1/2) candidate, off by up to 32 where clipping occurs.
     - Separable order: horizontal eight-tap, horizontal bilinear, vertical eight-tap, vertical bilinear.
     - Edges run: all sixteen quarter phases with clipping data; model check of the order.
     - Edges run passes with all sixteen phases and clipping data; the model's check shows V8(avg(I, H)) = 213 against 193 for the wrong order.
   * - DR-6
     - serious
     - A cur beat offered as rst_n fell was taken and lost, and beat 8 was then taken as beat 1; an AXI write accepted just before the control reset never got its response.
     - Ready outputs gated by the synchronized reset, discard to a picture start after a core reset, and first and last flags on dec and pred.
     - Core reset and control reset runs, each lone in mid-traffic, with an access in the first cycle after it.
     - Core reset and control reset runs pass, with an access in the first cycle after each reset.
   * - DR-7
     - serious
     - A picture start fell between the second and third warp point writes, so the picture used a mixed warp; after a control reset the next picture copied the defaults.
     - Commit bit: a picture start copies the set only when it is set, then clears it; writes to the set are ignored while it is set.
     - Sets run: a set written across a picture start, and a control reset before a picture start.
     - Sets run passes: a set written across a picture start, and a control reset before a picture start.
   * - DR-8
     - serious
     - The clamp ECO fixed the address but kept the fraction: x = -3.25 gave 160 instead of the edge value 40, and x = 63.5 still wrapped its second tap.
     - The ECO clamps the full fixed-point position and zeroes the fraction where it clamps.
     - ECO bench's clamp run: positions 1/16 sample and far outside each edge and corner, and x = -3.25 and 63.5.
     - The clamp run passes on the patched RTL and fails on the frozen RTL with 231 errors (see E-4).
   * - DR-9
     - serious
     - An RVT SDFHx1 takes 99 ps clock-to-output and 36 ps setup at the slow corner, so a 700 ps stage missed by 17 ps.
     - LVT flip-flops and clock buffers, named first in synthesis; 680 ps of logic a stage.
     - Placed timing at the slow corner with scan flip-flops; SLVT share.
     - Setup slack +25.4 ps at SS after routing (sign-off); SLVT 4.0% of cells.
   * - DR-10
     - minor
     - SRAM power left out each macro's own 1.345 pJ a clock edge and 0.13 mW of leakage.
     - SRAM clocks gated between accesses; grid sized for 180 mA.
     - Sign-off power and static IR drop.
     - Sign-off power 72.9 mW at TT (39.7 mW of it SRAMs) and IR drop 1.80% against 3%.
   * - DR-11
     - minor
     - About 1,030 SRAM inputs with 50 ps of hold could take some 5,000 hold buffers.
     - SRAMs clocked slightly early by useful skew.
     - Clock tree and hold repair records.
     - The SRAM clocks lead the registers by 35 to 85 ps over the corners, and 42 hold buffers stand on SRAM pins; hold slack +8.0 ps at FF.
   * - DR-12
     - minor
     - When macroblock n picks GMC, the predictor of n+1 needs an averaged GMC vector that no unit formed.
     - The warp unit accumulates the averaged GMC vector and passes it to the decision and to dec.
     - Modes run: a GMC macroblock followed by a four-vector one, against the model.
     - Modes run passes: a GMC macroblock followed by a four-vector one, against the model.
   * - R2-1
     - serious
     - Vectors held back let strip n+2 overwrite the 16 columns that macroblock n+1 still needs, because the ready rule looked only at the current macroblock.
     - A strip or window load waits for the last window read of the macroblock before it in stream order, whether or not that macroblock has started.
     - Late vectors run: integer vectors held back by over 200 cycles.
     - Late vectors run passes: vectors held back by 389 and 447 cycles, the next strip held at the port until the last window read.
   * - R2-2
     - serious
     - At a picture boundary one shadow set served the last prediction of one picture and the first GMC pass of the next, so one of them used the wrong set.
     - Picture start is after the previous picture's last prediction pass; the first GMC pass of a picture waits for it.
     - Sets run with pictures back to back; modes run with a GMC macroblock first.
     - Sets and modes runs pass with pictures back to back.
   * - R2-3
     - serious
     - A core reset lost the cur port's buffered first beat of the next picture, and the ports then realigned one picture apart.
     - Picture numbers on win, cur and ivec; after a core reset the ports discard on until all three hold the first beat of the same picture.
     - Core reset run near a picture boundary.
     - Core reset run passes, with resets near a picture boundary and with win and cur each a picture behind.
   * - R2-4
     - serious
     - An asynchronous reset assertion reached registers on different edges, so a picture could start with default lambda and the old warp points, and win_ready fell within a cycle.
     - Plain two-flip-flop synchronizers for assertion and release, so every register sees the reset on one edge.
     - Crossings check (the raw resets reach only the synchronizers) and timing of the synchronized reset as a path.
     - Sign-off crossings check passes: the raw resets reach only their synchronizers.
   * - R2-5
     - serious
     - After a core reset the shadows were lost but COMMIT was already clear, so the next picture ran with reset values.
     - After a core reset, whole pictures are discarded until one starts with COMMIT set; STATUS shows WAIT_COMMIT.
     - Core reset run: WAIT_COMMIT reads 1 until software commits, then the picture matches.
     - Core reset run passes: WAIT_COMMIT reads 1 after each core reset until software commits, and the picture then matches.

The review did not take a reading in which a field strip needs 16 rows: with
the standard's block-edge mirroring a field strip reads only its own rows, Q+2 in
all, so the field passes stay at 10 row steps a strip.

Tile-edge clamp ECO
-------------------

The ECO plan (`Tile-edge clamp ECO`) changes the architecture, so it had the
same review, by reading only the requirements, the specification and the
plan. Findings E-11 and E-12 concern the frozen interface. The result column
gives what the ECO's runs showed. E-1 to E-12 are the review of the first
plan, which placed the clamp beside the lane registers (Release 1.0).
E-13 to E-18 are the review of the second plan, which places it beside the
tile macros, on the data path into the fetch queue's entries, and lets the
look-ahead read the lanes before the clamp. Where the second plan changed a
figure of an earlier row, the row gives the new one.

.. list-table::
   :header-rows: 1
   :widths: 6 6 26 24 18 20

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Result
   * - E-1
     - serious
     - The requirements place the change beside the tile macros, but the plan puts the clamp beside the lane registers, 134 to 175 um west of them. With two crossings of that distance the stage misses setup.
     - None to the placement: every input and output of the clamp is at the lane registers and the fetch queue. Kept as a deviation, with the trial's figure.
     - Three trials beside the tile macros (``make eco-trial-beside-tiles``, ``eco-trial-fast`` and the second plan's stage), each a stage on the signed-off database.
     - The first two missed setup at the stage's extraction after repair (-310.4 and -160.9 ps; -152.5 ps at sign-off for the second). The second plan keeps the clamp off the look-ahead path and meets setup beside the macros (+17.5 ps at the stage's extraction, +25.0 ps at sign-off), so the deviation of Release 1.0 is closed.
   * - E-2
     - moderate
     - "Every changed path gets longer" is false: a lane register's scan path to the next SI keeps its net but loses loads, and bits 22 to 35 get new paths into the fetch queue. A repair limited to new cells cannot mend an old net.
     - Timing of every scene after the change, not only the stage; the repair holds signed-off cells and stops on a miss it cannot mend.
     - ECO stage's timing at SS and FF in both modes; ECO sign-off slack.
     - Hold +8.4 ps before and after (stage extraction); no repair needed. Sign-off figures in the ECO record.
   * - E-3
     - moderate
     - The plan did not say that the displacement sum's registers are in the keep set. Moved to the clamp, x = 64.0 would add 1008 to the sum instead of 1024.
     - The plan names the sum's registers (``group_sum_*``, ``total_*`` in ``u_position``); a load that reaches both kinds, or none, stops the stage.
     - Equivalence of the ECO netlist with the patched RTL; clamp run checks every averaged vector.
     - Sign-off equiv and rtl on the ECO netlist (ECO record); clamp run passes.
   * - E-4
     - moderate
     - No test for the clamp: the workload keeps every position inside its tile, so a clamp of wires passes the bench.
     - Directed clamp case: every edge and corner, 1/16 sample and far outside, x = -3.25 and 63.5, both rounding values, outside flag unchanged.
     - ECO bench clamp run; the ECO bench on the frozen RTL must fail.
     - Clamp run passes on the patched RTL; on the frozen RTL the clamp, modes and stalls seed 2 runs fail (231, 7 and 7 errors, with the six pictures of E-14).
   * - E-5
     - minor
     - The timing estimate of +85 ps took 50 ps for the clamp, which its own synthesis budget of 100 ps does not support.
     - The plan gives the measured stage slack before and after.
     - ECO stage timing report.
     - +137.3 ps before, +13.5 ps after: the clamp costs 124 ps.
   * - E-6
     - minor
     - The fill bound: an INVx1 in a DECAPx10 leaves 19 sites, which "widest decap, then fillers of 2 and 1" closes only with four cells. Gaps of removed or resized cells were not counted.
     - Fill with the widest of 22, 14, 10, 6, 4, 2 and 1 sites (at most three cells for any rest); count gaps of removed repeaters and resized cells.
     - ECO sign-off goal on cells added.
     - 74 fill cells for 67 opened gaps and one removed repeater, within the bound.
   * - E-7
     - minor
     - The repair bound of 24 buffers follows from no stated rule.
     - One buffer for each net a new cell drives toward old loads: 38 + 8 = 46.
     - ECO sign-off goal on cells added.
     - No repair buffer was needed.
   * - E-8
     - minor
     - TILE_OUTSIDE is set at x = 63.0, which the clamp treats as inside.
     - None: the flag keeps its frozen meaning in both versions, as the late change asks. The specification now says so, with the example.
     - Clamp run reads TILE_OUTSIDE; frozen runs unchanged.
     - Clamp run and all frozen runs pass.
   * - E-9
     - minor
     - The frozen example at x = 63.5 left out rounding: (8 t63 + 8 t0) / 16 is 100.5 for 100 and 101.
     - The example now reads (t63 + t0 + 1 - rc) >> 1.
     - Clamp case, picture 1 (both rounding values across pictures).
     - Clamp run passes.
   * - E-10
     - minor
     - The plan named no sign-off configuration for the ECO, so a moved pin would pass every check it named.
     - The ECO's own configuration with the same limits, a frozen table on pins, pin order, outline and placement, and the pin and outline comparison.
     - ECO sign-off frozen check; ``make check-pins`` and its fault run.
     - Frozen check passes with 0 changes of pins, order, outline and placement; check-pins passes and fails on a moved pin.
   * - E-11
     - moderate
     - The averaged GMC vector has 10 bits a component, so a pan of 200 samples (800 quarter samples) cannot be represented, and the documents gave no rule.
     - The specification keeps the averaged vector within -512 to 511 quarter samples and leaves larger warps unspecified, since the frozen RTL wraps.
     - Case generator's range of every averaged vector.
     - Every case's averaged vectors lie within the field (generator check).
   * - E-12
     - moderate
     - A 1080p picture has 8,160 macroblocks, but the dec beat's index has 12 bits.
     - The interface gives the index modulo 4096, as the frozen counter and the model both keep it.
     - ``make index-wrap``, a long run outside CI with one picture of 4,160 macroblocks, whose index wraps at macroblock 4,096, and every dec and pred beat against the model (``make index-wrap-fault`` shows it failing).
     - Passes on the frozen RTL: 4,160 macroblocks in 2,688,970 cycles, index 4095 and then 0 at macroblocks 4,095 and 4,096, last index 63, no error. More runs of the same picture, at row widths 4 and 8, pass with every beat against the model: one with gaps and stalls on every port, denser around the wrap, one with a core reset during macroblock 4,095's refinement, after which the picture is fed again and the index wraps a second time, the reset run again with the gaps and stalls, and the picture twice back to back, prompt and with the gaps and stalls (Runs, index wrap record). Each fails on an index that wraps at 4,095 and on a dropped beat.
   * - E-13
     - moderate
     - The load sorting did not say what happens to a register pin that a lane bit reaches directly. A lane bit that also feeds the scan input of the matching entry bit would move to the clamp, and scan shift would then capture a function of 24 other lane bits, which equivalence (scan off) and the bench (no shift) never see.
     - A register pin that a lane bit reaches directly, a scan input included, always keeps the unclamped bit. Scan mode is covered by the scan shift and four-state simulations of the ECO's netlist.
     - ``make own-checks-eco`` (scan shift through every chain, four-state simulation) on the ECO's routed netlist; sign-off equiv.
     - All 16 chains shift (933 to 934 flip-flops), 17 outputs known after reset, equivalence proved.
   * - E-14
     - moderate
     - Every clamp picture was a pure zoom or pan, so both lanes of a group always held the same row, and a row clamp of lane 1 that took its decision from lane 0 passed. The farthest targets set only lane bits 22 and 23, so a detector of positions beyond the tile that looked at those bits alone passed too.
     - Two more pictures: a 45 degree rotation whose lanes of one group split on every edge, in both directions, and far targets (2055.1875, -2040.375 in x, 1031.1875, -1016.375 in y) that set only bit 27 or 26 above the field. The generator checks both properties on the beats it writes.
     - ``make eco-clamp-faults``: both faults as RTL patches must fail the clamp run.
     - Both faults pass the old four pictures (0 errors) and fail the new case (20 and 24 errors).
   * - E-15
     - minor
     - The repair bound counted the nets of the feed buffers, inverters and split selects but not those of the 108 clamp cells, which include the 38 crossings back. The fill bound assumed one rest a gap and left out the gaps of resized and moved cells.
     - One repair buffer for each of the 250 nets that new cells drive, 500 functional cells in all. Each new cell stands at one end of its gap, so a gap keeps one rest, and every opened gap is counted.
     - ECO sign-off goal on cells added.
     - 234 functional cells added (the goal is 768); 140 fill cells for the opened gaps.
   * - E-16
     - minor
     - The repair may not buffer the kept branches of rerouted lane nets, so a hold miss there could not be mended, and the plan gave hold at the slow corner only.
     - The plan says so, and sign-off times hold at the fast corner in both modes.
     - ECO sign-off slack at FF, both modes.
     - Hold +6.5 ps at FF in both modes, on the decision unit's scan path that the ECO does not touch.
   * - E-17
     - minor
     - The plan said that the slot shadow works on clamped pairs, but a look-ahead read writes an unclamped pair into it.
     - The plan says that each slot's record is written from the read pair, clamped for a lane of the head and unclamped for a look-ahead read, and that a miss of the head always wins the read port.
     - Warp unit bench check of every released lane against the pairs read (``make eco-warp-unit``), and its fault run (``make eco-lookahead-fault``).
     - 39,424 releases checked at both row widths with no error; the fault run fails (lane released with pair 08, its slot read at 0f).
   * - E-18
     - minor
     - The testbench section claimed a constant inside fraction for every picture, which a zoom cannot keep, and that every target of picture 1 gives a tile sample exactly. The example of the look-ahead put lanes at 66.5 and 2 in one group, which needs a gradient far beyond 8.
     - The text now says where the fraction holds (at the samples that meet a target) and which samples are exact, and the example puts the lane at column 2 in a later group.
     - Review of the text.
     - Fixed in the plan.

Row width 8 grade
-----------------

The plan's section `Row width 8 grade` adds a derivative, so it had the
same review, by reading only the requirements and the plan, before the
derivative's RTL was frozen. The result column gives what the derivative's
runs showed.

.. list-table::
   :header-rows: 1
   :widths: 6 6 26 24 18 20

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Result
   * - G-1
     - serious
     - The worst placed path is -21.7 ps with ideal clocks, from the candidate engine's current row register into nine lanes of eight positions. After the tree, 27 ps of uncertainty, up to 20 ps of skew and the derate on unshared clock paths could take it to about -42 ps, and the decision unit (+4.1 ps) and the warp unit's bilinear taps (+4.0 ps) are within the skew bound.
     - Repair after the tree was judged first, on the flow as it stands, before any change of the current row register in the RTL. The plan keeps the RTL fix (a copy of the register for each group of three lanes) for a miss at sign-off.
     - Setup at the slow corner after the tree and after routing, and sign-off setup with extracted parasitics and 5% OCV.
     - The first layout went from -21.7 ps at placement to +15.6 ps after the tree and +15.5 ps at sign-off with the RTL unchanged. The build reads +42.1 ps setup at SS and +7.6 ps hold at FF at sign-off.
   * - G-2
     - serious
     - The plan kept the released files unchanged and said that a fix to a shared file reaches both levels. A change to shared RTL for the derivative changes the released netlist, so the released database no longer rebuilds as signed off and the ECO script no longer fits it.
     - Every change for the derivative goes into a patch under ``w8/`` or a script under ``flow/w8/``. A shared file changes only for a defect of both levels, and that reopens both released sign-offs.
     - ``make signoff``, which rebuilds the released block and its ECO from the same checkout, and the ECO's frozen table.
     - The derivative's changes are one RTL patch, its settings and two stage scripts of its own. ``make signoff`` in a fresh clone rebuilds the released levels with their recorded DEF sums (run record Row width 8 sign-off).
   * - G-3
     - minor
     - The power estimate scaled the SRAM access power by 1.7. The window banks do half the reads a macroblock at width 8 (268 against 536, each on all eight macros), so their reads per cycle are 0.85 times the released ones, and the access power stays near 25 mW. The total is 80 to 96 mW, not 104. A closer M8 and M9 pitch shortens the M6 run to the nearest M9 crossing, but that run drops under 1 mV of the released 12.6 mV, so the change buys about 0.06 points.
     - The plan derives the power from the scaling the review gave, keeps the SRAM figures as estimates, and decides the mesh pitch by the static IR drop of both grids on the derivative's routed layout.
     - Sign-off power and static IR drop of the derivative, with the released mesh pitch and with the closer one.
     - Sign-off read 79.4 mW. The 16.2 um mesh dropped 2.19%, with the worst node in the first bank channel, and the released 21.6 um mesh 1.86%, whose M9 straps cross both bank channels. The build keeps the released mesh and drops 1.91%.
   * - G-4
     - minor
     - The plan placed the clamp in three ways (the ECO's patch unchanged, somewhere else in the RTL, and beside the tile column), while the released placement put the position lanes 140 um from the tile macros. A clamp written for two named lanes would leave lanes 2 and 3 wrapping at width 8.
     - The plan says where the clamp stands (the position unit, on every lane of the generate loop) and where the placer put the lanes at width 8 (beside the tile column).
     - The clamp case of the testbench on the derivative's RTL, every run, and the warp unit bench at width 8, which checks every lane.
     - The clamp case passes in every bench run of the derivative, and the warp unit bench checks 39,424 lane releases at width 8 with no error. The placer put the position lanes at x 211 to 244 um, beside the tile column, and the clamp stage keeps 142.6 ps at placement.
   * - G-5
     - minor
     - With the top module kept as ``steerage_me`` and views named ``steerage_me_w8``, either the netlist defines no module of the views' name or two abstracts of different sizes share one cell name.
     - The views are written from a copy of the routed database whose block is renamed, so the LEF macro, the Liberty cell, the netlist's module and the GDS top cell are all ``steerage_me_w8``. The RTL top stays ``steerage_me`` because the testbench, which is held unchanged, instantiates it.
     - ``make views`` and the ``[[rebuilt]]`` comparison of the committed views.
     - The views carry ``steerage_me_w8`` as LEF macro, Liberty cell, netlist module and GDS top cell, and the sign-off run's rebuilt check passes on the committed views.
   * - G-6
     - minor
     - The count of 394 cycles took a 16x16 prediction pass of 36 row steps. A four-vector or field prediction takes 40 row steps, so the bound is 398 at width 8 (670 at width 4).
     - The plan gives 398 as the bound.
     - The workload run's cycles per macroblock, against 398 and the limit of 512.
     - The workload run measures 353 cycles a macroblock at width 8.
   * - G-7
     - minor
     - The pin order stays, but the pitch goes from 0.321 to 0.353 um, so pin k moves east by 0.032 k um, 23.3 um at the last pin. A pipeline laid out against the released positions no longer meets them.
     - The plan says that the positions change and that the derivative's pin list in its views gives them.
     - The pin list of the derivative's views and the floorplan check of pin sides and order.
     - The views' pin list gives the 875 pins as placed, and the floorplan check passes the north order and the pin sides.

Low-power grade
---------------

The plan's section `Low-power grade` had the same review, by reading the
requirements and the plan, before the grade's RTL was written. The result
column gives what the grade's runs showed.

.. list-table::
   :header-rows: 1
   :widths: 6 6 26 24 18 20

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Result
   * - LP-1
     - serious
     - 7.95 mW must go from 79.45 mW. The SRAM wrappers already clock a macro only on an access, and the filter, candidate and warp pipelines already stop between passes, so two of the three changes first planned saved nothing. Gating the low-duty register groups (about 3,000 flip-flops at about 1.1 uW each) gives about 3 mW. Each window read clocks eight macros, and the search engine uses only ``rd_row0``.
     - Window reads clock only the requested row's parity macro in the banks that the row select takes (about 3.1 of 8 macros, about 9 mW by the Liberty estimate). The two empty changes were dropped.
     - The grade's sign-off power against 71.5 mW, with the breakdown by unit and kind before and after.
     - Sign-off reads 62.29 mW on the grade against 79.45 mW, 17.16 mW or 21.6% less. The window reads and the SRAM wrapper gates gave 11.32 mW and the register gates 5.84 mW. The breakdowns before and after are in the run record `Low-power grade sign-off`.
   * - LP-2
     - serious
     - PICTURE, LAMBDA and the warp registers, gated by their write decode, stay closed during the control reset because the AXI readies are low, so their defaults never load, and the testbench's control-reset run reads the old value. The core shadows fail the same way on a core reset.
     - A gate's enable is the functional enable or the domain's synchronized reset, applied directly. Otherwise the register stays on the free clock.
     - The locked testbench's core and control reset runs, and gate-level simulation from random and all-ones starts.
     - The core and control reset runs pass with the other eight on the RTL, and sign-off's gate-level check passed 20 of 20 items: every run on the synthesized and the routed netlist from three random starts and from all ones.
   * - LP-3
     - serious
     - In a strip whose vertical stage has no output, holding the inputs of steps whose results are unused keeps their rows out of the history, and every later SAD of the strip is wrong.
     - A register is held only where no later cycle reads its value. The vertical filter's inputs are never held.
     - The locked testbench, and a cycle-by-cycle comparison of every port with the row width 8 grade on every testbench run.
     - The locked testbench passes all ten runs, and ``make lp-compare`` finds every port alike at every clock edge of all ten (155,022 cycles). The half-sample filter's power is unchanged within 0.1 mW.
   * - LP-4
     - minor
     - Power times the steady 353-cycle interval leaves out 4,014 of the workload's 13,898 cycles (window loads, reset, fill and drain), which gives 25.2 nJ against 31.1 nJ.
     - ``energy_per_mb_nj`` is ``workload_energy_nj`` over the run's 32 macroblocks.
     - The goal's recorded figure at sign-off.
     - Sign-off records 24.35 nJ a macroblock on the grade. The same formula gives 31.05 nJ on the row width 8 grade.
   * - LP-5
     - minor
     - The per-instance power joins a flip-flop's clock and data arcs, and leaves out the 14.4 mW of fixed SRAM power that the check adds.
     - Kinds are clock tree, registers, combinational, SRAM Liberty, fixed SRAM power apart, and leakage. The register clock share is estimated from clocked cycles and the Liberty clock energy.
     - The breakdown tables of the plan and of the grade's sign-off record.
     - Both tables are in the plan's section `Low-power grade` and in the run record, with the register clock share estimated at 14.97 mW before and 8.52 mW after.
   * - LP-6
     - minor
     - Found by the port comparison while the register gates were written. The sequencer's decision record, gated with its load enable taken out, loaded its constant-zero bits on a gated edge before the first reset, where the row width 8 grade holds them unknown, so ``dec_data`` differed from cycle 4 to about 1,085 in every run.
     - The record keeps its load enable inside its gate.
     - ``make lp-compare`` on all ten testbench runs.
     - All ten runs alike at every port and edge.
   * - LP-7
     - minor
     - Found at sign-off. The grade has 104 clock gates against the row width 8 grade's 28, each a cell stage below its branch point, and its tree reads 23.7 ps of skew against the bound of 20 ps (19.5 ps in the row width 8 grade).
     - Tried: each gate moved to the centre of its registers before legalization, and the AXI read data register taken off its second gate on the control clock.
     - Sign-off's clocks check and skew figure on each trial layout.
     - 27.8 ps and 22.7 ps, the second with hold down to +3.8 ps. The build keeps 23.7 ps with +7.9 ps of hold. Port registers lie within 13.1 ps of their mean arrival. By the same measure the frozen block reads 25.9 ps and the ECO 27.8 ps (Runs, Release 2.1), though their trees are built with the same bound. Since Release 3.0 the 20 ps bound is treated as what it is, a setting of the tree builder: the specification's skew figure is the port registers' 45 ps, judged by sign-off with setup and hold, so every level's tree skew is recorded as a figure and none is listed as a miss.
   * - LP-8
     - minor
     - Found by CI. The grade takes the row width 8 grade's outline, so its own cells fill 50.75% of the core, and the floorplan check, which wants 52%, failed.
     - The check holds a level that takes another's outline to that outline's sites and rows (4,833 by 574).
     - ``make lp-ci`` and ``make lp-check-floorplan-fault``.
     - The check passes on the grade and fails on a core one row short.
   * - LP-9
     - minor
     - Found by the flow's deck after sign-off. In 249 windows that sign-off's first three draws did not reach, the grade's GDS showed 4 markers of V1.S.4 (corner spacing of two V1 vias, one with an M2 end-cap). Each pair of vias lies inside one of the four reset synchronizer flip-flops (DFFHQNx1), whose stock layout breaks this rule on its own in either row orientation. The deck had failed them because no earlier draw had reached those cells, so V1.S.4 was missing from the rules that stock blocks break.
     - No change to the layout. Six more draws (seeds 3 to 8) were run, and four of them reach the three windows of these flip-flops.
     - ``make stock-cell-drc``, sign-off's drc group with seeds 3 to 8, and ``make lp-drc-own``.
     - The lone DFFHQNx1 breaks V1.S.4 once in each orientation, and the scan flip-flop does not. Sign-off passes the draws that hold the markers and counts V1.S.4 among the rules that stock blocks break. The nine draws judge 289 of 432 windows, and the deck passes the other 143 (``runs/lp_drc_own.txt``). The row width 8 grade and the block use the same cell for their synchronizers.

Spare cells and metal-only ECO
------------------------------

The plan's section `Spare cells and a metal-only ECO` had the same review,
by reading the requirements and the plan, before the base was laid out
again. The result column gives what the runs showed.

.. list-table::
   :header-rows: 1
   :widths: 6 6 26 24 18 20

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Result
   * - MX-1
     - serious
     - ``s_axi_rdata`` loads on the read address handshake, has no reset and holds its value. After the first ID read of every run it differs (0x534D4502 against 0x534D4501) on every edge until the next read loads, and a value read before a control reset holds through it. An exception for the read beat alone fails every run, and "bits 0, 1 and 4 may differ" would pass a wrong tie or a LOW_POWER bit on another register's read.
     - From the load of an ID read to the next load the ECO's read data must be exactly 0x534D4502 where the base's is 0x534D4501, and from a CONFIG read's load exactly 0x18 for 0x08. The load edge is found from the traced ports (handshake, clock enable and address). Every other port and edge is compared exactly.
     - ``make lpe-compare`` on all ten runs, and ``make lpe-compare-fault`` with a revision of 0x03 and with LOW_POWER also set on STATUS reads.
     - All ten runs alike, 155,048 cycles and 51 ports, but ``s_axi_rdata`` on 126 edges after ID reads and 8,904 after CONFIG reads, each exactly the pair named. Both fault copies fail every run with the first mismatch on ``s_axi_rdata`` (run record `Low-power grade metal-only ECO`).
   * - MX-2
     - serious
     - On a routed block the detailed router also moves neighbouring wires and clock trunks, fixed and don't-touch ones too, and can stop on untouched nets without pin access. Any moved shape on a kept layer fails the frozen layers check, and the clamp ECO, which rerouted 393 nets, moved untouched hold paths by 1.5 ps.
     - The ECO's nets are routed in a session of their own from the patched DEF, with every other net's wires held as special wiring and M5, the highest layer that the ECO changes, as the top layer; the wiring is then put into the patched DEF. The ECO's sign-off keeps V5 and every layer above, and a goal holds nets rerouted at the eight that the stage lists.
     - The ECO level's frozen check (pins, pin order, outline, placement, base layers and the kept layers), its nets_rerouted figure, hold at FF, and ``make lpe-report``.
     - Frozen passed all 15 items with 0 changes, V5 to the pad layer included. Cells added, removed, resized and moved 0, nets rerouted 8. Worst hold at FF +5.4 ps on both base and ECO; only the read path of bit 4 moved (+59.2 to +38.6 ps of hold). The ECO changes M1 to M5 and V1 to V4.
   * - MX-3
     - minor
     - A scan flip-flop added after stitching falls outside every chain and fails the floorplan check; one present at stitching is chained with a tied clock and stops its chain's shift. A plain flip-flop used later is state that scan can't reach.
     - The spare mix holds no flip-flop. A change that needs state waits for new base layers.
     - The spare report's sequential check, the base's scan shift simulation through all 16 chains and the chain trace.
     - 0 sequential spares among 1,152. All 16 chains shift in simulation and the trace finds 1,146 or 1,147 flip-flops in each, as in Release 2.1, on the base and on the ECO.
   * - MX-4
     - minor
     - The comparison stops when the two designs' run names differ, so a level's own plusargs stop it, and it built each bench without design defines, so the ECO's bench would expect revision 0x01 and fail on its first ID read.
     - The expected revision and LOW_POWER are bench defines in each level's design description (defaults 0x01 and 0), and the comparison passes each design's defines to the simulator.
     - The ECO's bench runs at sign-off and in the comparison, and ``make lpe-bench-defines-fault``, the ECO's bench built without its defines.
     - The ECO's bench passes all ten runs at sign-off with ``EXPECT_REVISION=2`` and ``EXPECT_LOW_POWER=1``, and fails on its first ID read without them.

The reviewer also suggested driving LOW_POWER from a tie pair, so that the
ECO would be three tie swaps. The base's layers were fixed before that
request, so no such pair is in the base; the decode from spare gates is
kept, since it is the kind of change that the spare groups exist for.

One fault was found after the review, by the ECO's first sign-off. With the
revision ties as plain kit cells, synthesis knew their values and folded
bit 1 of the revision into the read logic: the ECO then read ID
0x534D4500, and sign-off's equivalence and gate-level runs failed on
``s_axi_rdata[1]``. The ties now sit behind one-cell wrappers that
synthesis takes as black boxes (``me_tie_high``, ``me_tie_low``), and the
rebuilt ECO passes (run record `Low-power grade metal-only ECO`).

Speed grade at 1.25 GHz
-----------------------

The plan's section `Speed grade at 1.25 GHz` had the same review, by
reading the requirements and the plan, before the grade's first RTL change.
The result column gives what the runs showed.

.. list-table::
   :header-rows: 1
   :widths: 6 6 26 24 18 20

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Result
   * - SG-1
     - serious
     - Two decision registers make each decision at least 2 cycles later after the last quarter result. The prediction pass, which ends in the macroblock's last window read, then comes later, so ``win_ready`` and ``cur_ready`` move on the first macroblock of the workload run, and the bench's STATUS polls land later. The reset runs assert ``rst_n`` on the first cycle with ``win_valid``, ``cur_valid``, ``ivec_valid`` and a ``dec`` or ``pred`` valid, which comes later in the grade, so the number of beats taken from the cut macroblock differs. A comparison cycle for cycle, or by transfer over the whole reset run, fails a correct grade.
     - The grade is compared with the block's ECO by transfer: ``win``, ``cur``, ``ivec``, ``dec`` and ``pred`` carry the same transfers with the same data in the same order, with each port's latency difference recorded; on ``s_axi`` the writes and every read but the COMMIT and STATUS polls agree; the reset runs are compared up to the reset and from the first picture after it, and the locked bench judges the cut macroblock against the model.
     - ``make g25-compare`` on all ten runs, and ``make g25-compare-fault`` with a swapped prediction beat and a dropped decision.
     - ``make g25-compare`` passes all twelve runs, 113,762 transfers alike on ten ports, with COMMIT and STATUS polls left out. With the early and late strips (below) the grade's transfers come from 5,896 cycles earlier to 20 later than on the block's ECO, and the core reset run is compared up to its second reset, after which the two restart at different pictures. ``make g25-compare-fault`` fails the comparison on both fault copies, first on ``pred`` and on ``dec``.
   * - SG-2
     - serious
     - The specification gives the port budgets in ps, with 70 ps more for the vectors and 90 ps more for the decision for distance (the integer search beyond the fetch unit, the far encoder controller), which does not shrink at 1.25 GHz. Scaled as shares of the period, the decision budget is 400 ps while the outside needs about 360 x 0.889 + 90 = 410 ps, so the boundary path is 810 ps in 800. Every other budget fell too (window 330 to 294 ps, control 990 to 880 ps).
     - The limits keep the specification's budgets in ps. The block's record leaves only ``ivec_valid`` short at 800 ps (about -14 ps), which the byte split of its enable addresses. The gated outputs stay on the synchronized core reset, because copies of the synchronizer's last stage failed either the crossing check or the testbench's core reset run (run record `Speed grade sign-off`).
     - Sign-off timing of the grade with the locked budgets, and the grade's port table after routing (``make g25-unit-paths``).
     - Sign-off's slack check passed 36 of 36 items with the locked budgets, setup +19.0 ps at SS. In the routed port table ``ivec_*`` in has +31.7 ps, ``dec_*`` in +29.1 ps and ``dec_*`` out +102.4 ps (run record `Speed grade sign-off`).
   * - SG-3
     - minor
     - Sign-off's size check allows synthesized cells up to 1.5 times the setting ``cells``, so a ceiling of 130,000 admitted 195,000.
     - ``size_ratio`` 1.0 in the grade's limits, so that 130,000 is the ceiling at synthesis.
     - Sign-off's size check of the grade.
     - The size check read 65,616 cells, at most 130,000, in the same run.

Early strip in the speed grade
------------------------------

The grade's strip fill beside the passes (plan, section `Rate and energy`
of the speed grade, and the interface's `Window fill`) had the same review,
by reading only the requirements, the plan and the interface, after its
first RTL and before the grade was laid out again. The review worked the
column arithmetic with reads that wrap at column 128, gaps in the passes,
row and picture starts, discards, a core reset in mid-strip, a strip that
ends at the last read, GMC decisions and the cycle counts, and found them
sound.

.. list-table::
   :header-rows: 1
   :widths: 6 6 26 24 18 20

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Result
   * - ES-1
     - serious
     - A row of four-vector macroblocks whose top field vector has ``x`` of -40, inside the interface's range, reads window column 15, so the grade keeps the block's order at 663 cycles, below the floor of 612, while the plan claimed the floor on content that window modes win. The rule of -39 for every partition is also stricter than needed for blocks 1 and 3, whose column offset of 8 keeps them clear down to -47.
     - The bound is -39, and -47 for blocks 1 and 3. The plan, the interface and the integration notes say that the floor holds on window-mode content only within the bound and that content past it is expected at the block's 663 cycles.
     - The edges case's range picture: a macroblock on the bound, one past it in every partition and one past it in block 3 alone, with the sequencer's check on every pass of a macroblock that lets the strip in.
     - The grade passes every run. Copies with either bound one column lower fail the edges run on the check. Past the bound the late strip (below) now keeps the rate, which the window_rate run measures at 589 and 597 cycles.
   * - ES-2
     - minor
     - The plan opened the window "at the macroblock's start", the interface once the next macroblock's vectors were held, so with slow vectors the two give 663 or about 611 cycles, and the interface did not say which beats count as held.
     - One rule, in the interface: from the start of the macroblock before to its last window read, in every cycle in which its vectors keep the bound and all four vector beats of the strip's own macroblock are held with bit 48 of beat 1 at 0, as the RTL does. The plan follows it.
     - Reading of the RTL against the interface.
     - The sequencer's condition is the interface's, evaluated in every cycle.
   * - ES-3
     - minor
     - The plan gave the grade's SRAM power as 14.4 mW, the block's total, while its limits scale each macro to 1.35 and 0.9 mW, 16.2 mW in all.
     - The plan gives 16.2 mW.
     - The grade's power check, which reads the limits' figures.
     - The plan now agrees with the limits.

Late strip in the speed grade
-----------------------------

The late strip and the fill rows beside reads (plan, section `Rate and
energy` of the speed grade, ``17-late-strip``) had the same review twice,
by reading only the requirements, the plan and the interface, after the
RTL and before the grade was laid out again. The first report ends after
its second finding. The second review read the reworded plan and worked
column and row ranges for every partition and step, beats with one row in
when the reading macroblock changes, tile order on the window port, row and
picture starts, resets, a strip held for long and GMC decisions.

.. list-table::
   :header-rows: 1
   :widths: 6 6 26 24 18 20

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Result
   * - LS-1
     - serious
     - The wait was stated for a late strip only, and nothing said that a macroblock starts only once the previous strip is complete. An early strip that stops at beat 10 while its macroblock ends, with the next macroblock at ``x`` of 45, or a late strip still coming when its macroblock ends, with the next at ``x`` of 30, would be read before it is written.
     - One rule: a macroblock that takes a strip starts after the last read of the one before and once the previous strip is complete, with or without its own strip, and its passes that reach the strip's columns wait. The RTL had the rule, and the plan now states it.
     - The sequencer's check on every pass of a macroblock whose strip is still to come, in every run; the stalls runs, where an early strip is unfinished at its macroblock's end once in each seed; the held strip part of late_streams.
     - Every run passes with the check. In the held strips of late_streams the grade decides each held macroblock before its strip is in and the next one waits for it, as the model's beats show.
   * - LS-2
     - serious
     - Content with macroblocks at ``x`` of -40 or less and of 39 or more in turn misses the floor, and the plan gave the window's 128 columns as the cause, which holds only for differences of 94 or more. For most such content the loss comes from the beats' row order, since each beat holds all 16 columns of its rows.
     - A waiting pass waits only until the strip holds the beat with its last row. The remaining miss, for rows low in the window, is listed with its cause.
     - window_rate pictures 4 to 7 (swing, and swing with the right-hand macroblocks' ``y`` of 40 to 47).
     - Since ``18-strip-reach`` and ``19-prediction-order`` 576 and 579 cycles with ``y`` anywhere, 591 and 584 with ``y`` low, against 612 (RC-1 has the content that still misses).
   * - LS-3
     - minor
     - The plan gave blocks 1 and 3 columns 63 + x to 81 + x, which would put their late bound at 31, while it stated 39.
     - Blocks 1 and 3 read 63 + x to 73 + x.
     - Reading of the RTL's bounds against the plan.
     - The RTL uses 39 for them, and the plan agrees.
   * - LS-4
     - minor
     - The plan said every pass but a waiting one runs at once, while passes issue in order, so the passes after a waiting one wait too. Reordering would break the quarter step's wait for its half result.
     - The plan stated in-order issue, which ``18-strip-reach`` has since replaced: a waiting half step gives way to later parts, and a quarter step to later parts whose half results are back.
     - Reading of the sequencer.
     - The quarter step still waits for its own half result, and every run passes.
   * - LS-5
     - minor
     - The early condition reads the vectors of the macroblock, which are freed before its prediction pass, so taken from the vector store it could let a strip over columns that the prediction still reads.
     - The condition and the wait bounds are taken when the macroblock starts and held until its last window read, as the RTL does. The plan says so.
     - The sequencer's check that a pass of a macroblock with the early strip starts right of column 15, in every run.
     - Every run passes.
   * - LS-6
     - minor
     - The miss was described for a far-right macroblock after a far-left one only. Within one macroblock, a frame vector at ``x`` of -48 keeps the strip late while block 0 at ``x`` of 47 and ``y`` of 47 waits for beat 56, by the review's count about 618 cycles with four-vector content.
     - The plan describes the miss as a reaching pass that issues before the strip holds its rows, in both forms.
     - window_rate pictures 12 and 13 (frame far left, blocks and fields right and low).
     - 618 cycles before ``18-strip-reach``, 586 after.
   * - LS-7
     - minor
     - The plan said a field pass lets half of each beat in, while a beat is taken only once both rows are in, so a field pass lets one row in.
     - The plan says one row.
     - Reading of the window store.
     - The late strip still fills in 128 cycles beside the frame and block passes.
   * - LS-8
     - minor
     - The text gave the row split to one patch and the table to the other, and window_rate's 14 cycles come from the row split alone.
     - The plan names each rule's patch, and the table gives each gain its cause.
     - Reading of the patches.
     - Both agree.
   * - LS-9
     - minor
     - The interface's table said a strip beat and a window read never meet, while in the grade a row goes in beside a read of the other parity, and it said a reaching pass waits for the whole strip.
     - The table and the fill section give the grade's outcomes and the wait for the beat with the pass's last row.
     - Reading of the interface.
     - Both follow the plan.

Strip reach in the speed grade
------------------------------

The pass order, the strip fill from the decision and the end of the search
at the last window read (plan, section `Rate and energy` of the speed
grade, ``18-strip-reach``) had the same review, by reading only the
requirements, the plan and the interface, after the RTL and before the
grade was laid out again. The review worked column and row ranges of every
partition at the ends of the range, the issue order against the four-vector
loop, the interval between the end of the search and the last prediction
result, row starts, resets, a stalled port and the content that costs the
most. A first review ended without a report.

.. list-table::
   :header-rows: 1
   :widths: 6 6 26 24 18 20

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Result
   * - RC-1
     - serious
     - Content worse than swing: in every macroblock block 0 lies at ``x`` of -48 and the other partitions at (47, 47), fields at (47, 23), and four-vector wins. Block 0's prediction keeps the strip out until the end of the search, and the next macroblock's passes but block 0 wait for beats 56 to 60, about 47 idle cycles each macroblock, about 625 cycles. With the top field at the left and field winning, about 634.
     - The prediction runs the parts that read the strip's old columns first, and the strip fills once the pass after the last of them has started (``19-prediction-order``). A field pass reads rows of one parity, so no beat goes in beside it, and the field content stays listed with its cause.
     - ``make g25-window-extremes``, pictures 11 to 17; the early-strip check on every pass taken while the strip may fill.
     - Four-vector content from 626 to 594 cycles. Field content from 636 to 633, 1.97 million a second, listed in the pending list and the README.
   * - RC-2
     - serious
     - The plan defined the end of the search as an idle search engine, which also holds between the last quarter-step read and the decision. A frame prediction at (-190, -80) in quarter samples would then read columns 8 to 15 of a strip already written, and the next macroblock would start beside its prediction.
     - The search ends at the decision when GMC wins, and otherwise once every prediction pass has been issued and the engine is idle, which is what the RTL does: it ends the search only in the prediction state. The plan and the interface say so.
     - The early-strip check and the bench's prediction beats against the model, in every run.
     - Every run passes. The check failed on a copy whose frame bound was two samples too far ("pass of part 0 reads window column 15") and on one that ordered the far parts last ("pass of part 3 reads window column 15").
   * - RC-3
     - serious
     - The fill from the decision did not require the next macroblock's vectors and no row start, so a window load for the next row could be taken as a strip.
     - Every fill before the end of the search requires the next macroblock's vectors, with no row start, as the RTL does for each of them. The plan and the interface say so.
     - ``serial_ports`` and ``edges``, whose pictures start a row at every macroblock or every few.
     - Both pass.

Stream run-ahead and picture start
----------------------------------

The change that lets each input port run into the next picture (interface,
sections `Streams and macroblock order`, `Picture start and commit` and
`Resets`) had the same review, by reading only the interface and the plan,
after its RTL was written and before the levels were laid out again. The
review worked pictures of one macroblock at full rate, a slow port, core
resets with a port ahead or at a boundary, a reset during a discard, COMMIT
written during discards, a control reset with ports ahead, picture numbers
that wrap and a source that breaks the bound. The result column gives what
the runs showed.

.. list-table::
   :header-rows: 1
   :widths: 6 6 26 24 18 20

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Result
   * - SR-1
     - serious
     - After a discard the window load of the next picture's first macroblock waits for the last window read of a macroblock that was dropped, and its current rows for the prediction of one two places earlier, so the picture never starts.
     - The interface states that a reset, a discard and a port's drop empty the buffers of what they drop, and that the next macroblock counts as the first after a reset and goes to the first buffer of each pair, as the RTL does.
     - ``sets`` (discards before the first commit), ``core_reset`` and ``serial_ports`` (a port that drops an older picture).
     - Each passes on the mended RTL with every beat compared.
   * - SR-2
     - serious
     - "Has left the filter" is undefined for a last macroblock that GMC wins, and read as the half-sample filter it lets the copy change the rounding control while the quarter stages still use it.
     - The start waits until every macroblock of the previous picture has been decided and has written the last row of its prediction pass, which is where the block frees its vector entry. The speed grade frees the entry at its last window read, earlier, and its start still waits for that row.
     - Every run with more than one picture, among them ``serial_ports`` with pictures of one macroblock, and the rounding pictures of ``modes``.
     - Every run passes with the model's beats, pictures of each set and rounding control alike.
   * - SR-3
     - moderate
     - "The picture that the port is in" read as the picture of the first beat about to be taken deadlocks every port at the first picture boundary.
     - The bound is stated from the first beat of picture ``p`` that a port has taken.
     - The bench checks the bound at the pins in every run.
     - No run breaks the bound, and a copy of the RTL whose streams do not stop was seen to fail the check.
   * - SR-4
     - moderate
     - After a core reset with ``win`` one picture ahead, ``cur`` and ``ivec`` drop the older picture and would wait under the bound for a first beat that ``win`` took before the reset.
     - The interface states that without valid shadows the bound gives way to one macroblock a picture, and that a port that discards takes beats freely.
     - ``serial_ports``, core reset with ``win`` a picture ahead.
     - Passes; the outputs resume with the first picture that all three ports share.
   * - SR-5
     - moderate
     - A second core reset before realignment can leave the ports two pictures apart, and the modulo-4 numbers can then pair different pictures.
     - No change in the RTL, which cannot tell. The interface asks software to assert ``rst_n`` again only after ``STATUS.WAIT_COMMIT`` has fallen, or to reset the sources with the block.
     - None. The bench does not assert a second core reset during a realignment.
     - Not tested; listed as a rule for software.
   * - SR-6
     - moderate
     - No rule gives when ``ivec`` beats are accepted, so a check cannot predict ``ivec_ready``.
     - The interface gives the vector queue's two entries and the port register's one extra beat.
     - The bench checks the bound and the order of the vectors, not the cycle of each ``ivec_ready``.
     - Specified; the exact acceptance cycle is not checked.
   * - SR-7
     - moderate
     - A core reset between the copy and the COMMIT clear leaves COMMIT undefined.
     - The reset drops the pending clear, so COMMIT stays 1 and the next picture copies again, as the RTL does. A row in `Where requests meet`.
     - None. No run asserts the core reset in that cycle.
     - Not tested; specified from the RTL.
   * - SR-8
     - moderate
     - Streams whose first-of-picture flags or macroblock counts disagree have no defined outcome.
     - The interface requires every source to send the same pictures with the same number of whole macroblocks and leaves other streams unspecified. A status bit for them would be a new feature.
     - None.
     - Not tested; listed as a requirement on the sources.
   * - SR-9
     - minor
     - "The last macroblock of one picture and the GMC pass of the next never share a set" is false when COMMIT is 0.
     - Reworded: the first GMC pass of a picture never runs while a macroblock of the picture before still reads the shadows.
     - None needed.
     - Text only.
   * - SR-10
     - minor
     - A control reset near a picture start while ports run ahead loses a committed set, and software cannot tell which set the picture used.
     - No change. The control reset returns the registers to their reset values with COMMIT clear, and software writes and commits a set again after it, as before the change.
     - ``ctl_reset``, control reset in mid-traffic.
     - Passes.
   * - SR-11
     - minor
     - The edges of ``STATUS.WAIT_COMMIT`` and a COMMIT write on the edge of a discard are not given.
     - WAIT_COMMIT rises with the synchronized core reset and falls on the copy's core edge. A row in `Where requests meet` gives the discard.
     - ``sets`` reads WAIT_COMMIT around the first commit.
     - Passes; the write on the discard's edge is not tested.

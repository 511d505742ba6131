Steerage-ME design review
=========================

Before the RTL, the plan was reviewed against the requirements by reading only
the two. The review worked concrete cases through the plan, recomputed its
budgets, and kept only faults it could show. A second reading of the plan later
added cases R2-1 to R2-5. Each finding below was fixed in the plan or the
specification, and each has the test or run that covers it. The README's table
gives the results of those runs and the commit they come from.

========= ========== ============================================================ ==================================================== =============================================
Finding   Severity   Failing case                                                 Fix                                                  Test or run
========= ========== ============================================================ ==================================================== =============================================
DR-1      serious    The first plan took 0.53 um2 a cell, so 26,500 um2 for       Area from the ASAP7 cell mix (about 0.19 um2 a       First synthesis (cell count and area in
                     50,000 cells, and drew a south row of macros 308 um long.     cell), a core near 240 x 145 um, window banks as     runs/), the floorplan run and the floorplan
                     SDFHx1 is 0.365 um2 and NAND2xp5 0.058 um2, so the core is    two rows of two facing pairs in the south-west.     check script.
                     near 235 x 141 um and the row does not fit.
DR-2      serious    For a pan of (4.5, 0.5), half of the 64 warp groups           The warp unit keeps the previous word pair, GMC      Workload run with GMC-chosen macroblocks and
                     straddle two tile words; with the prediction re-warping,     samples are kept in the current buffer's spare       the 4 degree rotation, FIGURE cycles_per_mb.
                     a GMC macroblock took 520 to 552 cycles against 512.          words, and the next GMC pass runs beside the
                                                                                  current macroblock.
DR-3      serious    Tile (128 write cycles) and strip (64) did not fit the       Tile beats precede the strip and enter the idle      Stall runs with gaps and back-pressure on
                     120 cycles that win_ready left open, and a tile sent after    tile at any time; win_ready holds only strip         every stream, tile and strip beats included.
                     the strip deadlocked the GMC pass.                           beats that arrive before the last window read.
DR-4      serious    Candidates at -1/2 and +1/2 have origins v-1 and v, each     Interior samples shared, the edge outputs            Edges run: steps at every block edge of every
                     mirrored at its own block edge: with ref[v-1] = 0 and 100    computed once for each origin, Q+2 rows a strip.     partition, against the model.
                     elsewhere the shared half sample is 109 for one and 100 for
                     the other.
DR-5      serious    Quarter samples averaged vertically filtered rows, giving    Separable order: horizontal eight-tap, horizontal    Edges run: all sixteen quarter phases with
                     avg(V8(I), V8(H)) instead of V8(avg(I, H)) for a (1/4, 1/2)   bilinear, vertical eight-tap, vertical bilinear.     clipping data; model check of the order.
                     candidate, off by up to 32 where clipping occurs.
DR-6      serious    A cur beat offered as rst_n fell was taken and lost, and     Ready outputs gated by the synchronized reset;       Core reset and control reset runs, each
                     beat 8 was then taken as beat 1; an AXI write accepted just  discard to a picture start after a core reset;      alone in mid-traffic, with an access in the
                     before the control reset never got its response.             first and last flags on dec and pred.               first cycle after it.
DR-7      serious    A picture start fell between the second and third warp       Commit bit: a picture start copies the set only      Sets run: a set written across a picture
                     point writes, so the picture used a mixed warp; after a      when it is set, then clears it; writes to the set    start, and a control reset before a picture
                     control reset the next picture copied the defaults.          are ignored while it is set.                         start.
DR-8      serious    The clamp ECO fixed the address but kept the fraction:       The ECO clamps the full fixed-point position and     ECO test with positions just outside each
                     x = -3.25 gave 160 instead of the edge value 40, and         zeroes the fraction where it clamps.                 edge (after first sign-off).
                     x = 63.5 still wrapped its second tap.
DR-9      serious    An RVT SDFHx1 takes 99 ps clock-to-output and 36 ps setup    LVT flip-flops and clock buffers, named first in     Placed timing at the slow corner with scan
                     at the slow corner, so a 700 ps stage missed by 17 ps.       synthesis; 680 ps of logic a stage.                  flip-flops; SLVT share.
DR-10     minor      SRAM power left out each macro's own 1.345 pJ a clock edge   SRAM clocks gated between accesses; grid sized       Sign-off power and static IR drop.
                     and 0.13 mW of leakage.                                      for 180 mA.
DR-11     minor      About 1,030 SRAM inputs with 50 ps of hold could take some   SRAMs clocked slightly early by useful skew.         Clock tree and hold repair records.
                     5,000 hold buffers.
DR-12     minor      When macroblock n picks GMC, the predictor of n+1 needs an   The warp unit accumulates the averaged GMC vector    Modes run: a GMC macroblock followed by a
                     averaged GMC vector that no unit formed.                     and passes it to the decision and to dec.            four-vector one, against the model.
R2-1      serious    Vectors held back let strip n+2 overwrite the 16 columns     A strip or window load waits for the last window     Late vectors run: integer vectors held back
                     that macroblock n+1 still needs, because the ready rule      read of the macroblock before it in stream order,    by over 200 cycles.
                     looked only at the current macroblock.                       whether or not that macroblock has started.
R2-2      serious    At a picture boundary one shadow set served the last         Picture start is after the previous picture's last   Sets run with pictures back to back; modes
                     prediction of one picture and the first GMC pass of the      prediction pass; the first GMC pass of a picture     run with a GMC macroblock first.
                     next, so one of them used the wrong set.                     waits for it.
R2-3      serious    A core reset lost the cur port's buffered first beat of the  Picture numbers on win, cur and ivec; after a core   Core reset run near a picture boundary.
                     next picture, and the ports then realigned one picture       reset the ports discard on until all three hold
                     apart.                                                       the first beat of the same picture.
R2-4      serious    An asynchronous reset assertion reached registers on         Plain two-flip-flop synchronizers for assertion      Crossings check (the raw resets reach only
                     different edges, so a picture could start with default       and release, so every register sees the reset on     the synchronizers) and timing of the
                     lambda and the old warp points, and win_ready fell within    one edge.                                            synchronized reset as a path.
                     a cycle.
R2-5      serious    After a core reset the shadows were lost but COMMIT was      After a core reset, whole pictures are discarded     Core reset run: WAIT_COMMIT reads 1 until
                     already clear, so the next picture ran with reset values.    until one starts with COMMIT set; STATUS shows       software commits, then the picture matches.
                                                                                  WAIT_COMMIT.
========= ========== ============================================================ ==================================================== =============================================

The review did not take a reading in which a field strip needs 16 rows: with
the standard's block-edge mirroring a field strip reads only its own rows, Q+2 in
all, so the field passes stay at 10 row steps a strip.

Runs
====

Each run takes the committed RTL through synthesis and placement with
``make place ROW_WIDTH=N``. Timing is read at the slow corner (SS, 0.63 V,
100 C) with the sign-off constraints of mode func: 5% derates on cells and
nets, 27 ps of setup and 8 ps of hold uncertainty, and, up to placement,
ideal clocks. Scan flip-flops and clock gates are in the netlist, so the
figures include the scan swap. Up to placement hold is an ideal-clock
figure.

From the clock tree on (``make cts route final``) the clocks are propagated,
and both modes, func and shift, are timed at SS for setup and at FF for
hold. The clock tree figures rest on placement estimates, the routed ones
on extracted wires, and the sign-off row is the whole sign-off run.

Results
-------

Slack is in ps. The synthesis slack is the synthesis tool's own estimate of
the layout. Overflow is the global placement's final density overflow and
the overflow of a trial global route in tracks. DRC counts the faults of
``check_placement``. Area is that of the standard cells after synthesis, and
of cells and SRAMs after placement. For routing, Overflow is that of the
global route and DRC counts the router checker's violations. For sign-off,
DRC counts the deck's judged markers, and the area leaves out taps, fill and
decaps.

===== ======= ========== ====== ====== ====== ============ ===== ==========
Run   Commit  Stage      WNS    TNS    Hold   Overflow     DRC   Area (um2)
===== ======= ========== ====== ====== ====== ============ ===== ==========
w4    93db787 synthesis  -2     --     --     --           --    9,613
w4    93db787 placement  +3.1   0      +0.1   0.100 / 1    0     18,939
w8    93db787 synthesis  -3     --     --     --           --    13,216
w8    93db787 placement  -12.0  -29.0  +0.1   0.100 / 1    0     22,922
w4    3560f7d clock tree +16.3  0      +10.0  --           0     19,405
w4    3560f7d routing    +12.0  0      +4.2   0            0     19,530
w4    3560f7d sign-off   +20.2  0      +6.1   --           630   19,408
w4    7c8087b sign-off   +25.4  0      +8.0   --           0     19,432
w4    b2e3f9e sign-off   +25.4  0      +8.0   --           0     19,432
w4    257c6f1 sign-off   +25.4  0      +8.0   --           0     19,432
eco   13597e9 ECO stage  +13.5  0      +8.4   --           0     --
eco   13597e9 sign-off   +25.4  0      +8.0   --           0     19,441
w4    2a02060 release    +25.4  0      +8.0   --           0     19,432
eco   2a02060 release    +25.4  0      +8.0   --           0     19,441
eco   ee7c8a7 fast stage -163.0 --     +7.5   --           0     --
eco   ee7c8a7 fast slack -152.5 --     +6.5   --           --    --
eco   ee7c8a7 ECO stage  +17.5  0      +7.8   --           0     --
eco   ebf0d30 sign-off   +25.0  0      +6.5   --           0     19,454
w4    212743b release    +25.4  0      +8.0   --           0     19,432
eco   212743b release    +25.0  0      +6.5   --           0     19,454
w8    f51ce9f synthesis  --     --     --     --           --    13,234
w8    f51ce9f placement  -21.7  -51.4  +0.0   0.099 / --   0     22,956
w8    f51ce9f clock tree +15.6  0      +10.0  --           0     --
w8    f51ce9f routing    +8.3   0      +8.3   --           0     23,599
w8    f51ce9f sign-off   +15.5  0      +8.5   --           0     23,461
w8    258caef placement  -0.5   -0.5   +0.0   0.099 / 2    0     22,930
w8    258caef clock tree +15.6  0      +10.0  --           0     --
w8    258caef routing    +33.3  0      +7.6   0            0     23,583
w8    0905e91 sign-off   +42.1  0      +7.6   --           0     23,445
w4    4196c79 sign-off   +25.4  0      +8.0   --           0     19,432
eco   4196c79 sign-off   +25.0  0      +6.5   --           0     19,454
w8    4196c79 sign-off   +42.1  0      +7.6   --           0     23,445
w4    38b6146 sign-off   +25.4  0      +8.0   --           0     19,432
eco   38b6146 sign-off   +25.0  0      +6.5   --           0     19,454
w8    38b6146 sign-off   +42.1  0      +7.6   --           0     23,445
w4    38b6146 release    +25.4  0      +8.0   --           0     19,432
eco   38b6146 release    +25.0  0      +6.5   --           0     19,454
w8    38b6146 release    +42.1  0      +7.6   --           0     23,445
lp    61be1b9 synthesis  --     --     --     --           --    12,880
lp    61be1b9 placement  -11.0  -28.2  -0.1   0.100 / 0    0     22,538
lp    61be1b9 clock tree +17.6  0      +10.0  --           0     --
lp    61be1b9 routing    +24.2  0      +8.9   0            0     --
lp    61be1b9 slack only +29.1  0      +7.6   --           --    --
lp    a363236 synthesis  --     --     --     --           --    12,744
lp    a363236 placement  +12.1  0      -5.7   0.100 / 0    0     22,386
lp    a363236 clock tree +15.8  0      +10.0  --           0     --
lp    a363236 routing    +28.8  0      +4.2   0            0     23,282
lp    1bed2e0 sign-off   +34.9  0      +7.9   --           0     --
lp    7752093 placement  -6.7   -12.0  -5.8   0.100 / 0    0     --
lp    7752093 routing    +16.5  0      +6.0   0            0     --
lp    7752093 sign-off   +20.8  0      +6.3   --           0     --
lp    3f7ec5c slack only +24.5  0      +3.8   --           --    --
w4    b01e52e sign-off   +25.4  0      +8.0   --           0     19,432
eco   b01e52e sign-off   +25.0  0      +6.5   --           0     19,454
w8    b01e52e sign-off   +42.1  0      +7.6   --           0     23,445
1g25  aa003f9 synthesis  -58    --     --     --           --    9,916
1g25  aa003f9 placement  +10.5  0      +0.7   0.099 / 2    0     19,315
1g25  aa003f9 clock tree +2.0   0      +10.0  --           0     19,933
1g25  aa003f9 routing    +12.5  0      +6.1   0            0     20,045
1g25  aa003f9 sign-off   +19.0  0      +8.3   --           0     --
lp    b01e52e sign-off   +34.9  0      +7.9   --           0     --
w4    b01e52e release    +25.4  0      +8.0   --           0     19,432
eco   b01e52e release    +25.0  0      +6.5   --           0     19,454
w8    b01e52e release    +42.1  0      +7.6   --           0     23,445
lp    b01e52e release    +34.9  0      +7.9   --           0     --
lp    99d092c routing    +11.7  0      +4.7   0            0     --
lp    99d092c sign-off   +20.8  0      +5.4   --           0     --
lpe   99d092c sign-off   +20.8  0      +5.4   --           0     --
w4    9018649 release    +25.4  0      +8.0   --           0     19,432
eco   9018649 release    +25.0  0      +6.5   --           0     19,454
w8    9018649 release    +42.1  0      +7.6   --           0     23,445
lp    9018649 release    +20.8  0      +5.4   --           0     --
lpe   9018649 release    +20.8  0      +5.4   --           0     --
w4    808ef33 sign-off   +23.0  0      +8.3   --           0     19,515
1g25  808ef33 sign-off   +41.1  0      +5.8   --           0     19,964
eco   0829a7e sign-off   +23.0  0      +8.3   --           0     19,536
w8    0829a7e sign-off   +20.0  0      +8.3   --           0     23,427
lp    0829a7e sign-off   +22.8  0      +8.0   --           0     23,056
lpe   f64fa71 sign-off   +22.8  0      +8.0   --           0     23,056
lpe   9c0163f sign-off   +22.8  0      +8.0   --           0     23,056
1g25  0577324 sign-off   +14.1  0      +7.8   --           0     19,903
1g25  2bf5413 sign-off   +18.2  0      +7.6   --           0     20,029
1g25  6934dd9 sign-off   +17.5  0      +8.3   --           0     20,024
===== ======= ========== ====== ====== ====== ============ ===== ==========

Width 4 is the build: its cell count was the nearest to the first estimate of 50,000
(see the row width record). Its placed design has 68,282 standard cells
without taps, 14,945 scan flip-flops in 16 chains of 933 or 934, and 6.5% of
its cells in SLVT. The core is 237.60 x 140.94 um inside a die of 241.92 x
145.26 um, at 51.95% utilization after the floorplan and 57% after
placement. Early sign-off (``make early``) passes its sdc, constrained,
exceptions and tap checks on this placement.

======================= ======== ======== ===============================================
Record                  Width    Commit   Decision
======================= ======== ======== ===============================================
``row_width.rst``       4 and 8  93db787  build width 4, worst paths for the RTL owners
``equiv.rst``           4        3187d88  placed netlist proved equal to the RTL
``clock_tree.rst``      4        3560f7d  SRAM clocks hung near the root, about 50 ps
                                          early; port buffers; both modes repaired
``routing.rst``         4        3560f7d  no capacity adjustment or blockage needed;
                                          fillers of every flavour before detailed route
``first_signoff.rst``   4        3560f7d  FAIL on drc (grid vias), structure and
                                          record; each item in ``signoff/pending``
``second_signoff.rst``  4        7c8087b  grid stacks with two V6 columns clear drc;
                                          every check passes, figures recorded
``mutants.rst``         4        10344ba  three survivors left, each shown
                                          unreachable or timing-only; seed-1
                                          draw 28 of 30 and 18 of 20 (b8860f4)
``closure.rst``         4        bc7d134  whole run with the frozen outline;
                                          DRC draws reach 223 windows, the
                                          flow's deck the other 152, no
                                          judged marker
``worst_paths.rst``     4        257c6f1  worst paths per unit; what limits
                                          each class
``eco.rst``             4        ebf0d30  tile-edge clamp ECO beside the
                                          tile macros after three trials: 234
                                          cells added, none removed or moved;
                                          sign-off passes but for its record
``release.rst``         4        2a02060  Release 1.0: both levels from a
                                          fresh clone, SIGNOFF PASS, release
                                          bars passed
``release_1_1.rst``     4        212743b  Release 1.1: both levels from a
                                          fresh clone of 9a93428, SIGNOFF
                                          PASS, release bars passed
``release_2_0.rst``     4 and 8  38b6146  Release 2.0: three levels from one
                                          fresh clone, SIGNOFF PASS in make
                                          signoff and under the release bars;
                                          DEF sums unchanged
``release_2_1.rst``     4, 8 and b01e52e  Release 2.1: four levels from one
                        8 low             fresh clone, SIGNOFF PASS in make
                        power             signoff and under the release bars;
                                          released DEF sums unchanged; power
                                          by kind before and after
``index_wrap.rst``      4 and 8  6073da1, one picture of 4,160 macroblocks
                                 38b6146  takes the dec index across 4,096;
                                          every beat matches the model, also
                                          under back-pressure and across a
                                          core reset at macroblock 4,095;
                                          17 fault runs of the stress
                                          bench's checks at each width
``clamp_cells.rst``     4 and 8  f51ce9f  the 486 cells between the clamps
                                          come from synthesizing other text,
                                          not from logic; the clamp's own
                                          logic is 33 gates at width 4 and
                                          130 at width 8
``w8_function.rst``     8        778dd11, the derivative passes its bench,
                                 38b6146  coverage and mutant bars on two
                                          draws; warp unit bench and index
                                          wrap at width 8; survivor 105
                                          proved equal on 15 of the search
                                          engine's 18 outputs
``w8_signoff.rst``      8        0905e91  released power mesh, whose straps
                                          cross the bank channels; control
                                          registers held under their pins;
                                          SIGNOFF PASS
``w8_worst_paths.rst``  8        4196c79  worst paths per unit of the routed
                                          derivative
``lp_function.rst``     8, low   a363236, the low-power grade passes its bench,
                        power    b002b34  coverage and mutant bars on two
                                          draws; every port alike with the row
                                          width 8 grade in all ten runs; seven
                                          survivors alike with the grade at
                                          every port, survivor 15 not
``lp_signoff.rst``      8, low   1bed2e0  62.29 mW against 79.45 mW, by unit
                        power             and kind; gates kept where the
                                          placer put them; skew bound of 20 ps
                                          missed (23.7 ps); SIGNOFF PASS; the
                                          flow's deck passes the 143 windows
                                          that nine draws left (b01e52e), and
                                          the 4 V1.S.4 markers it first found
                                          lie inside the stock DFFHQNx1
``lp_spares.rst``       8, low   99d092c  the grade laid out again with 96
                        power             spare groups and revision ties;
                                          every cell within 14.2 um of a
                                          group; SIGNOFF PASS at 62.40 mW
``lp_eco.rst``          8, low   99d092c  metal-only ECO: 0 cells changed, 8
                        power             nets rerouted, M1 to M5 and V1 to V4
                                          changed; SIGNOFF PASS; every port
                                          alike with the grade but the two
                                          new read values
``release_3_0.rst``     4, 8 and 9018649  Release 3.0: five levels from one
                        8 low             fresh clone, SIGNOFF PASS under the
                        power             release bars in make signoff; DEF
                                          sums of the first three unchanged
``1g25_signoff.rst``    4, 1.25  aa003f9  the speed grade at 800 ps: four RTL
                        GHz               changes and placement sizing from
                                          -5.9 ps to closure; reset copies at
                                          the ports taken out after the
                                          crossing check and the testbench;
                                          SIGNOFF PASS at +19.0 ps
``release_4_0.rst``     all      7964f11  Release 4.0: six levels from one
                                          fresh clone, SIGNOFF PASS under the
                                          release bars, five DEF sums
                                          unchanged
``design_fixes.rst``    all      eac40aa  three design fixes: each new test
                                          fails on b458698 and passes after;
                                          every level's bench
``g25_window_rate.rst`` 4, 1.25  06d278f  the speed grade's strip filled beside
                        GHz               the passes: 663 to 611 cycles a
                                          macroblock on window modes
``fixes_signoff.rst``   all      808ef33, six levels laid out again from one
                                 0829a7e, fresh clone; the ECO's two-gate
                                 f64fa71  split, the scan enable repair at row
                                          width 8, the metal-only ECO's
                                          revision loads
``g25_far_vectors.rst`` 4, 1.25  0577324  the speed grade's late strip and fill
                        GHz               rows beside reads: 663 to 597 cycles a
                                          macroblock with far vectors, 628 at
                                          worst on swing content (a miss); the
                                          spare reach on the new layout
``g25_strip_reach.rst`` 4, 1.25  6934dd9  the speed grade's passes of a strip
                        GHz               still to come: 658 to 606 cycles a
                                          macroblock on window_rate, 633 on the
                                          extremes run's field content (a miss);
                                          the scan enable repair stage; the
                                          prediction order rewritten for the
                                          mutants group; a kit cell barred
                                          from repair for its own DRC marker
======================= ======== ======== ===============================================

Checks
------

``make ci-flow`` runs the flow through global placement and the scan stitch,
then the checks of ``flow/checks/`` and ``scripts/check_floorplan.py``, and
last ``make check-faults``, which hands each check a broken input and passes
only if the check fails on it with its own message. The last such run on the
width-4 placement printed:

::

    FAULT: build/w4/pnr/faults/unmatched.sdc names nothing with: get_ports dec_dta*
    FAULT: unconstrained endpoint u_core_reset/stage1$_DFF_P_/D
    FAULT: unconstrained endpoint u_ctl_reset/stage1$_DFF_P_/D
    FAULT: u_tile_store\/g_buffer\[0\].u_even\/u_macro overlaps u_tile_store\/g_buffer\[0\].u_odd\/u_macro
    FAULT: u_control_regs\/aw_held$_DFFE_PP_/VDD is not on VDD
    FAULT: north pins are out of order

The faults are a misspelt port pattern in the func constraints, the func
constraints without the resets' bound, a tile SRAM turned R180 onto its
neighbour and off the grid, a scan flip-flop whose VDD pin was disconnected,
and a north pin moved 2 um east. By hand the floorplan check also failed on
a DEF with an SRAM turned S and on one with a scan input cut out of its net
(chain 8 broke after 546 flip-flops). The supply check first failed on a
real fault: the swapped scan flip-flops had no supply until the swap was
followed by ``global_connect``.

``make equiv`` proves the placed netlist equal to the RTL with scan held in
functional mode, in about 20 s at width 4. It fails unless the proof
completes, and it found an inverter removed before ``win_ready``
(``equiv.rst``).

``make own-checks`` runs the checks of ``checks.mk`` for figures that
sign-off does not measure, and ``make own-faults`` shows each failing on its
broken input (``own_checks.rst``). Both take about 25 s at width 4.

=============== ==================================== =============================== ==============================
Target          Holds                                Width 4, placed                 Fault it caught
=============== ==================================== =============================== ==============================
``scan-chains`` 16 chains within one flip-flop       933 to 934 flip-flops           a scan input cut from its net
``outline``     52% utilization, 5:3, north long     51.96%, 241.87 x 145.26 um      die turned, window SRAMs
                                                                                     left out
``slvt-share``  at most 32% of the cells in SLVT     4.12%                           limit of 1%, RVT relabelled
``scan-sim``    a random pattern through every       16 of 16 chains shift           a scan input tied to
                chain in gate-level simulation                                       ``scan_en``
``four-state``  no x at handshake and flag outputs   17 of 17 known                  ``b_pending`` without reset
                after reset (RTL)
``rate-loop``   four-vector loop at most 5 cycles    3 cycles                        predictor job 3 cycles late
=============== ==================================== =============================== ==============================

Open points
-----------

* The SRAMs' lead on the registers is tuned on placement estimates, and
  routing moved it by up to 16 ps, so the tightest SRAM input keeps 8 ps of
  hold at FF (``clock_tree.rst``, ``second_signoff.rst``).
* The window banks stand at the core's west edge, so the west pins from
  58 um up to the banks' top at 92 um have only the 2.16 um margin before
  the SRAMs. They routed with no violation.
* The rows between the two rows of window banks are dropped, being under
  2 um high.
* Synthesis still warns (FLOW-064) that in its own runs from power-up the
  cells give x at ``ivec_ready`` and 15 more outputs, where the RTL has a
  value, tracing it to ``u_control_regs/aw_held`` and others. Every control
  register has a synchronous reset, and the four-state reset run of the RTL
  (``make four-state``), the gate-level runs of sign-off from random starts
  and all ones, and the netlist runs of ``start_states.rst`` from X all see
  these outputs known once the synchronized reset has acted. We read the
  warning as coming from power-up runs without a reset, and left it.

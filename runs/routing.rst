Routing
=======

``make route`` (``flow/route.tcl``) routes the clock tree database of commit
3560f7d on M2 to M7, with no capacity adjustment on any layer. M8 and M9 carry
only the power mesh.

Global route
------------

The first routes overflowed by 1,465 tracks on 910 gcell edges, and the
router's own iterations cleared them all:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M4              958699        204274           21.31%             0 /  0 /  0
    Total          6004103        890968           14.84%             0 /  0 /  0
    Tightest area (73.0, 42.2) (75.2, 44.5) um: 113% of what detailed routing can fill; 0.1% of the die is above 100%.

The tightest area is the mouth of the 12 um channel between the two macros
of window bank 1, where it opens into the gap below the upper bank row. The
north edge is quiet (``runs/congestion_north.png``, OpenROAD's own global
route of the final placement): the band where the 729 pins on M5 and M7
land is among the coolest parts of the map, and the hot spots lie in the
logic below it. Neither the pin funnel nor the channels needed a blockage or
a lower placement density.

Repair and fill
---------------

Repair on the global routes found no setup miss and 209 ends under 5 ps of
hold, which took 1,292 buffers. Decap and filler cells then fill every gap
of the rows before detailed routing, so that no cell is placed against
finished wires. A first try offered the LVT fillers alone and stopped with
``DPL-0050 No fillers found for RVTN``, because a gap takes the threshold
flavour of its neighbours, so all three flavours are offered now (94,405
cells). The kit has no metal fill rules and its deck checks no density, so
no metal fill is drawn.

Detailed route
--------------

The detailed router took 12 s on 8 threads. Its violations fell from 6,721
after the first pass to 0 after the sixth, and its checker found none on the
finished layout. The LEF has no antenna rules, so ``check_antennas`` finds
nothing and no diode exists to insert. Signal wires total 513,840 um with
766,438 vias, none above M7.

Timing
------

Slack is in ps, setup at SS and hold at FF, worst over both modes.

=============================== ========= ====== ====== ========== =====
Stage                           Setup     TNS    Hold   Overflow   DRC
=============================== ========= ====== ====== ========== =====
placement, ideal clocks         -16.7     -68    +0.4   0          0
clock tree, estimates           +16.3     0      +10.0  --         0
routing, extracted              +12.0     0      +4.2   0          0
sign-off (slack check)          +20.2     0      +6.1   --         --
=============================== ========= ====== ====== ========== =====

The placement figures are those of the netlist of this run, whose misses in
the search engine and the decision unit were repaired after the tree, since
placement repairs only slew and load. Its overflow is that of a trial global
route. The worst setup
end after routing is ``u_decision/decided[1][6]``, from ``j_cost``. The worst
hold end is ``addr_in[0]`` of ``g_bank[2].u_odd``, the SRAM whose clock leads
the registers least after routing (``clock_tree.rst``).

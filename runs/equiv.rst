Equivalence of the placed netlist
=================================

``make equiv`` proves that the placed design equals the RTL. It is the last
netlist that CI builds: the synthesis netlist after the scan swap, the scan
stitch and placement with its repair buffers. The run below is from commit
3187d88 at row width 4, built from scratch in a clean export of that commit
with 4 threads.

How it is compared
------------------

The netlist (``build/w4/pnr/9_place.v``) is written from the placed
database by ``flow/write_netlist.tcl``, without the tap cells. The reference
is the RTL of ``design.json`` read flat at ``ROW_WIDTH=4``, top
``steerage_me``. The SRAM macros and the instantiated clock gates are
library cells in both designs, so the SRAMs are compared at their pins.

The scan logic is compared in functional mode. ``scan_en`` is held low,
which leaves the scan muxes of the swapped flip-flops and the test enables
of the clock gates on their functional path. ``scan_out`` is taken off both
designs, because the RTL ties it low and the stitch drives it from the
chains. ``test_mode`` is left free, so the reset bypass is compared too.

The claim is sequential. Registers are not paired by name, and every
power-up state of the netlist has to behave like some power-up state of the
RTL, at every output and SRAM pin, for every input sequence. ``clk`` is the
only clock input. ``ctl_clk`` comes out of the clock gate
``u_ctl_clock_gate`` inside the design, and the checker refused it as a
clock name because it is not a port. Pulses on clocks and resets are not
judged. An x in the RTL (a few multiplexer defaults) is not a don't-care,
so the netlist must agree whatever value the x takes.

The inner stages of synthesis guide the proof. Without them the proof had
not finished after 5 minutes. Only a completed proof passes. A refusal, a
crash or a proof still open at the 600 s budget fails the target.

Result
------

====================================== ============ ======== ============
Input                                  Result       Time     Exit
====================================== ============ ======== ============
placed netlist, commit 3187d88         equivalent   19 s     0
inverter before ``win_ready`` removed  different    136 s    1
inverter in the search engine data     no answer    508 s    2
path removed (commit 6da76fb)
====================================== ============ ======== ============

The proof compared 1,434 points, among them 306 output bits and 1,044 pins
of the 14 SRAMs. Synthesis kept 14,946 register bits of the RTL as
flip-flops under their own names and removed 478 that nothing reads. All
kept flip-flops but the four reset synchronizer stages are scan flip-flops
after the swap. Peak memory was 1.6 GB.

From a clean export, ``make equiv`` took 70 s including synthesis and all
layout stages. In CI the placed stage is built for the early sign-off
anyway, so the target adds about 20 s.

The checker's own lines from these runs are in ``tools/equiv_log.txt``.

Faults
------

``tools/equiv.sh --fault`` runs the same job on a copy of the netlist in
which the inverter before the first ready or valid output is replaced by a
wire. At commit 3187d88 that was the inverter before ``win_ready``, and the
checker reported the difference at ``win_ready`` and exited 1. The faulty
copy stays under ``build/``.

A first fault took out the inverter between ``tag[11][34]`` and
``cur_rd_word[1]`` of ``u_search_engine``. These registers have no reset,
and the checker found no relation between the registers within its budget
and gave no answer (exit 2). The target fails on that too, but the run
takes most of the budget and does not point at the fault. We therefore use a
fault at a handshake output, whose register has a reset, to show that a
difference is found.

Not checked
-----------

* Scan shift (``scan_en`` high). The chains are traced by
  ``make check-floorplan`` instead.
* Glitches on the gated clocks and on the resets.
* The inside of the SRAM macros.
* Stages after placement. Once CI runs the clock tree or routing,
  ``flow/write_netlist.tcl`` must read the last stage.

Start states
============

The block has to work from whatever state it powers up in, once the reset
has reached its logic. We ran the nine testbench runs from zeros, all ones,
random starts and X, on the RTL, on the RTL as Yosys reads it and on a
netlist synthesized from it. Outputs are judged from the clock edge on which
the synchronized reset first drives the logic, which is the second edge with
the reset port low.

Runs
----

Results are for commit 78218f1. Each line is all nine runs, and a run passes
when it ends with ``BENCH PASS`` and no assertion fired. The Verilator build
is the one of the sign-off bench check (``--x-initial unique --x-assign
unique``). Random starts are ``+verilator+rand+reset+2`` with
``+verilator+seed+N`` in Verilator, and all ones is
``+verilator+rand+reset+1``. The four-state simulator starts from X, or from
random values of the block's registers.

============= ========== =========================================== ===========
Model         Simulator  Start states                                Passed
============= ========== =========================================== ===========
RTL           Verilator  zeros, as the sign-off bench check runs it  9 of 9
RTL           Verilator  seeds 1 to 5 and all ones                   9 of 9 each
RTL           four-state X, and random starts 1 to 3                 9 of 9 each
Yosys reading Verilator  zeros, seeds 1 to 5, all ones               9 of 9 each
netlist       four-state X, random flip-flop starts 1 to 3, all ones 9 of 9 each
============= ========== =========================================== ===========

The Yosys reading is ``read_slang --top steerage_me --single-unit --compat vcs
--ignore-timing --ignore-assertions``, then ``proc``, ``flatten`` and ``opt``,
with ``pmuxtree`` and ``bwmuxmap`` so that Verilator takes the written file.
A second reading with ``opt_expr -mux_undef -mux_bool``, ``opt_reduce -fine``
and ``wreduce`` in place of ``opt`` behaves the same. Both give the RTL's cycle
counts and outputs in every run, so we found no construct read differently
other than the warp unit's spare-word assembly, rewritten in 7cebf3b. The old variable
part-select write still fails 8 of the 9 runs on this reading, with zero bytes
in the prediction rows, so the comparison does catch such a difference.

Before and after
----------------

Before is 7cebf3b. Its top already connects a reset to the window store,
which the module only gets in ce2ef5c, so that connection was left out.

=============== ================ =========================================== ======
Start           Simulator        Before                                      After
=============== ================ =========================================== ======
zeros           Verilator        9                                           9
seeds 1 and 4   Verilator        0, current buffer check before the reset    9
seed 3          Verilator        0, four-vector loop check before the reset  9
seeds 2 and 5   Verilator        9                                           9
all ones        Verilator        9                                           9
X               four-state       0, window store check at the first three    9
                                 edges, quarter result check at the first
                                 macroblock
random 1        four-state       0, current buffer check                     9
random 2        four-state       0, quarter result check for part 7 at the   9
                                 first edge
random 3        four-state       9                                           9
=============== ================ =========================================== ======

The Verilator failures read like this::

    [0] %Error: me_cur_buffer.v:95: Assertion failed in steerage_me_tb.dut.u_cur_buffer.g_buffer[1]: two clients in current buffer 1 at once
    [1000] %Error: me_decision.v:767: Assertion failed in steerage_me_tb.dut.u_decision: four-vector loop took 6 cycles to the rate terms of part 4

Fixes
-----

**Checks before the reset.** The assertions were guarded by ``!rst``, and the
window store's not at all. For the first two edges the synchronizer output is
itself random or X, so ``!rst`` can hold while every register is still
random. Each checking module now keeps a simulation-only flag that the first
reset sets, with a start value of 0, and checks only while the flag is set and
``rst`` is low. The window store takes the core reset for this. In a copy with
the conditions of the current buffer, window store, rate loop and
``mb_start`` checks weakened, each of them fired in the modes run. The other
two decision checks share the ``mb_start`` check's guard.

**Unknown control state in the decision.** ``res_part`` of the search engine
had no reset. The decision builds its slot mask as ``{7'd0, quarter_valid} <<
quarter_part`` in every cycle, and a shift by an unknown amount is unknown in
four-state simulation even when the shifted bit is 0. From X, ``received``
turned unknown right after the reset, and at the first ``mb_start`` so did the
pick, issue, L, M, J and S valid bits and ``block_job``, until the results of
the first macroblock were in. The quarter result check fired for parts 0 to 6.
``res_part`` and ``res_step`` now take the reset. From X, no register that
the core or control reset clears holds an unknown value from cycle 13 on in
the modes, core reset and control reset runs.

**Registers without a reset.** We listed every flip-flop without a reset from
Yosys (after ``proc`` and ``opt_dff``) and looked at what reads it. The
request and read valid bits of the SRAM wrappers (``access``,
``read_pending``) had none and followed the enables one edge late, so after a
random start a macro could be clocked in the first cycle of the reset. They
now take the core reset. The rest are data and tags that are read only under
a valid bit that is reset: the port entries, the search engine's tag pipeline
and pass settings, the decision's context, parts and costs, the warp unit's
data path, the AXI write address, data and read data, the read steering of
the stores and buffers, the read-out's word parity, and ``decided_buf`` and
``win_long`` in the sequencer.

**Testbench.** The output checks used to wait until 16 cycles after the
power-on reset was released. The checks of the core ports now start on the
second clock edge with ``rst_n`` low, and the AXI checks on the second control
clock edge with ``ctl_rst_n`` low. One edge earlier they fail from X (unknown
ready and valid at cycle 1, unknown AXI handshakes at cycle 3), so the gate
covers the undefined span and nothing more, and the ports are now judged
through the power-on reset as well.

Open
----

* Synthesis still warns that in its own power-up runs on drawn inputs the
  cells give unknown values at ``ivec_ready`` and 15 more outputs, and it
  names ``aw_held``, which has a control reset. The warning stays when the
  reset inputs are named to synthesis and, in a trial copy, when the control
  clock gate is held open. The four-state simulation of the netlist has every
  port known from the reset edge on and passes all runs, so we read it as a
  case of the synthesis runs rather than a missing reset. Whether to build
  such choices as gates is a setting of the synthesis script (see
  ``tools/``).
* A four-state run in which every decision's macroblock index came out one
  too high was not reproduced, neither before nor after these fixes. The
  indices of all nine runs are right from X, and the unknown decision state
  above is the control state that X changed.
* The netlist runs use the synthesized netlist at 78218f1 (63,252 cells, clock
  met by the synthesis estimate), not a placed or routed one, and the
  sign-off gate-level check was not run.

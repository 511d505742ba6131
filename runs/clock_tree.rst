Clock tree
==========

The tree is built by ``make cts`` (``flow/cts.tcl``) from the placed width-4
database of commit 3560f7d, and routed by ``make route``. One tree serves
``clk``. The tree builder balances the branches behind the 14 register clock
gates against the rest, ``u_ctl_clock_gate`` and its 185 control registers
among them. It used 596 LVT buffers (BUFx24 at the root, BUFx4, BUFx8 and
BUFx12f below) in up to 8 levels, with clock wires priced as M5, a skew bound
of 20 ps and a slew aim of 55 ps at the slow corner.

SRAM clocks
-----------

Every SRAM has its own clock gate, and its inputs need 50 ps of hold at
every corner. We take the 14 gates off ``clk`` before the tree is built and
hang them on it afterwards, so that the SRAMs are clocked about 50 ps ahead
of the registers. The gates get ``clk`` through a buffer of their own beside
the root, then one buffer for each group (window banks, current buffers,
tile column) with repeaters every 80 um, and BUFx2 delay buffers at each gate
until one more would leave less than 45 ps of lead at either corner. A
BUFx12f after each gate drives the SRAM's clock pin.

Three first tries decided this:

* The group buffers hung on the root's own net loaded it, and every register
  arrived 27 ps later.
* Without repeaters, the 200 um of wire to the tile column kept its delay at
  the fast corner while the cells sped up, so the east SRAMs led by 80 to
  94 ps at SS and 42 to 53 ps at FF.
* The gate's ICGx2 drove the 25 fF of an SRAM clock pin with a 175 ps edge
  at SS (127 ps at TT, over the 60 ps limit).

The lead is measured against the registers' mean arrival, midway between
early and late:

===================== ============ ============ ============
Lead (ps)             SS           TT           FF
===================== ============ ============ ============
after the tree (est.) 54 to 82     --           45 to 55
routed, extracted     39 to 85     37 to 68     35 to 57
===================== ============ ============ ============

Routing lowered the smallest lead by 16 ps at SS and 10 ps at FF, so the
tightest SRAM input, ``addr_in[0]`` of ``g_bank[2].u_odd``, keeps 6 ps of
hold at FF at sign-off. Hold repair needed 42 buffers at 36 SRAM pins,
against some 5,000 that the design review feared for a tree that balances
the SRAMs with the registers (DR-11).

Routed clock figures
--------------------

From ``make clock-report`` (``runs/clock_tree.txt``), one corner a session,
on the extracted routed layout:

========================== ======== ======== ========
Figure (ps)                SS       TT       FF
========================== ======== ======== ========
insertion on clk, min      286.5    214.8    173.5
insertion on clk, mean     294.1    221.2    179.9
insertion on clk, max      304.4    229.0    187.5
skew at the registers      17.9     14.2     14.0
mean on ctl_clk            297.7    224.5    183.1
clock-pin slew, registers  41.9     29.6     23.6
clock-pin slew, SRAMs      45.6     38.9     35.8
north port registers       7.2      6.4      6.3
west port registers        1.3      1.2      1.2
========================== ======== ======== ========

A port register row gives the largest distance of the 1,470 north and 66
west port registers from their clock's mean arrival. Sign-off's clocks check
agrees within 1 ps on the mean (295.1, 222.0 and 180.7 ps) and reads 7.5 ps
of port skew against its bound of 45 ps, and 28.7 ps of slew at TT.

Hold buffers
------------

Hold is repaired 10 ps past zero after the tree and 5 ps past zero on the
global routes. That took 2,992 and 1,292 buffers, 6% of the 73,479 cells.
Over half of them serve scan inputs, where neighbouring flip-flops sit on
different branches and the 5% derates open skew between them. Most of the
rest serve the inputs, whose minimum input delay is 0.

Ports and scan shift
--------------------

The first sign-off timing run on this layout failed twice. 86 ports met
logic with no buffer, so ``buffer_ports`` now puts one on every port (528
inputs, 318 outputs), and ``insert_buffer`` on ``scan_en``, ``test_mode``
and the tied AXI responses, which it leaves out. Scan shift missed hold by
51 ps at SS from ``ctl_rst_n`` and ``rst_n`` to their first synchronizer
stage, because the flow repaired with the functional constraints alone. The
stages from the tree on now time both modes at both corners, as four scenes
(``flow/scenes.tcl``), and the second run passed slack, electrical and
clocks.

``scan_en`` reaches all 14,970 SE pins through 827 buffers with at most 64
loads a net (``flow/checks/scan_enable.tcl``). The check failed, as it
should, on the unbuffered net of the scan stitch stage.

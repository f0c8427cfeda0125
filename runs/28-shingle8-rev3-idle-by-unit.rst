Revision shingle8_rev3: release 2.0's idle power by unit
========================================================

Run 23 split release 2.0's idle standard-cell power (2.830 mW at the
typical corner, 13.4% of full load) into the parts of its clock network,
and found 1.88 mW in the trunk ahead of the gates. Before changing any RTL
for the low-power revision we split it once more, by unit: every clock gate
and register that hangs straight off a clock's trunk, with its own idle
power, the power of everything behind it, and its share of the trunk that
reaches it. That table decides which units go behind which root gate and
what stays on a running clock.

The figures come from release 2.0's final layout as the closing pass of
release 2.1 (run 27) rebuilt it from commit b3a8968, equal to release 2.0's
digests, and from that pass's own power bench activity: typical corner, the
flow's parasitics, the idle window of ``power_tb`` in whole rounds of eight
shots at 115 MHz. The new report is ``make idle-by-unit``
(``scripts/idle_by_unit.tcl``), which reads the idle activity that
``make power-idle`` writes.

How the report counts
---------------------

A sink is a clock gate's clock pin or a register's. From each sink the
script walks back through the tree cells to the first cell that is not a
tree buffer: a clock gate, so that the sink stands behind it, or the clock's
source (the clk pad, or one of the clock muxes of ev_clk, spi_sclk and the
output clock). A sink whose walk ends at a source hangs off that clock's
trunk. Each trunk buffer's idle power is shared evenly among the trunk sinks
below it, so a unit's trunk share is the part of the trunk that runs only
because that unit's registers and gates are on it. A unit is the instance
under ``u_core``, and the two-flop synchronizers are counted apart, since
they must keep their clock.

What runs in idle
-----------------

``make idle-by-unit`` on release 2.0, core clock (the clk pad) unless noted
(mW):

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 12 12 12

   * - unit on the trunk
     - leaf gates
     - registers
     - own power
     - trunk share
     - total
   * - ``u_shot_seq``
     - 66
     - 16
     - 0.196
     - 0.491
     - 0.687
   * - ``u_fuse_ctrl``
     - 4
     - 29
     - 0.158 (+0.066 behind its gates)
     - 0.264
     - 0.487
   * - ``u_ctrl_regs`` (register file and the SPI handshake's core side)
     - 33
     - 10
     - 0.108
     - 0.314
     - 0.423
   * - crossing synchronizers (FIFO write pointer, lost count, SPI request and acknowledge)
     - 0
     - 20
     - 0.101
     - 0.152
     - 0.252
   * - ``u_ev_rx`` core side
     - 9
     - 7
     - 0.051
     - 0.172
     - 0.223
   * - ``u_core`` (pass settings, datapath hold, root enables, output clock divider)
     - 3
     - 11
     - 0.068
     - 0.139
     - 0.207
   * - reset synchronizers
     - 0
     - 6
     - 0.031
     - 0.054
     - 0.085
   * - ``u_mbist`` start and refusal logic
     - 2
     - 4
     - 0.024
     - 0.044
     - 0.068
   * - root gates ``u_acc_cg``, ``u_fuse_cg``, ``u_readout_cg``, ``u_bist_cg``
     - 4
     - 0
     - 0.007 (+0.002 behind them)
     - 0.034
     - 0.043
   * - ``u_shot_seq`` and ``u_readout`` on the output clock
     - 18
     - 0
     - 0.016
     - 0.056
     - 0.072
   * - ``u_ev_rx`` write side on ev_clk, with its synchronizers
     - 18
     - 13
     - 0.049
     - 0.111
     - 0.160

The trunk ahead of every gate draws 1.833 mW in 139 tree cells, 1.665 mW of
it on the core clock. Of the 224 sinks on the core clock's trunk, 121 are
clock gates (the four roots among them) and 103 registers. The rows sum to 2.709 mW. The rest is logic
that does not belong to the clock network (0.12 mW).

Two things stand out. First, most of the power of a unit on the trunk is its
share of the trunk, not its own. The sequencer's 82 sinks cost 0.20 mW of
their own and 0.49 mW of trunk, because they sit in the south-east corner,
far from the clock's entry at the north pads, and the trunk must cover the
core to reach them. Second, the four root gates are closed in idle and draw
0.04 mW, while the units around them that were left on the trunk draw 2.1
mW. Closing the sequencer, ``fuse_ctrl``, the register file and the
receiver's core side removes their own 0.51 mW and the 1.24 mW of trunk that
reaches them, provided that the trunk that stays is short.

The gating this decides
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - part
     - in the revision
   * - ``u_shot_seq`` core side, ``fuse_ctrl``
     - behind root gates of their own, each open for its unit's whole list of busy states
   * - ``u_ctrl_regs`` with the SPI handshake's core side
     - behind a root gate of its own, open on a synchronized SPI request and in the cycle after every pulse it counts or flags
   * - ``u_ev_rx`` core side
     - behind a root gate of its own, open while the FIFO is not empty, a transfer is held or an overflow is pending
   * - pass settings (``pass_rank``, ``pass_min_sep``)
     - behind the sequencer's root, since the fuse start that loads them is the sequencer's
   * - crossing and reset synchronizers, root enable registers, the datapath hold, ``mbist``'s start and refusal logic
     - always on, placed together beside the clock's entry with the root gates
   * - output clock divider and the east output domain
     - always on, at the east pads as before, since its registers time the forwarded clock
   * - ``u_ev_rx`` write side on ev_clk
     - as before: ev_clk runs in idle, and its FIFO words and pointer are gated per transfer

The always-on group is then about 40 registers and eight root gates, against
224 sinks on release 2.0's trunk, and it sits in one region of about 180 by
110 um under the clk pad, so the trunk ahead of the gates can be a few
buffers. The revision's gating, each root's enable and the cycle counts that
move at the ports are in the specification's section on the revision.

What was not done
-----------------

The split of a trunk buffer's power among its sinks is even, not weighted by
the wire or the pin load of each branch, so a unit's trunk share is an
estimate. The total of the trunk is measured. The ev_clk trunk was not
reworked, since the event bus clock runs in idle and the FIFO must see every
transfer.

Revision shingle8_rev3: layout and idle power
=============================================

The revision was laid out from synthesis in release 2.0's floorplan (its
outline, core, macro placement, pad ring, grid, supply pad links and
one-grid fill, all set by ``shingle8/settings.tcl``), with one new setting:
the always-on region beside the clock's entry. We judged each step at the
clock tree stage with ``make power-idle`` on the placed parasitics, then on
the routed layout with the flow's parasitics, as release 2.0's figure is
taken.

The runs
--------

Every row uses the power bench in whole rounds of eight shots at the
typical corner. The CTS rows use placement parasitics, so they read lower
than the routed rows and are compared only with each other.

.. list-table:: ``make power-idle``
   :header-rows: 1
   :widths: 40 14 14 12 20

   * - layout
     - idle (mW)
     - full load (mW)
     - share
     - stage
   * - release 2.0, as released
     - 2.251
     - 18.933
     - 11.9%
     - tree built, placement parasitics
   * - release 2.0's netlist, its trunk sinks in the always-on region
     - 1.757
     - 18.570
     - 9.5%
     - tree built, placement parasitics
   * - the revision's RTL, always-on region
     - 0.652
     - 18.042
     - 3.6%
     - tree built, placement parasitics
   * - release 2.0, as released (run 23)
     - 2.830
     - 21.168
     - 13.4%
     - routed, flow parasitics
   * - the revision, routed (first patch)
     - 0.824
     - 20.679
     - 3.98%
     - routed, flow parasitics
   * - the revision, routed (the patch released)
     - 0.871
     - 20.108
     - 4.33%
     - routed, flow parasitics

The second row is an experiment on release 2.0's own netlist: the region
alone, with the same 224 trunk sinks gathered under the clk pad, takes 0.49
mW off. The rest of the cut is the RTL, which leaves 53 sinks on the core
clock's trunk. The first routed row is an earlier state of the patch,
before the register file followed the readout's enable and took
``fuse_done`` into its own request. Those two changes keep the register
file open for longer at full load and cost nothing in idle, and the small
rise of the idle figure between the two routed rows comes from a different
tree and placement.

First global route
------------------

The first layout of the revision put every register on the clk pad's net in
the region, the reset synchronizers among them, and global routing ended
with 120 tracks of overflow, 91 of them on Metal3, in the channel above the
fused buffers at their east corner (tightest gcell 116% of what detailed
routing can fill). Release 2.0 has that gcell at 100%. The nets there were
release 2.0's (the sequencer's dither offsets to ``acc_front``, the peak
list to the readout), but the window at x 1,650 to 1,800 um, y 780 to 960
um held 640 cells against 408, of them 258 rebuffers, 68 fanout buffers and
64 slew buffers against 105, 3 and 0. Over the whole layout, 1,006 fanout
and slew buffers traced back to the reset nets of ``u_dp_rst``,
``u_core_rst`` and ``u_ev_rst`` (370 of them through a hold buffer on one of
these nets), whose trees now had their root at the north edge. The core and
datapath reset synchronizers were taken out of the region
(``ALWAYS_ON_EXCLUDE``), and the next run routed with no overflow, its
tightest gcell at 98%. The two synchronizers keep the free clock where the
placer puts them, for 0.04 mW of trunk.

The clock network, part by part
-------------------------------

``make clock-tree-power`` and ``make idle-by-unit`` on the routed layouts,
idle activity (mW):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - part
     - release 2.0 (run 23)
     - the revision
   * - trunk ahead of the gates, above the leaves
     - 0.834 (67 cells)
     - 0.199 (31 cells)
   * - tree leaves ahead of the gates
     - 1.044 (77 cells)
     - 0.288 (56 cells)
   * - tree behind the gates
     - 0.016
     - 0.000
   * - clock gates
     - 0.249 (552)
     - 0.048 (555)
   * - registers
     - 0.612 (3,721)
     - 0.265 (3,720)
   * - other cells
     - 0.076
     - 0.071
   * - all standard cells
     - 2.830
     - 0.871
   * - core clock's trunk, by ``idle-by-unit``
     - 1.665, to 224 sinks
     - 0.248, to 53 sinks

What still runs in idle is the always-on set itself: the crossing and reset
synchronizers (0.26 mW with their trunk), the root enables, datapath hold
and output clock divider in ``u_core`` (0.15 mW), ``mbist``'s start logic
(0.04 mW), the output clock's tree with the sequencer's pulse gates (0.09
mW) and the ev_clk side of the receiver (0.14 mW). The trunk's cells were
left to the tree builder. With 53 sinks in one region it built 31 trunk
cells, a few sg13g2_buf_16 among them, so a further cut would come from
choosing smaller trunk buffers by hand. We did not try that, since the
figure is half the limit.

Timing of the routed layout
---------------------------

The flow's own timing after the ECO stage, every mode at three corners
(ns), against release 2.0's:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.0
     - the revision
   * - setup, func, slow
     - +1.022
     - +0.821
   * - hold, every mode, fast
     - +0.075
     - +0.052
   * - global route overflow
     - 0
     - 0
   * - router's check
     - 5 (pad ring, on the abstracts)
     - 5 (pad ring, on the abstracts)
   * - cells after the layout, utilization
     - 57%
     - 57%

The whole flow of the released patch, synthesis on eight threads and the
layout stages on four, took 2 min 38 s to the ECO stage, and the GDS with
its fill 5 min 50 s.

What was not done
-----------------

No trunk buffer was chosen by hand, and no other region size was tried. The
figures of the sign-off run and of the own checks on this layout are in the
revision's first full pass (run 30).

Derivative shingle8: idle power and its workload
================================================

Run 22 gave the derivative an idle standard-cell power of 13.3% of full
load, against 10.0% for ``shingle``, and noted that its clock tree held 339
sg13g2_inv_2 against 106. We looked for the cause in the tree builder's own
report and in a power report of the clock network, part by part, and ran
the power bench in whole rounds of shots at eight groups.

Every figure here comes from the final layouts of both chips as built on
this machine from commit 5efb7f2, and from the power bench of commit
2c78dcf. The derivative's netlist, DEF and GDS content equal run 22's
(``make release20-rebuilt``), and ``shingle``'s netlist and DEF equal
release 1.0's digests. The checks use their own settings: typical corner,
the flow's parasitics, and the activity of the layout's own netlist in
``power_tb``.

Whole rounds at eight groups
----------------------------

The shot sequencer deals the shots of a pixel to the groups in turn. The
power bench ran 10 shots a pixel, one round at ten groups, but at eight
groups groups 0 and 1 then take two shots and the rest one. The bench now
sets its shot count as rounds times groups, one round by default, and the
derivative's patched copy sets 8 groups (``shingle8/netlist_benches.patch``,
which ``make g8-netlist-tb`` checks). The ten-group bench still runs 10
shots, so releases 1.0 to 1.2 give the figure they were released with.

.. list-table:: ``make power-idle`` (mW, typical corner)
   :header-rows: 1

   * - layout and bench
     - idle
     - full load
     - share
   * - ``shingle``, 10 shots (one round)
     - 2.479
     - 24.696
     - 10.0%
   * - ``shingle8``, 10 shots (run 22)
     - 2.830
     - 21.224
     - 13.3%
   * - ``shingle8``, 8 shots (one round)
     - 2.830
     - 21.168
     - 13.4%

The idle window does not depend on the shot count. The full load falls by
0.3% with two fewer shots, so the share moves by 0.1 point.

Where the idle power goes
-------------------------

``make clock-tree-power`` (``scripts/clock_tree_power.tcl``) takes the idle
activity of ``make power-idle`` and sums the power of every cell of the
clock network. A tree cell stands behind a gate when a clock gate's output
reaches it through tree cells alone. In idle every gate is closed, so the
part behind the gates draws almost nothing.

.. list-table:: Idle power of the clock network (mW)
   :header-rows: 1

   * - part
     - ``shingle``
     - ``shingle8``
   * - tree ahead of the gates, above the leaves
     - 0.497 (58 cells)
     - 0.834 (67 cells)
   * - tree leaves ahead of the gates
     - 0.997 (81 cells)
     - 1.044 (77 cells)
   * - tree behind the gates, leaves included
     - 0.019 (1,579 cells)
     - 0.016 (1,446 cells)
   * - clock gates
     - 0.260 (631)
     - 0.249 (552)
   * - registers
     - 0.618 (4,148)
     - 0.612 (3,721)
   * - other cells
     - 0.088
     - 0.076
   * - all standard cells
     - 2.479
     - 2.830

The whole rise of 0.35 mW is in the trunk that carries clk from the clock
mux to the leaf buffers of the gates and of the ungated registers. The
inverters that run 22 pointed to stand behind the gates. All 339
sg13g2_inv_2 do, 176 of them as the first cell after a gate and 154 as leaf
drivers, and 123 of them are under the bank gates. Only one draws more than
0.5 uW in idle, so they cost power at full load only.

.. list-table:: Clock tree of clk, the tree builder's report after the tree stage
   :header-rows: 1

   * - figure
     - ``shingle``
     - ``shingle8``
   * - sinks
     - 4,194
     - 3,759
   * - tree cells, leaf buffers
     - 1,714, 955
     - 1,586, 846
   * - levels
     - 16
     - 18
   * - latency, skew (ps)
     - 2,558 to 2,689, 131
     - 2,549 to 2,635, 86
   * - tree wire (um)
     - 167,224
     - 169,032
   * - sg13g2_buf_16 and sg13g2_buf_8 drawing over 0.5 uW in idle, all ahead of the gates
     - 12 and 43
     - 24 and 63
   * - trunk ahead of the gates, wire and pin capacitance (pF)
     - 1.376, 0.647
     - 1.438, 0.914
   * - leaves ahead of the gates, wire and pin capacitance (pF)
     - 1.754, 1.312
     - 2.018, 1.316

The derivative's trunk has about the same wire as ``shingle``'s but drives
it with twice as many sg13g2_buf_16. Their input pins add 0.27 pF, and their
own internal power makes up most of the difference. The core is 100 um
narrower and 253 um lower than ``shingle``'s, yet the tree's wire is 1%
longer and its depth two levels more. The gates' own register groups are more
spread out than on ``shingle``: half-perimeter of a gate with its registers
82 against 71 um at the median, and 34 gates above 400 um against 16, most
of them in ``u_ev_rx`` and ``u_ctrl_regs``. That costs the leaves behind the
gates, not the trunk.

Settings tried
--------------

A tree stage run with the scan_enable scenes left out built the very same
tree, cell for cell, so the repairs after the tree do not size it and the
tree follows from the placement and the tree settings alone. Two settings
that could shorten the trunk were tried on a copy of the derivative's
layout, each through the idle check.

.. list-table:: Trials (``make power-idle``, 8 shots)
   :header-rows: 1

   * - setting
     - idle (mW)
     - full load (mW)
     - share
     - flow setup, slow (ns)
     - flow hold, fast (ns)
   * - as released (skew limit 0.15 ns, placement density 0.55)
     - 2.830
     - 21.168
     - 13.4%
     - +1.022
     - +0.075
   * - skew limit 0.25 ns, as the tree builder suggests for both chips
     - 2.752
     - 20.623
     - 13.3%
     - +0.940
     - +0.050
   * - placement density 0.60
     - 2.875
     - 20.971
     - 13.7%
     - +0.731
     - +0.053

Neither moves the share by more than 0.3 point, and both give up setup and
hold slack. The skew limit is the same on both chips and was not set for
the ten-group floorplan, so it is no setting carried over from it. We found
no setting from the ten-group floorplan that makes the trunk heavier, and
we left the tree as it is.

Most of the rise in the share is the full load. Two banks fewer take 14% off
full load (24.7 to 21.2 mW), while the idle clock distribution still has to
cover nearly the same core. With ``shingle``'s trunk power the derivative
would sit at 11.8%. The figure of 13.4% meets the limit of 15% with 1.6
points in hand.

What was not done
-----------------

The trials were judged at the idle check and the flow's own timing only;
they went no further because neither was kept. The tree builder's choice of
sg13g2_buf_16 on the trunk was not traced inside the tool. No picture of the
tree was drawn, since the machine's Python has no plotting package, so the
locations above come from the DEF.

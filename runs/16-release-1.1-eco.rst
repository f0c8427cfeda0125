Release 1.1 ECO: RANK limit and scan enable delay
=================================================

Release 1.0 stored any RANK value up to GROUPS - 1. At RANK = 9 a fused bin
is the largest of the ten groups, so interference that reached one group
survives into the fused histogram and can take a peak slot. The failing case
is in ``+test=rank_limit`` of the patched bench: interference of 30 events
at bin 400 in one group is the largest return at rank 9, and must be absent
at the rank the chip now stores for a write of 15. The patched bench fails on
the 1.0 RTL (RANK reads back 9, INFO revision 1, bin 400 sent as peak 0).
Reading 1.0 also found scan_en untimed (review E2): with the tester allowed
to change it at the clock edge, it misses hold by 1.94 ns at slow in the
flow's timing.

Release 1.1 fixes both in metal on 1.0's routed database. ``make eco1`` runs
the ECO stage ``flow/eco1.tcl`` on ``build/pnr/final.odb``, then builds the
GDS and hand-off views in ``build/eco1/``. The RTL, model and bench change is
``eco/rank_limit.patch``, applied to a copy in ``build/eco1/src``.

The change
----------

The stage finds the RANK register's hold muxes from the register outputs and
checks that their write inputs carry 1.0's rule over WR_DATA[3:0] before it
touches anything. It finds the read word's revision bits by evaluating the
cones of rd_data_q[8] and rd_data_q[9] over the read address: one input of
each takes the decode of addresses 0 and 1 (``_0749_``) or of address 0
(``_0674_``), and the two swap places. After the rewiring it checks the new
write rule for all 16 written values. The scan_en chain takes the nearest
whole spare group to the pad, then the nearest to that one, five times.

Spare cells used (from ``build/eco1/pnr/eco1.log``)::

    spare_9_10_nor2_2        spare_9_10      24.7 um  the RANK register
    spare_9_10_inv_2         spare_9_10      13.5 um  the RANK register
    spare_9_10_mux2_1        spare_9_10      31.2 um  the RANK register
    spare_9_10_nand2_2       spare_9_10      21.9 um  the RANK register
    spare_9_10_a21oi_1       spare_9_10      27.4 um  the RANK register
    spare_9_11_*             spare_9_11     about 279 um from the scan_en pad
    spare_8_11_*, spare_7_11_*, spare_6_11_*, spare_6_10_*
                                            158 to 174 um each from the group before

The 53 changed nets are the five new ``eco1_rank_*`` nets, the 25
``eco1_scan_enable_*`` nets, the four WR_DATA[3:0] nets that gained a load,
``net2011`` (WR_DATA[3]'s buffer, which lost the old bit-3 input), the three
outputs of the old clamp gates, now without loads, the two address decodes,
the scan_en tree's root ``_0889_``, now driven by the chain, and the tie nets
of the six groups. A first stage run used a spare mux 136 um away for RANK
bit 0. The NAND and the AND-OR-invert of the same group replaced it, which
keeps every RANK cell within 31.2 um and uses one group instead of two.

Three groups of the scan_en chain left hold at -0.103 ns (slow) and -0.146 ns
(fast) in the stage's timing, and the stage stopped on the negative slack.
Four gave +0.057 ns at fast, and five, the number taken, +0.927 ns (slow)
and +0.240 ns (fast). With the reach cut to 20 um the stage stops before any
change::

    Error: eco1.tcl, 352 no spare group with a free nor2, inv, mux2, nand2, a21oi within 20 um of the RANK register

Timing before and after
-----------------------

Worst slack of each scene in the stage's own extraction, and the worst slack
of paths through the changed nets (ns):

================== ====== ====== ====== ====== ============== =============
scene              setup  after  hold   after  changed setup  changed hold
================== ====== ====== ====== ====== ============== =============
func slow           0.588  0.588  0.253  0.253  5.083          0.633
func typ            3.541  3.541  0.134  0.134  6.562          0.367
func fast           5.254  5.254  0.061  0.061  7.370          0.215
shift slow          3.119  3.119  0.253  0.253  35.139         0.633
shift fast          6.452  6.452  0.061  0.061  37.459         0.215
capture slow        3.119  3.119  0.253  0.253  35.139         0.633
capture fast        6.452  6.452  0.061  0.061  37.459         0.215
bist slow           0.588  0.588  0.253  0.253  5.083          0.633
bist fast           5.254  5.254  0.061  0.061  7.370          0.215
scan_enable slow    3.119  3.119  -1.939 0.253  9.158          0.633
scan_enable typ     5.246  5.245  -1.287 0.134  14.033         0.367
scan_enable fast    6.452  6.452  -0.899 0.061  16.805         0.215
================== ====== ====== ====== ====== ============== =============

The typical corner of shift, capture and BIST reads the same as slow and fast
in the log. The RANK paths are SPI-to-core crossings bounded at 8.695 ns and
have over 5 ns to spare. From scan_en the stage reads hold of +0.927 ns
(slow) and +0.240 ns (fast), and setup of 9.158 ns (slow).

On the sign-off command's layout and parasitics, ``make scan-enable-tree``
reads (ns, slow and fast):

============================ ============== ==============
scan_en                      release 1.0    release 1.1
============================ ============== ==============
worst hold                   -1.925, -0.893 +1.085, +0.332
worst setup                  13.116, 18.402 9.467, 16.954
worst slew at a flop's SCE   1.570, 0.577   1.571, 0.578
worst slew at a gate's SCE   1.421, 0.515   1.421, 0.515
largest tree net             247.2 fF       247.3 fF
============================ ============== ==============

The worst slew is at ``u_core/u_ctrl_regs/events_q[9]`` behind ``net67``, a
sg13g2_buf_1 with eight loads. It lies within the Liberty limit of 2.5 ns,
and the ECO leaves that part of the tree as it was. Release 1.0's figures
come from the closing build's sign-off folder.

Layout
------

The router reported 0 violations and its check 0, with 0 antenna violations.
No cell was added, removed, moved or resized, which the stage checks and
sign-off's frozen check counts again. ``make eco1-gds-xor`` compares the two
GDS files layer by layer with strmxor: only Metal2 to Metal5, their fill and
Via1 to Via4 differ, and Metal1, TopMetal1, TopMetal2, their vias and every
base layer are the same. The GDS fill is redone over the whole chip; it
differs only where the new wires run, 25,688 fill shapes on Metal4 along
the scan_en chain being the most.

.. image:: ../doc/eco1_rank.png
   :width: 400
   :alt: RANK change

.. image:: ../doc/eco1_scan_enable.png
   :width: 400
   :alt: scan_en chain

After the ECO, 105 of the 111 spare groups are whole. The farthest flop from
a whole group is 207.3 um away and 121 flops are beyond 150 um, near the RANK
register and along the north edge (``make eco1-spare-coverage``). That is the
figure the next ECO starts from; the placement figure stays 128.1 um.

Not run
-------

The unit bench of the register file (``spi_regs``) still holds 1.0's rule and
runs on the 1.0 RTL only. The patch changes the top-level bench and model.

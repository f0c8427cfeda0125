Global routing overflow at the bank columns
===========================================

Global routing ended with overflow on every full run so far. On commit
48c247f the router's extra rounds went from 15 gcell edges over their
adjusted capacity down to one edge by one track at round 17, and it stopped
there at round 19. The incremental route after the repairs ended the same
way, and detailed routing started from it::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    violation type: Vertical congestion
        comment: capacity:12 usage:13 congestion:1
        bbox = (1540.8000, 1850.4000) - (1548.0000, 1857.6000) on Layer -

Cause
-----

To see where the pressure lies we ran the same global route with no rip-up
rounds and plotted the boxes of its congestion report over the placement
(left in the picture). Of 1,287 gcells over capacity, 1,211 were short of
vertical tracks, and 1,397 of the 1,609 tracks of overflow were on Metal2.
They lined the spine's east edge from the buffer channel to the north band,
and both sides of the east bank column. The banks block Metal1 to Metal4,
so vertical wires pass the columns only in the spine, the halos and the
edge strips.

Sorted by the units they join, the largest class of vertical wire in the
spine was the capture words on their way to mbist. Each macro's read word is
compared with the BIST pattern inside mbist, and the north band region held
all of mbist, comparators included. So all 384 capture bits climbed the
spine to the band, besides going to the sort networks. At y = 1850 um the
spine carried 792 vertical wires, 310 of them such capture bits.

Two capacity losses made the corridors tighter. Each TopMetal1 strap of the
core grid reaches the rails through a five-cut via stack at every rail,
which left a strap's gcell column 12 of its 18 vertical tracks. The VSS
strap at x = 1545.88 um lies on the spine's east edge, in the column of the
last overflow. And the pin-access reserve (60% of Metal2, 50% of Metal3)
applied to the halos and channel mouths too, where no pin stands. With the
first fix in, the last overflow sat in such halos, beside bank 5 at
(1562.4, 1288.8) and above fused buffer 1 at (1764.0, 669.6).

.. figure:: ../doc/global_route_first_pass.png
   :width: 640

   Gcells over capacity after the router's first pass, with no rip-up
   rounds: before (left) and after. Red is vertical, orange horizontal.

Fix
---

The mbist gates between one macro's capture registers and its fail-map
register (539 gates) are left out of the north band. Placement puts each
comparator where its macro's capture word enters the spine, so only a fail
bit per macro and the two pattern bits climb to the band. The
pin-access reserve is applied over the standard-cell rows only, by region,
while Metal4 and Metal5 keep 15% everywhere. The rail via stacks of the
core grid are limited to two cuts, so a stack now costs its gcell column 3
vertical tracks instead of 6. The stage now reads the router's final
congestion table after both global routes and stops on any overflow.

With all three fixes the spine carried 505 vertical wires at y = 1850 um,
and the first pass left 250 gcells over capacity (271 tracks). In the flow
the extra rounds went 42, 5, 4, 1, 1 and 0 edges, and the incremental route
ended clean too::

    Global routing: no overflow
    Global routing after repair: no overflow

For the margin, the global route of stage 10 was run again on the same
clock-tree database with more capacity held back on every layer.

.. list-table:: Gcell edges over capacity at the end of global routing
   :header-rows: 1

   * - capacity held back
     - before
     - after
   * - as set
     - 1 (1 track)
     - 0, after 6 rounds
   * - 0.05 more on every layer
     - 5 (5 tracks)
     - 0, after 4 rounds
   * - 0.10 more on every layer
     - 86 (97 tracks)
     - 0, after 7 rounds

Without the row-only reserve, at 0.10 more the layout of the other two
fixes ended with 12 edges over, so the reserve carries part of the margin.

A trial that also put the fused buffers' comparators into the readout's
region converged in fewer rounds, but the stitch by location then placed the
clock divider register ahead of out_data[2] in its chain. That scan input
missed hold in func mode by 0.84 ns at the slow corner, on a net that the
hold repair leaves alone because it is the divider's clock output. The
trial is not part of the fix.

All runs of this record took the netlist that commit 48c247f synthesized.
The stage-12 timing below is that of commit af987b9, which times every mode
at three corners; the layout before the fix is the same on both commits.

.. list-table:: Routed layout before (af987b9) and after
   :header-rows: 1

   * - figure
     - before
     - after
   * - global routing overflow, first and repaired
     - 1 and 1 edge
     - 0 and 0
   * - global route wire length
     - 3.33 m
     - 3.04 m
   * - router's check, stage 12
     - 0 violations
     - 0 violations
   * - detailed route: first-round violations, rounds to 0
     - 316, 5
     - 328, 5
   * - detailed wire length, vias
     - 2.69 m, 235,647
     - 2.43 m, 223,137
   * - design area
     - 2,184,381 um2 (57%)
     - 2,175,927 um2 (56%)
   * - slow, setup / hold (ns)
     - +0.271 / +0.126
     - +0.603 / +0.239
   * - fast, setup / hold (ns)
     - +5.209 / +0.047
     - +5.258 / +0.069
   * - shift_slow, setup / hold (ns)
     - +1.270 / +0.126
     - +2.977 / +0.239
   * - shift_fast, setup / hold (ns)
     - +5.750 / +0.047
     - +6.428 / +0.069
   * - static drop on VDD, flow estimate at stage 10
     - 6.08 mV (0.56%) at 56.0 mW
     - 5.36 mV (0.50%) at 47.2 mW

Capture and bist modes and the typical corner moved the same way, and the
ECO stage found nothing to repair in either layout. Timed as 48c247f times
stage 12, the slow corner went from +0.454 / +0.076 ns to +0.726 /
+0.200 ns, and shift_slow setup from -0.325 ns (24 reset endpoints) to
+0.925 ns.

Commit 9fc146b changed the clock tree stage, and on it the layout before
the fix ended global routing with 3 edges over, and 5 after the repairs.
With the fix both routes ended clean, also with 0.05 and 0.10 more held
back on every layer (after 5 and 8 rounds). At stage 12 slow setup and hold
went from +0.246 / +0.126 ns to +0.574 / +0.174 ns, fast hold from +0.002
to +0.059 ns and shift_slow setup from +1.050 to +2.303 ns, and the ECO
stage found nothing left to repair.

The plan check and the scan chain check passed on the placed DEF (chains of
503 and 504 flops, a spread of 0.20%).

To see the overflow check fail, stage 10 was run from a copy of the flow
whose row reserve was 90% on Metal2 and Metal3::

    [INFO GRT-9010] 180 gcell edges exceed the adjusted capacity by 198 tracks; all have free tracks.
    Error: grt.tcl, 101 Global routing ends with an overflow of 198 tracks, see .../10_congestion.rpt

The narrower via stacks were checked on a GDS of the new layout
(``make gds-drc``, the kit's main rules without the extra and density
rules). Its markers were the 916 of Pad.fR where the kit's bond pad meets
its I/O cell, as in run 05, and 512 of metal1_pin_Offgrid inside the kit's
single-port SRAM cell. None lies on the grid's vias.

The sign-off command, run with ``--only slack,electrical,routing,grid`` on
the final DEF of the new layout, passed all four::

    PASS  grid         11 of 11 items passed, 666 s
    PASS  routing      6 of 6 items passed, 1302 s
    PASS  slack        84 of 84 items passed, 1354 s
    PASS  electrical   37 of 37 items passed, 1354 s
    figures: wire_length_um=2.4348e+06 period_ns=8.695 setup_slack_ns=0.69497 hold_slack_ns=0.069434

Not checked: the sign-off command's power, IR, antenna, DRC with density and
LVS checks on the new layout, the scan shift simulation and the equivalence
check of the placed netlist. The flow's tightest-area figure, which the router
prints beside the overflow, reads 104% at (2232.0, 892.8), the east edge of
bank 9, against 103% in the spine before.

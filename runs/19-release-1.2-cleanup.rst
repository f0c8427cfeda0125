Release 1.2 clean-up
====================

Release 1.2 takes release 1.1's routed database and mends what the kit's
extra DRC rules found in its GDS (run 17), with no cell, signal wire or
layer below TopMetal1 changed. ``make eco2`` runs the clean-up stage
``flow/eco2.tcl`` on ``build/eco1/pnr/final.odb``, streams the GDS, fills it
with ``scripts/gds_refill.py`` and writes the hand-off views into
``build/eco2/``. The figures below come from the clean-checkout build of
commit 86b956c (run 20), whose stage outputs equal those of the working
build, DEF, netlist, Liberty and GDS content included.

Pad links
---------

The stage looks for supply shapes that overlap a pad and are wider than
30 um in both directions. It finds the eight links of the north and south
core supply pads, the same eight shapes that carried the Slt.c markers, and
draws each again as pieces of at most 25 um within its old span. Its
report::

    Pad links wider than 30.00 um: 8
    pad                net  layer                 x (um)            y (um)   width pieces piece widths       gap   metal via arrays
    u_pad_vdd_north    VDD  TopMetal2   2048.00..2088.00  2553.00..2606.50   40.00      2 17.00/17.00       6.00   34.00    0->0
    u_pad_vdd_south0   VDD  TopMetal2     494.00..534.00    281.50..335.00   40.00      2 17.00/17.00       6.00   34.00    0->0
    u_pad_vdd_south1   VDD  TopMetal2   1202.00..1242.00    281.50..335.00   40.00      2 17.00/17.00       6.00   34.00    0->0
    u_pad_vdd_south2   VDD  TopMetal2   1910.00..1950.00    281.50..335.00   40.00      2 17.00/17.00       6.00   34.00    0->0
    u_pad_vss_north    VSS  TopMetal1     571.00..634.30  2546.00..2588.00   63.30      3 19.10/19.10/19.10  3.00   57.30    2->4
    u_pad_vss_south0   VSS  TopMetal1     718.66..785.00    300.00..342.00   66.34      3 20.11/20.11/20.11  3.00   60.34    2->4
    u_pad_vss_south1   VSS  TopMetal1   1423.00..1465.90    300.00..342.00   42.90      2 19.95/19.95       3.00   39.90    2->3
    u_pad_vss_south2   VSS  TopMetal1   2155.06..2201.00    300.00..342.00   45.94      2 21.47/21.47       3.00   42.94    2->3

We split the links rather than slot them. A slotted plate over 35 um on a
side needs 6% slot area (Slt.i) and slots 1 um clear of every TopVia
(Slt.h3, Slt.h4), and the slots would be drawn on the slit layer in the
GDS alone, outside the database from which sign-off takes the grid for its
IR drop. Pieces need none of that.
The TopMetal2 pieces stand 6 um apart, because each is wider than 5 um and
runs 53.5 um beside the next, and TM2.bR asks 5 um there. The TopMetal1
pieces stand 3 um apart (TM1.b asks 1.64 um) and each gets its own TopVia2
arrays to the inner ring, between the vias that the mesh straps already
have there. The links keep 34 of 40 um (VDD) and 90% to 93% (VSS) of their
width. The first build put two arrays' centres on a half grid step, which
the release run's drc found as 104 TopVia2 off-grid markers; the centres are
now snapped to the 5 nm grid (commit 86b956c).

.. image:: ../doc/eco2_pad_link_1.1.png
   :width: 45%
   :alt: u_pad_vss_south0's link in release 1.1

.. image:: ../doc/eco2_pad_link_1.2.png
   :width: 45%
   :alt: u_pad_vss_south0's link in release 1.2

u_pad_vss_south0's link, release 1.1 left and 1.2 right: TopMetal1 blue,
TopMetal2 red, TopVia2 green, from x = 705 to 800 um and y = 285 to 355 um.

Fill
----

The 1.0 and 1.1 fill placed each pass of squares with a grid origin of its
own in every piece of free area, so squares of two pieces could meet at
their corners. The refill first checks 1.1's fill of every layer against the
kit's fill spacing over the whole die, corners and touching squares
included, and keeps the fill of each layer that passes, so that those masks
stay as they are. It fills Metal2, Metal3 and Metal5 again, with each pass
on one grid from the die's lower left corner, and checks every layer once
more. Densities are its own over 800 um windows stepped by 400 um, drawn
metal and fill together::

    layer      fill     shapes    added  removed too close        global %    window min %    window max % seconds
    Activ      kept      52601        0        0         0   40.0 ->  40.0   34.7 ->  34.7   44.9 ->  44.9     0.0
    GatPoly    kept      52601        0        0         0   16.8 ->  16.8   12.7 ->  12.7   29.8 ->  29.8     0.0
    Metal1     kept      94247        0        0         0   50.0 ->  50.0   41.5 ->  41.5   57.0 ->  57.0     3.6
    Metal2     new      198518   198518   221000         0   41.0 ->  40.3   30.0 ->  28.3   50.4 ->  50.0    48.4
    Metal3     new      190526   190526   200004         0   48.6 ->  48.3   32.1 ->  30.9   55.9 ->  55.9    39.1
    Metal4     kept     207505        0        0         0   48.7 ->  48.7   31.3 ->  31.3   55.9 ->  55.9     2.3
    Metal5     new      339070   339070   364379         0   55.0 ->  54.3   37.5 ->  35.9   64.3 ->  63.9    23.6
    TopMetal1  kept      25819        0        0         0   48.7 ->  48.7   37.2 ->  37.2   56.3 ->  56.3     0.3
    TopMetal2  kept      27044        0        0         0   45.5 ->  45.5   35.9 ->  35.9   53.4 ->  53.3     0.2

Every layer stays inside the kit's global range (35% to 60% for Metal1 to
Metal5) and window range (25% to 75%), and sign-off's density deck agrees.
The kept TopMetal fill needed no change, because the pieces lie inside the
old links and the fill kept 3 um from those.

.. image:: ../doc/eco2_fill_1.1.png
   :width: 45%
   :alt: Metal2 fill around the former marker in release 1.1

.. image:: ../doc/eco2_fill_1.2.png
   :width: 45%
   :alt: Metal2 fill around the former marker in release 1.2

The M2Fil.b marker at (1315.3, 1484.4): two 1.2 um squares of neighbouring
areas 0.24 um apart in release 1.1 (left), and the same window in 1.2
(right). Metal2 fill blue, Metal2 red.

Results
-------

Markers of the kit's rules, before and after:

=========== ============================== ========================== ============================
rule        release 1.1 (run 17)           release 1.2 (run 20)       stands in while working
=========== ============================== ========================== ============================
M2Fil.b     11                             0                          refill spacing check: 0
M3Fil.b     14                             0                          refill spacing check: 0
M5Fil.b     4                              0                          refill spacing check: 0
Slt.c.TM1   4                              0                          stage's width check: 0
Slt.c.TM2   4                              0                          stage's width check: 0
=========== ============================== ========================== ============================

The refill's spacing check is its own: the kit's Euclidean space rule on the
fill of each layer, touching corners counted. On release 1.1's GDS it found
exactly the 29 fill markers of run 17, which is how it chose the three
layers to fill again, and on 1.2's it finds none. The sign-off command's drc
of ``shingle-eco2`` ran 863 KLayout rules, the extra ones and density
included, and counted no marker (run 20). The 916 Pad.fR markers where a
bond pad meets its I/O cell lie inside the kit's cells and are not counted,
as before.

Static IR drop at the workload power (122.5 mW), from sign-off's ir check:

====== ====================== ======================
rail   release 1.1 (run 18)   release 1.2 (run 20)
====== ====================== ======================
VDD    1.04% (12.5 mV)        1.04% (12.5 mV)
VSS    0.96% (11.5 mV)        0.96% (11.5 mV)
====== ====================== ======================

The worst point of both rails lies at a clock buffer in the core's middle
(1538.6, 1508.7 um), far from the pads, so losing 6 um of each VDD link and
3 to 6 um of each VSS link moves neither figure at its last digit. The limit
is 1.6%.

Timing, power and the function are release 1.1's: sign-off gave setup
+0.674 ns (func, slow) and hold +0.057 ns (fast) over five modes and three
corners, 122.5 mW, equiv and rtl against the patched RTL on 4,039 and 4,027
registers, and the hand-off read-back of 1.2's views passed with out_clk
(integration notes, Hand-off views).

What changed, by layer
----------------------

``make eco2-gds-xor`` compares the 1.2 GDS with 1.1's layer by layer
(strmxor). Only the layers that the clean-up may change differ::

    10/22   430306 differences  may change
    30/22   410825 differences  may change
    67/22   719531 differences  may change
    126/0       14 differences  may change
    133/0      538 differences  may change
    134/0        4 differences  may change
    gds-xor PASS: 6 layers changed, all among 6 allowed ones

The DEF's COMPONENTS, PINS and NETS sections equal 1.1's
(``make eco2-def-sections``), the netlist written by the stage equals 1.1's
byte for byte, and the stage's extraction gave the same SPEF. Sign-off's
frozen check found 0 changes in ports, pins, outline, clock tree, base
layers and every layer from Metal1 to TopVia1, with the two supply nets
rerouted.

What was not run
----------------

* Slotting the links was not tried; the pieces made it unnecessary.
* The refill's density figures are its own windows of 800 um stepped by
  400 um from the die's corner. The kit's density deck, which sign-off runs,
  adds windows along the top and right edges and is the one that decides.
* The Metal1 and Metal4 fill and the TopMetal fill were kept as in 1.1.
  They pass the spacing rule, but they keep the per-area grids, and a later
  change of drawn metal on those layers would need the refill there too.

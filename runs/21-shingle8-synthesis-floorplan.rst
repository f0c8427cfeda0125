Derivative shingle8: first synthesis and fixed outline
======================================================

The derivative's sources are release 1.1's with the top's GROUPS set to 8
(``make g8-src``), and they were synthesized with shingle's script and
constraints at the slow corner (``make g8-synth``, commit 7686f66, 12 s on
8 threads). The report ``build/g8/synth/units.rpt`` counts the cells by unit.
The ten-group figures are from the same script on release 1.0's RTL
(``build/synth/units.rpt``).

.. list-table:: Cells by unit at the first synthesis
   :header-rows: 1

   * - unit
     - instances at 8 / 10
     - cells at GROUPS 8
     - cells at GROUPS 10
     - registers at 8 / 10
   * - ``ev_rx``
     - 1 / 1
     - 1,064
     - 1,059
     - 500 / 500
   * - ``acc_front``
     - 1 / 1
     - 186
     - 217
     - 50 / 52
   * - ``bank_slice``
     - 8 / 10
     - 4,244
     - 5,296
     - 1,056 / 1,320
   * - ``fuse_ctrl``
     - 1 / 1
     - 131
     - 132
     - 49 / 49
   * - ``sort_net``
     - 2 / 2
     - 4,618
     - 7,400
     - 576 / 704
   * - ``peak_engine``
     - 1 / 1
     - 922
     - 931
     - 134 / 134
   * - ``readout``
     - 1 / 1
     - 895
     - 903
     - 379 / 379
   * - ``shot_seq``
     - 1 / 1
     - 1,399
     - 1,462
     - 432 / 463
   * - ``spi_slave``
     - 1 / 1
     - 129
     - 128
     - 64 / 64
   * - ``ctrl_regs``
     - 1 / 1
     - 1,265
     - 1,262
     - 278 / 278
   * - ``mbist``
     - 1 / 1
     - 728
     - 856
     - 57 / 59
   * - glue and pad ring
     - 
     - 287
     - 419
     - 35 / 35
   * - total
     - 
     - 15,868
     - 20,065
     - 3,610 / 4,037

Synthesis estimated the core clock met with 0.10 ns to spare (0.02 ns at ten
groups). The sort networks lose 38% of their cells, since a network for
eight inputs has 19 comparators where one for ten has 31, and the banks lose
two slices. The rest barely changes. The 17,024 cells of
run 01 at GROUPS = 8 came before synthesis kept every register by name and
polarity, so the two counts are not comparable. The locked ceiling of 34,000
is about twice this count (review D4).

Outline
-------

The floorplan stage derives the outline from the netlist, with every flop at
the size of its scan twin and the macros included, as it did for shingle
(``build/g8/pnr/1_floorplan.log``)::

    cell area after scan swap       350694 um2
    macro area (8 banks, 2 buffers)    1364641 um2
    core width  2 x 60 + 2 x 685.49 + 4 x 20 + 300 = 1871.04 um
    core height at 54%: (350694 + 1364641) / 0.54 / 1871.04 = 1697.7 um
    macro stack: 191.34 + 150 + 1099.08 (4 a column) + 150 = 1590.4 um
    core        1871.04 x 1701.00 um
    die height  2 x (70 + 70 + 180 corner) + 28 x 80 + 2 x 2 x 2 = 2888 um
    die width   1871.04 + 2 x (320 + 40) = 2592 um

The spine is 300 um against shingle's 400, because the eight-group sort
networks have 62% of the ten-group cells. The die is 2592 x 2888 um
(7,485,696 um2, 3.7% below shingle's 7,774,496) and the core 1871.04 x
1701.00 um, centred in the height that the west pads give the die, at
(360.48, 593.46). The utilization is 53.9% of the core at the floorplan. The
outline is fixed in ``shingle8/settings.tcl`` and ``shingle8/plan.tcl``, and
``signoff/shingle8.toml`` holds die_area_um2 to at most 7,485,696.

The plan check (``make g8-check-plan-placed``, in CI) holds the placed layout
to that die and core. It was run once with shingle8's plan on release 1.0's
placed layout, and it failed on both::

    FAIL  die 0.0 0.0 2692.0 2888.0, frozen 0 0 2592 2888
    FAIL  core 360.48 468.72 2331.84 2422.98, frozen 360.48 593.46 2231.52 2294.46
    check_plan: 2 failed

Floorplan
---------

.. image:: ../doc/shingle8_placed.png
   :width: 600

The macros are placed by query, as for shingle. The banks stand in two
columns of two facing pairs (pin channels of 99.8 um, pairs back to back at
20 um), and the fused buffers lie side by side below the spine with their
pins up. The plan check passes on the placed layout: the spine is 299.8 um,
the edge strips 60.2 and 60.1 um, and all 320 capture registers lie within
75 um of their macro pins.

The buffer channel was first shingle's 80 um. Global routing then left five
tracks over on Metal3 at the east corner of the fused buffers, where the
readout's addresses and data turn into the channel, and three at 110 um. At
150 um the first routing passed, but after its repairs one gcell over the
channel was still one track over, since the wider channel also holds spine
cells. Metal5 then keeps 10% of its tracks back instead of 15% (about 7% of
Metal5 is used over the die), and global routing ends with no overflow. A
trial at 170 um left 15 tracks over and was dropped. The macro stack of
1590.4 um still fits the core's 1701.00 um.

The first stitch made one hop from an ev_clk flop of the event FIFO to an
SPI flop. Functional mode times that hop between two clocks that share no
data at -2.5 ns at every corner, so the stitch now keeps the flops of those
two clocks from following each other (one trade of places), and the chains
hold 451 to 452 flops.

Not run here: the flow's hash of a settings file written by hand for the
trials (they went to their own folders and were removed).

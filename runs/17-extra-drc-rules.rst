The kit's extra DRC rules on release 1.1
========================================

A release of over 10,000 cells leaves the kit's extra rules out of the
sign-off command's drc check, so they had never run on a final GDS (review
E3). They ran once on the release 1.1 GDS of run 16's build, whose layout
and GDS content equal those of the closing pass (run 18): the sign-off
command's drc check alone, from a copy of ``signoff/shingle_eco1.toml`` with
``extra_rules = true`` kept under ``build/``, with its own output folder and
one thread::

    signoff run build/eco1/shingle_eco1_extra.toml -j 1 --only drc --out OUT

The command runs the decks one after the other and flat. It took 12,044 s.
The front-end, well, density and back-end decks found nothing, and the
extra deck found 37 markers in five classes::

    FAIL  drc          3 of 8 items passed, 12044 s
            fail rule/M2Fil.b: 11 of 'Min. Metal2:filler space = 0.42' at (1315.72, 1484.49) in shingle, ...
            fail rule/M3Fil.b: 14 of 'Min. Metal3:filler space = 0.42' at (1494.90, 978.01) in shingle, ...
            fail rule/M5Fil.b: 4 of 'Min. Metal5:filler space = 0.42' at (1670.51, 1348.82) in shingle, ...
            fail rule/Slt.c.TM1: 4 of 'Max. TopMetal1 width without requiring a slit = 30.00' at (751.83, 321.00) in shingle, ...
            fail rule/Slt.c.TM2: 4 of 'Max. TopMetal2 width without requiring a slit = 30.00' at (2068.00, 2579.75) in shingle, ...
            note: not counted: 916 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

Marker classes
--------------

=========== ======= ==================================================== ===========================================
rule        markers where                                                 disposition
=========== ======= ==================================================== ===========================================
M2Fil.b     11      Metal2 fill squares closer than 0.42 um at a corner  listed: the same fill stands in release 1.0
M3Fil.b     14      Metal3 fill, the same                                listed, as M2Fil.b
M5Fil.b     4       Metal5 fill, the same                                listed, as M2Fil.b
Slt.c.TM1   4       TopMetal1 wider than 30 um without a slot, where the  listed: TopMetal1 is frozen in the ECO
                    pad links meet three core VSS pads
Slt.c.TM2   4       TopMetal2, the same at four core supply pads          listed: TopMetal2 is frozen in the ECO
=========== ======= ==================================================== ===========================================

The fill markers lie between x = 1,121 and 2,267 um and y = 584 and
1,965 um, away from every net that the ECO changed. Within 1.5 um of each of
the 29 markers the fill shapes of the release 1.0 GDS are the same as those
of release 1.1, so release 1.0 carries the same 29 markers. Their cause is
the project's tile fill (``scripts/gds_fill.py``), which keeps fill squares
apart along rows and columns of a tile but not at the corners of squares in
neighbouring tiles. A fix changes that script, which builds release 1.0's
GDS and is frozen with it, or adds a clean-up step for release 1.1's GDS,
which would need a new sign-off of 1.1. Neither was done in this release;
the next ECO can take the clean-up step.

The slot markers sit on the TopMetal1 and TopMetal2 shapes where the power
grid's pad links (cells ``VIA_pad_link_*``) join the pads
``sg13g2_IOPadVss`` and ``sg13g2_IOPadVdd``. The ECO keeps both TopMetal
layers and their vias unchanged, so that the grid and pad masks are
reused, and release 1.0 has the same shapes. Slots there need a change to
those masks.

The kit's own runner
--------------------

The kit's DRC runner was started on the same GDS as well, with the whole
deck in its deep mode split into eight parts and without the density deck
(``run_drc.py --mp=8 --run_mode=deep --no_density``), to see the classes
sooner. Of its 37 tables, those that had ended when this record was written
gave two classes inside the kit's own cells, which sign-off does not count:
916 Pad.fR markers where a bond pad meets its I/O cell and 512
``metal1_pin_Offgrid`` markers on the pins of the single-port SRAM. Its run
of the extra rules had not ended, and its figures are not used here.

What did not run
----------------

The extra rules ran on release 1.1 only. Release 1.0 was not run with them;
the comparison of the fill shapes around each fill marker stands in for
that run. No class was fixed, so release 1.1 carries the 37 markers, and
the README lists them as open.

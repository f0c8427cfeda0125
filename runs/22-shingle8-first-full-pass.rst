Derivative shingle8: first full pass
====================================

The derivative went from its netlist through the layout stages, the GDS and
one whole sign-off run on its fixed outline (run 21), and the three
releases of ``shingle`` were rebuilt from a clean clone after the flow
scripts that they share had changed.

Layout
------

``make g8-route`` ran shingle's thirteen stages with ``shingle8/settings.tcl``
read over the flow settings, on 4 threads (8 in detailed routing), in about
2 minutes 20 seconds, and ``make g8-gds`` merged the GDS and filled it in
5 minutes. The settings differ from shingle's in the outline, the spine, the
buffer channel and Metal5's adjustment (run 21), and in three switches that
default to shingle's behaviour:

- the eight north and south supply pad links are split into pieces of at most
  25 um as the grid is built, with the drawing of release 1.2's clean-up
  stage, which now sits in ``flow/pad_links.tcl`` for both;
- the stages from the clock tree on time the scan_enable mode at the slow
  and fast corners, and the routed stages at the typical one too, and the
  scan enable tree is left to the repairs instead of being held as
  placement built it;
- the stitch keeps ev_clk and spi_sclk flops from following each other.

The fill lays every pass of every layer on one grid from the die's lower left
corner (``scripts/gds_fill.py --one-grid``) and checks the kit's fill
spacing over the whole die: 0 shapes too close on each of the nine layers.

.. list-table:: Worst slack in the flow, func mode (ns)
   :header-rows: 1

   * - stage
     - setup, slow
     - hold, fast
     - hold, scan_enable fast
   * - detailed placement (ideal clocks)
     - +0.47
     - n/a
     - n/a
   * - clock trees, repaired
     - +1.032
     - +0.123
     - +0.123
   * - global routing, repaired
     - +1.032
     - +0.126
     - +0.126
   * - routed and extracted
     - +1.022
     - +0.075
     - +0.075

Global routing ended with no overflow before and after its repairs, the
router left 0 violations, and the ECO stage found nothing to repair. The
router's own check of the filled layout reports 5 TopMetal1 spacing faults
in the pad ring, between I/O fillers and bond pads on the north side and
between an I/O filler and a split VSS link on the south side. They are
checks of the cells' abstracts, and the kit's deck on the GDS finds none of
them (below).

Sign-off
--------

``make g8-signoff-run SIGNOFF_FLAGS=--record`` ran
``signoff run signoff/shingle8.toml -j 8`` on the working build of commit
233c62d, in all five modes at the three corners with the kit's extra DRC
rules counted. It ended in SIGNOFF PASS with 29 checks passed in 62 minutes
(drc was last, at 3,702 s), and wrote the derivative's 17 figures into
``runs/signoff.csv``. Nothing failed, so signoff/pending stays empty. Every
check's verdict and the items behind drc, lvs, power, ir and slack stand in
``runs/signoff/22-shingle8-first-pass.txt``.

::

    PASS  slack        105 of 105 items passed, 695 s
    PASS  ir           2 of 2 items passed, 1984 s
    PASS  drc          3 of 3 items passed, 3702 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS shingle8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Worst paths of each mode over the three corners
   :header-rows: 1

   * - mode
     - setup or recovery (ns)
     - hold (ns)
   * - func
     - +1.023 slow, bank 0 B_DOUT[16] to its capture register
     - +0.070 fast, bank 3 write data from its history register
   * - bist
     - +1.023, as func
     - +0.070, as func
   * - shift
     - +2.157 slow, rst_n to a readout capture register's clear
     - +0.070, as func
   * - capture
     - +2.157, as shift
     - +0.070, as func
   * - scan_enable
     - +2.157, as shift
     - +0.070, as func

From scan_en's own pad the scan_enable mode leaves +1.654 ns of hold at the
slow corner and +0.645 ns at the fast one, with setup slack of 13.0 ns or
more (``make g8-scan-enable-tree`` on the sign-off parasitics). The flow's
tree and hold repair give this: the tree has 936 nets at sign-off, where
placement built it with 748 buffers and inverters.

.. list-table:: Other figures of the run
   :header-rows: 1

   * - check
     - figure
   * - ir
     - VDD 1.03% (12.4 mV), VSS 0.88% (10.5 mV), limit 1.6%
   * - power
     - 101.7 mW over the workload run's power window, typical corner (shingle: 122.5 mW)
   * - drc
     - 863 rules and density, no counted marker; 916 Pad.fR markers inside the kit's pad cells are not counted, as for shingle
   * - lvs, antenna, routing
     - clean; 119,747 instances, 24,723 nets and 59 ports compared
   * - size
     - 14,842 cells, buffers and ties aside (ceiling 51,000)
   * - rtl, equiv
     - 3,602 of 3,602 registers proved against the patched RTL, 3,612 of 3,612 against the netlist
   * - bench
     - 115.002 M events/s, fuse pass 519 cycles, every run of the 11 passing
   * - coverage
     - lines 99.4%, branches 99.1%
   * - mutants
     - 27 of 30 caught (90%), control 19 of 20 (95%)
   * - goals
     - die 7,485,696 um2 against its own goal and the locked 7,774,496

The mutants that survive are the three of shingle, which
``make mutant-proofs`` proves harmless, and one of the derivative's own:
the valid bit of the usable limit's rounding stage in ``shot_seq`` held at 1.
The stage's registers load only together with that bit, so no input can
show the change. ``make g8-mutant-proofs`` proves it at GROUPS = 8, and its
twin without the guard fails as it must. The ten-group proof of the dither
draw does not hold at eight groups, where a bench run (``+test=spi``)
catches that mutant instead, so the derivative's proofs leave it out.

Own checks
----------

``make g8-scripts`` ran every own check on the final netlist and layout in
191 s, and all passed (``runs/signoff/22-own-checks.txt``).

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
   * - BIST on the final netlist
     - fail maps 0x000 (twice), 0x010 for bank 4 and 0x200 for fused buffer 1, 10,480 cycles
     - as injected
   * - control outputs after reset
     - known 0 cycles after the release
     - 16 cycles
   * - idle standard-cell power
     - 13.3% of full load (2.830 of 21.224 mW)
     - 15%
   * - flops behind clock gates
     - 96.8%
     - 95%
   * - root gate enables
     - 73.2% of the period in func mode
     - 10%
   * - spare group from every flop
     - 126.8 um, 111 groups
     - 150 um
   * - free row space
     - none left, 1,021,739 um2 of decap
     - none
   * - scan chains
     - 8 of 451 to 452 flops, 0.22%, every chain shifts on the final netlist
     - 5%

Idle power is 13.3% of full load against shingle's 10.0%, within the limit.
Full load falls from 24.7 to 21.2 mW, but idle rises from 2.48 to 2.83 mW.
A power report of the idle activity on both final layouts (typical corner,
the check's own settings) puts the rise in the clock tree, 2.22 mW against
1.86 mW, while the registers draw the same 0.61 mW. The derivative's tree
has fewer cells (1,590 against 1,718) but more of the larger inverters
(339 of sg13g2_inv_2 against 106). Why the tree builder sized it so was not
looked into.

Releases 1.0 to 1.2 and CI
--------------------------

The build steps of ``make signoff`` ran on a clean clone of commit 4b992e3,
after the shared flow scripts, the fill script and the plan check had
changed, in 26 minutes. Every rebuilt netlist, DEF and GDS equals its
release's digests::

    release1-rebuilt PASS: netlist, DEF and GDS content equal release 1.0's
    release11-rebuilt PASS: netlist, DEF and GDS content equal release 1.1's
    release12-rebuilt PASS: netlist, DEF and GDS content equal release 1.2's

The later commits of this run change only the derivative's files, the own
checks' make includes and the documents. The whole ``make signoff`` then
ran on a clean clone of commit 1c70fe1, in an empty environment, in
108 minutes 40 seconds: the three releases rebuilt equal to their digests
again, the derivative was built to a GDS with the same content as the
working build's, and ``shingle`` (30 checks), ``shingle-eco1`` (31) and
``shingle-eco2`` (31, extra rules counted) gave SIGNOFF PASS with their
record rows compared, with every own check of the three releases passing. ``.ci/run`` on a clean clone of
commit 06c16e5, in an empty environment, passed in 19 minutes 38 seconds,
and on commit 1c70fe1 in 15 minutes 27 seconds:
shingle's ten checks and, beside them, the derivative's seven (function
checks 601 s, register file bench, flow through placement, equivalence of
the placed netlist, early sign-off, plan check, netlist benches).

Not run
-------

No hand-off views were written for the derivative, and its sign-off ran
without ``--release``, on the working build rather than a clean clone's.
``make g8-gds`` on a clean clone of commit e35a930, in an empty
environment, gave the same netlist, DEF and GDS content as that working
build (netlist 85f77d817a40033e, DEF 7d5fdb1b46a78903, GDS content
97295458483fa54a). The closing ``make signoff`` of all four configurations
comes with the derivative's closure.

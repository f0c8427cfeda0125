Revision shingle8_rev3: first full pass
=======================================

The revision's layout of run 29 was signed off whole, with the kit's extra
rules counted, and its own checks, views, read-back and package check were
run as ``make signoff`` runs them for release 2.2. Everything ran on the
working build of the revision's layout, built from the committed files of
commits 0aaf438 to 784ca4e, whose design files the later commits of this
pass keep. Its netlist, DEF and GDS are the content that
``eco/release-2.2.sha256`` records and ``make release22-rebuilt`` holds.

Sign-off
--------

``make g8r3-signoff-run SIGNOFF_FLAGS=--record G8R3_SIGNOFF_CORES=8``
(``signoff run signoff/shingle8_rev3.toml -j 8 --record``) gave SIGNOFF
PASS with 29 checks passed in 54 minutes, the kit's extra rules counted (863
rules and density, no marker), and wrote the revision's 17 rows of
``runs/signoff.csv``. The excerpts are in
``runs/signoff/30-shingle8_rev3-first-pass.txt``.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 2.0 (run 24)
     - the revision
   * - worst setup, every mode and corner
     - +1.023 ns (bank 0's B_DOUT into its capture register)
     - +0.941 ns (sort network, even bins, into its output register)
   * - worst hold, every mode and corner
     - +0.070 ns
     - +0.037 ns (``mbist``'s port address into bank 7's B_BIST_ADDR, fast)
   * - rst_n recovery in the test modes
     - +2.157 ns
     - +2.270 ns
   * - workload power (typical)
     - 101.67 mW
     - 100.46 mW, within the goal of 101.7
   * - static IR drop, VDD and VSS
     - 1.03% and 0.88%
     - 1.00% and 0.84%
   * - cells after synthesis
     - 15,838
     - 15,885
   * - extra DRC rules
     - 863 rules, no marker
     - 863 rules, no marker

The hold figure is the least on any eight-group layout so far. It is an
SRAM BIST address at the fast corner, the path that the layout settings'
hold margin of 0.13 ns was set for, and the flow read it at +0.052 ns.

Full load by group
------------------

Sign-off's workload power over the same window (a fuse pass while a frame
streams out), typical corner (mW):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - group
     - release 2.0 (run 24)
     - the revision
   * - clock network
     - 8.853
     - 7.786
   * - sequential
     - 9.073
     - 9.078
   * - combinational
     - 0.992
     - 0.904
   * - macros
     - 75.447
     - 75.440
   * - pads
     - 7.306
     - 7.253
   * - leakage
     - 0.072
     - 0.072
   * - total
     - 101.670
     - 100.462

The clock network takes 1.07 mW less at full load too. The trunk ahead of
the gates is short, and the receiver's root is closed during the pass,
since the accept window is shut and the FIFO empty.

Own checks
----------

``make g8r3-scripts`` passed all 15 checks, ``make g8r3-readback`` and
``make package-check-final`` passed (``runs/signoff/30-own-checks.txt``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - release 2.0
     - the revision
   * - idle standard-cell power (``make power-idle``)
     - 2.830 mW, 13.4%
     - 0.871 mW, 4.33% of 20.108 mW (limits 8.0% and 1.69 mW)
   * - flops behind clock gates
     - 96.8%
     - 98.4%
   * - worst root enable, func
     - 73.2% (6.362 ns)
     - 65.0% (5.654 ns, ``u_seq_cg``)
   * - worst leaf enable, func
     - 1.399 ns (16.1%)
     - 1.263 ns (14.5%)
   * - farthest flop from a spare group
     - 126.8 um
     - 126.5 um
   * - chains
     - 451 to 452 flops
     - 451 to 452 flops, scan shift passes
   * - scan_en hold from its pad, slow and fast
     - +1.654 and +0.645 ns
     - +0.983 and +0.444 ns
   * - BIST on ten macros, final netlist
     - fail maps as injected
     - 0x000, 0x000, 0x010 and 0x200, as injected
   * - root gate proofs, mutant proofs
     - none, and the mutant proofs as expected
     - 14 of 14 and 11 of 11 as expected
   * - flat read-back of the views
     - within 2 ps
     - within 2 ps, out_clk within 20 ps, LEF and GDS agree on 59 pins

``make group-slack`` on the sign-off run met every clock and port group in
five modes at three corners. The west bus keeps +5.602 ns and the east
outputs +5.976 ns against out_clk.

The seven root enables keep 65% of the period or more. The sequencer's is
the least, since its request gathers the sequencer's and fuse_ctrl's state
from the south-east corner into the always-on region at the north edge.
The scan_en hold figures are lower than release 2.0's, because the tree of
scan_en is built anew by the flow on the new placement. They keep 0.44 ns
at the fast corner.

Release run
-----------

``signoff run signoff/shingle8_rev3.toml --release -j 8`` on the same
working build, after the first run, gave SIGNOFF PASS with 30 checks passed
and its record compared (19 of 19 rows) in 33 min 16 s
(``runs/signoff/30-shingle8_rev3-release.txt``). The release bars left out
the kit's extra rules, since the design has over 10,000 cells, so the count
of those rules stands on the first run above. The release run was on the
working build, not on a clean checkout; the closing pass is to repeat it
on the clean build of ``make signoff``.

Limits of the proofs
--------------------

The root gate proofs (``tests/formal_rev3``) name the registers behind
each gate in their harnesses. The lists were checked once against the
flip-flops of the synthesized units, but a register added later is not
covered until it is listed. The accumulation front end's proof uses one
bank slice, since the slices are alike, and leaves fuse_ctrl's outputs and
the tag group free. The sequencer's and the accumulation proofs take every
step as a core clock edge with the output clock's gates transparent, which
holds because no register they check reads that domain. Release 2.0's
mutant proof patch alone also passes on the revision's sources, with the
receiver's new ports left open and only warnings, so the revision's own
patch of that harness is what makes the proof hold on the chip's context.

What was not done
-----------------

This pass is not the closing pass: the clean-checkout ``make signoff`` of
all six configurations, with every release rebuilt to its digests and
signed off, starts at the beginning of a later session. Ahead of it, after
the flow's new always-on option was added, the working build rebuilt
releases 1.0, 1.1, 1.2 and 2.0 equal to their digests (``make
release1-rebuilt``, ``release11-rebuilt``, ``release12-rebuilt`` and
``release20-rebuilt``, all PASS; 2.1's content is 2.0's), and the clean
clone of commit 3fc0751 that CI had just built made release 2.2's GDS and
held it to ``eco/release-2.2.sha256`` (``make g8r3-gds release22-rebuilt``,
PASS in 6 min 13 s). That clone's synthesis ran on four threads, as CI runs
it, and gave the same netlist as eight.

Release 2.1: the speed grade's closing pass
===========================================

Release 2.1 is ``shingle8_125`` on release 2.0's layout, as decided in run
25 and signed off first in run 26. This pass built all five configurations
from a clean clone, signed each off with its record compared, ran every own
check, and made the release run of 2.1 on the clean build.

Closing make signoff
--------------------

``make signoff`` ran on a clean clone of commit b3a8968, with build/ empty
and an empty environment, in 197 min 8 s (11,828 s) on the machine's 15
cores, with exit status 0. It started 117 minutes into the session, after
the first attempt below. No design file changed after commit a10f4e2;
b3a8968 changed only the order in which ``make signoff`` runs the sign-off
runs. The release run of 2.1 ran beside it from its 146th to its 183rd
minute (below).

A first attempt on a clean clone of a10f4e2, started at the session's
start, was stopped after 113 minutes. Its build steps passed, with every
digest held, and ``shingle`` gave SIGNOFF PASS (30 passed, record 19 of
19), but its recipe ran four sign-off runs side by side (1.2, 2.0, 2.1, and
1.0 followed by 1.1), and at 105 minutes the kernel killed release 1.1's run
for memory (a process of 6.9 GB, with under 3 GB of the 47 GB left). The
other runs were stopped with it. Commit b3a8968 puts the five runs into
three lanes, at most three runs at once as in run 24: 1.2 and then 2.1 (on
6 threads), 1.0 and then 1.1, and 2.0. The pass below is the one on
b3a8968.

The build steps took 28 (1,668 s) minutes. Every rebuilt netlist, DEF and GDS
equals its release's digests (content digests, the GDS without its
timestamps)::

  build/synth/shingle.v: 096f667790e2a4a8 as release 1.0
  build/pnr/final.def: 36a49aff883f1571 as release 1.0
  build/pnr/shingle.gds: 175b58d8304a011e as release 1.0
  build/eco1/synth/shingle.v: a44cbed92135cecb as release 1.1
  build/eco1/pnr/final.def: 61f8a3d5b78717e5 as release 1.1
  build/eco1/pnr/shingle.gds: c98778cc2fff7ff2 as release 1.1
  build/eco1/synth/shingle.v: a44cbed92135cecb as release 1.2
  build/eco2/pnr/final.def: 479c6a9aa19de0b4 as release 1.2
  build/eco2/pnr/shingle.gds: 252680ebb744cf51 as release 1.2
  build/g8/synth/shingle.v: 85f77d817a40033e as release 2.0
  build/g8/pnr/final.def: 7d5fdb1b46a78903 as release 2.0
  build/g8/pnr/shingle.gds: 97295458483fa54a as release 2.0
  build/g8/synth/shingle.v: 85f77d817a40033e as release 2.1
  build/g8/pnr/final.def: 7d5fdb1b46a78903 as release 2.1
  build/g8/pnr/shingle.gds: 97295458483fa54a as release 2.1

Three lanes of checks then ran side by side.

.. list-table::
   :header-rows: 1

   * - lane
     - checks
     - verdict
     - time
   * - releases 1.2 and 2.1
     - ``signoff run signoff/shingle_eco2.toml`` (extra rules counted), clock gates; then ``signoff run signoff/shingle8_125.toml`` on 6 threads (extra rules counted), ``make g125-groups``, ``make g125-scripts``, ``make g125-readback``
     - SIGNOFF PASS ``shingle-eco2``, 31 passed, record 19 of 19 (98 min); SIGNOFF PASS ``shingle8_125``, 30 passed, record 19 of 19 (64 min); every group met, 13 own checks and the read-back pass
     - 169 min
   * - releases 1.0 and 1.1
     - ``signoff run`` of ``shingle`` and ``shingle-eco1``, the own checks of 1.0, 1.1 and 1.2, chains, scan shift and the scan enable tree
     - SIGNOFF PASS ``shingle``, 30 passed (57 min), and ``shingle-eco1``, 31 passed (50 min), records 19 of 19 each; 6 own checks pass
     - 118 min
   * - release 2.0
     - ``signoff run signoff/shingle8.toml`` on 4 threads (extra rules counted), ``make g8-scripts``, ``make g8-readback``, the package check on the routed layouts of all three dies
     - SIGNOFF PASS ``shingle8``, 30 passed, record 19 of 19 (107 min); 12 own checks, the read-back and the package check pass
     - 112 min

The runs of 1.2, 2.0 and 2.1 counted the kit's extra rules: 863 rules and
density, no counted marker in any, and the 916 markers inside the kit's
I/O cells where a bond pad meets its cell not counted, as before. Each
record check compared the rows in ``runs/signoff.csv``: those of run 20
for the three ten-group releases, run 22's for ``shingle8`` and run 26's
for ``shingle8_125``, and all held. The excerpts of 2.1's run are in
``runs/signoff/27-shingle8_125-closing.txt`` and its own checks in
``runs/signoff/27-own-checks.txt``.

Figures of release 2.1
----------------------

Every figure of 2.1's sign-off run equals run 26's, and its excerpt
differs from run 26's only in the record line, which now passes.

.. list-table:: Release 2.1 in this pass
   :header-rows: 1

   * - figure
     - run 27
   * - setup, every mode and corner
     - +0.349 ns (func and bist, slow): bank 0's B_DOUT[16] into its capture register
   * - recovery in the test modes
     - +1.462 ns (shift, slow) on rst_n; +2.583 ns on the internal reset in func
   * - hold
     - +0.070 ns (fast): bank 3's history register into its A_DIN[1]
   * - clock and port groups
     - every one met in 5 modes at 3 corners (``make g125-groups``): west bus +3.698 ns, east outputs +4.694 ns, north inputs +13.037 ns
   * - bench
     - 125.000 M events/s at the 62.5 MHz bus, 115.002 at 57.5 MHz with no lost event, fuse pass 519 cycles (4.15 us)
   * - power, IR
     - 110.5 mW at the typical corner; VDD 1.12% (13.5 mV), VSS 0.95% (11.4 mV)
   * - idle share, whole rounds
     - 13.3% (3.069 of 23.003 mW)
   * - clock gates
     - roots 71.1% of the period in hand (5.688 ns); leaves 0.725 ns (9.1%); 96.8% of flops gated
   * - scan
     - 8 chains of 451 to 452 flops, shift passes; scan_en hold +1.654, +1.013 and +0.645 ns (slow, typical, fast), setup +13.037 ns
   * - BIST, reset
     - ten macros, fail maps 0x000, 0x000, 0x010 and 0x200 as injected; outputs known at the reset release
   * - spares, fill, plan
     - 126.8 um; no empty site; the plan check passes
   * - coverage, mutants
     - 99.4% lines, 99.1% branches; 90% and 95%, survivors 16, 20, 29 and 97, proved by ``make g125-mutant-proofs``
   * - read-back
     - flat slack within 2 ps of the layout flow's at every corner, out_clk within 12 ps, LEF and GDS 2592 x 2888 um with 59 pins

The other releases gave their known figures: ``shingle`` setup +0.674 ns
and hold +0.057 ns at 115 MHz, 122.5 mW, and ``shingle8`` setup +1.023 ns
and hold +0.070 ns, 101.7 mW, as in run 24.

Release run
-----------

``signoff run signoff/shingle8_125.toml --release -j 8 --out
build/signoff/shingle8_125-release`` ran on the clean build of this pass,
in the same empty environment, from 146 to 183 minutes into it, beside lane
one's sign-off run of 2.1, once lanes two and three had ended. It gave
SIGNOFF PASS with 30 checks passed and nothing open, in 37 min 27 s
(2,247 s), and its record check held 19 of 19 items. At the release bars
the command does not run the kit's extra rules on a design of over 10,000
cells (its note: "the kit's extra rules were not run: this is a release of
over 10,000 cells"); the closing pass above counted them. The excerpts are
in ``runs/signoff/27-shingle8_125-release.txt``.

What was not run
----------------

The GDS of 2.1, which is 2.0's, was not read in a layout viewer beyond
the committed pictures. The release run did not count the kit's extra
rules, as said above. The hand-off views of 1.0, 1.1 and 1.2 were rebuilt
by ``make signoff`` and read back for 1.2 only, as in runs 20 and 24. The
first attempt's results were not kept as a verdict of any configuration,
since it did not finish.

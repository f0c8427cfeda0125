Release 2.0: the derivative's closing pass
==========================================

Release 2.0 is ``shingle8`` as laid out in run 22. Run 23 changed the power
bench and found no layout setting to change, so the netlist, DEF and GDS are
run 22's. This pass built all four configurations from a clean clone,
signed each off with its record compared, and made the release run of 2.0.

Closing make signoff
--------------------

``make signoff`` ran on a clean clone of commit 821088a, with build/ empty
and an empty environment, in 146 min 44 s (8,803.5 s) on the machine's 15
cores. For its first 80 minutes a release run of ``shingle8`` on the working
build ran beside it at a lower priority (below), so the time is longer than
the pass would take alone. No design file changed after 821088a.

The build steps took 23 minutes. Every rebuilt netlist, DEF and GDS equals
its release's digests::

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

Three chains of checks then ran side by side.

.. list-table::
   :header-rows: 1

   * - chain
     - checks
     - verdict
     - time
   * - release 1.2
     - ``signoff run signoff/shingle_eco2.toml`` (extra rules counted), clock gates
     - SIGNOFF PASS ``shingle-eco2``, 31 passed, record 19 of 19; own check passes
     - 90 min
   * - releases 1.0 and 1.1
     - ``signoff run`` of ``shingle`` and ``shingle-eco1``, the own checks of 1.0, 1.1 and 1.2, chains, scan shift and the scan enable tree
     - SIGNOFF PASS ``shingle``, 30 passed, and ``shingle-eco1``, 31 passed, records 19 of 19 each; 8 own checks pass
     - 114 min
   * - release 2.0
     - ``signoff run signoff/shingle8.toml`` on 4 threads (extra rules counted), ``make g8-scripts``, ``make g8-readback``, the package check on both routed layouts
     - SIGNOFF PASS ``shingle8``, 30 passed, record 19 of 19; 12 own checks, the read-back and the package check pass
     - 124 min

The derivative's run counted the kit's extra rules and found no marker in
863 rules. Its record check compared the rows that run 22 wrote, so review
F4 is closed. The ten-group power check still reads 10.0% on releases 1.0,
1.1 and 1.2 (2.479 of 24.696 mW), and the derivative's 13.4% (2.830 of
21.168 mW) in whole rounds, as in run 23. The excerpts are in
``runs/signoff/24-shingle8-closing.txt`` and ``runs/signoff/24-own-checks.txt``.

Figures of release 2.0
----------------------

.. list-table:: Worst slack of each mode over the slow, typical and fast corners (ns)
   :header-rows: 1

   * - mode
     - setup or recovery
     - path
     - hold
     - path
   * - func
     - +1.023 (slow)
     - bank 0 read data to its capture register
     - +0.070 (fast)
     - bank 3 history register to its bank's A_DIN[1]
   * - shift
     - +2.157 recovery (slow)
     - rst_n to ``u_readout/capture[0]``
     - +0.070 (fast)
     - as func
   * - capture
     - +2.157 recovery (slow)
     - as shift
     - +0.070 (fast)
     - as func
   * - bist
     - +1.023 (slow)
     - as func
     - +0.070 (fast)
     - as func
   * - scan_enable
     - +2.157 recovery (slow)
     - as shift
     - +0.070 (fast)
     - as func

scan_en from its own pad, on the sign-off parasitics in the scan_enable mode
(``make g8-scan-enable-tree``), has a hold slack of +1.654 ns at the slow
corner, +1.013 ns at the typical and +0.645 ns at the fast one, and a setup
slack of +13.037 ns or more. Its tree has 936 nets.

Power over the fuse pass with a frame streaming out is 101.7 mW at the
typical corner, of which the macros take 75.4 mW and the pads 7.3 mW. The
static IR drop at that power is 12.4 mV (1.03%) on VDD and the rise on VSS
10.5 mV (0.88%), against 1.6%. Both worst points lie on the spine between
the bank columns. ``make g8-ir-maps`` drew the maps
``doc/shingle8_ir_vdd.png`` and ``doc/shingle8_ir_vss.png`` from this run.

Hand-off views
--------------

``make g8-handoff`` built the views in ``build/g8/handoff`` by release 1.2's
rules: the GDS, the LEF abstract of 2592 x 2888 um, Liberty at three corners
with out_clk and the east outputs' arcs from it, the final netlist, SPEF for
each corner and the SDCs of all five modes. ``make g8-readback`` passed: the
abstract read in five modes at three corners, the 126 figures of out_clk
agree with the flat run within 12 ps, the flat worst slack in func and
scan_enable mode is within 2 ps of the layout flow's last report at every
corner, and the LEF's outline and 59 pins agree with the GDS. Before this
pass the flat comparison was seen to fail on a copy of the flow's report
with one figure changed by 0.1 ns, and the LEF check on a copy of the LEF
with out_clk moved and the outline 1 um wider.

Release run
-----------

``signoff run signoff/shingle8.toml --release -j 10`` on the clean build of
this pass gave SIGNOFF PASS in 32 min 51 s, 30 checks passed and the record
19 of 19. At the release bars the command does not run the kit's extra rules
on a design of over 10,000 cells, and the closing pass above counted them.

An earlier release run on the working build, which equals the clean build by
digest, ran at a lower priority beside the closing pass and failed: its gate
simulation of ``test=peaks`` gave no verdict within the command's 20
minutes while the machine was loaded to about 28 threads, and the tests
after it were not run. Every other check of that run passed, its record
included. The same gate simulations passed in the closing pass and in the
release run on the clean build. We count it as a run lost to the load.

What was not run
----------------

The GDS of 2.0 was not read in a layout viewer beyond the pictures. The
release run did not count the kit's extra rules, as said above. The other
releases' hand-off views were rebuilt by ``make signoff`` and read back for
1.2 only, as before.

Speed grade shingle8_125: first full pass
=========================================

Run 25 found every clock and port group of release 2.0's layout met under
the speed grade's constraints, so the grade is that layout. This pass signed
the grade off as a whole, with the kit's extra DRC rules counted, ran the
project's own checks on it at 125 MHz, built its hand-off views and read
them back, and made its release run.

Inputs
------

Release 2.0's netlist, DEF and GDS under ``build/g8/``, held to
``eco/release-2.1.sha256`` (``make release21-rebuilt``: netlist
85f77d817a40033e, DEF 7d5fdb1b46a78903, GDS 97295458483fa54a, release 2.0's
content; the GDS was merged and filled again in this build, since its
scripts' dates were newer, and came out equal). The grade's configuration,
constraints, bench patch and design description are those of commit
4596780; the make rules and checks are those of commit 4521a3d, which made
no change to what the sign-off command reads.

Sign-off
--------

``make g125-signoff-run`` (``signoff run signoff/shingle8_125.toml -j 8``)
ran twice on this build. The first run passed 29 checks in 62 min 21 s, the
drc check last at 3,734 s, and failed only record, because
``runs/signoff.csv`` had no row for ``shingle8_125`` yet. The second ran
with ``SIGNOFF_FLAGS=--record``, wrote the grade's 17 figures into
``runs/signoff.csv`` and gave SIGNOFF PASS in 57 min 18 s (29 passed; record
not applicable, since it wrote the rows; drc last at 3,429 s). Its figures
equal the first run's. The release run then compared them (below).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 12 runs pass; the workload at the 62.5 MHz bus gives 125.000 M events/s and a fuse pass of 519 cycles, and at 57.5 MHz (``+event_period_ns=17.391``) 115.002 M events/s with no lost event. The bench check reads the clocks applied: clk 8.0 ns, ev_clk 16.0 and 17.39 ns, spi_sclk 40 ns
   * - goals
     - event rate 125 (at least 125), read from the run ``test=workload``, whose bus runs at 62.5 MHz; the 57.5 MHz run gives the minimum over the runs, 115.002, which no goal reads. Fuse pass 519 (at most 522), die 7,485,696 um2
   * - gatesim
     - all 12 runs on the synthesized and the final netlist, from three random starts and all ones
   * - coverage, mutants
     - lines 99.4%, branches 99.1%; 27 of 30 caught (90%), control 19 of 20 (95%). The survivors are release 2.0's four (16, 20, 29, 97), which ``make g125-mutant-proofs`` proves on the grade's copy
   * - slack
     - 105 items; setup +0.349 ns (func and bist, slow), hold +0.070 ns (fast)
   * - sdc, constrained, exceptions, clocks, electrical, corners, parasitics
     - pass; every set_max_delay 8.0 ns, 17 exceptions over 23,088 endpoints of 66,357
   * - power
     - 110.5 mW on ``test=workload`` at the typical corner: macros 82.0 mW, pads 7.9 mW, clock network 9.6 mW; the check confirms clk at 8 ns and ev_clk at 16 ns in the run and in the mode
   * - ir
     - VDD 1.12% (13.5 mV), VSS 0.95% (11.4 mV), limit 1.6%
   * - drc
     - 863 KLayout rules and density, no counted marker; 916 markers inside the kit's I/O cells where a bond pad meets its cell, not counted, as on 2.0
   * - lvs, antenna, routing, placement, macros, grid, structure, equiv, rtl, crossings, size
     - pass, as on 2.0's layout: 3,602 of 3,602 registers proved against the patched RTL, 14,842 cells of the 34,000 planned
   * - record
     - first run: no row, failed; second run: 17 rows written

The worst paths of each mode are in ``runs/signoff/26-shingle8_125-first-pass.txt``.

Own checks at 125 MHz
---------------------

``make g125-scripts`` runs release 2.0's own checks on the grade: the final
netlist and layout of 2.0, the netlist benches with the core clock at
8.0 ns and the event clock at 16.0 ns (``shingle8_125/netlist_clocks.patch``
on the derivative's copy, checked by ``make g125-netlist-tb``), the grade's
SDC files and the grade's sign-off parasitics.

.. list-table::
   :header-rows: 1

   * - check
     - result at 125 MHz
     - release 2.0 at 115 MHz (run 24)
   * - ``power-idle``, whole rounds of eight shots
     - 13.3% (3.069 of 23.003 mW)
     - 13.4% (2.830 of 21.168 mW)
   * - ``clock-tree-power``, idle
     - trunk ahead of the gates 0.906 mW, behind them 0.005 mW
     - 0.834 and 0.005 mW
   * - ``clock-gates``, root enables in hand
     - 71.1% (5.688 ns of 8.0 ns, func)
     - 73.2% (6.362 ns of 8.695 ns)
   * - ``gate-share``
     - 96.8%
     - 96.8%
   * - ``spare-distance``
     - 126.8 um
     - 126.8 um
   * - ``fill-coverage``
     - no empty site
     - no empty site
   * - ``check_scan``, ``scan-shift``
     - 8 chains of 451 to 452 flops; shift passes
     - the same
   * - ``bist-netlist``
     - passes on ten macros; fail maps 0x000, 0x000, 0x010 (bank 4), 0x200 (buffer 1)
     - the same maps
   * - ``reset-x``
     - passes, outputs known at the reset release
     - passes
   * - ``g125-mutant-proofs``
     - passes: 5 proofs and their 5 unguarded twins fail as they must
     - passes
   * - ``g125-scan-enable-tree``
     - hold +1.654 ns (slow), +1.013 ns (typical), +0.645 ns (fast); setup +13.037 ns
     - the same
   * - ``g125-check-plan``
     - passes on 2.0's placed layout
     - passes
   * - ``make g125-groups``
     - every clock and port group met in 5 modes at 3 corners, as in run 25
     - n/a

The idle share falls by 0.1 point: idle and full load both scale with the
clock, by 8.4% and 8.7%. The leaf clock gates' enables have 0.725 ns in
hand in func mode (9.1% of the period), at ``u_core/u_peak_engine``'s
gate; the check holds the root gates to 10%, and the leaves' setup is in
the sign-off slack.

Hand-off views
--------------

``make g125-handoff`` built the grade's views into
``build/g8_125/handoff``: release 2.0's GDS, LEF, netlist and SPEF, the
five SDC files written from ``constraints/shingle8_125/``, and Liberty at
three corners timed under them, with out_clk and the east outputs' arcs
from it. ``make g125-readback`` read every view back in every mode and
corner, held the flat netlist's worst slack in func and scan_enable to the
layout flow's timing of the same database under the grade's constraints
(``make g125-flow-timing``) within 2 ps at every corner, found the 126
figures of out_clk within 12 ps of the flat run (20 ps allowed), and the
LEF's outline and 59 pins agree with the GDS. The arcs from out_clk equal
release 2.0's, since they are delays.

Package
-------

``make package-check-final`` compares all three dies now: ``shingle``'s
routed layout, ``shingle8``'s and the grade's, which is the same file. 75
pads agree in side and order, and the swap of out_valid and out_clk is
found when placed on either the second die or the third.

Release run
-----------

``signoff run signoff/shingle8_125.toml --release -j 8`` ran on the
working build of commit 4521a3d after the records were written, into
``build/signoff/shingle8_125-release``. The build is not a clean clone; its
netlist, DEF and GDS equal release 2.1's digests (``make
release21-rebuilt``), which are release 2.0's, and the grade's own inputs
are the committed files. It gave SIGNOFF PASS with 30 checks passed and
nothing open, in 42 min 34 s, beside the own checks for its first
10 minutes. Its record check compared the 17 rows of the second run and
held 19 of 19 items. At the release bars the sign-off command leaves the
kit's extra rules out on a design of over 10,000 cells (591 rules and
density ran); the second run above counted them.

What was not run
----------------

The closing ``make signoff`` of all five configurations on a clean clone is
still to run, at the start of a session, and so is a release run on its
clean build. The five-configuration ``make signoff`` was checked only by
its parts: each target of the grade's chain ran here, and ``make -n``
read the whole recipe. The grade's IR maps
(``doc/shingle8_125_ir_vdd.png``, ``doc/shingle8_125_ir_vss.png``) were
drawn from the first run's voltage files, copied before the second run
emptied its folder.

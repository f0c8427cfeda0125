Port mends: first full sign-off of the four parts
=================================================

Each part's layout of run 31 was signed off by one whole
``signoff run signoff/NAME.toml --record`` on the working build, whose
netlists, DEFs and GDS equal ``eco/release-1.3.sha256`` to
``eco/release-2.5.sha256`` (commit 12544a8). Three ran side by side, with
``shingle8_125`` after ``shingle8``; the kit's 863 extra DRC rules were
counted in each. Every part's own checks and view read-back ran after its
run, on its parasitics.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - figure
     - shingle10 (1.3)
     - shingle8 (2.3)
     - shingle8_125 (2.4)
     - shingle8_rev3 (2.5)
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - run time, threads
     - 68 min, 6
     - 84 min, 4
     - 43 min, 6
     - 59 min, 6
   * - setup, hold (ns)
     - +0.530, +0.073
     - +0.782, +0.041
     - +0.108, +0.041 at 8.0 ns
     - +0.966, +0.048
   * - workload power (mW)
     - 123.36
     - 102.26
     - 111.11
     - 101.13 (goal 101.7)
   * - IR drop VDD, VSS
     - 1.08%, 0.98%
     - 1.01%, 0.87%
     - 1.09%, 0.94%
     - 1.00%, 0.87%
   * - coverage, mutants
     - 99.5/99.2%, 90/95%
     - 99.4/99.2%, 90/95%
     - 99.4/99.2%, 90/95%
     - 99.4/98.8%, 90/90%
   * - idle share (``make power-idle``)
     - 11.3%
     - 14.2%
     - 14.1% at 8.0 ns
     - 5.21% (1.106 mW)

The own checks passed on every part: BIST on every macro with the fail maps
naming the injected faults, reset-x, idle power, gate share (96.1%, 95.6%,
97.7%), root enables, spares (127.6, 127.7, 126.6 um), fill, chains, scan
shift, scan_en hold (+0.382, +0.527 and +0.497 ns at fast), the mutant and
root gate proofs, cs-race, and the group table and port faults' run of the
grade. The package check holds all four routed dies to one pad order. The
excerpts are in ``runs/signoff/32-*.txt``.

Against the releases before the mends, the grade's setup at 8.0 ns fell from
+0.349 to +0.108 ns and 2.3's idle share rose from 13.4% to 14.2%, both still
met. The revision's idle power rose from 0.871 to 1.106 mW, of which the
capture counts' synchronizers on the free clock are a part; we did not split
it further. No release run (``--release``) and no clean-checkout
``make signoff`` ran.

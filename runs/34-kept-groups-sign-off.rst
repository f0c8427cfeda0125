Kept groups: sign-off of the four parts
=======================================

Each part's layout of run 33 was signed off by one whole
``signoff run signoff/NAME.toml --record`` on the working build, whose
netlists, DEFs and GDS equal ``eco/release-1.4.sha256`` to
``eco/release-2.8.sha256`` (commit 3885750), through the lanes of
``make signoff`` (``make signoff-ten``, ``signoff-eight`` and
``signoff-revision``): the run, then the part's own checks and the read-back
of its views. The kit's 863 extra DRC rules were counted in each.

The first ``make -j 3`` of the lanes ran ``shingle8`` at 6 threads beside
``shingle10`` and ``shingle8_rev3`` at 6, and the machine's memory ran out:
the kernel killed the ``shingle10`` run after about an hour. It ran again with
the lanes' own thread counts. The revision's run on its second layout was
stopped once its power check had read 102.60 mW (run 33), and the revision
ran again on its third layout at 4 threads.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - figure
     - shingle10 (1.4)
     - shingle8 (2.6)
     - shingle8_125 (2.7)
     - shingle8_rev3 (2.8)
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - not run on the third layout
   * - run time, threads
     - 74 min, 6
     - 83 min, 6
     - 58 min, 6
     - stopped after 34 min, 4
   * - setup, hold (ns)
     - +0.479, +0.087
     - +0.963, +0.071
     - +0.289, +0.071 at 8.0 ns
     -
   * - workload power (mW)
     - 123.54
     - 103.14
     - 112.06
     - 102.60 on the second layout (goal 101.7)
   * - IR drop VDD, VSS
     - 1.07%, 0.95%
     - 0.99%, 0.87%
     - 1.08%, 0.94%
     -
   * - coverage, mutants
     - 99.5/99.2%, 87/95%
     - 99.5/99.2%, 90/95%
     - 99.5/99.2%, 90/95%
     -
   * - idle share (``make power-idle``)
     - 11.5%
     - 13.6%
     - 13.6% at 8.0 ns
     - 5.10% (1.144 mW), own check alone

The own checks passed on the three signed-off parts: BIST on every macro
with the fail maps naming the injected faults, reset-x, idle power, gate
share (96.1% and 95.7%), root enables (68.5%, 72.6%, 70.5% at 8.0 ns),
spares (127.0 and 127.7 um), fill, chains (564 to 565 and 510 to 511),
scan shift, scan_en hold (+0.638 and +0.569 ns at fast), the mutant proofs,
cs-race (least +0.680 ns at fast), and the grade's group table and port
faults' run. The package check holds the routed dies to one pad order. The
grade's read-back first failed: its lane reads the views in
``build/g8_125/handoff/``, which ``make signoff`` rebuilds in its first step
but the lanes alone do not, and they were the previous layout's. After
``make g125-handoff`` it passed. The revision's third layout passed
``make power-idle`` (5.10%, 1.144 mW) and its root gate proofs (15 outcomes
as expected); its sign-off was stopped after 34 minutes, with the machine's
memory short, to keep the other two runs alive. Its workload power is
estimated from ``make power-idle``'s full load, 22.421 mW against 22.859 mW
on its first layout, which sign-off read at 102.57 mW, so about 102.1 mW,
still over the goal.

On ``shingle10`` the mutants caught fell from 90% to 87% (26 of 30, limit
85%). A new control survivor is ``acc_front``'s ``start_seen`` stuck at 0,
which stages the reused group in both cycles of the pulse and takes the
limit a core cycle later; no bench test captures a transfer in that cycle.
The excerpts are in ``runs/signoff/34-*.txt``, and the IR maps of the two
signed-off dies in ``doc/shingle10_ir_*.png`` and ``doc/shingle8_ir_*.png``.

Not run: the clean-checkout ``make signoff`` and the release runs
(``--release``).

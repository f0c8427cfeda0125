Closing pass
============

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
cb73eba with an empty build folder: synthesis, the layout flow through the
ECO stage, the GDS, the hand-off views, the sign-off command over every check
in all four modes and three corners, and the project's own checks. It took
47 minutes, of which the sign-off command took 37.

The verdict is SIGNOFF PASS, and every own check passed::

    SIGNOFF PASS shingle: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    checks: 7 passed, 0 failed

``--record`` wrote ``runs/signoff.csv`` from this run, so record reads N/A
here. The synthesized netlist and the final DEF are byte for byte those of
the closure pass (run 12), and so are every sign-off figure and every own
check's figure. The excerpts are in ``runs/signoff/13-closing-pass.txt``
(verdict, worst setup and hold path of each mode, DRC, LVS, power and IR)
and ``runs/signoff/13-own-checks.txt``, the layout picture in
``doc/layout_routed.png`` and the IR maps in ``doc/ir_vdd.png`` and
``doc/ir_vss.png``.

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - value
   * - setup, worst over modes and corners
     - +0.674 ns, func and bist at the slow corner, in the odd sort network
   * - hold, worst
     - +0.057 ns, fast corner, into bank 8's write data
   * - recovery, worst in shift and capture
     - +3.176 ns, slow corner
   * - DRC (main rules and density; extra rules off above 10,000 cells)
     - no counted marker; the 916 Pad.fR markers where the kit's bond pad
       meets its I/O cell are noted and not counted
   * - LVS, antenna, router
     - 23 of 23 items, 0, 0
   * - power over the window (132,108 to 136,611 ns), typical corner
     - 122.5 mW, of which macros 93.0 mW (an estimate from their Liberty),
       pads 7.2 mW, clock 10.0 mW
   * - static IR drop at that power
     - VDD 1.04% (12.5 mV), VSS 0.96% (11.5 mV), both at clkbuf_3_2_0__0888_
       near (1538.6, 1508.7) um on the spine's east edge; limit 1.6%
   * - at 1.25 times that power
     - 1.30% and 1.20%, limit 2%
   * - rtl, equiv
     - 4,027 of 4,027 registers proved equal to the RTL; final netlist equal
       to the synthesized one
   * - cells, utilization, wire length
     - 20,033 synthesized, 56.7% routed, 2.53 m
   * - bench, coverage, mutants
     - 10 runs pass; lines 99.4%, branches 99.1%; 90% and 100% caught
   * - own checks
     - idle power 10.0%, 97.2% of flops gated, root gate enables 71.6% of
       the period, spare groups within 128.1 um, no empty row site, 8 chains
       of 504 to 505 flops that all shift, BIST passing on all 12 macros with
       both injected faults found, no unknown control output after reset,
       every formal mutant proof as expected

The flow's own routed figures on this layout stand against sign-off's in
run 12, and the netlist simulations in run 14.

Not run here: the kit's extra DRC rules, which the command leaves out above
10,000 cells, as a release does.

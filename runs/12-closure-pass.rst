Closure pass
============

``make signoff`` ran in the working tree on commit cb35914, after the output
clock domain reset, the renamed buffer capture registers, the frozen outline,
the global routing fix, the flow's new timing and its ECO stage (runs 07 to
09), the new bench runs and the power window. It built the layout, the GDS
and the hand-off views, ran the sign-off command over every check in all
four modes and three corners, and then the project's own checks.

The verdict was SIGNOFF FAIL with 29 checks passed and one failed, record,
whose figures file still held run 05's figures. Every own check passed::

    FAIL  record       7 of 10 items passed, 0 s
            fail listed: 9 figures are not in runs/signoff.csv (--record writes them): ...
            fail power_mw: 122.54, recorded as 24.604 (within 0.492)
            fail setup_slack_ns: 0.67388, recorded as 0.35729 (within 0.174)
    SIGNOFF FAIL shingle (not signed off): 29 passed; failed: record;
    not applicable: frozen, rebuilt, levels, faults

Both moves are expected. Power is now taken over the window of a fuse pass
while a frame streams out (132,108 to 136,611 ns of the workload run) instead
of over the whole run, and the routing fix and the flow's new timing gave
the layout more setup slack. The closing pass renews the figures file with
``--record``.

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - value
   * - setup, worst over modes and corners
     - +0.674 ns (func and bist, slow corner)
   * - hold, worst
     - +0.057 ns (fast corner)
   * - rtl
     - 4,027 of 4,027 registers proved equal to the RTL, and every output
   * - router violations, antenna, LVS
     - 0, 0, 23 of 23 items
   * - DRC markers (main rules and density, extra rules off)
     - 0 counted; 916 Pad.fR markers where the kit's bond pad meets its I/O
       cell are noted and not counted
   * - power in the window, typical corner
     - 122.5 mW, of which macros 93.0 mW (from their Liberty, an estimate)
       and pads 7.2 mW
   * - static IR drop at that power
     - VDD 1.04% (12.5 mV), VSS 0.96% (11.5 mV), limit 1.6%
   * - cells (synthesis), utilization, wire length
     - 20,033, 56.7%, 2.53 m
   * - mutants caught, all and control; lines and branches
     - 90%, 100%; 99.4%, 99.1%

The rtl check, which run 05 failed on 20 registers, now pairs and proves all
of them, since the read capture registers of the fused buffers keep their
own names where the RTL is read flat.

Flow against sign-off
---------------------

The flow's routed figures (stage 13 report) against sign-off's on this
layout, worst slack in ns. Capture reads as shift and BIST as func in both.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, flow
     - setup, sign-off
     - hold, flow
     - hold, sign-off
   * - func, slow
     - +0.588
     - +0.674
     - +0.253
     - +0.238
   * - func, typical
     - +3.541
     - +3.590
     - +0.134
     - +0.127
   * - func, fast
     - +5.254
     - +5.280
     - +0.061
     - +0.057
   * - shift, slow
     - +3.119
     - +3.176
     - +0.253
     - +0.238
   * - shift, typical
     - +5.246
     - +5.276
     - +0.134
     - +0.127
   * - shift, fast
     - +6.452
     - +6.468
     - +0.061
     - +0.057

The flow reads setup 16 to 86 ps worse than sign-off and hold 4 to 15 ps
better, as run 09 explains. The ECO stage found nothing to repair on this
layout and left it unchanged.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan chains (final layout)
     - 8 chains of 504 to 505 flops, 0.20% spread; scan enable tree at most
       8 loads a net
   * - scan shift, final netlist
     - every chain shifts
   * - BIST, final netlist
     - every macro passes; injected faults in bank 4 and buffer 1 give fail
       maps 0x010 and 0x800, 10,480 core cycles a run
   * - control outputs after reset, final netlist
     - no unknown output
   * - idle power against full load
     - 10.0% (2.479 of 24.696 mW), limit 15%
   * - flops behind clock gates
     - 97.2%, limit 95%
   * - spare groups
     - farthest flop 128.1 um from a group, limit 150 um
   * - decap and filler
     - no empty row site
   * - clock gates
     - root enables 6.225 ns or more in func (71.6% of the period)
   * - formal mutant proofs
     - every task ends as expected

Not checked here: the kit's extra DRC rules (left out above 10,000 cells,
as at a release), and the hand-off views beyond their build.

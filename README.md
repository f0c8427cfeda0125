# Shingle-LHF

Shingle-LHF is an automotive SPAD lidar sub-histogram fuser, sold as its own
chip beside the sensor die of each lidar module. It takes one pixel's shot
series on a 24-bit event bus, removes each shot group's trigger dither,
counts the events into one 1,024-bin histogram per group, and after the last
shot fuses the ten group histograms bin by bin with a low order statistic,
so that interference from other lidars drops out. The fused histogram and
its three strongest returns leave on a 16-bit output bus while the next
pixel accumulates. The chip is one flat level `shingle`: 75 pads, ten
two-port and two single-port 512x32 SRAMs and about 20,000 cells on IHP
SG13G2, at 115 MHz at the slow corner (1.08 V, 125 C).

<img src="doc/layout_routed.png" alt="routed layout" width="360">

## Targets and results

The design is not signed off yet: the first full sign-off run gave SIGNOFF
FAIL on three checks (drc, rtl, record). drc and record were mended after
it, and rtl stays open in `signoff/pending`. Figures come from that run, `make signoff` on a clean
clone of commit edbdacd ([run record 05](runs/05-first-full-pass.rst)),
unless the row names another run.

| target | limit | measured | run |
|---|---|---|---|
| event rate over the accumulation window | at least 115 M events/s | 115.002 | bench `+test=workload` |
| fuse pass | at most 522 cycles | 519 | bench `+test=workload` |
| setup, every mode, slow and typical corners, 5% OCV | met | +0.357 ns | sign-off slack |
| hold, every mode and corner | met | +0.043 ns (fast) | sign-off slack |
| static IR drop at the workload power, VDD and VSS | at most 1.6% (2% at 1.25 times) | 0.20% (2.4 mV) | sign-off ir |
| idle standard-cell power against full load | at most 15% | 9.6% | `make power-idle` |
| flops behind clock gates | at least 95% | 97.4% | `make gate-share` |
| spare-cell group from every flop | at most 150 um | 127.7 um | `make spare-distance` |
| decap and filler in free row space | all | no empty site | `make fill-coverage` |
| eight scan chains balanced | within 5% | 503 to 504 flops (0.2%) | `make check-scan-final` |
| scan shift through every chain, final netlist | passes | passes | `make scan-shift-final` |
| BIST on every macro, final netlist | passes | passes, and finds injected faults | `make bist-netlist` |
| no control output unknown after reset, final netlist | passes | passes | `make reset-x` |
| antenna, LVS | clean | clean | sign-off antenna, lvs |
| DRC with pads, seal ring and fill | clean | 4 markers (TM2.bR) in run 05; none after the pad strap fix | sign-off drc; drc-only run on the rebuilt GDS |
| fill density | within every window | passes | sign-off drc |
| placed setup, func, slow corner | WNS no worse than -0.43 ns | +0.655 ns (ideal clocks) | [run 02](runs/02-placement.rst) |
| cells after synthesis | at most 40,000 (twice the planned 20,000) | 20,037 | sign-off size |
| core utilization | 54% at the floorplan | 53.9% (56.7% routed) | floorplan |
| coverage, lines and branches | at least 90% | 99.4%, 99.1% | sign-off coverage |
| mutants caught, all and control | 85%, 70% | 86.7%, 95% | sign-off mutants |

## Status

Closed: the specification, interface and review table (`doc/`); the RTL of
every unit at GROUPS = 10; the self-checking bench with its reference model;
constraints for the four modes; synthesis, floorplan, pad ring, power grid,
scan insertion, placement, clock trees, spares, routing, filler, GDS and
hand-off views; the project's own sign-off checks.

RTL freeze is declared at commit edbdacd. The frozen design's outline at 54%
core utilization is a core of 1971.36 x 1954.26 um (3,852,550 um2) in a die
of 2692 x 2888 um (7,774,496 um2); the specification's floorplan section
derives it. An RTL change from here on needs a reason from a report, a review
or a failing test.

Open:
- rtl, in `signoff/pending`: 20 registers left unproved, because the check
  pairs registers by name and the fused buffers' capture registers carry
  different names in the RTL as read and in the netlist. The flow's
  equivalence checks prove the netlists equal to the RTL.
- drc and record were mended after run 05: the north and south VDD pad
  straps now keep under the TopMetal2 wide-line rule (a drc-only sign-off
  run on the rebuilt GDS finds no counted marker, density included), and
  `runs/signoff.csv` is committed. The next full run confirms both.

## Building and testing

The test command is `make ci` (run by `.ci/run`, about 10 minutes). It runs
the sign-off command's lock, design, bench, coverage and mutants checks, the
unit benches, synthesis and the layout flow through global placement with
its constraint, macro and supply checks, the equivalence check of the placed
netlist against the RTL, the early sign-off run on the placed layout, the
floorplan plan check, the scan chain check and the scan shift simulation.

`make signoff` rebuilds everything from committed files to the GDS and the
hand-off views in `build/handoff/`, then runs the sign-off command and the
project's own checks (about 50 minutes). `make all` stops at placement. Build
results go to `build/`, which may be a link to a cache folder.

Tools the project needs on the machine:
- `signoff`, the sign-off command, which judges the design; only SIGNOFF PASS
  is signed off.
- The team's synthesis, layout, simulation and equivalence tools, listed with
  their versions and roles in [tools/README.rst](tools/README.rst).
- OpenROAD, Verilator, KLayout and the IHP SG13G2 kit under `$PDK_ROOT`, with
  the OpenROAD flow platform under `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `shingle.sv` is the chip top |
| `tb/`, `model/` | top-level testbench and its reference model |
| `tests/` | unit benches, scan and netlist benches |
| `constraints/` | one SDC per mode: func, shift, capture, bist |
| `flow/` | layout scripts by stage, in OpenROAD's commands, and the GDS and own-check make includes |
| `scripts/` | own checks and GDS assembly |
| `tools/` | everything that names the team tools |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, design review, layout pictures |
| `runs/` | run table, run records and sign-off excerpts |

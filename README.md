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

The closing pass signs the design off: `make signoff` on a clean clone of
commit cb73eba gave SIGNOFF PASS for `shingle`, and every one of the
project's own checks passed ([run record 13](runs/13-closing-pass.rst)).
Figures come from that run unless the row names another.

| target | limit | measured | run |
|---|---|---|---|
| event rate over the accumulation window | at least 115 M events/s | 115.002 | bench `+test=workload` |
| fuse pass | at most 522 cycles | 519 | bench `+test=workload` |
| setup, every mode, slow, typical and fast corners, 5% OCV | met | +0.674 ns (func, slow) | sign-off slack |
| hold, every mode and corner | met | +0.057 ns (fast) | sign-off slack |
| static IR drop at the workload power, VDD and VSS | at most 1.6% (2% at 1.25 times) | VDD 1.04% (12.5 mV), VSS 0.96% (11.5 mV) at 122.5 mW | sign-off ir, over a fuse pass while a frame streams out |
| idle standard-cell power against full load | at most 15% | 10.0% | `make power-idle` |
| flops behind clock gates | at least 95% | 97.2% | `make gate-share` |
| root clock gate enables | at least 10% of the period in hand | 71.6% (6.225 ns, func) | `make clock-gates` |
| spare-cell group from every flop | at most 150 um | 128.1 um | `make spare-distance` |
| decap and filler in free row space | all | no empty site | `make fill-coverage` |
| eight scan chains balanced | within 5% | 504 to 505 flops (0.2%) | `make check-scan-final` |
| scan shift through every chain, final netlist | passes | passes | `make scan-shift-final` |
| BIST on every macro, final netlist | passes | passes, and finds injected faults | `make bist-netlist` |
| no control output unknown after reset, final netlist | passes | passes | `make reset-x` |
| east outputs change only at out_clk edges, through every reset | passes | passes in every bench run | bench, [review C2](doc/design_review.rst) |
| antenna, LVS | clean | clean | sign-off antenna, lvs |
| DRC with pads, seal ring and fill | clean | no counted marker | sign-off drc |
| fill density | within every window | passes | sign-off drc |
| global routing | no overflow | 0 edges, and 0 with 0.10 more held back | [run 08](runs/08-global-route-overflow.rst) |
| placed setup, func, slow corner | WNS no worse than -0.43 ns | +0.35 ns (ideal clocks) | detailed placement stage of run 13 |
| cells after synthesis | at most 40,000 (twice the planned 20,000) | 20,033 | sign-off size |
| die area, frozen at RTL freeze | at most 7,774,496 um2 | 2692 x 2888 um (7,774,496 um2) | sign-off goals |
| core utilization | 54% at the floorplan | 54.0% of the frozen core (56.7% routed) | floorplan stage of run 13, [run 07](runs/07-frozen-outline.rst) |
| RTL against the final netlist | every register | 4,027 of 4,027 proved | sign-off rtl |
| coverage, lines and branches | at least 90% | 99.4%, 99.1% | sign-off coverage |
| mutants caught, all and control | 85%, 70% | 90%, 100% | sign-off mutants, [run 11](runs/11-surviving-mutants.rst) |

## Release 1.0

Release 1.0 is commit cb73eba's design, tagged `v1.0` on the commit that
adds its records. `make signoff` on a clean clone of cb73eba gave SIGNOFF
PASS with every own check passing (run 13), and
`signoff run signoff/shingle.toml --release` on that build gave SIGNOFF
PASS, 30 checks passed, with nothing pending
([run record 15](runs/15-release.rst)). The hand-off views are the GDS, LEF,
Liberty at the slow, typical and fast corners, the final netlist, SPEF for
each corner and one SDC for each mode, built by `make signoff` or
`make handoff` into `build/handoff/` and read back in
[run 10](runs/10-handoff-readback.rst). The hand-off reports are the
sign-off excerpts in `runs/signoff/` (DRC, LVS, power and IR of both rails),
the IR maps `doc/ir_vdd.png` and `doc/ir_vss.png`, and the netlist
simulations of [run 14](runs/14-netlist-simulations.rst). Chip integration
and the board designer start from [doc/integration.rst](doc/integration.rst).
Still listed as known: the items under Open and known below.

## Status

Closed: the specification, interface and review table (`doc/`); the RTL of
every unit at GROUPS = 10; the self-checking bench with its reference model;
constraints for the four modes; synthesis, the frozen floorplan, pad ring,
power grid, scan insertion, placement, clock trees, spares, routing with no
global overflow, filler, the ECO stage, GDS and hand-off views; the project's
own sign-off checks; the integration notes (`doc/integration.rst`).

RTL freeze was declared at commit edbdacd and its outline, a core of
1971.36 x 1954.26 um in a die of 2692 x 2888 um, is now fixed in the
floorplan settings. Two RTL changes followed freeze, each with its reason in
its commit and run record: the east outputs change only at out_clk edges
through every reset (review C2), and the fused buffers' capture registers are
plain vectors so that the rtl check pairs them (run 12).

Open and known:
- The flow's extraction reads setup up to 86 ps worse and hold up to 15 ps
  better than sign-off's ([run 09](runs/09-flow-against-signoff.rst)); the
  ECO stage keeps a hold margin of 0.03 ns for it.
- The hand-off Liberty view has no arc to the forwarded out_clk, so the east
  outputs are timed only in the flat run, and its output pins keep the pad's
  own max_capacitance (2.1 pF at slow), below the 10 pF board load that
  sign-off holds to the pad's delay tables
  ([run 10](runs/10-handoff-readback.rst)).
- rst_n clears the stage registers behind the east pad registers at once,
  so a fall that meets an out_clk edge can leave one east register
  metastable for that edge, and the east outputs are unknown at power-up
  until clk has run 8 cycles with rst_n low (Shingle-LHF interface
  specification, Resets seen from outside).
- The soft reset reaches the east pad registers through the stage registers'
  asynchronous clears, a path that static timing does not follow. It has at
  least one core cycle by design.
- Three mutants still count as survivors in the sign-off report; their
  formal proofs stand in `make mutant-proofs` ([run 11](runs/11-surviving-mutants.rst)).
- The scan stitch by location could, on another placement, put the output
  clock divider flop ahead of a flop that its clock drives, which hold repair
  cannot mend; a floorplan trial showed it, the final layout does not
  ([run 08](runs/08-global-route-overflow.rst)).
- The SRAMs' fast view exists only at -55 C, and macro power comes from their
  Liberty, so those figures are estimates.

## Building and testing

The test command is `make ci` (run by `.ci/run`, about 10 minutes). It runs
the sign-off command's lock, design, bench, coverage and mutants checks, the
unit benches, synthesis and the layout flow through global placement with
its constraint, macro and supply checks, the equivalence check of the placed
netlist against the RTL, the early sign-off run on the placed layout, the
floorplan plan check, the scan chain check and the scan shift simulation.

`make signoff` rebuilds everything from committed files: synthesis, the
layout flow through routing, filler and the ECO stage, the GDS and the
hand-off views in `build/handoff/`, then runs the sign-off command and the
project's own checks (about 50 minutes). `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`. `make handoff` builds the hand-off views alone, and
`make ir-maps`, `make handoff-readback`, `make pad-drive` and
`make signoff-excerpts` give the hand-off reports. `make all` stops at
placement. Build results go to `build/`, which may be a link to a cache
folder.

Tools the project needs on the machine:
- `signoff`, the sign-off command, which judges the design; only SIGNOFF PASS
  is signed off.
- The team's synthesis, layout, simulation and equivalence tools, listed with
  their versions and roles in [tools/README.rst](tools/README.rst).
- OpenROAD, Verilator, KLayout, SymbiYosys and the IHP SG13G2 kit under `$PDK_ROOT`, with
  the OpenROAD flow platform under `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `shingle.sv` is the chip top |
| `tb/`, `model/` | top-level testbench and its reference model |
| `tests/` | unit benches, scan and netlist benches, formal mutant proofs |
| `constraints/` | one SDC per mode: func, shift, capture, bist |
| `flow/` | layout scripts by stage, in OpenROAD's commands, and the GDS and own-check make includes |
| `scripts/` | own checks, hand-off reports and GDS assembly |
| `tools/` | everything that names the team tools |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, design review, integration notes, layout and IR pictures |
| `runs/` | run table, run records and sign-off excerpts |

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

Two releases are signed off. Release 1.0 is the placed and routed design;
release 1.1 is a metal-only ECO on its routed database that holds RANK at
the median or below and delays scan_en for hold
([run record 16](runs/16-release-1.1-eco.rst)). `make signoff` on a clean
clone of commit 93833b5 rebuilt release 1.0 with its netlist, DEF and GDS
content equal to the released ones, made the ECO, and gave SIGNOFF PASS for
`shingle` and for `shingle-eco1`, with every own check passing
([run record 18](runs/18-release-1.1-closing.rst)). Release 1.0's figures
come from its closing pass ([run 13](runs/13-closing-pass.rst)), and the
rebuilt 1.0 gave the same ones.

| target | limit | release 1.0 | release 1.1 | run |
|---|---|---|---|---|
| event rate over the accumulation window | at least 115 M events/s | 115.002 | 115.002 | bench `+test=workload` |
| fuse pass | at most 522 cycles | 519 | 519 | bench `+test=workload` |
| RANK at the median or below | every write | not met: a write of 15 keeps rank 9 | 15 reads back 4 | bench `+test=rank_limit`, [review E1](doc/design_review.rst) |
| setup, every mode, slow, typical and fast corners, 5% OCV | met | +0.674 ns (func, slow) | +0.674 ns (func, slow) | sign-off slack |
| hold, every mode and corner | met | +0.057 ns (fast) | +0.057 ns (fast) | sign-off slack |
| scan_en against the 25 MHz test clock, input 0 to 18 ns | met | hold -1.925 ns (slow), -0.893 ns (fast); not in 1.0's sign-off | hold +1.085 ns (slow), +0.332 ns (fast); sign-off mode `scan_enable` | `make scan-enable-tree`, [review E2](doc/design_review.rst) |
| static IR drop at the workload power, VDD and VSS | at most 1.6% (2% at 1.25 times) | VDD 1.04% (12.5 mV), VSS 0.96% (11.5 mV) at 122.5 mW | the same | sign-off ir, over a fuse pass while a frame streams out |
| idle standard-cell power against full load | at most 15% | 10.0% | 10.0% | `make power-idle` |
| flops behind clock gates | at least 95% | 97.2% | 97.2% | `make gate-share` |
| root clock gate enables | at least 10% of the period in hand | 71.6% (6.225 ns, func) | 71.6% | `make clock-gates` |
| spare-cell group from every flop | at most 150 um | 128.1 um | 128.1 um as placed; 207.3 um from a whole group, 105 of 111 groups whole | `make spare-distance`, `make eco1-spare-coverage` |
| decap and filler in free row space | all | no empty site | no empty site | `make fill-coverage` |
| eight scan chains balanced | within 5% | 504 to 505 flops (0.2%) | the same chains | `make check_scan` |
| scan shift through every chain, final netlist | passes | passes | passes | `make scan-shift` |
| BIST on every macro, final netlist | passes | passes, and finds injected faults | the same | `make bist-netlist` |
| no control output unknown after reset, final netlist | passes | passes | passes | `make reset-x` |
| east outputs change only at out_clk edges, through every reset | passes | passes in every bench run | the same | bench, [review C2](doc/design_review.rst) |
| antenna, LVS | clean | clean | clean | sign-off antenna, lvs |
| DRC with pads, seal ring and fill | clean | no counted marker | no counted marker | sign-off drc |
| kit's extra DRC rules | clean | not run | not met: 37 markers in 5 classes, all in 1.0's fill or frozen TopMetal, listed | [run 17](runs/17-extra-drc-rules.rst) |
| fill density | within every window | passes | passes | sign-off drc |
| metal-only change | no cell added, removed, moved or resized; TopMetal1 and 2 kept | n/a | 0, 0, 0, 0; 53 nets rerouted; only Metal2 to Metal5 and Via1 to Via4 differ | sign-off frozen and goals, `make eco1-gds-xor` |
| global routing | no overflow | 0 edges, and 0 with 0.10 more held back | incremental | [run 08](runs/08-global-route-overflow.rst) |
| cells after synthesis | at most 40,000 (twice the planned 20,000) | 20,033 | 20,042 (patched RTL) | sign-off size |
| die area, frozen at RTL freeze | at most 7,774,496 um2 | 2692 x 2888 um (7,774,496 um2) | the same | sign-off goals |
| core utilization | 54% at the floorplan | 54.0% of the frozen core (56.7% routed) | the same | floorplan stage of run 13, [run 07](runs/07-frozen-outline.rst) |
| RTL against the final netlist | every register | 4,027 of 4,027 proved | 4,027 of 4,027 proved against the patched RTL | sign-off rtl |
| coverage, lines and branches | at least 90% | 99.4%, 99.1% | 99.4%, 99.1% | sign-off coverage |
| mutants caught, all and control | 85%, 70% | 90%, 100% | 90%, 100% | sign-off mutants, [run 11](runs/11-surviving-mutants.rst) |

## Releases

| release | design commit | records commit | runs | what it is |
|---|---|---|---|---|
| 1.0 | cb73eba | df73295 | [13](runs/13-closing-pass.rst), [15](runs/15-release.rst) | the placed and routed chip; RANK may hold ranks above the median, and scan_en misses hold at the test clock edge |
| 1.1 | 93833b5 | 390b93f | [16](runs/16-release-1.1-eco.rst), [17](runs/17-extra-drc-rules.rst), [18](runs/18-release-1.1-closing.rst) | metal ECO of 1.0: RANK limited to (GROUPS - 1) / 2, INFO revision 2, scan_en delayed through spare gates |

Each release was signed off by `make signoff` on a clean clone of its design
commit and by `signoff run ... --release` on that build (runs 15 and 18).
Release 1.0 stays buildable: its RTL, constraints and flow scripts are as
they were, and `make release1-rebuilt` holds the rebuilt netlist, DEF and
GDS content to its digests in `eco/release-1.0.sha256`. Release 1.1 is made
from it by `make eco1` into `build/eco1/`: the patched RTL, model and bench
(`eco/rank_limit.patch`), the ECO stage `flow/eco1.tcl`, the GDS and the
hand-off views, signed off by `signoff/shingle_eco1.toml`. Software tells
the parts apart by INFO (0x010A on 1.0, 0x020A on 1.1) or by writing RANK
with 15, which reads back 9 on 1.0 and 4 on 1.1.

The hand-off views of each release are the GDS, LEF, Liberty at the slow,
typical and fast corners, the final netlist, SPEF for each corner and one
SDC for each mode, built into `build/handoff/` (1.0) and
`build/eco1/handoff/` (1.1); run 10 read 1.0's back. The hand-off reports
are the sign-off excerpts in `runs/signoff/` (DRC, LVS, power and IR of both
rails), the IR maps `doc/ir_vdd.png` and `doc/ir_vss.png`, and the netlist
simulations of [run 14](runs/14-netlist-simulations.rst) and of run 18.
Chip integration and the board designer start from
[doc/integration.rst](doc/integration.rst).

## Status

Closed: the specification, interface and review table (`doc/`); the RTL of
every unit at GROUPS = 10; the self-checking bench with its reference model;
constraints for the four modes and the scan enable mode; synthesis, the
frozen floorplan, pad ring, power grid, scan insertion, placement, clock
trees, spares, routing with no global overflow, filler, the ECO stages, GDS
and hand-off views; the project's own sign-off checks; the integration
notes; release 1.0 and the release 1.1 ECO.

RTL freeze was declared at commit edbdacd and its outline, a core of
1971.36 x 1954.26 um in a die of 2692 x 2888 um, is fixed in the floorplan
settings. Since release 1.0 the RTL is in the lock, and changes to it come
only as ECO patches.

Open and known:
- The kit's extra DRC rules (review E3), run once on the release 1.1 GDS,
  find 37 markers ([run 17](runs/17-extra-drc-rules.rst)): 29 fill-to-fill
  spaces below 0.42 um at fill square corners on Metal2, Metal3 and Metal5,
  which the same fill has in release 1.0 and which a fix of the tile fill or
  a clean-up step of the next ECO would mend, and 8 TopMetal1 and TopMetal2
  shapes wider than 30 um without slots where the grid's pad links meet the
  core supply pads, which the ECO keeps frozen. None was fixed, so neither
  release is clean under the extra rules, which sign-off leaves out above
  10,000 cells.
- Release 1.0 keeps its two faults: RANK above the median, and scan_en hold
  at the test clock edge (testers must change scan_en at least 2 ns after
  the edge). Its sign-off configuration has no scan enable mode, since the
  mode fails there; `make scan-enable-tree` reports its figures.
- After the ECO, 121 flops near the RANK register and along the north edge
  lie farther than 150 um from a whole spare group (207.3 um at most).
- The unit bench of the register file runs on the 1.0 RTL only and still
  holds 1.0's RANK rule and revision.
- Release 1.1's hand-off views carry the SDC of the four modes that 1.0
  hands off; the scan enable mode's constraints stand in
  `constraints/scan_enable.sdc` and are not copied into the views.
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
- Three mutants still count as survivors in the sign-off report of both
  releases; their formal proofs stand in `make mutant-proofs`
  ([run 11](runs/11-surviving-mutants.rst)).
- The scan stitch by location could, on another placement, put the output
  clock divider flop ahead of a flop that its clock drives, which hold repair
  cannot mend; a floorplan trial showed it, the final layout does not
  ([run 08](runs/08-global-route-overflow.rst)).
- The SRAMs' fast view exists only at -55 C, and macro power comes from their
  Liberty, so those figures are estimates.

## Building and testing

The test command is `make ci` (run by `.ci/run`, about 20 minutes). It runs
the sign-off command's lock, design, bench, coverage and mutants checks on
release 1.0 and, with the patch applied to a copy, on release 1.1, the unit
benches, synthesis and the layout flow through global placement with its
constraint, macro and supply checks, the equivalence check of the placed
netlist against the RTL, the early sign-off run on the placed layout, the
floorplan plan check, the scan chain check and the scan shift simulation.

`make signoff` rebuilds everything from committed files: synthesis, the
layout flow through routing, filler and the ECO stage, the GDS and the
hand-off views of release 1.0, its digests, then the release 1.1 ECO with
its GDS and views, the sign-off command on both releases and the project's
own checks on both (about two hours). `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`. `make eco1` builds release 1.1 alone from a built 1.0.
`make handoff`, `make ir-maps`, `make handoff-readback`, `make pad-drive`
and `make signoff-excerpts` give 1.0's hand-off views and reports. `make all`
stops at placement. Build results go to `build/`, which may be a link to a
cache folder.

Tools the project needs on the machine:
- `signoff`, the sign-off command, which judges the design; only SIGNOFF PASS
  is signed off.
- The team's synthesis, layout, simulation and equivalence tools, listed with
  their versions and roles in [tools/README.rst](tools/README.rst).
- OpenROAD, Verilator, KLayout (with its strmxor), SymbiYosys, patch, rsync and
  the IHP SG13G2 kit under `$PDK_ROOT`, with
  the OpenROAD flow platform under `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `shingle.sv` is the chip top |
| `tb/`, `model/` | top-level testbench and its reference model |
| `tests/` | unit benches, scan and netlist benches, formal mutant proofs |
| `constraints/` | one SDC per mode: func, shift, capture, bist, and scan_enable for scan_en itself |
| `flow/` | layout scripts by stage, in OpenROAD's commands, the release 1.1 ECO stage, and the GDS and own-check make includes |
| `eco/` | release 1.1: the RTL, model and bench patch, its design description, make rules and release 1.0's digests |
| `scripts/` | own checks, hand-off reports and GDS assembly |
| `tools/` | everything that names the team tools |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, design review, integration notes, layout and IR pictures |
| `runs/` | run table, run records and sign-off excerpts |

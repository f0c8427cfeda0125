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

<img src="doc/layout_routed.png" alt="routed layout" width="300"> <img src="doc/shingle8_routed.png" alt="routed layout of shingle8" width="289"> <img src="doc/shingle8_rev3_routed.png" alt="routed layout of shingle8_rev3" width="289">

The derivative `shingle8` (right), release 2.0, is the same chip at
GROUPS = 8: eight banks and the two fused buffers, ten SRAMs and about
16,000 cells, with the same pads, ports, clocks, modes and register map, in
a die of 2592 x 2888 um against 2692 x 2888 um. Its speed grade
`shingle8_125`, release 2.1, is the same die, netlist and GDS signed off for
a 125 MHz core clock and an event bus of up to 62.5 MHz, for 125 M events/s.
Take release 1.2 for a module that spreads its shots over ten groups,
release 2.0 for eight groups on a bus of up to 57.5 MHz, and release 2.1
for eight groups on a bus of up to 62.5 MHz. The low-power revision
`shingle8_rev3` (right), release 2.2, is the eight-group die with its clock
gating reworked so that between pixels only the synchronizers, the output
clock domain, the root gate enables and BIST's start logic keep a running
clock: idle power falls from 2.83 to 0.87 mW, 4.33% of full load. INFO
reads 0x0308 on it. Release 2.2 has passed its first full sign-off, and its
closing pass is still to run. All four dies fit one package (integration
notes, The eight-group part, The 125 MHz speed grade and The low-power
revision).

## Targets and results

Five releases are signed off. Release 1.0 is the placed and routed design;
release 1.1 is a metal-only ECO on its routed database that holds RANK at
the median or below and delays scan_en for hold
([run record 16](runs/16-release-1.1-eco.rst)); release 1.2 is a metal
clean-up of 1.1 that splits the supply pad links below the slot width and
fills three metal layers again, so that the kit's whole DRC deck passes, and
hands off a Liberty view with out_clk and the SDC of every mode
([run record 19](runs/19-release-1.2-cleanup.rst)). `make signoff` on a
clean clone of commit 86b956c rebuilt releases 1.0 and 1.1 with their
netlist, DEF and GDS content equal to the released ones, made the clean-up,
and gave SIGNOFF PASS for `shingle`, `shingle-eco1` and `shingle-eco2`, the
last with the kit's extra rules counted and no marker, with every own check
passing; `signoff run signoff/shingle_eco2.toml --release` gave SIGNOFF PASS
([run record 20](runs/20-release-1.2-closing.rst)).
Release 1.0's figures come from its closing pass
([run 13](runs/13-closing-pass.rst)), and the rebuilt 1.0 gave the same
ones.

Release 2.0 is the derivative `shingle8`, laid out on its own fixed outline
([run 21](runs/21-shingle8-synthesis-floorplan.rst),
[run 22](runs/22-shingle8-first-full-pass.rst)), with its idle power
examined and its power bench run in whole rounds
([run 23](runs/23-shingle8-idle-power.rst)). `make signoff` on a clean
clone of commit 821088a, in an empty environment, rebuilt all four
configurations equal to their digests and gave SIGNOFF PASS for `shingle`,
`shingle-eco1`, `shingle-eco2` and `shingle8`, each with its record
compared, the last two with the kit's extra rules counted and no marker,
and every own check passed, in 147 minutes;
`signoff run signoff/shingle8.toml --release` on that clean build gave
SIGNOFF PASS ([run record 24](runs/24-release-2.0-closing.rst)). The
column of 2.0 below gives the figures of run 24.

Release 2.1 is the speed grade `shingle8_125`: release 2.0's netlist,
layout and GDS signed off for a 125 MHz core clock (8.0 ns) and an event
bus of up to 62.5 MHz, with constraints, bench clocks and hand-off views of
its own. Timing 2.0's routed database under the grade's constraints met
every clock group and port group in every mode and corner, the least being
the macro read paths at +0.349 ns, so the grade keeps 2.0's layout
([run 25](runs/25-shingle8-125-timing.rst)). Its first full pass
([run 26](runs/26-shingle8-125-first-pass.rst)) passed every check of
`signoff run signoff/shingle8_125.toml` with the kit's extra rules counted
and no marker, and recorded its figures; every own check passed at
125 MHz, its views were built and read back, and
`signoff run signoff/shingle8_125.toml --release` gave SIGNOFF PASS on the
working build of commit 4521a3d, equal to 2.0's digests. `make signoff` on
a clean clone of commit b3a8968, in an empty environment, rebuilt all five
configurations equal to their digests and gave SIGNOFF PASS for `shingle`,
`shingle-eco1`, `shingle-eco2`, `shingle8` and `shingle8_125`, each with
its record compared, the last three with the kit's extra rules counted and
no marker, and every own check passed, in 197 minutes;
`signoff run signoff/shingle8_125.toml --release` on that clean build gave
SIGNOFF PASS ([run record 27](runs/27-release-2.1-closing.rst)). The
column of 2.1 below gives the figures of run 27, which equal run 26's.

Release 2.2 is the low-power revision `shingle8_rev3`. Release 2.0's idle
power was split by unit ([run 28](runs/28-shingle8-rev3-idle-by-unit.rst)),
and the RTL patch `shingle8_rev3/low_power.patch` puts the receiver's core
side, the sequencer with fuse_ctrl and the register file behind three new
root gates, each open for the whole list of its unit's busy states (the
specification's section on the revision). Layout from synthesis in 2.0's
floorplan places the always-on group under the clk pad
([run 29](runs/29-shingle8-rev3-layout.rst)). Its first full pass
([run 30](runs/30-shingle8-rev3-first-pass.rst)) gave SIGNOFF PASS for
`signoff run signoff/shingle8_rev3.toml` with the kit's extra rules counted
and no marker and recorded its figures, every own check passed, its
views were built and read back, and
`signoff run signoff/shingle8_rev3.toml --release` gave SIGNOFF PASS with
its record compared, all on the working build of the revision's layout
(commits 0aaf438 to 784ca4e, content as in `eco/release-2.2.sha256`). The
column of 2.2 below gives run 30's figures.
The closing `make signoff` of all six configurations on a clean checkout is
still to run.

| target | limit | release 1.0 | release 1.1 | release 1.2 | release 2.0 (shingle8) | release 2.1 (shingle8_125) | release 2.2 (shingle8_rev3), first full pass | run |
|---|---|---|---|---|---|---|---|---|
| event rate over the accumulation window | at least 115 M events/s | 115.002 | 115.002 | 115.002 | 115.002 | 125.000 at a 62.5 MHz bus, its own limit of 125; 115.002 at 57.5 MHz | 115.002 | bench `+test=workload` |
| fuse pass | at most 522 cycles | 519 | 519 | 519 | 519 | 519 (4.15 us) | 519 | bench `+test=workload` |
| RANK at the median or below | every write | not met: a write of 15 keeps rank 9 | 15 reads back 4 | 15 reads back 4 | 15 reads back 3 | 15 reads back 3 | 15 reads back 3 | bench `+test=rank_limit`, [review E1](doc/design_review.rst) |
| setup, every mode, slow, typical and fast corners, 5% OCV | met | +0.674 ns (func, slow) | +0.674 ns (func, slow) | +0.674 ns (func, slow) | +1.023 ns (func, slow) | +0.349 ns (func, slow) at 8.0 ns | +0.941 ns (func, slow) | sign-off slack |
| hold, every mode and corner | met | +0.057 ns (fast) | +0.057 ns (fast) | +0.057 ns (fast) | +0.070 ns (fast) | +0.070 ns (fast) | +0.037 ns (fast) | sign-off slack |
| scan_en against the 25 MHz test clock, input 0 to 18 ns | met | hold -1.925 ns (slow), -0.893 ns (fast); not in 1.0's sign-off | hold +1.085 ns (slow), +0.332 ns (fast); sign-off mode `scan_enable` | 1.1's wires; hold +1.117 ns (slow), +0.340 ns (fast) in the hand-off read-back on the flow's parasitics; sign-off mode `scan_enable` | hold +1.654 ns (slow), +0.645 ns (fast) by the flow's own tree and repair; sign-off mode `scan_enable` | 2.0's wires; hold +1.654 ns (slow), +0.645 ns (fast); sign-off mode `scan_enable` | hold +0.983 ns (slow), +0.444 ns (fast) by the flow's own tree and repair; sign-off mode `scan_enable` | `make scan-enable-tree`, [review E2](doc/design_review.rst) |
| static IR drop at the workload power, VDD and VSS | at most 1.6% (2% at 1.25 times) | VDD 1.04% (12.5 mV), VSS 0.96% (11.5 mV) at 122.5 mW | the same | VDD 1.04% (12.5 mV), VSS 0.96% (11.5 mV) at 122.5 mW, with the split links | VDD 1.03% (12.4 mV), VSS 0.88% (10.5 mV) at 101.7 mW, links split | VDD 1.12% (13.5 mV), VSS 0.95% (11.4 mV) at 110.5 mW | VDD 1.00% (12.0 mV), VSS 0.84% (10.1 mV) at 100.5 mW | sign-off ir, over a fuse pass while a frame streams out |
| idle standard-cell power against full load | at most 15% | 10.0% | 10.0% | 10.0% | 13.4%, in whole rounds of eight shots ([run 23](runs/23-shingle8-idle-power.rst)) | 13.3% at 8.0 ns, in whole rounds (3.07 of 23.00 mW) | 4.33% (0.871 of 20.108 mW), its own limits of 8.0% and 1.69 mW ([run 29](runs/29-shingle8-rev3-layout.rst)) | `make power-idle` |
| worst slack of every clock group and port group, every mode and corner | met | not read | not read | not read | met; west bus +5.047 ns, east outputs +6.042 ns ([run 25](runs/25-shingle8-125-timing.rst)) | met; macro reads +0.349 ns, rst_n in the test modes +1.462 ns, west bus +3.698 ns, east outputs +4.694 ns | met; west bus +5.602 ns, east outputs +5.976 ns | `make g125-g3-groups`, `make g125-groups`, [review G3](doc/design_review.rst) |
| INFO, the part's revision and group count | as released | 0x010A | 0x020A | 0x020A | 0x0208 | 0x0208 | 0x0308 | bench, `make g8r3-unit-idle-gates` |
| root gates closed only when no register behind them would change | a proof per new root, with failing twins | n/a | n/a | n/a | n/a | n/a | 14 of 14 outcomes as expected | `make g8r3-gate-proofs`, [review H1 to H3](doc/design_review.rst) |
| flops behind clock gates | at least 95% | 97.2% | 97.2% | 97.2% | 96.8% | 96.8% | 98.4% | `make gate-share` |
| root clock gate enables | at least 10% of the period in hand | 71.6% (6.225 ns, func) | 71.6% | 71.6% | 73.2% (6.362 ns, func) | 71.1% (5.688 ns, func) | 65.0% (5.654 ns, func, `u_seq_cg`) | `make clock-gates` |
| spare-cell group from every flop | at most 150 um | 128.1 um | 128.1 um as placed; 207.3 um from a whole group, 105 of 111 groups whole | as 1.1 | 126.8 um | 126.8 um | 126.5 um | `make spare-distance`, `make eco1-spare-coverage` |
| decap and filler in free row space | all | no empty site | no empty site | no empty site | no empty site | no empty site | no empty site | `make fill-coverage` |
| eight scan chains balanced | within 5% | 504 to 505 flops (0.2%) | the same chains | the same chains | 451 to 452 flops (0.22%) | 451 to 452 flops (0.22%) | 451 to 452 flops (0.22%) | `make check_scan` |
| scan shift through every chain, final netlist | passes | passes | passes | passes | passes | passes | passes | `make scan-shift` |
| BIST on every macro, final netlist | passes | passes, and finds injected faults | the same | the same | passes on ten macros, fail map of ten bits names the injected faults | passes on ten macros with the bench's clock at 8.0 ns, fail map names the injected faults | passes on ten macros, fail map names the injected faults | `make bist-netlist` |
| no control output unknown after reset, final netlist | passes | passes | passes | passes | passes | passes | passes | `make reset-x` |
| east outputs change only at out_clk edges, through every reset | passes | passes in every bench run | the same | the same | passes in every bench run | passes in every bench run | passes in every bench run | bench, [review C2](doc/design_review.rst) |
| antenna, LVS | clean | clean | clean | clean | clean | clean | clean | sign-off antenna, lvs |
| DRC with pads, seal ring and fill | clean | no counted marker | no counted marker | no counted marker | no counted marker | no counted marker | no counted marker | sign-off drc |
| kit's extra DRC rules | clean | not run | not met: 37 markers in 5 classes, all in 1.0's fill or frozen TopMetal, listed | clean: 863 rules, no marker; the 37 markers of 1.1 mended at their causes | clean: 863 rules, no marker | clean: 863 rules, no marker | clean: 863 rules, no marker | [run 17](runs/17-extra-drc-rules.rst), sign-off drc of `shingle-eco2` |
| fill density | within every window | passes | passes | passes; least Metal2 window 28.3% | passes; every layer on one grid, 0 fill shapes too close | passes; 2.0's fill | passes; 2.0's one-grid fill scheme | sign-off drc |
| metal-only change | no cell added, removed, moved or resized; the layers that the release keeps are unchanged | n/a | 0, 0, 0, 0; 53 nets rerouted; only Metal2 to Metal5 and Via1 to Via4 differ | 0, 0, 0, 0; only TopMetal1, TopMetal2, TopVia2 and the fill of Metal2, Metal3 and Metal5 differ from 1.1 | n/a | n/a; 2.0's layout | n/a | sign-off frozen and goals, `make eco1-gds-xor`, `make eco2-gds-xor` |
| global routing | no overflow | 0 edges, and 0 with 0.10 more held back | incremental | unchanged | 0 edges, Metal5 holding 10% back | 2.0's layout | 0 edges, with the reset synchronizers outside the always-on region ([run 29](runs/29-shingle8-rev3-layout.rst)) | [run 08](runs/08-global-route-overflow.rst) |
| cells after synthesis | at most 40,000 (twice the planned 20,000) | 20,033 | 20,042 (patched RTL) | 20,042 (patched RTL) | 15,838 (ceiling 34,000, twice the planned 17,000) | 15,838 (2.0's netlist) | 15,885 (ceiling 34,000) | sign-off size |
| die area, frozen at RTL freeze | at most 7,774,496 um2 | 2692 x 2888 um (7,774,496 um2) | the same | the same | 2592 x 2888 um (7,485,696 um2), its own locked limit; fixed at its first floorplan | 2.0's die, 7,485,696 um2 | 2.0's die, 7,485,696 um2 | sign-off goals |
| core utilization | 54% at the floorplan | 54.0% of the frozen core (56.7% routed) | the same | the same | 53.9% of its core at the floorplan (57% routed) | 2.0's | 2.0's core (57% routed) | floorplan stage of run 13, [run 07](runs/07-frozen-outline.rst) |
| RTL against the final netlist | every register | 4,027 of 4,027 proved | 4,027 of 4,027 proved against the patched RTL | 4,027 of 4,027 proved against the patched RTL | 3,602 of 3,602 proved against the patched RTL | 3,602 of 3,602 proved against the patched RTL | 3,602 of 3,602 proved against the revision's RTL | sign-off rtl |
| coverage, lines and branches | at least 90% | 99.4%, 99.1% | 99.4%, 99.1% | 99.4%, 99.1% | 99.4%, 99.1% | 99.4%, 99.1% | 99.4%, 98.9% | sign-off coverage |
| mutants caught, all and control | 85%, 70% | 90%, 100% | 90%, 100% | 90%, 100% | 90%, 95%; the new survivor proved harmless (`make g8-mutant-proofs`) | 90%, 95%; the same survivors, proved harmless (`make g125-mutant-proofs`) | 90%, 90%; survivors proved harmless (`make g8r3-mutant-proofs`, `make g8r3-gate-proofs`) | sign-off mutants, [run 11](runs/11-surviving-mutants.rst) |
| east outputs timed against out_clk from the hand-off Liberty | every corner, within the read-back's 20 ps | no arc | no arc | arcs from out_clk, 17 ps at most from the flat run | arcs from out_clk, 12 ps at most from the flat run | arcs from out_clk, 12 ps at most from the flat run | arcs from out_clk, 10 ps at most from the flat run | `make eco2-readback`, `make g8-readback`, [review E4](doc/design_review.rst) |
| an SDC in the views for every sign-off mode | every mode | four, as its sign-off | four of five (no `scan_enable`) | five | five | five, the grade's own | five | `make eco2-handoff`, `make g8-handoff`, [review E5](doc/design_review.rst) |
| flat worst slack of the hand-off netlist and SPEF against the layout flow | within 20 ps, func and scan_enable, every corner | not read | not read | not read | 2 ps at most | 2 ps at most, against the flow's timing of the layout at 125 MHz | 2 ps at most | `make g8-readback` |
| hand-off LEF against the GDS, outline and pin labels | agree | not read | not read | not read | 2592 x 2888 um, 59 pins agree | 2592 x 2888 um, 59 pins agree | 2592 x 2888 um, 59 pins agree | `make g8-readback` |
| one pad order on every die, for one package | same pads, sides and order | n/a | n/a | n/a | 75 pads agree with `shingle`'s | 2.0's die; the check holds all three dies | 75 pads agree; the check holds all four dies | `make package-check`, [review F3](doc/design_review.rst) |

## Releases

| release | design commit | records commit | runs | what it is |
|---|---|---|---|---|
| 1.0 | cb73eba | df73295 | [13](runs/13-closing-pass.rst), [15](runs/15-release.rst) | the placed and routed chip; RANK may hold ranks above the median, and scan_en misses hold at the test clock edge |
| 1.1 | 93833b5 | 390b93f | [16](runs/16-release-1.1-eco.rst), [17](runs/17-extra-drc-rules.rst), [18](runs/18-release-1.1-closing.rst) | metal ECO of 1.0: RANK limited to (GROUPS - 1) / 2, INFO revision 2, scan_en delayed through spare gates |
| 1.2 | 86b956c | 732cf6f | [19](runs/19-release-1.2-cleanup.rst), [20](runs/20-release-1.2-closing.rst) | metal clean-up of 1.1: pad links split below the slot width, Metal2, Metal3 and Metal5 filled again on one grid, out_clk in the Liberty view, all five SDCs |
| 2.0 | 821088a | 38bdce4 | [21](runs/21-shingle8-synthesis-floorplan.rst) to [24](runs/24-release-2.0-closing.rst) | the derivative `shingle8` at GROUPS = 8, release 1.1's function on its own die of 2592 x 2888 um, views as 1.2's |
| 2.1 | b3a8968 | 1327312 | [25](runs/25-shingle8-125-timing.rst) to [27](runs/27-release-2.1-closing.rst) | the speed grade `shingle8_125`: 2.0's die, netlist and GDS at a 125 MHz core clock and a bus of up to 62.5 MHz, with its own SDCs and views |

Take release 1.2 for ten groups, release 2.0 for eight groups on a bus of
up to 57.5 MHz, and release 2.1 for eight groups on a bus of up to
62.5 MHz (integration notes, The 125 MHz speed grade, Which part to take).
Release 2.2, the low-power revision, gets its row here once its closing
pass has run. Its RTL patch, layout scripts and settings, constraints and
sign-off configuration are those of commits 0aaf438 to 784ca4e; the later
commits of its first pass changed make recipes, proofs of mutants and
records, and no result of the build.
Releases 1.0 to 2.1 were each signed off by `make signoff` on a clean clone
of their design commit and by `signoff run ... --release` (runs 15, 18, 20,
24 and 27). Release 2.1's design commit b3a8968 changed only the order of
`make signoff`'s sign-off runs from a10f4e2, the last commit that changed
what the grade's sign-off reads. Every release stays
buildable: the RTL and constraints of 1.0 are as they were, the flow scripts
keep their behaviour by default, and `make release1-rebuilt`,
`make release11-rebuilt`, `make release12-rebuilt` and
`make release20-rebuilt` hold the rebuilt netlist, DEF and GDS content to
the digests in `eco/release-1.0.sha256`, `eco/release-1.1.sha256`,
`eco/release-1.2.sha256` and `eco/release-2.0.sha256`, and
`make release21-rebuilt` holds release 2.1 to `eco/release-2.1.sha256`,
whose content is release 2.0's. Release 2.1 is signed off by
`signoff/shingle8_125.toml` on `build/g8/`'s files, with its constraints in
`constraints/shingle8_125/`, its bench copy in `build/g8_125/src` and every
result of its own in `build/g8_125/`. Release 2.2 is built by
`make g8r3-handoff` into `build/g8r3/`: the patched copy (release 2.0's
patches and `shingle8_rev3/low_power.patch`), the layout with
`shingle8_rev3/settings.tcl`, the GDS and the hand-off views, signed off by
`signoff/shingle8_rev3.toml` with the kit's extra rules counted, and
`make release22-rebuilt` holds it to `eco/release-2.2.sha256`. Release 2.0 is
built by `make g8-handoff` into `build/g8/`: the patched copy of the RTL
(release 1.1's RANK patch and `shingle8/groups.patch`), the layout with
`shingle8/settings.tcl`, the GDS and the hand-off views, signed off by
`signoff/shingle8.toml` with the kit's extra rules counted. Release 1.1 is made from 1.0 by `make eco1` into
`build/eco1/`: the patched RTL, model and bench (`eco/rank_limit.patch`),
the ECO stage `flow/eco1.tcl`, the GDS and the hand-off views, signed off by
`signoff/shingle_eco1.toml`. Release 1.2 is made from 1.1 by `make eco2`
into `build/eco2/`: the clean-up stage `flow/eco2.tcl`, the merged GDS, the
refill `scripts/gds_refill.py` and the hand-off views, signed off by
`signoff/shingle_eco2.toml` with the kit's extra rules counted. Software
tells 1.0 from the later parts by INFO (0x010A on 1.0, 0x020A on 1.1 and
1.2, 0x0208 on 2.0 and 2.1, 0x0308 on 2.2) or by writing RANK with 15, which reads back 9
on 1.0, 4 on 1.1 and 1.2 and 3 on 2.0, 2.1 and 2.2; 1.1 and 1.2 differ only in
metal that software cannot see, and 2.0 and 2.1 are the same silicon, told
apart by the part marking alone.

The hand-off views of each release are the GDS, LEF, Liberty at the slow,
typical and fast corners, the final netlist, SPEF for each corner and one
SDC for each mode, built into `build/handoff/` (1.0), `build/eco1/handoff/`
(1.1), `build/eco2/handoff/` (1.2), `build/g8/handoff/` (2.0) and
`build/g8_125/handoff/` (2.1, 2.0's layout views with the grade's SDCs and
Liberty) and `build/g8r3/handoff/` (2.2). Only the Liberty views of 1.2,
2.0, 2.1 and 2.2 carry out_clk, and only their views carry
`scan_enable.sdc`; `make eco2-readback`, `make g8-readback`,
`make g125-readback` and `make g8r3-readback` read them back. The hand-off reports are the sign-off excerpts in
`runs/signoff/` (DRC, LVS, power and IR of both rails), the IR maps
`doc/ir_vdd.png` and `doc/ir_vss.png` (`doc/shingle8_ir_vdd.png` and
`doc/shingle8_ir_vss.png` for 2.0, `doc/shingle8_125_ir_vdd.png` and
`doc/shingle8_125_ir_vss.png` for 2.1, `doc/shingle8_rev3_ir_vdd.png` and
`doc/shingle8_rev3_ir_vss.png` for 2.2 from run 30), and the netlist simulations of
[run 14](runs/14-netlist-simulations.rst) and of runs 18 and 20. Chip
integration and the board designer start from
[doc/integration.rst](doc/integration.rst).

## Status

Closed: the specification, interface and review table (`doc/`); the RTL of
every unit at GROUPS = 10; the self-checking bench with its reference model;
constraints for the four modes and the scan enable mode; synthesis, the
frozen floorplan, pad ring, power grid, scan insertion, placement, clock
trees, spares, routing with no global overflow, filler, the ECO stages, GDS
and hand-off views; the project's own sign-off checks; the integration
notes; release 1.0, the release 1.1 ECO and the release 1.2 clean-up.

Release 2.0, the derivative `shingle8`: its sources as patches on a copy,
the first synthesis by unit, the outline fixed at its first floorplan (die
2592 x 2888 um, core 1871.04 x 1701.00 um at 54%) and now in its locked
limits, its layout through routing, the pad links split and the one-grid
fill from the first pass, scan_en timed in its own mode by the flow, its
hand-off views and their read-back, the package check of both dies, its
idle power examined (runs 21 to 24), and its function, flow, equivalence,
plan and package checks in CI. `make signoff` on a clean clone of commit
821088a gave SIGNOFF PASS for all four configurations with their records
compared and their digests held, in 147 minutes, and the release run of
2.0 gave SIGNOFF PASS (run 24).

Release 2.1, the speed grade `shingle8_125`: its five SDC files with every
period in one file, its configuration on release 2.0's files, its bench
copy with the event clock at 16.0 ns and a workload run at 57.5 MHz, the
timing of 2.0's layout at 125 MHz by clock and port group and the decision
to keep that layout (run 25), its first full sign-off with the extra rules
and its figures recorded, its own checks at 125 MHz, its hand-off views and
their read-back, the package check of all three dies, its release run
(run 26), and its bench and early check in CI. `make signoff` on a clean
clone of commit b3a8968 gave SIGNOFF PASS for all five configurations with
their records compared and their digests held, in 197 minutes, and the
release run of 2.1 on that clean build gave SIGNOFF PASS (run 27).

Release 2.2, the low-power revision `shingle8_rev3`: release 2.0's idle
power by unit and the gating it decided (run 28), the specification's
section on the revision, the RTL patch with three new root gates and BIST's
flags on the free clock, the root gate proofs with their failing twins, the
core bench of a BIST start refused in idle and of RUN cleared in mid-pixel,
release 2.0's mutant proofs on the revision, the always-on region in the
layout flow (run 29), its first full sign-off with the extra rules and its
record, its own checks, views and read-back, the package check of all four
dies, a release run on the working build (run 30), its digests in
`eco/release-2.2.sha256`, the interface and
integration notes, review rows H1 to H4, and its function checks, proofs,
flow, equivalence, early sign-off, plan check and netlist benches in CI.
Open: the closing `make signoff` of all six configurations on a clean
checkout, started at the beginning of a session, and the release run on
that build; then the Releases row of 2.2.

RTL freeze was declared at commit edbdacd and its outline, a core of
1971.36 x 1954.26 um in a die of 2692 x 2888 um, is fixed in the floorplan
settings. Since release 1.0 the RTL is in the lock, and changes to it come
only as ECO patches.

Open and known:
- Release 2.2's closing pass has not run: `make signoff` of all six
  configurations on a clean checkout (about four hours in three lanes) and
  `signoff run signoff/shingle8_rev3.toml --release` on that build. Its
  first full pass and a release run, both SIGNOFF PASS, ran on the working
  build (run 30); the release run's bars leave the kit's extra rules out.
  After the flow's always-on option was added, releases 1.0, 1.1, 1.2 and
  2.0 were rebuilt equal to their digests on that build, and a clean clone
  of 3fc0751 rebuilt 2.2 equal to `eco/release-2.2.sha256`.
- On release 2.2 the hold slack is +0.037 ns at the fast corner (an SRAM
  BIST address into bank 7), the least of the eight-group layouts, against
  +0.070 ns on 2.0; scan_en's hold from its pad is +0.444 ns at the fast
  corner against +0.645 ns (run 30).
- On release 2.2 an SPI read returns its value one core cycle later, a
  write lands one cycle later, a pixel starts two cycles later after RUN is
  written, and BIST_REFUSED is set a cycle earlier, where the root concerned
  was closed; the interface specification lists the counts (Low-power
  revision shingle8_rev3).
- The root gate proofs name the registers behind each gate by hand in their
  harnesses; a register added later would not be covered until it is
  listed. The accumulation proof uses one bank slice and the sequencer's
  proof takes the output clock's gates as transparent
  ([run 30](runs/30-shingle8-rev3-first-pass.rst)).
- Release 2.0's mutant proof patch alone also passes on the revision's
  sources with the receiver's new ports left open, so only the revision's
  own patch of the harness makes that proof meaningful there.
- A first closing `make signoff` of all five configurations, on a clean
  clone of a10f4e2, ran four sign-off runs side by side; the kernel killed
  release 1.1's run for memory after 105 minutes, and the attempt was
  stopped. `make signoff` now runs at most three at once, and the pass on
  b3a8968 passed whole (run 27). That pass started 117 minutes into its
  session, not at the start, and no design file changed after a10f4e2.
- At 125 MHz the leaf clock gates' enables have 0.725 ns in hand in func
  mode (9.1% of the period, `u_core/u_peak_engine`); the own check holds
  the root gates to 10% of the period (71.1% on 2.1), and the leaves' setup
  is in the sign-off slack (run 26).
- INFO reads 0x0208 on releases 2.0 and 2.1, so software cannot tell the
  two grades apart; the part marking does (integration notes).
- Release 2.0's idle standard-cell power is 13.4% of full load against
  `shingle`'s 10.0%, within the 15% limit. The rise is in the clock trunk
  ahead of the gates, which drives about the same wire with twice as many
  sg13g2_buf_16, and in a full load two banks smaller; no layout setting
  carried over from the ten-group floorplan was found to cause it, and the
  tree builder's choice was not traced further
  ([run 23](runs/23-shingle8-idle-power.rst)).
- The router's own check of release 2.0's filled layout reports 5 TopMetal1
  spacing faults between I/O fillers and bond pads or a split pad link in
  the pad ring, on the cells' abstracts; the kit's deck on the GDS counts
  none (run 22, on the layout that 2.0 releases).
- The sign-off command's release bars leave out the kit's extra rules on a
  design of over 10,000 cells, so the release runs of 2.0 and 2.1 did not
  count them; the closing `make signoff` did, with no marker (runs 24
  and 27).
- Release 1.2's release run used the working build of its design commit,
  whose 1.2 files equal the clean clone's by digest, and the record rows of
  `shingle-eco2` came from runs of the figure checks on that build before
  the closing pass wrote the same values (run 20).
- Release 1.2 keeps 1.1's Metal1, Metal4 and TopMetal fill, which meets
  the kit's spacing but was placed by the old per-area grids; a later change
  of drawn metal on those layers needs the refill there too.
- Release 1.0 keeps its two faults: RANK above the median, and scan_en hold
  at the test clock edge (testers must change scan_en at least 2 ns after
  the edge). Its sign-off configuration has no scan enable mode, since the
  mode fails there; `make scan-enable-tree` reports its figures. Releases
  1.0 and 1.1 also keep the 37 markers of the kit's extra rules
  ([run 17](runs/17-extra-drc-rules.rst)), which release 1.2 mends.
- After the ECO of 1.1, 121 flops near the RANK register and along the
  north edge lie farther than 150 um from a whole spare group (207.3 um at
  most); release 1.2 uses no spare cell.
- The east outputs' arcs from out_clk in release 1.2's Liberty view are
  single values at the 10 pF board load, and reproduce the flat figures only
  with the hand-off SDC's 5% cell derates. The model writer cannot relate an
  output to a forwarded clock, so a script adds them from the flat run
  (review E4). The Liberty views of 1.0 and 1.1 have no arc to out_clk.
- The flow's extraction reads setup up to 86 ps worse and hold up to 15 ps
  better than sign-off's ([run 09](runs/09-flow-against-signoff.rst)); the
  ECO stage keeps a hold margin of 0.03 ns for it.
- The hand-off Liberty view's output pins keep the pad's own
  max_capacitance (2.1 pF at slow), below the 10 pF board load that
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
- Three mutants still count as survivors in the sign-off report of every
  release; their formal proofs stand in `make mutant-proofs`
  ([run 11](runs/11-surviving-mutants.rst)).
- The scan stitch by location could, on another placement, put the output
  clock divider flop ahead of a flop that its clock drives, which hold repair
  cannot mend; a floorplan trial showed it, the final layout does not
  ([run 08](runs/08-global-route-overflow.rst)).
- The SRAMs' fast view exists only at -55 C, and macro power comes from their
  Liberty, so those figures are estimates.

## Building and testing

The test command is `make ci` (run by `.ci/run`, about 20 minutes: 19 min 9 s
on a clean clone of commit 3fc0751 in an empty environment, with a sign-off
run beside it). It runs
the sign-off command's lock, design, bench, coverage and mutants checks on
release 1.0 and, with the patch applied to a copy, on release 1.1, the unit
benches, the register file's unit bench patched for release 1.1 on the
patched RTL, synthesis and the layout flow through global placement with
its constraint, macro and supply checks, the equivalence check of the
placed netlist against the RTL, the early sign-off run on the placed
layout, the floorplan plan check, the scan chain check and the scan shift
simulation. Beside them it runs the same function checks on `shingle8`,
its register file bench, its flow through global placement, the
equivalence check of its placed netlist, its early sign-off run, its plan
check on the fixed outline, its netlist benches and the early sign-off run
of the speed grade `shingle8_125` on that placed layout; and beside both,
the speed grade's function checks (its bench of twelve runs, coverage and
mutants) and the group slack table's failing cases. The revision
`shingle8_rev3` adds its root gate proofs and core bench to the
derivative's lane, and its function checks, flow through global placement,
equivalence check, early sign-off run, plan check and netlist benches to
the speed grade's. Last, `make package-check` holds the placed layouts of
all four dies to one pad order and sees it fail on a case with two pads
swapped on each die after the first.

`make signoff` rebuilds everything from committed files: synthesis, the
layout flow through routing, filler and the ECO stage, the GDS and the
hand-off views of release 1.0 and its digests, the release 1.1 ECO with its
GDS, views and digests, the release 1.2 clean-up with its GDS and views,
release 2.0 with its GDS, views and digests, release 2.1's views and
digests, and release 2.2 with its GDS, views and digests. It then runs the
sign-off command on the six configurations in three lanes of about the same
length, at most three runs at once for the machine's memory: 1.0 and then
1.1 with the releases' checks, 1.2 and then 2.2, and 2.0 and then 2.1. The
project's own checks on each, the read-back of 2.0's, 2.1's and 2.2's
views, 2.1's table of every clock and port group, and the package check on
the routed layouts follow (197 minutes for five configurations in run 27;
the six have not run yet). `make g8r3-signoff` builds and signs off the
revision alone, `make g8r3-signoff-run` and `make g8r3-scripts` run its
sign-off and own checks on a built layout, and `make idle-by-unit` splits
idle power by unit after `make power-idle`. `make g8-signoff`
builds and signs off the derivative alone, and `make g8-signoff-run` runs
its sign-off on a built layout; `make g125-signoff-run` and
`make g125-scripts` do the same for the speed grade on 2.0's layout, and
`make g125-g3-timing g125-g3-groups` give run 25's table.
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. `make eco1` and
`make eco2` build release 1.1 or 1.2 alone from a built predecessor.
`make handoff`, `make ir-maps`, `make handoff-readback`, `make pad-drive`
and `make signoff-excerpts` give 1.0's hand-off views and reports,
`make eco2-readback` and `make g8-readback` read the views of 1.2 and 2.0
back, `make g8-ir-maps` and `make g125-ir-maps` draw the IR maps of 2.0
and 2.1, `make clock-tree-power` breaks
idle power down by part of the clock network after `make power-idle`, and
`make package-table` writes the bond pad table of both dies. `make all` stops at placement.
Build results go to `build/`, which may be a link to a cache folder.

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
| `tests/` | unit benches, scan and netlist benches, formal mutant proofs, the revision's root gate proofs (`tests/formal_rev3/`) and core bench (`tests/rev3/`), and written test inputs in `tests/cases/` |
| `constraints/` | one SDC per mode: func, shift, capture, bist, and scan_enable for scan_en itself; `constraints/shingle8_125/` holds the speed grade's five, with its periods in `periods.sdc` |
| `flow/` | layout scripts by stage, in OpenROAD's commands, the release 1.1 ECO and 1.2 clean-up stages, and the GDS and own-check make includes |
| `eco/` | releases 1.1 and 1.2: the RTL, model and bench patches, the design description, make rules and the digests of releases 1.0, 1.1, 1.2, 2.0, 2.1 and 2.2 |
| `shingle8/` | the derivative: its GROUPS patch, bench and proof patches, design description, layout settings, plan figures and make rules |
| `shingle8_125/` | the speed grade: its bench and netlist bench clock patches, design description, settings for its timing and views, and make rules |
| `shingle8_rev3/` | the low-power revision: its RTL and proof patches, design description, layout settings and make rules |
| `scripts/` | own checks, hand-off reports and GDS assembly |
| `tools/` | everything that names the team tools |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, design review, integration notes, layout and IR pictures |
| `runs/` | run table, run records and sign-off excerpts |

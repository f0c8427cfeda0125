Release 1.1 closing pass and release
====================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
93833b5, with the locked limits beside it and an empty build folder. It
rebuilt release 1.0 from the committed files, held it to its digests, made
the release 1.1 ECO on it, signed off both and ran the project's own checks
on both. While its sign-off of 1.0 ran, ``signoff run
signoff/shingle_eco1.toml --release`` ran on the same build with its own
output folder. The figures file it compared with held the ``shingle-eco1``
rows of an earlier full run of the same inputs (run 16's build), which the
closing pass then wrote again with the same values.

Release 1.0 rebuilt
-------------------

``make release1-rebuilt`` compares the rebuilt files with
``eco/release-1.0.sha256``, the digests of the clean-checkout build of
commit df73295 (release 1.0's records)::

    build/synth/shingle.v: 096f667790e2a4a8 as release 1.0
    build/pnr/final.def: 36a49aff883f1571 as release 1.0
    build/pnr/shingle.gds: 175b58d8304a011e as release 1.0
    release1-rebuilt PASS: netlist, DEF and GDS content equal release 1.0's

The GDS digest leaves out the dates in the library and cell headers
(``scripts/gds_digest.py``); the raw files differ only there. The sign-off
of ``shingle`` then gave SIGNOFF PASS with 29 checks passed (record N/A, as
written by ``--record``), the same figures as run 13.

Release 1.1
-----------

The ECO stage gave the same DEF as run 16 (SHA-256 beginning
61f8a3d5b78717e5), and synthesis of the patched RTL the same netlist
(a44cbed92135cecb). The release run of ``shingle-eco1`` gave SIGNOFF PASS
with 31 checks passed, the record check 19 of 19 among them, in 62 minutes
beside the other sign-off run::

    PASS  frozen       9 of 9 items passed, 471 s
    PASS  slack        105 of 105 items passed, 3347 s
    PASS  drc          3 of 3 items passed, 3394 s
    PASS  lvs          23 of 23 items passed, 3355 s
    PASS  gatesim      22 of 22 items passed, 3536 s
    PASS  mutants      2 of 2 items passed, 3746 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS shingle-eco1: 31 passed; not applicable: rebuilt, levels, faults

The frozen check found 0 changes to ports, pins, outline, clock tree, base
layers, TopMetal1, TopVia1, TopMetal2 and TopVia2, with cells added,
removed, moved and resized all 0 and 53 nets rerouted. Equivalence proved
4,039 registers of the ECO netlist against the patched RTL's synthesis, and
rtl 4,027 of 4,027 against the patched RTL. The gate simulations ran every
bench run, ``+test=rank_limit`` among them, on both netlists from four
starts.

Release 1.1 against 1.0 (sign-off figures, ns):

=============================== ============= =============
figure                          release 1.0   release 1.1
=============================== ============= =============
setup, func slow                +0.674        +0.674
hold, func fast                 +0.057        +0.057
setup, shift and capture slow   +3.176        +3.176
scan_enable mode, setup slow    not timed     +3.176 (rst_n recovery)
scan_enable mode, hold fast     not timed     +0.057 (an SRAM input)
scan_en paths, hold slow, fast  -1.925, -0.893 +1.085, +0.332
power at typical                122.5 mW      122.5 mW
IR drop VDD, VSS                1.04%, 0.96%  1.04%, 0.96%
wire length                     2.527 m       2.528 m
synthesized cells               20,033        20,042
=============================== ============= =============

The scan_en rows come from ``make scan-enable-tree`` on each release's
sign-off folder. The excerpts of the release run are in
``runs/signoff/18-release-1.1.txt`` and the own checks in
``runs/signoff/18-own-checks.txt``.

Own checks on release 1.1
-------------------------

``make signoff`` ended with 12 checks passed and none failed, in 7,195 s.
On release 1.1 every own check passed: BIST on all 12 macros with both
injected faults found (fail maps 0x010 and 0x800), scan shift through all
eight chains, scan_en reaching all 4,037 scan flops through the chain, no
control output unknown after reset, idle power 10.0% (2.479 of 24.696 mW),
97.2% of flops gated, every root clock gate enable with 6.225 ns (71.6%) in
hand, no empty row site, the placement's spare figure of 128.1 um, and the
GDS XOR with changes only on Metal2 to Metal5, their fill and Via1 to Via4.
The spare report gives 105 whole groups and 207.3 um from the farthest flop
to a whole group. Release 1.0's own checks passed with the figures of run
13, the mutant proofs among them.

Not run
-------

The kit's extra DRC rules ran once on the release 1.1 GDS, outside
``make signoff`` (run 17). The hand-off views of release 1.1 carry the SDC
of the four modes that 1.0 hands off; the scan enable mode's constraints are
``constraints/scan_enable.sdc``, which the hand-off does not copy. The
formal mutant proofs ran on release 1.0's RTL units, which the patch leaves
unchanged.

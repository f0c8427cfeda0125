Release 1.2 closing pass and release
====================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
86b956c, with the locked limits beside it, an empty build folder and an
empty environment (PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE only). It
rebuilt release 1.0, held it to its digests, made the release 1.1 ECO and
held it to its own, made the release 1.2 clean-up, and signed off the three
releases with the project's own checks on each. Release 1.2's sign-off,
which counts the kit's extra rules, ran beside the other two.

``signoff run signoff/shingle_eco2.toml --release`` ran on the working
build of the same commit, whose 1.2 DEF, netlist, Liberty views and GDS
content equal those of the clean build (SHA-256 and GDS digests compared),
against the ``shingle-eco2`` rows that the figure checks had recorded on
that build (commit e4e3216).

Rebuilt releases
----------------

``make release1-rebuilt`` and ``make release11-rebuilt`` compared the rebuilt
files with ``eco/release-1.0.sha256`` and ``eco/release-1.1.sha256``, the GDS
without the dates in its headers::

    build/synth/shingle.v: 096f667790e2a4a8 as release 1.0
    build/pnr/final.def: 36a49aff883f1571 as release 1.0
    build/pnr/shingle.gds: 175b58d8304a011e as release 1.0
    release1-rebuilt PASS: netlist, DEF and GDS content equal release 1.0's
    build/eco1/synth/shingle.v: a44cbed92135cecb as release 1.1
    build/eco1/pnr/final.def: 61f8a3d5b78717e5 as release 1.1
    build/eco1/pnr/shingle.gds: c98778cc2fff7ff2 as release 1.1
    release11-rebuilt PASS: netlist, DEF and GDS content equal release 1.1's

The 1.1 digests are those of run 18's clean build of commit 93833b5. Release
1.2's files: DEF 479c6a9aa19de0b4, netlist 8fde00a87b06106e (1.1's netlist
byte for byte), GDS content 252680ebb744cf51, the same in the clean and the
working build.

Sign-off
--------

=============== ============================================= ============ ==========
configuration   run                                           verdict      checks
=============== ============================================= ============ ==========
shingle         clean clone, make signoff                     SIGNOFF PASS 29 passed
shingle-eco1    clean clone, make signoff                     SIGNOFF PASS 30 passed
shingle-eco2    clean clone, make signoff, extra rules        SIGNOFF PASS 30 passed
shingle-eco2    working build, ``--release``                  SIGNOFF PASS 31 passed
=============== ============================================= ============ ==========

Lines of the sign-off report of ``shingle-eco2`` in the clean build::

    PASS  frozen       15 of 15 items passed, 346 s
    PASS  slack        105 of 105 items passed, 993 s
    PASS  lvs          23 of 23 items passed, 2640 s
    PASS  ir           2 of 2 items passed, 3037 s
    PASS  drc          3 of 3 items passed, 5620 s
        pass  deck: ran 863 KLayout rules, density; markers in build/signoff/shingle-eco2/drc
        note: not counted: 916 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    SIGNOFF PASS shingle-eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The release run ran 591 rules, since a release of over 10,000 cells leaves
the extra ones out, and compared 19 figures with the record, all within
2%. Its first try, on commit 2759410, failed on 104 TopVia2 markers off the
5 nm grid and on the missing record rows; commit 86b956c snapped the via
arrays and commit e4e3216 recorded the figures. The excerpts are in
``runs/signoff/20-release-1.2-closing.txt`` (clean build) and
``runs/signoff/20-release-1.2.txt`` (release run).

Own checks on release 1.2
-------------------------

Every own check passed on release 1.2 (``runs/signoff/20-own-checks.txt``):
the DEF sections against 1.1, BIST on all 12 macros with the injected faults
found (fail maps 0x010 and 0x800), reset-x, idle power 10.0%, gate share
97.2%, clock gates 71.6% of the period in hand (func), spare distance
128.1 um and spare coverage 207.3 um (105 whole groups, as 1.1), the GDS XOR
against 1.1 (six layers changed, all allowed), fill coverage, the scan chain
check and the scan shift of all eight chains on the 1.2 netlist, and the
hand-off read-back with out_clk (126 figures within 20 ps). The own checks
of releases 1.0 and 1.1 passed as in run 18.

Time
----

``make signoff`` took 133 min 57 s on the machine's 15 cores: 20 min to
build the three releases, then release 1.2's sign-off (94 min, of which the
drc with the extra rules ended last, at 5,620 s) beside the sign-off of
1.0 (55 min) and 1.1 (46 min) and the own checks (13 min). The extra rules
now run split in six parts, several side by side; run 17 had taken
12,044 s for them on one thread. The release run took 81 min on the
working build while the closing pass ran.

What did not run
----------------

* The release run used the working build of the same commit, not the
  clean clone, whose stage outputs it equals by digest.
* ``scan-enable-tree`` reports releases 1.0 and 1.1 only. Release 1.2 has
  1.1's netlist and signal wires, and its scan_en hold was read from the
  hand-off read-back on the flow's parasitics (+1.117 ns slow, +0.340 ns
  fast) and from sign-off's scan_enable mode.
* The kit's own DRC runner was not run on release 1.2.

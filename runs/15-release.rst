Release 1.0
===========

``signoff run signoff/shingle.toml --release -j 8`` ran on the build of the
closing pass (run 13), in the clean clone of commit cb73eba, after
``make signoff`` had built it and written ``runs/signoff.csv`` with
``--record``. A release run holds the design to the release bars, under
which nothing may be open, and the pending list is empty. It took 39
minutes.

The verdict is SIGNOFF PASS, with 30 checks passed. The record check, which
the closing pass left N/A because it wrote the figures file, now passes all
19 items against that file. The kit's extra DRC rules are left out, as the
command does at a release of over 10,000 cells. The verdict lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    6 of 6 items passed, 22 s
    PASS  placement    3 of 3 items passed, 70 s
    PASS  equiv        6 of 6 items passed, 84 s
    PASS  antenna      1 of 1 items passed, 105 s
    PASS  crossings    13 of 13 items passed, 161 s
    PASS  grid         11 of 11 items passed, 218 s
    PASS  bench        15 of 15 items passed, 262 s
    PASS  parasitics   3 of 3 items passed, 275 s
    PASS  electrical   37 of 37 items passed, 277 s
    PASS  slack        84 of 84 items passed, 279 s
    PASS  corners      18 of 18 items passed, 279 s
    PASS  clocks       32 of 32 items passed, 650 s
    PASS  exceptions   3 of 3 items passed, 650 s
    PASS  constrained  33 of 33 items passed, 651 s
    PASS  sdc          44 of 44 items passed, 658 s
    PASS  macros       11 of 11 items passed, 737 s
    PASS  coverage     3 of 3 items passed, 766 s
    PASS  lvs          23 of 23 items passed, 1524 s
    PASS  routing      6 of 6 items passed, 1650 s
    PASS  rtl          6 of 6 items passed, 1788 s
    PASS  power        5 of 5 items passed, 1829 s
    PASS  gatesim      20 of 20 items passed, 1843 s
    PASS  mutants      2 of 2 items passed, 2044 s
    PASS  ir           2 of 2 items passed, 2092 s
    PASS  drc          3 of 3 items passed, 2310 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS shingle: 30 passed; not applicable: frozen, rebuilt, levels, faults

The excerpts (worst setup and hold path of each mode, DRC, LVS, power and
IR) are in ``runs/signoff/15-release.txt``, and they equal those of the
closing pass.

The hand-off views of the release are those that ``make signoff`` and
``make handoff`` build in ``build/handoff/``: the GDS with pads, seal ring,
labels and fill, the LEF, Liberty at the slow, typical and fast corners, the
final netlist with every physical-only instance, SPEF for each corner and
one SDC for each of the four modes. They are built, never committed; run 10
reads them back.

Not run at the release: the kit's extra DRC rules, and an ATPG pattern set
(scan is checked by shifting only, run 14).

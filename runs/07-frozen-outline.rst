Frozen outline
==============

RTL freeze fixed the outline at a die of 2692 x 2888 um and a core of
1971.36 x 1954.26 um with its origin at (360.48, 468.72). Until now the
floorplan stage derived the core from the netlist's cell area at 54% on
every run and rounded its height to whole rows. With 412,005 um2 of cells
the derived height was 1952.0 um, so 1,593 um2 fewer cells would have
removed a row and 2,431 um2 more would have added one. Either would have
changed the core, and every macro, strap and region placed from it, on a
netlist that changed after freeze.

The die and core are now settings of the floorplan (``DIE_AREA`` and
``CORE_AREA``, in um). The stage still prints the derivation from the
present netlist and the utilization that this netlist gives in the frozen
core, against 54%. It stops if the frozen core is off the site and row
grid, where the rows would be snapped, or if the macro stack no longer fits
its height. The plan check holds the settings and the layout to the frozen
outline, origin included, and prints the utilization against 54%.

A netlist synthesized later from RTL under change (412,763 um2 of cells) was
taken through the floorplan stage alone. It gave 54.0% in the frozen core,
and the die and core stayed where they were::

    Frozen outline
      die         2692.00 x 2888.00 um at (0.00, 0.00)
      core        1971.36 x 1954.26 um at (360.48, 468.72)
      utilization 54.0% of the frozen core, against 54%
      macro stack 1860.2 um, 94.1 um below the core height

On the frozen netlist the floorplan DEF is byte for byte the one that the
derived outline gave. The plan check, run with
``make check_plan CHECK_DEF=.../7_detail_place.def`` on the placed layout of
run 08, passed all its items, among them::

    pass  die 0.0 0.0 2692.0 2888.0, frozen 0 0 2692 2888
    pass  core 360.48 468.72 2331.84 2422.98, frozen 360.48 468.72 2331.84 2422.98
    pass  utilization 55.2% against the plan's 54%, at most 60% with repairs

To see it fail, the same DEF was given with every row moved up by 4.8 um.
The check failed on the core alone and exited with an error::

    FAIL  core 360.48 473.52 2331.84 2427.78, frozen 360.48 468.72 2331.84 2422.98
    check_plan: 1 failed

The floorplan stage's own checks were run from a copy of the flow, once
with the core moved by 0.02 um and once with it 476 rows high::

    Error: floorplan.tcl, 123 frozen core 360.50 468.72 2331.86 2422.98 is off the site grid (0.48 x 3.78 um)
    Error: floorplan.tcl, 126 the macro stack (1860.2 um) does not fit the frozen core height (1799.28 um)

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - source of the die and core
     - derived from the netlist on each run
     - frozen settings, derivation printed
   * - die, core (um)
     - 2692 x 2888, 1971.36 x 1954.26
     - the same, and checked
   * - utilization of the frozen netlist
     - 53.9%
     - 53.9%

Not checked: the sign-off command's placement check, which gives the die
and core figures, was not run on this layout.

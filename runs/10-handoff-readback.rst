Hand-off read-back
==================

We read the hand-off views back the way chip integration will read them, to
see that each one loads, links and gives the timer the same port paths as
the flat chip and as sign-off. The views are those of the closure pass (run
12, commit cb35914), which ``make handoff`` built from its routed layout.
The run was ``make handoff-readback`` with ``READBACK_VIEWS`` pointing at
that ``build/handoff``, on OpenROAD and OpenSTA. What the first read-back
found on the views of run 05 is kept under Before.

The abstract was read as a cell. The technology LEF and ``shingle.lef``
were read with the kit's standard-cell Liberty (for the board driver of the
SDC) and ``shingle.CORNER.lib``, under a board netlist written from the
LEF's signal pins, one top port for each pin of the same name. All 55
signal pins agree in name and direction between the LEF and the Liberty at
every corner, and the netlist links. Each mode's hand-off SDC was then
applied one command at a time. The flat chip was read as ``shingle.v``
(145,700 instances) with the kit's Liberty of the corner,
``shingle.CORNER.spef`` and ``func.sdc``. Every port connection but the
supply pins, which the kit's standard-cell Liberty does not have, matches
its cell, and the only cells without a timing view are the pad ring's bond
pads, corners and fillers (226 instances).

The abstract and the flat chip agree within 16 ps on every path that both
can time, and the flat chip agrees with sign-off within 23 ps. Two findings
came out of the comparison.

East outputs on the abstract. The SDC defines out_div_clk at
``u_core/u_out_clk_mux/u_cell/X`` and out_clk from it, and the Liberty view
still has no arc from clk to the out_clk pin. Neither clock can exist on
the abstract, so 48 of the 184 commands of ``func.sdc`` (and of
``bist.sdc``) are left out. They are the two clock definitions, their
uncertainties and propagation, and the 40 output delays of the east
outputs. The east output registers now run on out_div_clk, so the flat chip
launches out_data[0] from that clock, while the abstract launches it from
clk through the Liberty arc. The arrivals agree, but on the abstract the
east outputs are untimed. A user of the Liberty view must therefore take
the east bus timing from the flat chip. shift.sdc and capture.sdc lose 4 of
166 commands the same way, the definition of out_clk with its two
uncertainties and its propagation. The Liberty view was extracted in func
mode (test_mode and scan_en at 0), so their figures on it do not describe
the test modes and are not compared.

Port nets without parasitics. The routed stages now write their SPEF
without the nets that have no wire, and the hand-off views take those
files, one for each corner. The 55 port nets, which join a pad's outside
pin, its bond pad and the port, therefore carry no parasitics, as in
sign-off, and the timer sees the pad's pin capacitance, the SDC's board
driver and the board load there. A path report on the flat views now
starts the path from ev_data[13] at the slow corner exactly as sign-off
does (first line in pF, second in fF)::

    flat hand-off views, func, slow corner
     2    0.2328    0.3080    0.2463    8.0463 v ev_data[13] (in)
    sign-off timing of run 12, func, slow corner
     2  232.7840    0.3080    0.2463    8.0463 v ev_data[13] (in)

The Liberty view's input pins show 0.24 pF at every corner, the pad cell's
own pin capacitance, where run 05's views showed 1.62 to 1.87 pF. Its 22
output pins have no pin capacitance and keep the pad's max_capacitance,
2.10 pF at the slow corner, 4.21 pF at the typical and 6.50 pF at the fast,
all below the board's 10 pF. With 10 pF on every output, a max_capacitance
check of the abstract at the slow corner flags all 22 outputs, for the
reason given under Output pad drive in the Shingle-LHF integration notes.

The three SPEF files hold the same extraction and differ only in their
capacitance unit, 1.12 pF at the slow corner, 1.0 pF at the typical and
0.88 pF at the fast, the factors by which sign-off scales its own.
Resistance is the same at every corner.

The table lists what the timer reports for three ports in func mode at
each corner, from the read-back report, beside the sign-off command's own
slack for the same path in run 12. Slack is in ns. Arrivals count from the
launching clock's edge at its pad. ev_data[0] is also the scan input of
chain 0. Its worst setup path ends at the capture register's data pin and
its worst hold path at the same register's scan data pin (SCD), which is
checked in func mode too.

.. list-table:: Port paths in func mode, run 12's views
   :header-rows: 1

   * - corner
     - path
     - abstract
     - flat
     - sign-off
   * - slow
     - ev_data[0] setup slack
     - 4.765
     - 4.765
     - 4.764
   * - slow
     - out_data[0] max arrival
     - 11.472
     - 11.488
     -
   * - slow
     - out_data[0] setup slack
     - untimed
     - 6.489
     - 6.504
   * - slow
     - spi_miso max arrival
     - 7.415
     - 7.412
     -
   * - slow
     - spi_miso setup slack
     - 11.385
     - 11.388
     - 11.411
   * - typ
     - ev_data[0] setup slack
     - 6.441
     - 6.447
     - 6.445
   * - typ
     - out_data[0] setup slack
     - untimed
     - 7.769
     - 7.777
   * - typ
     - spi_miso setup slack
     - 14.272
     - 14.271
     - 14.284
   * - fast
     - ev_data[0] hold slack
     - 2.980
     - 2.980
     - 2.985
   * - fast
     - out_data[0] min arrival
     - 4.070
     - 4.068
     -
   * - fast
     - out_data[0] hold slack
     - untimed
     - 0.511
     - 0.508
   * - fast
     - spi_miso hold slack
     - 2.304
     - 2.304
     - 2.298

The flat chip reads the output paths 8 to 23 ps worse in setup than
sign-off and 3 to 6 ps better in hold. That is the small difference between
the flow's extraction and sign-off's that the run record Flow against
sign-off describes.

The SPEF of each corner annotates 96.4% of the 29,157 nets. Of the 1,045
unannotated drivers, 1,012 have no load. They are 666 spare-cell outputs,
320 unused data outputs of the banks' port A, the pad pins of the 22 output
pads and the 4 supply ports. The other 33 are the input ports, whose nets
are left out as described above. The slew at the c2p pins of the 22 output
pads is 0.09 to 0.57 ns at the slow corner, with a median of 0.38 ns, and
the median is 0.25 ns at the typical corner and 0.17 ns at the fast one.
The output pad table of the integration notes is taken at 0.35 ns from this
figure, and ``make pad-drive`` prints it unchanged.

The check was seen to fail on bad copies of these views. With the typical
Liberty removed and the slow SPEF cut after the last whole net in its first
30% of lines, it ended with::

    handoff-readback FAIL: abstract typ func: no file .../shingle.typ.lib; ...
      flat slow: .../shingle.slow.spef annotates 24.1% of the nets, less than 95%

and with one buffer's output renamed in the netlist, the flat read stopped
with::

    handoff-readback: .../shingle.v does not link: Warning 201: .../shingle.v
      line 259577, instance clkbuf_0__0857_ port Z not found.

Before
------

On the views of run 05 (commit edbdacd) the hand-off SPEF carried about
1.6 pF on each port net, 0.93 pF on the pad cell's pad pin, 0.31 pF on the
bond pad and 0.38 pF on the port shape, which sign-off leaves out. The
flat read-back then read setup from the inputs, and of spi_miso, up to
2.1 ns worse than sign-off, and spi_miso hold 0.83 ns better at the fast
corner. That pad side of the port nets is now gone. The missing arc to
out_clk was found then too and is unchanged. The three SPEF files of run 05
agreed to within rounding, so its corners differed in their libraries only.

Not checked
-----------

The hand-off GDS (the same file as the GDS that the sign-off command
checked), the LEF's pin shapes against the GDS, the flat chip in shift,
capture and bist, and every port but these three were not checked. The fast
SRAM view is at -55 C and the others at -40 C, so the fast figures of the
SRAM paths are estimates. The views of the closing run were not read back
here.

Hand-off read-back
==================

We read the hand-off views of the first full pass (run 05, commit edbdacd)
back the way chip integration will read them, to see that each one loads,
links and gives the timer the same port paths as the flat chip. The run was
``make handoff-readback`` with ``READBACK_VIEWS`` pointing at run 05's
``build/handoff``, on OpenROAD and OpenSTA.

The abstract was read as a cell. The technology LEF and ``shingle.lef``
were read with the kit's standard-cell Liberty (for the board driver of the
SDC) and ``shingle.CORNER.lib``, under a board netlist written from the
LEF's signal pins, one top port for each pin of the same name. All 55
signal pins agree in name and direction between the LEF and the Liberty at
every corner, and the netlist links. Each mode's hand-off SDC was then
applied one command at a time. The flat chip was read as ``shingle.v``
(146,677 instances) with the kit's Liberty of the corner,
``shingle.CORNER.spef`` and ``func.sdc``. Every port connection but the
supply pins, which the kit's standard-cell Liberty does not have, matches
its cell, and the only cells without a timing view are the pad ring's bond
pads, corners and fillers (226 instances).

The abstract and the flat chip agree within 15 ps on every path that both
can time. Two findings came out of the comparison.

East outputs on the abstract. The SDC defines out_div_clk at
``u_core/u_out_clk_mux/u_cell/X`` and out_clk from it, and the Liberty view
has no arc from clk to the out_clk pin. Neither clock can exist on the
abstract, so 48 of the 184 commands of ``func.sdc`` (and of ``bist.sdc``)
are left out: the two clock definitions, their uncertainties and
propagation, and the 40 output delays of the east outputs. On the abstract
the east outputs carry only their clock-to-output from clk and are untimed.
A user of the Liberty view must therefore take the east bus timing from the
flat chip. shift.sdc and capture.sdc lose 4 of 166 commands the same way.
The Liberty view was extracted in func mode (test_mode and scan_en at 0),
so their figures on it do not describe the test modes and are not compared.

Capacitance on the port nets. The hand-off SPEF carries the pad side of
each port net, which the sign-off command's extraction leaves out. For
ev_data[13] it is 1.62 pF (0.93 pF on the pad cell's pad pin, 0.31 pF on
the bond pad and 0.38 pF on the port shape), and the Liberty view's port
pins show the same 1.62 to 1.87 pF. The SDC drives every input from
sg13g2_buf_4, and a path report in the flat setup gives a slew of 2.35 ns
and a delay of 1.83 ns at the ev_data[0] port at the slow corner, where
sign-off has 0.31 ns and 0.25 ns. Setup from the inputs, and of spi_miso,
which is launched through the spi_sclk input, is therefore up to 2.1 ns
worse in the hand-off views than in sign-off. Hold of spi_miso is better by
0.83 ns at the fast corner for the same reason, so there the views are
optimistic. The east outputs are launched from clk and agree with sign-off
to the picosecond. Whether the hand-off should keep the pad side of the
port nets is still open::

    shingle.slow.spef (hand-off)
    *D_NET *11 1.62188
    *P ev_data[13] I
    *I *147455:pad B *D sg13g2_IOPadIn
    *I *144769:pad I *D bondpad_70x70
    sign-off timing of run 05, func, slow corner (cap in fF)
     2  232.7840    0.3080    0.2463    8.0463 v ev_data[13] (in)

The table lists what the timer reports for three ports in func mode at
each corner, from the read-back report, beside the sign-off command's own
figure for the same path in run 05. Slack is in ns. Arrivals count from the
launching clock's edge at its pad. ev_data[0] is also the scan input of
chain 0, so its worst setup path ends at the capture register's scan data
pin (SCD), which is checked in func mode too.

.. list-table:: Port paths in func mode, run 05's views
   :header-rows: 1

   * - corner
     - path
     - abstract
     - flat
     - sign-off
   * - slow
     - ev_data[0] setup slack
     - 3.872
     - 3.868
     - 5.236
   * - slow
     - out_data[0] max arrival
     - 12.966
     - 12.970
     -
   * - slow
     - out_data[0] setup slack
     - untimed
     - 6.582
     - 6.583
   * - slow
     - spi_miso max arrival
     - 9.730
     - 9.717
     -
   * - slow
     - spi_miso setup slack
     - 9.070
     - 9.083
     - 11.147
   * - typ
     - ev_data[0] setup slack
     - 5.922
     - 5.929
     -
   * - typ
     - out_data[0] setup slack
     - untimed
     - 7.792
     -
   * - typ
     - spi_miso setup slack
     - 12.732
     - 12.735
     -
   * - fast
     - ev_data[0] hold slack
     - 2.805
     - 2.805
     - 2.807
   * - fast
     - out_data[0] min arrival
     - 4.639
     - 4.634
     -
   * - fast
     - out_data[0] hold slack
     - untimed
     - 0.462
     - 0.461
   * - fast
     - spi_miso hold slack
     - 3.201
     - 3.198
     - 2.369

The SPEF of each corner annotates 96.6% of the 29,579 nets. The 1,014
unannotated drivers have no load: 690 spare-cell outputs, 320 unused data
outputs of the banks' port A and the 4 supply ports. The slew at the c2p
pins of the 22 output pads is 0.08 to 0.65 ns at the slow corner, with a
median of 0.38 ns. The output pad table of the integration notes is taken at
0.35 ns from this figure.

The check was seen to fail on bad views. With the typical Liberty removed
and the slow SPEF cut to its first 30%, it ended with::

    handoff-readback FAIL: abstract typ func: no file .../shingle.typ.lib; ...
      flat slow: .../shingle.slow.spef annotates 13.1% of the nets, less than 95%

and with one buffer's output renamed in the netlist, the flat read stopped
with::

    handoff-readback: .../shingle.v does not link: Warning 201: .../shingle.v
      line 261040, instance clkbuf_0__0881_ port Z not found.

Not checked: the hand-off GDS (a copy of the GDS that the sign-off command
checked), the LEF's pin shapes against the GDS, the flat chip in shift,
capture and bist, and every port but these three. All three hand-off SPEFs
come from one process model, so the corners differ only in their
libraries. The fast SRAM view is at -55 C and the others at -40 C, so the
fast figures of the SRAM paths are estimates. The views will be read again
from the final run.

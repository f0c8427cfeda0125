Speed grade shingle8_125: release 2.0's layout at 125 MHz
=========================================================

The speed grade ``shingle8_125`` is the eight-group die of release 2.0 at a
125 MHz core clock (8.0 ns) and an event bus of up to 62.5 MHz (16.0 ns).
Before any layout work, release 2.0's routed database was timed with the
grade's constraints in all five modes at the slow, typical and fast corners,
with the sign-off command's parasitics and derates, and the worst setup and
hold slack of every clock group and port group was read beside release
2.0's own constraints on the same parasitics (review G3).

Inputs
------

- Layout: ``build/g8/``, rebuilt to release 2.0's digests
  (``make release20-rebuilt``: netlist 85f77d817a40033e, DEF
  7d5fdb1b46a78903, GDS 97295458483fa54a).
- Constraints: ``constraints/shingle8_125/``, five modes, commit 4596780:
  the periods in ``periods.sdc`` (core 8.0 ns, event, divided and forwarded
  output clocks 16.0 ns, SPI and the test modes 40 ns), setup uncertainty 3%
  of each period, hold 50 ps, every crossing and the rst_n bound at 8.0 ns.
  The port budgets keep their values in ns: west inputs 7.8 ns max and
  2.0 ns min, east outputs 7.0 ns against out_clk, SPI 18 and 20 ns.
- Timing: ``make g125-g3-timing``, that is ``signoff run
  signoff/shingle8_125.toml --only timing`` into ``build/g8_125/g3-timing``
  (2 min 35 s at 8 threads): its extraction of the layout at every corner,
  and its openroad sessions in each mode and corner.
- Groups: ``make g125-g3-groups`` (``scripts/group_slack.tcl``, one session
  for each mode and corner on that run's layout and parasitics, and
  ``scripts/group_slack_table.py``). Clock groups are register-to-register
  paths, macros included, by launch and capture clock; port groups are the
  paths from or to the pads of one side; rst_n is a group of its own. The
  same sessions with release 2.0's SDCs give the 115 MHz column. The table
  script fails on a negative slack or a session that did not finish, and
  ``make group-slack-case`` sees it fail on both
  (``tests/cases/group_slack``).

The sign-off timing groups all passed: parasitics, electrical, corners,
slack (105 items), constrained, clocks, exceptions and sdc (54 items), with
worst setup +0.349 ns and worst hold +0.070 ns, 66,357 timed endpoints and
every set_max_delay at 8.0 ns.

Worst slack by group
--------------------

Each cell gives the worst slack in ns over the five modes and three
corners, with the mode and corner where it falls::

  =======================  =====  ===========================  ===========================  ===========
  group                    check  2.0 layout at 125 MHz        2.0 at 115 MHz               change (ns)
  =======================  =====  ===========================  ===========================  ===========
  core_clk                 setup  +0.349 (func, slow)          +1.023 (func, slow)          -0.674
  core_clk                 hold   +0.070 (func, fast)          +0.070 (func, fast)          +0.000
  ev_clk                   setup  +10.479 (func, slow)         +11.828 (func, slow)         -1.349
  ev_clk                   hold   +0.125 (func, fast)          +0.125 (func, fast)          +0.000
  out_div_clk              setup  +12.429 (func, slow)         +13.777 (func, slow)         -1.348
  out_div_clk              hold   +0.141 (func, fast)          +0.141 (func, fast)          +0.000
  out_clk                  setup  +4.694 (func, slow)          +6.042 (func, slow)          -1.348
  out_clk                  hold   +0.382 (func, fast)          +0.382 (func, fast)          +0.000
  spi_clk                  setup  +35.626 (func, slow)         +35.626 (func, slow)         +0.000
  spi_clk                  hold   +0.149 (func, fast)          +0.149 (func, fast)          +0.000
  core_clk to out_div_clk  setup  +3.773 (func, slow)          +4.426 (func, slow)          -0.653
  core_clk to out_div_clk  hold   +0.175 (func, fast)          +0.175 (func, fast)          +0.000
  out_div_clk to core_clk  setup  +3.980 (func, slow)          +4.654 (func, slow)          -0.674
  out_div_clk to core_clk  hold   +0.622 (func, fast)          +0.622 (func, fast)          +0.000
  ev_clk to core_clk       setup  +5.346 (func, slow)          +6.041 (func, slow)          -0.695
  core_clk to ev_clk       setup  +6.773 (func, slow)          +7.468 (func, slow)          -0.695
  spi_clk to core_clk      setup  +3.326 (func, slow)          +4.021 (func, slow)          -0.695
  core_clk to spi_clk      setup  +4.544 (func, slow)          +5.239 (func, slow)          -0.695
  rst_n                    setup  +1.462 (shift, slow)         +2.157 (shift, slow)         -0.695
  west inputs              setup  +3.698 (func, slow)          +5.047 (func, slow)          -1.349
  west inputs              hold   +0.471 (shift, fast)         +0.471 (shift, fast)         +0.000
  east outputs             setup  +4.694 (func, slow)          +6.042 (func, slow)          -1.348
  east outputs             hold   +0.382 (func, fast)          +0.382 (func, fast)          +0.000
  north inputs             setup  +13.037 (scan_enable, slow)  +13.037 (scan_enable, slow)  +0.000
  north inputs             hold   +0.498 (shift, fast)         +0.498 (shift, fast)         +0.000
  north outputs            setup  +10.945 (shift, slow)        +10.945 (shift, slow)        +0.000
  north outputs            hold   +2.164 (func, fast)          +2.164 (func, fast)          +0.000
  =======================  =====  ===========================  ===========================  ===========

Every group is met at 125 MHz. The changes are those of the periods alone,
since the layout and parasitics are the same:

- core_clk setup loses 0.674 ns, the period's 0.695 ns less the 0.021 ns
  of smaller setup uncertainty. Its worst path is the one that limits
  release 2.0: bank 0's B_DOUT[16] into ``capture_q[16]``, +0.349 ns.
- ev_clk, out_div_clk, out_clk and the west and east port paths lose
  1.349 ns: their periods shrink by 1.391 ns and their uncertainty by
  0.042 ns, and the port budgets do not move. The tightest of them is the
  west bus, +3.698 ns (``ev_data[4]`` into the capture register's scan
  data pin, func, slow), and then the east outputs, +4.694 ns
  (``out_frame`` against out_clk).
- The crossings and rst_n lose 0.695 ns, the bound's own change. rst_n's
  bound in the test modes, where it reaches every clear with the
  synchronizers bypassed, is the tightest: +1.462 ns (shift, slow).
- The synchronous pairs core_clk and out_div_clk lose 0.653 and 0.674 ns
  (half of the divided clock's period is one core period).
- spi_clk, the north pins and scan_en keep their slack; their clocks do
  not change.
- Hold does not change in any group; the worst is +0.070 ns, core_clk at
  the fast corner (a bank's write data into its SRAM).

The macro read path (review G1)
-------------------------------

The worst path of the grade, from the sign-off run's report of func at the
slow corner (``timing/func/slow_1p08V_125C/setup.rpt``):

.. list-table::
   :header-rows: 1

   * - part
     - ns
   * - B_CLK arrival at bank 0 (late)
     - 2.638
   * - B_CLK to B_DOUT[16], with the 5% late derate
     - 6.945
   * - wire to ``capture_q[16]``
     - 0.001
   * - capture clock arrival (early), plus the period
     - 10.278
   * - uncertainty
     - -0.240
   * - clock reconvergence credit
     - +0.221
   * - setup of ``sg13g2_sdfrbpq_1``
     - -0.326
   * - slack
     - +0.349

The skew between the macro's clock and the capture register's, net of the
reconvergence credit, is 0.139 ns, within the 0.405 ns that review G1 left
for wire and skew; the rest of the margin is the macro's clock to output
below the plan's 6.70 ns (6.614 ns before the derate at this load).

The flow's own timing
---------------------

``make g125-flow-timing`` times the same final database with the layout
flow, under the grade's constraints in every mode and corner, on the
parasitics that the filler stage extracted (``flow/final_timing.tcl``,
``build/g8_125/flow/final_timing.log``). It reads +0.348 ns setup and
+0.279 ns hold at slow func, +0.075 ns hold at fast, and +1.423 ns setup in
the test modes, with no failing endpoint in any of its 30 scene checks; the
grade's read-back holds the views' flat timing to these figures (run 26).

Decision
--------

Every clock group and port group is met in every mode and corner, so the
speed grade is release 2.0's layout, netlist and GDS, signed off at
125 MHz: the same silicon in two grades. ``signoff/shingle8_125.toml``
reads ``build/g8/``'s files, ``eco/release-2.1.sha256`` holds them to
release 2.0's digests, and no layout stage runs for the grade. Its own
parts are its constraints, the bench copy's clock patch, the netlist
benches' clock patch, its hand-off views and its checks, under
``build/g8_125/``.

What was not run
----------------

No layout stage ran. The per-group sessions read the sign-off command's
layout database and parasitics of this run and were not compared with
another timer. The typical corner adds no group's worst slack.

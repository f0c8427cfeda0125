=============
Design review
=============

The plan was checked before any design work by working concrete cases through it
and recomputing its budgets. Each row below gives the failing case, how serious it
is, what was changed or why nothing was, and which test or run checks it.
Top-level bench runs are named by their plusargs, unit benches by their names, and
flow runs by what they check. The status says what has been run on the design as
built, at GROUPS = 10 unless stated, and what came out. Pending means that a later
run is still needed.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 26 21 12

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
     - status
   * - R1
     - The event rate averaged over whole pixels includes the drain and the fuse pass, when the bus is idle. With 4.5 us of dead time in an 18 us pixel a lossless chip shows 115 x 13.5 / 18 = 86 M events/s against a goal of 115, and the bus itself carries only 115.002.
     - serious
     - The rate is taken over each pixel's accumulation window only. The bench divides the events accumulated from N transfers, each at full rate with both codes valid, by N ev_clk periods. The bus is idle in the drain and the pass, and drops are checked on their own.
     - ``+test=workload`` (FIGURE event_rate_meps at 115 or more), ``ev_rx`` unit bench
     - passes, 115.002 M events/s
   * - R2
     - The banks power up holding random data. Started from all ones, pixel 0 finds every bin at 65535 and saturates. A soft reset in mid-pixel leaves part of a histogram behind, and BIST leaves its patterns.
     - serious
     - A clear sweep zeroes all 512 words of each bank after ``rst_n``, after the soft reset and after BIST, and the sequencer waits for it.
     - ``+test=resets`` (pixel 0 after ``rst_n``, soft reset in mid-pixel), ``+test=bist`` (pixels after BIST on banks holding a cut pixel), the bench on the final netlist
     - passes on RTL; the bench passes on the synthesized and final netlists from all ones and three random starts (first full pass)
   * - R3
     - One pixel's last write to word 150 is still in the bypass history when the next pixel starts. The fuse pass has cleared the word, yet the new pixel's first event on it picks up the old count and writes 40,001 instead of 1.
     - serious
     - A history entry may be used only in the two cycles that follow its write.
     - ``+test=accumulate`` (first event of a pixel on the word that the previous pixel wrote last), ``bank_slice`` unit bench
     - passes
   * - R4
     - spi_sclk runs only inside frames, and a reset synchronizer clocked by it needs two of its edges to let go. The first frame after ``rst_n`` loses its first two edges and its command is decoded wrongly.
     - serious
     - ``rst_n`` low or spi_cs_n high resets the frame logic directly, and the falling spi_cs_n releases it.
     - ``+test=resets`` and ``+test=spi`` (a write and its read-back as the first accesses after ``rst_n``), ``spi_regs`` unit bench
     - passes
   * - R5
     - In mode 0 the master may lift spi_cs_n some 20 ns after the last rising edge. The core needs up to 35 ns to synchronize the write request, and the frame reset wipes the request out first.
     - serious
     - Address, data and request toggle of a finished write sit in registers cleared only by ``rst_n``, and the core picks them up through a synchronizer.
     - ``+test=spi`` (writes back to back with the shortest spi_cs_n gap, then every register read back), ``spi_regs`` unit bench
     - passes
   * - R6
     - The sensor knows nothing of groups, since it sees only shot_start and laser_trig. A tag that carries the group fails as soon as the shots of a pixel are not a multiple of GROUPS, or GROUPS does not divide 16, and events go to the wrong bank.
     - serious
     - Both dies count shot_start pulses from ``rst_n`` and use the count modulo 16 as the tag. The sequencer keeps a 16-entry table from tag to group, and the soft reset does not touch the count.
     - ``+test=ranks`` (pixels of 17, 21, 23, 9 and 12 shots, each group's events checked), ``+test=resets`` (pixels after a soft reset), ``shot_seq`` unit bench
     - passes
   * - R7
     - At DITHER_MAX 15 and 16 bins per tick, the last 240 bins are reached by too few groups for the rank, so a distant return is thrown out as interference.
     - serious
     - The usable range follows from DITHER_MAX and BINS_PER_TICK, can be read in USABLE_LIMIT, and the peak engine disregards the bins past it. At GROUPS = 10 the defaults (DITHER_MAX 9, BINS_PER_TICK 14.0) give 897 bins.
     - ``+test=usable_range`` (a return on the last usable bin at the largest dither is found, one past it is ignored)
     - passes
   * - R8
     - Three saturated bins in a row give no peak if a peak must be a strict maximum, and take all three slots if it need not be, so a genuine second return is lost.
     - serious
     - Equal neighbouring bins count as one return placed at the first of them, settled when the values drop, still inside the pass budget.
     - ``+test=peaks`` (plateau with a second return elsewhere, plateau touching the usable limit), ``peak_engine`` unit bench
     - passes
   * - R9
     - At 6 or 10 banks one bank is left without a partner and so without a channel. The plan's width sum of 60 + 685.49 + 400 + 685.49 = 1,831 um has nothing for halos or an east strip, in a core given as 1.87 mm.
     - minor
     - A bank without a partner gets its own channel. The core width of 1,971.36 um is built from the columns, their halos, the spine and two 60 um strips, the core height from 54% utilization, and the die height from the west pads.
     - floorplan runs at GROUPS of 6, 8 and 10, CI floorplan check
     - run, macros legal at 6, 8 and 10, floorplan check passes
   * - R10
     - The plan allowed 1.3 ns of wire after the macro read. Worked again, 8.695 - 0.261 - 1.05 x (6.56 to 6.86) - 0.32 leaves only 0.9 to 1.2 ns (estimate, from the macros' Liberty model).
     - minor
     - The figure is corrected. Each capture register sits at its macro's output pins, and the CI floorplan check keeps all 384 within 75 um of them.
     - placed timing of the macro read paths, CI floorplan check
     - placed: slack 1.19 ns on banks and 1.37 ns on buffers (estimate), floorplan check passes; routed: every read path met in sign-off slack at every corner (first full pass)
   * - R11
     - Padding to 16 inputs for a Batcher network costs depth 10, and the pass grows to 522 to 524 cycles at GROUPS = 10.
     - minor
     - Every GROUPS gets the least-depth network known for it (depth 5, 6 and 7 at 6, 8 and 10 inputs), listed comparator by comparator and cut into two pipeline stages.
     - ``sort_net`` unit bench (every 0-1 input at 6 to 10), ``fuse_path`` unit bench, ``+test=workload`` (FIGURE fuse_cycles)
     - passes, 519 cycles
   * - R12
     - If a pixel waits for a buffer, its pass overwrites the peak list while the frame before it is still sending its header.
     - minor
     - At the end of each pass the pixel number, status and peaks are stored in header registers kept for the buffer just written.
     - ``+test=output_bound`` (pixels faster than frames, each header checked against its own pixel)
     - passes
   * - R13
     - The macros must not be accessed while their BIST enable changes, so a BIST start during accumulation or readout corrupts both the test and the data.
     - minor
     - BIST starts only while the soft reset holds the datapath. Any other start is refused and flagged, and the banks are cleared after BIST.
     - ``+test=bist`` (BIST_START refused while traffic runs, BIST on every macro followed by pixels), ``mbist`` unit bench
     - passes
   * - R14
     - The sign-off cell ceiling of 62,000 is double the 31,000-cell estimate, so the size check passes a netlist far above the estimate.
     - minor
     - The ceiling only catches a runaway netlist, and it is double the planned size because synthesis options by themselves can shift the count by half. The size is judged from the per-unit counts, which also decided GROUPS = 10. The first synthesis gave 21,223 cells at GROUPS = 10, so at RTL freeze the planned size became about 20,000 cells and the locked ceiling 40,000.
     - first-synthesis cell count per unit in the run record First synthesis and the choice of GROUPS
     - run, 21,223 cells at GROUPS = 10

Second review
=============

The specification that came out of the first review was reviewed again in the same
way.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 26 21 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - S1
     - A return five bins wide with noise on it has several local maxima. Fused bins 0, 4, 9, 6, 8, 7, 9, 3, 0 give three, which fill every peak slot and push out a weaker return elsewhere.
     - serious
     - A MIN_SEP register (8 bins by default). A maximum closer than MIN_SEP to the latest return belongs to it, and the return keeps only its highest bin.
     - ``+test=peaks`` (MIN_SEP of 0, 8 and 24), ``peak_engine`` unit bench
     - passes
   * - S2
     - A soft reset in the cycle of a shot start cuts the shot_start pulse or drops the count while the sensor has seen the pulse. The two tag counts then differ by one, and every later event goes to another group's bank until ``rst_n``.
     - serious
     - The shot count advances and the tag table is written from the shot_start output register itself, which only ``rst_n`` resets. A pulse that has begun finishes at full width through the soft reset.
     - ``+test=soft_reset_sweep`` (soft reset stepped across a shot start), ``shot_seq`` unit bench
     - passes
   * - S3
     - At 17.39 TDC bins per output clock period, a whole-number BINS_PER_TICK of 17 puts a group with dither 7 at 119 bins instead of 121.73. Its returns sit 3 bins from those of the other groups and the order statistic loses them.
     - serious
     - BINS_PER_TICK has 8 fractional bits, the product with the dither is rounded to the nearest bin, and the usable range comes from the same rounded product.
     - ``+test=usable_range`` (17.39 bins a tick, rounding of offsets and limit)
     - passes
   * - S4
     - SOFT_RESET cleared while BIST runs releases the datapath, and the sequencer starts a pixel on macros still under test.
     - serious
     - The datapath stays in reset while BIST is busy and until its enable has settled, whatever SOFT_RESET says. The clear sweep then runs.
     - ``+test=bist`` (soft reset released in mid-BIST), ``mbist`` unit bench
     - passes
   * - S5
     - At GROUPS = 8, eight dithers drawn independently from 0 to 7 put five or more groups on one value in about 1% of pixels. Interference at a fixed delay from our shots then lines up in five groups and passes the lower median.
     - serious
     - Dithers are drawn without repeats within a pixel, and DITHER_MAX is never below GROUPS - 1.
     - ``+test=output_bound`` (dithers never repeat within a pixel), ``shot_seq`` unit bench
     - passes

Closure review
==============

The first full sign-off pass raised three more cases, checked the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 26 21 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - C1
     - Power and IR drop were averaged over the whole workload run, which holds drains, dither draws and idle gaps. The IR limit refers to the worst case, a fuse pass while a frame streams out, which draws more than the average.
     - serious
     - The workload run prints the window of one fuse pass during which out_frame stays high (FIGURE power_window_start_ns and power_window_end_ns) and checks out_frame across it. Sign-off takes power and IR drop over that window only.
     - ``+test=workload`` (window printed and checked), sign-off power and ir
     - passes; the window is 132,108 to 136,611 ns, and sign-off reads 122.5 mW and an IR drop of 1.04% (VDD) and 0.96% (VSS) over it in the closing pass
   * - C2
     - The east output registers cleared on the datapath reset straight after a core clock edge, and shot_start and laser_trig on rst_n at any time. A clear can fall in the middle of an out_clk period, so the board sees out_valid or out_data change inside its setup and hold window.
     - serious
     - An output clock domain reset: rst_n is synchronized and delayed on the core clock, the divider stops low on its own, and the east registers load the datapath's zeros at an out_clk edge before the clock stops. The soft reset and BIST entry reach them only through the stage registers, at the next out_clk edge.
     - every top-level bench run (east outputs change only just after an out_clk rising edge), ``+test=resets`` (rst_n bounds, each reset alone in mid-frame and an access in the first allowed cycle after it), ``+test=soft_reset_sweep`` (streaming frames cut at both out_clk phases), ``readout`` unit bench, ``make reset-x`` on the final netlist
     - passes on RTL and, in sign-off's gate simulation, on the synthesized and final netlists (closing pass); the check fired on the RTL before the fix
   * - C3
     - The specification did not say what spi_cs_n and the SPI frame logic do while test_mode is high, where the frame logic runs on clk and spi_cs_n does not reset it.
     - minor
     - The interface specification now states it. In test mode the frame logic takes the first 32 clk edges after rst_n as one frame from spi_mosi, whatever spi_cs_n, and then stops until rst_n. Leaving test mode with spi_cs_n high returns it to reset at once.
     - ``+test=spi`` test mode sessions (a write and a read clocked by clk with spi_cs_n high, no second frame, functional SPI right after test_mode falls)
     - passes on RTL and on the final netlist (closing pass)

Release 1.0 review
==================

Reading release 1.0 against the requirements raised one functional fault and
two gaps in sign-off. Release 1.1 carries the fixes as a metal ECO on 1.0's
routed database (Shingle-LHF specification, Release 1.1). Reading release 1.1
for tape-out raised E3 again with its markers, and three gaps in what it hands
over (E4 to E6). Release 1.2 fixes them as a metal clean-up of 1.1
(Shingle-LHF specification, Release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 26 21 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - E1
     - RANK kept any value up to GROUPS - 1. At RANK = 9 a fused bin is the largest of the ten groups, so a pulse from another lidar in one group only survives into the fused histogram and can take a peak slot, against the requirement that the fuser keeps the median or a lower rank.
     - serious
     - A RANK write above (GROUPS - 1) / 2 stores (GROUPS - 1) / 2. Made in metal with one spare group beside the register; INFO's revision reads 2 by swapping two existing address decodes, so software tells the parts apart.
     - ``+test=rank_limit`` (RANK 0 to 15 read back, interference in 1, 5 and 6 groups at RANK 15 against RANK 4), ``+test=ranks``, the ECO stage's check of the write path for all 16 values, sign-off equiv and rtl against the patched RTL
     - passes on the patched RTL and, in sign-off's gate simulation, on the release 1.1 netlists (run 18); the patched bench fails on the 1.0 RTL
   * - E2
     - scan_en is a constant in both scan modes, so its tree and its change between shift and capture were never timed. With the tester's input budget (0 to 18 ns after the test clock edge) a change at the edge reaches the scan flops and clock gates ahead of their clock: hold misses by up to 1.94 ns at the slow corner and 0.90 ns at the fast one in the flow's timing of 1.0.
     - serious
     - A sign-off mode ``scan_enable`` times scan_en free against the 25 MHz test clock. Release 1.1 delays scan_en behind its pad through 25 gates of five whole spare groups. Release 1.0 keeps the miss, and the integration notes ask 1.0 testers to change scan_en at least 2 ns after the edge.
     - sign-off slack in mode ``scan_enable`` at three corners (release 1.1), ``make check_scan`` (scan_en reaches every scan flop through the chain), scan shift on the final netlist
     - passes on release 1.1 (scan_en hold +1.085 ns slow, +0.332 ns fast on the sign-off parasitics, run 18); release 1.0 reads -1.925 and -0.893 ns
   * - E3
     - The kit's extra DRC rules had never run on a final GDS, because a release of over 10,000 cells leaves them out. On release 1.1's GDS they found 37 markers (run 17): 29 fill squares of neighbouring fill areas closer than 0.42 um (M2Fil.b, M3Fil.b, M5Fil.b) and 8 TopMetal1 and TopMetal2 pad links wider than 30 um without a slot (Slt.c.TM1, Slt.c.TM2).
     - minor
     - Release 1.2 splits each pad link into pieces of at most 25 um on 1.1's routed database and fills Metal2, Metal3 and Metal5 again with each pass on one grid over the die; the other layers keep 1.1's fill, checked against the same spacing. The sign-off configuration of 1.2 counts the extra rules.
     - sign-off drc of ``shingle-eco2`` with the extra rules, the refill's own spacing check over the whole die, ``make eco2-gds-xor``
     - passes on release 1.2 (run 20): the sign-off drc of ``shingle-eco2`` ran 863 rules with the extra ones and counted no marker; the refill's own check finds the 29 fill faults of 1.1 and none in 1.2; releases 1.0 and 1.1 keep their markers
   * - E4
     - The hand-off Liberty view had no out_clk, so out_data, out_valid and out_frame could not be timed against the clock that they leave with.
     - serious
     - Release 1.2's Liberty at each corner carries out_clk with its arc from clk, and arcs from out_clk to the east outputs (and to shot_start and laser_trig, which func.sdc times against out_clk too) with the flat run's delays. The model writer gives out_clk no arc while a generated clock reaches it, so a second model with out_clk timed as data gives its arc, and a script merges both.
     - ``make eco2-readback``: out_clk's arrival and each output's delay from it on the abstract against the flat netlist with SPEF, within 20 ps, at three corners; seen to fail on a view with 0.1 ns added to the out_clk arc
     - passes on release 1.2's views (runs 19 and 20): 126 figures within 20 ps, the largest 17 ps (out_data[0], latest change, slow); the views of 1.0 and 1.1 have no out_clk arc
   * - E5
     - Release 1.1 is signed off in five modes and its views carried four SDCs; scan_enable.sdc was left out.
     - minor
     - Release 1.2's views carry the SDC of every mode, and the read-back reads the abstract in all five and the flat netlist in func and scan_enable.
     - ``make eco2-readback``
     - passes on release 1.2's views: five SDCs, the abstract reads in all five modes at three corners, and the flat netlist times scan_en at hold +1.117 ns (slow) and +0.340 ns (fast) on the flow's parasitics
   * - E6
     - The register file's unit bench held 1.0's RANK rule and revision, and ran on 1.0's RTL only.
     - minor
     - ``eco/spi_regs_rank.patch`` turns a copy of the bench to 1.1's rule (every RANK value 0 to 15 written and read back, the rank port, INFO revision 2) and ``make eco1-unit-spi-regs`` runs it on the patched RTL, in CI. The 1.0 bench stays as it is.
     - ``make eco1-unit-spi-regs``; ``make unit-spi_regs`` for 1.0
     - passes on the patched RTL (18,871 checks); fails on 1.0's RTL with 36 errors; the 1.0 bench passes

Derivative plan review
======================

The review of the derivative's plan and its locked limits raised four cases
(Shingle-LHF specification, Derivative shingle8). The status is that of
release 2.0's closing pass (run 24).

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 26 21 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - D1
     - Run 20 took 134 min for three configurations. The derivative adds a build and a sign-off with the extra rules, about 94 min on a die of the same height, so one ``make signoff`` of four configurations takes about 3.2 to 3.7 h, and 4.5 to 5 h with a release run. Running it for every step of the derivative would leave little time for the work itself.
     - serious
     - The derivative is built and judged with its own configuration alone, ``make g8-signoff-run`` (sign-off of ``shingle8`` only, with its own output directory). The closing ``make signoff`` of all four configurations comes with the derivative's closure, started ahead of any other work, and its time is recorded. The release follows in a second part of the work, after the outline is locked.
     - ``make g8-signoff-run``; the time of the closing ``make signoff`` in its run record
     - closed: ``make signoff`` of all four configurations on a clean clone of 821088a, started early in a session, took 147 min with a release run of the working build beside it for 80 min, and gave SIGNOFF PASS for each with its record compared (run 24)
   * - D2
     - The repository held digests of releases 1.0 and 1.1 only. The derivative needs the one-grid fill on every layer and pad links split as the grid is built, and a change made for it to a shared fill or clean-up script would change release 1.2's GDS with no check noticing.
     - serious
     - ``eco/release-1.2.sha256`` holds release 1.2's DEF (479c6a9aa19de0b4), GDS content (252680ebb744cf51) and netlist (a44cbed92135cecb, equal to 1.1's), committed before any shared script changed. ``make release12-rebuilt`` holds the rebuild to it, and ``make signoff`` runs it beside ``release1-rebuilt`` and ``release11-rebuilt``. The derivative's fill and pad links are settings of its own, and 1.2's behaviour stays the default of every shared script.
     - ``make release12-rebuilt`` within ``make signoff``: releases 1.0, 1.1 and 1.2 rebuilt from a clean clone and compared with their digests
     - passes: ``make signoff`` on a clean clone of 821088a rebuilt 1.0, 1.1 and 1.2 equal to their digests, and 2.0 to ``eco/release-2.0.sha256`` (run 24); seen to fail on a changed digest
   * - D3
     - The locked limits hold the die area at ``shingle``'s 7,774,496 um2. With a 300 um spine the derivative's die is 2,592 x 2,888 um (7,485,696 um2), so a return to a 400 um spine would widen the outline by 3.9% and the lock would still pass.
     - serious
     - The outline is fixed at the first floorplan (Shingle-LHF specification, Derivative shingle8, Outline). The configuration ``shingle8`` carries a goal of at most 7,485,696 um2 on the die area, the plan check holds die and core to the fixed figures, and the figure goes into the locked limits before closure starts.
     - sign-off goals of ``shingle8``; ``make g8-check-plan-placed`` in CI
     - closed: the locked limits hold 7,485,696 um2 and the goal passes in run 24; the plan check in CI was seen to fail on release 1.0's placed layout (die and core)
   * - D4
     - The size check allows 1.5 times the locked ``cells``, so a ceiling of 34,000 fails only above 51,000 cells, three times the planned size of about 17,000.
     - minor
     - No change. As for ``shingle`` (R14), the setting is a ceiling at twice the planned size against a runaway netlist, because synthesis options by themselves can shift the count by half. The size follows from GROUPS and is judged from the counts by unit. The limits' comment says what the setting is.
     - first synthesis of the derivative, cells by unit in a run record
     - no change; run 21, 15,868 cells at GROUPS = 8, by unit beside GROUPS = 10; the sign-off size check counts 14,842 (run 24)

First pass review of the derivative
===================================

Reading the derivative's first full pass (runs 21 and 22) raised four more
cases. The status is that of release 2.0's closing pass (run 24).

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 26 21 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - F1
     - Idle standard-cell power rose from 10.0% of full load at ten groups to 13.3% at eight, with 2.22 against 1.86 mW in the clock tree and 339 sg13g2_inv_2 in the tree against 106.
     - minor
     - No change. The inverters stand behind the clock gates and draw nothing in idle. The whole rise is in the trunk ahead of the gates (0.834 against 0.497 mW), which drives about the same wire with twice as many sg13g2_buf_16, and in a full load that loses two banks. A looser skew limit and a higher placement density moved the share by 0.1 and 0.3 point and cost slack, and no setting carried over from the ten-group floorplan was found to cause it.
     - ``make clock-tree-power`` on both final layouts, ``make power-idle``; run 23
     - left as it is: 13.4% against the limit of 15%, setup, hold and skew as released (run 24)
   * - F2
     - The power bench ran 10 shots a pixel, which at eight groups gives groups 0 and 1 two shots and the others one, so the full load was not the eight-group part's.
     - minor
     - The bench sets its shot count as rounds times groups, one round of one shot a group. The derivative's copy sets 8 groups and ``make g8-netlist-tb`` checks it. The ten-group bench still runs 10 shots.
     - ``make power-idle`` within ``make g8-scripts``; run 23
     - 13.4% (2.830 of 21.168 mW) in whole rounds; releases 1.0 to 1.2 keep 10.0%
   * - F3
     - The die is 100 um narrower, so the bond pads of the north, south and east sides stand elsewhere than on ``shingle``, and nothing held the two dies to one pad order.
     - serious
     - ``scripts/pad_table.py`` reads both layouts and writes the generated table Bond pads of shingle and shingle8, and with ``--check`` compares the pads' names, sides and order. The integration notes give the cavity and the wire changes by side from the table.
     - ``make package-check`` in CI on both placed layouts and in ``make signoff`` on both routed ones, with a case of two swapped east pads that must fail
     - passes: 75 pads on the same sides in the same order; the swap of out_valid and out_clk is named
   * - F4
     - Run 22 wrote the derivative's record rows with ``--record``, so no run had compared them.
     - minor
     - Run 23 moved no sign-off figure and the layout did not change. The release run and the closing ``make signoff`` compare the rows as they are.
     - the record check of ``signoff run signoff/shingle8.toml`` in the release run and in ``make signoff``
     - closed: record 19 of 19 in both (run 24)

Speed grade plan review
=======================

The review of the speed grade's plan and its locked limits raised four cases
(Shingle-LHF specification, Speed grade shingle8_125). The status is that
of the grade's first full pass (runs 25 and 26) and of the closing ``make
signoff`` of all five configurations on a clean clone (run 27).

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 26 21 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - G1
     - The plan's budget for wire and skew on the macro read paths was 0.45 ns; 8.0 - 6.70 - 0.335 - 0.24 - 0.32 leaves 0.405 ns.
     - minor
     - The plan says 0.41 ns. Its conclusion rests on release 2.0's measured +1.023 ns at 8.695 ns, which gives about +0.35 ns at 8.0 ns, and stands.
     - the worst macro read path of the speed grade in its run record: sign-off timing of release 2.0's layout under the grade's SDC
     - closed: +0.349 ns on bank 0's B_DOUT[16] into its capture register, skew net of the reconvergence credit 0.139 ns (run 25); the same in the grade's full sign-off (run 26)
   * - G2
     - ``max_delay_ns = 8.0`` binds every mode. The released SDCs bound rst_n at 8.695 ns in the test modes and the crossings at 8.695 ns in func and bist, so reused as they are the sdc check fails in five modes.
     - minor
     - The grade has its own SDC for each of the five modes in ``constraints/shingle8_125/``, every period in one file, and every crossing and rst_n bound at 8.0 ns. The released SDCs stay unchanged.
     - sign-off sdc of ``shingle8_125`` in all five modes; the releases' digests held
     - closed: sdc 54 of 54 items, every set_max_delay at 8.0 ns (runs 25 to 27); the closing ``make signoff`` rebuilt releases 1.0 to 2.1 equal to their digests and gave SIGNOFF PASS for all five configurations with their records compared (run 27)
   * - G3
     - ev_clk, out_div_clk and the port paths lose 1.349 ns at 16.0 ns, not 0.674 ns, so a path at +1.2 ns in release 2.0 would fail; the records gave one worst path per mode, so none could be ruled out.
     - minor
     - Release 2.0's routed database was timed with the grade's SDC in every mode and corner first, and the worst slack of every clock and port group reported beside 2.0's, before any layout decision. Every group is met, so the grade keeps 2.0's layout.
     - ``make g125-g3-groups``: the table in run 25; ``make g125-groups`` on the grade's own sign-off run, in ``make signoff``
     - closed: every group met; the least are the macro read paths (+0.349 ns), rst_n in the test modes (+1.462 ns) and the west bus (+3.698 ns), which lost 1.349 ns as the review said (run 25)
   * - G4
     - With 8.0 and 16.0 ns the clock ratio is exactly two with coincident edges, while the plan claims any slower bus works; a 57.5 MHz sensor under the 125 MHz core (ratio 2.17) ran nowhere, and the FIFO loss count is specified at a ratio of two.
     - minor
     - The bench copy's clock patch lets a run set the event period, and the grade's bench adds a workload run at 17.391 ns under the 8.0 ns core.
     - ``+test=workload +event_period_ns=17.391`` in the bench of ``shingle8_125``
     - closed: 115.002 M events/s with no lost event, fuse pass 519 cycles; the goal reads the 62.5 MHz run, 125.000 M events/s (run 26, and the same in run 27)

The review of the low-power revision's plan raised four cases (Shingle-LHF
specification, Low-power revision shingle8_rev3). The status is that of the
revision's first full pass (runs 29 and 30).

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 26 21 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - H1
     - Woken by a non-empty FIFO, the receiver pops a two-code transfer; the FIFO is then empty, so a gate that follows it alone closes with the second code held and DROP_IDLE's pulse frozen, and the register file counts that pulse on every later edge.
     - serious
     - The receiver's request is every busy state: FIFO not empty, a held or split transfer, the event, drop and overflow pulses, a lost count not yet seen, and the open accept window. The register file follows the receiver's enable, and the other counted units' enables, a cycle later.
     - ``make g8r3-gate-proofs``: rx (with the rule that a drop or overflow pulse comes only after the receiver's enable) and regs, with the twins rx_hold_dropped and regs_no_followers that must fail; the locked bench's drop and overflow tests on the revision
     - closed: rx and regs proved, both twins fail, the bench passes 16 of 16 in the sign-off run (run 30)
   * - H2
     - A sequencer gated on RUN alone stops in SHOOT when RUN is cleared just after a pixel opens, so no fuse pass starts; after rst_n, fuse_ctrl's clear sweep matches no wake condition and SWEEP_BUSY never clears.
     - serious
     - The sequencer and fuse_ctrl share a root whose request is RUN, every pixel state but IDLE with the registers that settle after it, and a pass or sweep in progress. Its enable resets to 1 with the datapath, so it is open out of every reset.
     - the seq proof with the twins seq_state_dropped, seq_sweep_dropped and seq_reset_closed that must fail; ``make g8r3-unit-idle-gates`` (RUN cleared 154 cycles into a pixel); the power bench's start-up in ``make power-idle``
     - closed: proved, the three twins fail, the unit bench passes with exact counters, and power-idle passes on the final layout (run 30)
   * - H3
     - In idle with SOFT_RESET at 0, a BIST start opens the register file for the write, and mbist refuses it a cycle later when the register file's gate has closed, so BIST_REFUSED is never set.
     - serious
     - BIST's done and refused flags live in mbist's start logic on the free clock, and STATUS reads them there; the register file also stays open on the BIST start pulse.
     - ``make g8r3-unit-idle-gates`` (BIST start refused in idle), seen to fail on a copy with the flags back in the register file and the start pulse out of its request; BIST on all ten macros on the final netlist
     - closed: the unit bench passes, and fails on the faulty copy as it must; bist-netlist passes on the final netlist (run 30)
   * - H4
     - 1.70 mW is 8.03% of release 2.0's 21.168 mW, and the idle check compares the unrounded share, so 1.695 to 1.70 mW met one target and failed the other.
     - minor
     - One target: at most 8.0% of full load, which is 1.69 mW against release 2.0's full load. The check holds both, the unrounded share and the power.
     - ``make power-idle`` on the revision's final layout, with limits of 8.0% and 1.69 mW
     - closed: 0.871 mW and 4.33% of 20.108 mW on the routed layout (run 29)

Four faults were found at the ports of the released parts, with input that
the interface specification allows (run record Port mends). Each part that
had one was laid out again with its mend. The mend of P1 missed three cases,
listed as P5 (run record Kept groups by capture number), and every part was
laid out once more with the mend of those.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 26 21 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - P1
     - At ten groups an event captured just before the shot 16 later rises, its tag entry rewritten while the event waits in the FIFO, takes the new shot's group (up to about 45 ns before the rise with the FIFO empty).
     - serious
     - ``acc_front`` keeps the previous group of the rewritten tag, with the receiver's capture count a core cycle after shot_start rises as its limit (``eco/tag_reuse.patch``). At eight groups the entry is rewritten with the value it holds.
     - bench ``+test=tag_reuse``, in ``+test=port_faults``; ``make g10-tests-before``, where it must fail
     - closed: fails without the mend, passes with it (run 31)
   * - P2
     - STATUS reads neither BIST_BUSY nor BIST_DONE for one core cycle at the end of a run on the ten- and eight-group parts.
     - moderate
     - STATUS takes all four BIST flags from the register file's stage (``eco/bist_flags.patch``); the revision keeps them in mbist.
     - bench ``+test=bist_flags``; ``make g10-tests-before`` and ``make g8-tests-before``
     - closed: fails without the mend, passes with it (run 31)
   * - P3
     - A FIFO backlog moves the window's close by twice its depth, so with the bus 0.1% fast transfers captured 17 to 25 cycles before the close are dropped.
     - serious
     - The window is applied by capture number, and the fuse pass waits for the transfers captured before the close (``eco/window_by_capture.patch``, ``shingle8_rev3/window_by_capture.patch``).
     - bench ``+test=window_backlog``; ``make mends-before`` on all three parts; ``make g8r3-gate-proofs`` for the revision's root
     - closed: fails without the mend on every part, passes with it, proofs as expected (run 31)
   * - P4
     - spi_cs_n rising 0 ns after edge 32 clears the frame registers that the held words load from, a race that timing did not follow and that the crossing list waived.
     - moderate
     - ``make cs-race`` times hold through the clears at every corner, on every part's final layout; the crossing entry is narrowed to the frame reset's release.
     - ``make cs-race`` in each part's own checks; ``make cs-race-case``, where it must fail
     - closed: met on every layout, least +0.572 ns at fast on the revision (run 31)
   * - P5
     - P1's mend misses three legal cases: at ten groups the capture numbers reach ``acc_front`` cut to 6 bits, so ordinary full-rate traffic takes the wrong group after a wrap of 64; on a bus slower than about 1.8 MHz at SHOT_PERIOD 64 the next shot replaces the single kept group before the event arrives; at eight groups no group is kept, and across a pixel boundary shot k + 16 belongs to another group than shot k.
     - serious
     - Every part keeps each tag's previous group with an 8-bit capture limit, drops it once the receiver's oldest number is past the limit, and stages a rewrite while the kept group is still needed (``eco/tag_history.patch``, ``shingle8_rev3/tag_history.patch``, with ``eco/tag_reuse.patch`` now on the eight-group parts too).
     - bench ``+test=capture_wrap``, ``+test=slow_bus_deadline`` and ``+test=pixel_deadline``, in ``+test=port_faults``; ``make mends-before``, where they must fail
     - closed: fail without the mend where the part has the case, pass with it (run 33)

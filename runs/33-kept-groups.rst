Kept groups by capture number
=============================

The mend of the tag reuse fault in run 31 kept one previous group, at ten
groups only, and broke the interface's rule in three legal cases. An event
captured before the shot 16 later rose then took the new shot's group, or
was dropped as negative.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - case
     - 1.3 (``shingle10``)
     - 2.3, 2.4 (``shingle8``)
     - 2.5 (``shingle8_rev3``)
   * - capture numbers cut to 6 bits between ``ev_rx`` and ``acc_front``
     - yes, with full-rate traffic
     - no group kept
     - no group kept
   * - the next shot replaces the kept group before a slow bus delivers
     - yes
     - at pixel boundaries
     - at pixel boundaries
   * - shot k + 16 in another group across a pixel boundary
     - covered by the kept group
     - yes
     - yes

Cause and fix
-------------

``shingle_core`` declared ``rx_capture`` and ``rx_capture_count`` with 6
bits between 8-bit ports, so the kept group's limit and the events' numbers
wrapped at 64. A transfer is written into the FIFO only at the ev_clk edge
after its capture, so on a bus slower than about 1.8 MHz at SHOT_PERIOD 64
the next shot's pulse had replaced the one kept group before the event
arrived. And at eight groups nothing was kept, while a pixel restarts at
group 0 and tags count every shot, so shot k + 16 has another group whenever
a pixel boundary lies between and SHOTS is not a multiple of 8.

``acc_front`` now keeps the previous group of every tag with an 8-bit
capture limit (``eco/tag_history.patch`` on top of ``eco/tag_reuse.patch``,
which now applies to the eight-group parts too, and the revision's variant
``shingle8_rev3/tag_history.patch``, whose new receiver registers update
under the receiver's root enable). The receiver reports the oldest capture
number it has not yet passed on, the resolved count taken a cycle late since
it can cross ahead of the write pointer. A kept group is dropped once that
number is past its limit, and every kept group when acceptance starts, so a
limit is only compared with numbers a few transfers away. A rewrite is
staged while the tag's kept group is still needed, which a transfer captured
before the tag's previous rewrite causes only on a bus slower than about 16
shot periods, and is dropped when nothing was captured since the kept limit.
A rewrite that may go ahead sets a commit register, and the entry takes
its write enable from that register, so each entry sits behind a clock gate
(see Second layout). The wires are 8 bits. The revision's gate proof harness lists the receiver's
three new registers and connects the new ports; ``make g8r3-gate-proofs``
gave all 15 outcomes as expected.

Tests
-----

``eco/deadline_tests.patch`` adds three bench tests, each also in
``+test=port_faults``. Each checks EVENTS, DROP_NEG and every frame against
the model, and watched bins that fuse to 0 if a single event lands in
another group's bank.

- ``capture_wrap``: one pixel of 72 shots at SHOT_PERIOD 258 with a transfer
  on every ev_clk edge, so the count's phase at a shot start moves by one a
  shot and the count wraps 36 times; a marker event follows each limit near
  0 modulo 64, and the test fails itself if no marker followed a limit of
  exactly 0.
- ``slow_bus_deadline``: ev_clk at 700 ns, SHOTS 64, SHOT_PERIOD 64, one
  event per shot at the last edge before its deadline (10 of 48 shots share
  that edge with the shot before and send none).
- ``pixel_deadline``: twelve pixels of 13 shots, DITHER_MAX stepping 7 to
  15, DRAIN 96, ten events a pixel carrying the previous pixel's tags.

``make mends-before`` (``g10-deadline-before`` and the like) runs them on
each part's sources without the mend:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - test
     - shingle10
     - shingle8
     - shingle8_rev3
   * - capture_wrap
     - fails: bin 2 read 0 where 2 was due
     - passes, no case
     - passes, no case
   * - slow_bus_deadline
     - fails: EVENTS 34, DROP_NEG 4 where 38 and 0 were due
     - passes, no case
     - passes, no case
   * - pixel_deadline
     - passes, the single kept group covered it
     - fails from pixel 1 on
     - fails from pixel 1 on

With the mend all three and the whole ``port_faults`` run pass on every
part, and ``shingle10``'s sign-off function groups (lock, design, bench,
coverage, mutants) passed with the same three known survivors.

First layout
------------

Synthesis gave 22,133 cells with 4,513 registers at ten groups (run 31:
20,746 and 4,286), 17,955 with 4,086 at eight (16,389 and 3,825) and 18,060
with 4,085 on the revision (16,430 and 3,824); ``acc_front`` is about 1,600
cells on each part. The revision routed at its settings. The other two
overflowed global routing in the column at fused buffer 1's east edge, where
the south-east units' buses turn into the channel above the buffers, and
cells of ``acc_front`` and the peak engine sat in that mouth. A placement
blockage over the channel's last stretch (``CHANNEL_MOUTH_KEEPOUT``), above
the registers held at the buffers' pins, keeps cells out, and global routing
no longer reserves pin access over it.

.. list-table:: global routing, overflow in tracks
   :header-rows: 1
   :widths: 22 26 26 26

   * - keep-out
     - shingle8
     - shingle10
     - where
   * - none
     - 37
     - 5
     - the mouth's column, Metal3 and Metal5
   * - 40 um
     - 1
     - 1 (2 with Metal4 at 10%)
     - the keep-out's west edge
   * - 50 um
     - not run
     - 0
     -
   * - 60 um
     - 0
     - 1
     - ``shingle10``: 1 to 6 in every variant tried with it (density 0.50
       to 0.54, Metal2 reserve 0.5 and 0.55, Metal4 10%, Metal5 5%, 200
       iterations, padding in the odd sort network), on Metal2 in the sort
       network at a bank-row gap or at the keep-out's east edge

Each variant on ``shingle10`` moved the last track or two like a fresh draw
of the placement, so we took 50 um there and 60 um on ``shingle8``.

The eight-group layout at a repair margin of 0 met 8.695 ns by +0.389 ns but
left 17 endpoints failing at the grade's 8.0 ns (-0.285 ns, a bank's
history word). Its repairs after the clock tree, after global routing and in
the ECO now aim at 0.75 ns, and ``make g125-flow-timing`` reads +0.336 ns at
8.0 ns.

.. list-table:: the flow's final timing of the first layout (ns)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - part
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - shingle10
     - +0.396
     - +0.169
     - +5.215
     - +0.067
   * - shingle8
     - +1.010
     - +0.219
     - +5.504
     - +0.042
   * - shingle8_rev3
     - +0.870
     - +0.289
     - +5.466
     - +0.081

A second ``make g8-handoff`` after a change to the placement script that
left its commands as they were gave the same netlist and DEF.

Second layout
-------------

``make signoff`` on a clean clone of commit 5a09570 stopped short. The
ten-group part gave SIGNOFF PASS, but the revision failed its power goal
with 102.57 mW against 101.7, and the fill coverage check failed on the two
parts with a keep-out. In the power report's instances, ``acc_front`` drew
1.21 mW where run 32's layout drew 0.07 mW. Synthesis had left about 200 of
its new register bits without a clock gate, since their enable came late
through the capture number comparators. The revision had also taken
``shingle8``'s keep-out and its 0.75 ns repair margins through its settings,
which read ``shingle8``'s first. Beside the keep-out's sides, which lay
between sites, rows kept slivers of 0.16 and 0.40 um without filler. The
clean clone's run was stopped there and the three parts were laid out again:

- the commit of a staged group is registered, and the entries' enables come
  from it; ``acc_front`` is about 1,140 cells with 41 clock gates (about
  1,600 with 9 before), and synthesis reports 8 bits with a late enable at
  ten groups where it reported 200;
- the keep-out's sides lie on the site grid, and ``make fill-coverage``
  passes on both layouts;
- the revision runs without the keep-out and with no repair margin.

Synthesis gave 21,679 cells with 4,514 registers at ten groups, 17,509 with
4,087 at eight and 17,567 with 4,086 on the revision. All three routed with
no overflow at the settings above.

.. list-table:: the flow's final timing of the second layout (ns)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - part
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - shingle10
     - +0.385
     - +0.261
     - +5.198
     - +0.089
   * - shingle8
     - +0.971
     - +0.189
     - +5.518
     - +0.062
   * - shingle8_rev3
     - +0.848
     - +0.096
     - +5.432
     - +0.058

``make g125-flow-timing`` reads +0.297 ns of setup at 8.0 ns on the eight-group
layout. These layouts are releases 1.4, 2.6, 2.7 (the grade on 2.6's
layout) and 2.8, held to ``eco/release-1.4.sha256`` to
``eco/release-2.8.sha256``. Their sign-off is run 34.

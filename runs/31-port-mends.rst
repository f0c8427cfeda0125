Port mends: three faults at the ports and the chip-select race
===============================================================

Three faults broke rules of the interface specification with input that the
documents allow, and one of its promises had no check behind it. Each lies in
logic that several parts share, so we mended each at its cause and laid
every part out once more: the ten-group chip anew from synthesis (the part
``shingle10``), and the eight-group part and its low-power revision from
synthesis again.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - fault
     - ten groups
     - eight groups (115 and 125 MHz)
     - revision
   * - an event near the 16-shot deadline takes the new shot's group
     - mended
     - not present, see below
     - not present
   * - BIST_BUSY falls a cycle before BIST_DONE rises
     - mended
     - mended
     - not present
   * - a FIFO backlog moves the window's close
     - mended
     - mended
     - mended
   * - the chip-select race at edges 32 and 8 is untimed
     - timed and met
     - timed and met
     - timed and met

Causes and mends
----------------

The receiver applied the acceptance window when an event left its unpack
stage, and ``acc_front`` looked a tag up at the same point. Each transfer
queued in the FIFO delays the ones behind it by up to 2 core cycles, so at a
bus 0.1% fast the window closed 22 to 25 cycles early by capture time, and an
event captured up to about 45 ns before the shot 16 later rose found its tag
entry already rewritten. We now number every valid transfer at the ev_clk
edge that captures it (an 8-bit count, Gray-coded into the core), keep the
number in its FIFO word, and pin each edge of the window to the crossed count
of the cycle after it. A word not after the limit of a pending close is
accepted and one not after the limit of a pending open is dropped, whatever
the FIFO holds. The sequencer's SETTLE waits while the receiver still holds a
word captured before the close, so the fuse pass never meets a late event;
with the FIFO empty the pass starts as before. At ten groups ``acc_front``
keeps the previous group of the tag that a shot rewrites, with the crossed
count a core cycle after shot_start rises as its limit. At eight groups shot
k + 16 is in shot k's group, so the entry is rewritten with the value it
holds, and those parts keep no previous group.

STATUS took BIST_BUSY and BIST_FAIL straight from ``mbist`` and BIST_DONE and
BIST_REFUSED from the register file's stage a cycle later. All four now come
from the register file's stage. The revision already kept them together in
``mbist``'s free-clock logic.

spi_cs_n high clears the SPI frame registers asynchronously, and at edge 32
the held write words load from two of them (at edge 8 the read address from
one). Static timing checked spi_cs_n there only for recovery and removal. The
new own check ``make cs-race`` enables the timer's preset and clear arcs and
times hold from spi_cs_n through the clears to the held words, the request
toggles and the enables of the write, read and command gates, at three
corners with the 0 ns minimum input delay. The race holds by a margin on
every layout, so no RTL change was needed. The crossing entry from rst_n to
every SPI register became two, the frame registers (the frame reset's
release) and the held words (rst_n alone).

Tests
-----

``eco/port_tests.patch`` adds three bench tests, also run together as
``+test=port_faults``. ``make mends-before`` runs them on each part's copy
without its mends, where each must fail. With the mends all three pass on all
four copies (the simulator, seed 1, and the sign-off bench).

.. list-table:: the tests on each part's copy without its mends
   :header-rows: 1
   :widths: 22 26 26 26

   * - test
     - ten groups
     - eight groups
     - revision
   * - tag_reuse
     - fails: EVENTS 253 and DROP_NEG 25, where its own shots' groups give 255 and 23
     - passes (nothing to find)
     - passes
   * - bist_flags
     - fails: STATUS 0x0101 10,255.50 cycles after edge 32
     - fails, the same
     - passes
   * - window_backlog
     - fails: EVENTS 16,347 against 16,354, the last accepted transfer captured 22.8 cycles before the close
     - fails: 16,348, 22.8 cycles
     - fails: 16,348, 22.8 cycles

The existing bench tests pass unchanged on the mended copies. The grade's
bench already has twelve runs, the most a bench may have, so its sign-off
takes ``+test=port_faults`` as an extra bench (coverage and mutants only) and
``make g125-port-faults`` checks its verdict at 8.0 ns: it passes.

The revision's root gate proofs list the receiver's new registers, and a
twin without close_pending in the request finds a counterexample. The
contract between the receiver's proof and the accumulation proof became the
window and its pending close. The receiver's proof first failed on a word
accepted after the window, because the proof let ev_clk run without bound
and the capture numbers wrap; with ev_clk no faster than clk, its reset
following the datapath's, and no event leaving outside the window and a
pending close (which the RTL now also enforces), all 15 outcomes are as
expected (``make g8r3-gate-proofs``).

Layouts
-------

Synthesis gave 20,746 cells with 4,286 registers at ten groups (1.2: 20,042),
16,389 with 3,825 at eight (2.0: 15,838) and 16,430 with 3,824 on the
revision (2.2: 15,885). The ten-group part routed on 1.0's floorplan at a
density of 0.52 with no overflow. The revision routed at the eight-group
settings below.

The eight-group part overflowed global routing in one gcell column at the
east edge of fused buffer 1, where the channel above the buffers opens to
the south-east corner. Horizontal Metal3 there ran 1 to 3 tracks over a
gcell. The extra cells moved the placement, and the column was already the
tightest of release 2.0's layout (it set 2.0's Metal5 hold-back of 10%).

.. list-table:: global routing of the eight-group netlist
   :header-rows: 1
   :widths: 20 30 30 20

   * - density
     - layer hold-back
     - Metal3 over the rows
     - overflow (tracks)
   * - 0.55
     - Metal5 10%
     - 50%
     - 87
   * - 0.52
     - Metal5 10%
     - 50%
     - 28
   * - 0.50
     - Metal5 10%
     - 50%
     - 5
   * - 0.50
     - Metal5 5%
     - 50%
     - 3
   * - 0.48
     - Metal5 10%
     - 50%
     - 16 (elsewhere)
   * - 0.51
     - Metal5 5%
     - 50%
     - 0, tightest 98%
   * - 0.53
     - Metal5 5%
     - 50%
     - 0, tightest 106%

The figure moves like a fresh draw of the placement with each small change,
so we took 0.51 with 5% of Metal5 held back, whose tightest gcell is 98%
before repair and 100% after it.

.. list-table:: the flow's final timing (ns)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - part
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - shingle10
     - +0.424
     - +0.157
     - +5.206
     - +0.069
   * - shingle8
     - +0.689
     - +0.233
     - +5.383
     - +0.045
   * - shingle8_rev3
     - +0.838
     - +0.187
     - +5.425
     - +0.047

The scan stitch keeps ev_clk and spi_sclk flops apart, and on the eight-group
netlist a spi_sclk flop near a chain's end had no flop after it to trade with.
The stitch now tries the flops before it then, which changes nothing where
the old search succeeds. Chains are 535 to 536 flops at ten groups and 478 to
479 at eight.

.. list-table:: ``make cs-race``, worst hold slack at the fast corner (ns)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - layout
     - wr_addr_q
     - rd_addr_q
     - write gate enable
     - worst
   * - release 1.0 / 2.0 / 2.2
     - +0.982 / +0.916 / +0.709
     - +1.055 / +0.939 / +0.836
     - +1.202 / +1.158 / +1.062
     - +0.982 / +0.916 / +0.709
   * - shingle10 / shingle8 / shingle8_rev3
     - +0.823 / +0.833 / +0.575
     - +0.709 / +0.783 / +0.572
     - +1.045 / +0.870 / +1.045
     - +0.656 / +0.657 / +0.572

The speed grade times as shingle8 to the picosecond, since its SPI clock and
hold uncertainty are the same. On ``tests/cases/cs_race`` (spi_cs_n 5 ns
ahead of the edge) the check fails, worst -4.018 ns at fast.

What is left
------------

- The previous group is kept until the next shot's pulse. With SHOT_PERIOD
  near 64 and a bus slower than about clk / 57 (2 MHz), an event captured just
  before the reusing shot may still be queued when the next shot replaces the
  kept group.
- The capture numbers compare within half their range, which covers the
  at most 40 core cycles that an edge stays pending with ev_clk up to three
  times as fast as clk. The receiver's proof assumes ev_clk no faster than
  clk.
- INFO is unchanged (0x020A, 0x0208, 0x0308), so software tells a mended part
  from the earlier releases by its marking alone.
- The tests without the mends run in the simulator, not in the sign-off
  command's Verilator build.
- cs-race reads the flow's parasitics, and counts the scan data pins among
  its endpoints, which only adds pessimism.

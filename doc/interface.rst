======================================
Shingle-LHF interface specification
======================================

Shingle-LHF takes photon events from the sensor die on a source-synchronous bus at
its west side, and drives the sensor's shot_start and the laser trigger on its
east side. The fused histogram of each pixel leaves as a frame on the 16-bit
output bus, also on the east side, with its own forwarded clock. A host sets up
and watches the chip over SPI on the north side. Values below are for GROUPS = 10,
the value the chip is built with, and where a value follows GROUPS its formula is
given too. Operation behind the ports is described in the Shingle-LHF
specification.

Ports
=====

Input budgets say when an input may change after the rising edge of its clock at
the pad. Output budgets say how long before the receiver's next rising edge of the
clock the output must be valid. A minimum of 0 ns means that an output never
changes before the edge at which the receiver samples it. Every output drives a 10
pF board load.

.. list-table::
   :header-rows: 1
   :widths: 7 19 5 12 22 35

   * - side
     - port
     - dir
     - clock
     - budget
     - function
   * - west
     - ``ev_clk``
     - in
     -
     - 57.5 MHz (17.391 ns)
     - Event bus clock from the sensor die, asynchronous to ``clk``.
   * - west
     - ``ev_valid``
     - in
     - ev_clk
     - changes 2.0 to 7.8 ns after the edge
     - Qualifies the transfer.
   * - west
     - ``ev_data[23:0]``
     - in
     - ev_clk
     - changes 2.0 to 7.8 ns after the edge
     - Two codes and the shot tag. Bits [7:0] are the scan inputs in test mode.
   * - east
     - ``out_clk``
     - out
     -
     - 57.5 MHz (17.39 ns)
     - Forwarded output clock, ``clk`` divided by 2.
   * - east
     - ``out_valid``, ``out_frame``
     - out
     - out_clk
     - valid 7.0 ns before the next edge, minimum 0 ns
     - out_frame marks the words of a frame and out_valid each word.
   * - east
     - ``out_data[15:0]``
     - out
     - out_clk
     - valid 7.0 ns before the next edge, minimum 0 ns
     - Frame words. Bits [7:0] are the scan outputs in test mode.
   * - east
     - ``shot_start``, ``laser_trig``
     - out
     - out_clk
     - valid 7.0 ns before the next edge, minimum 0 ns
     - Shot start to the sensor die and the delayed laser trigger.
   * - north
     - ``clk``
     - in
     -
     - 115 MHz (8.695 ns), 25 MHz in the test modes
     - Core clock.
   * - north
     - ``rst_n``
     - in
     -
     - asynchronous
     - Chip reset, active low.
   * - north
     - ``test_mode``, ``scan_en``
     - in
     -
     - static outside the test modes
     - Test clock and reset selection, scan enable.
   * - north
     - ``spi_sclk``
     - in
     -
     - 25 MHz at most
     - SPI clock, asynchronous to ``clk``.
   * - north
     - ``spi_cs_n``, ``spi_mosi``
     - in
     - spi_clk
     - changes 0 to 18 ns after the edge
     - SPI chip select (active low) and data in.
   * - north
     - ``spi_miso``
     - out
     - spi_clk
     - valid 20 ns before the next edge, minimum 0 ns
     - SPI data out.

Each side also has supply pads. The west side has one VDD and one VSS pad, the
east side one VDD, one VSS, two IOVDD and two IOVSS, the north side one of each of
the four, and the south side three VDD, three VSS, one IOVDD and one IOVSS. The
south side has no signal pads. In the test modes every input may change up to 45%
of the 40 ns test period after the edge, and every output must be valid half a
period before the next edge.

Event bus
=========

A transfer is taken at every rising edge of ev_clk at which ev_valid is 1.

=============== ==========================================================
field           meaning
=============== ==========================================================
ev_data[9:0]    code 0, the TDC bin of the first event
ev_data[19:10]  code 1, the TDC bin of the second event
ev_data[23:20]  shot tag
=============== ==========================================================

Code 1023 means no hit and carries no event, so a transfer carries 0, 1 or 2
events, and code 0 is taken before code 1. A transfer with both codes at 1023 is
not stored and never counts as lost. The shot tag of an event is the index of its
shot among all shot_start pulses since ``rst_n`` was released, counted from 0,
modulo 16. The first shot after reset has tag 0. An event whose tag no shot since
``rst_n`` has used goes to group 0. The soft reset never resets this
count, because the sensor counts the same pulses. Every event of a shot must reach
the pads before the shot_start of the shot 16 later rises, since that shot reuses
the tag. An event captured before that rise takes the group of its own shot,
however long it waits in the FIFO. The events of a shot captured within one core
cycle after its own shot_start rises may take the group of the shot 16 before.

An event is accumulated if the ev_clk edge that captures it comes while the
pixel's acceptance window is open. The window opens as shot_start of the pixel's
first shot rises at the pad and closes DRAIN core cycles after shot_start of its
last shot rises. The chip takes the
first event of a transfer one ev_clk period and about 26 to 35 ns after the
ev_clk edge that captures it (43 to 52 ns at 57.5 MHz) when the FIFO is empty,
and up to 2 core cycles later for each transfer queued ahead
of it, but the window is applied by the capture, whatever the FIFO's fill. A
transfer that reaches the pads within 16 core cycles of either end of the window
may fall on either side. The fuse pass waits until the transfers captured inside
the window have left the FIFO. Events outside the window are dropped and counted
in DROP_IDLE. This
includes events between pixels, during the clear sweep and during a fuse pass.
Events whose bin becomes negative when the group's dither is removed are dropped
and counted in DROP_NEG.

The FIFO holds 16 transfers. A transfer that arrives while it is full is lost,
counted in FIFO_OVF, and sets bit 0 of the current pixel's status. Every lost
transfer is counted, including losses on consecutive ev_clk edges, as long as
ev_clk is slower than clk. ev_clk may run faster than half of clk, up to three
times clk, and transfers that then arrive at a full FIFO are lost and counted. While the
ev_clk domain is in reset (``rst_n`` low, the soft reset, or BIST) the FIFO is
empty and transfers are ignored and not counted. Once STATUS.DP_IN_RESET reads 0,
every transfer is taken.

Shot outputs
============

shot_start is high for exactly one out_clk period per shot. laser_trig is high for
one out_clk period and rises exactly d out_clk periods after shot_start rises,
where d is the dither of the shot's group. With d = 0 both are high in the same
period. Here is a shot of a group with a dither of 3:

============= ===== ===== ===== ===== =====
out_clk cycle n     n + 1 n + 2 n + 3 n + 4
============= ===== ===== ===== ===== =====
shot_start    1     0     0     0     0
laser_trig    0     0     0     1     0
============= ===== ===== ===== ===== =====

Shot k of a pixel (from 0) belongs to group k mod GROUPS. The dithers of one pixel
lie in 0 to DITHER_MAX and no two groups share one. Within a pixel shot_start
rises every SHOT_PERIOD core cycles. It can rise only at an out_clk edge, so with
an odd SHOT_PERIOD the intervals alternate between SHOT_PERIOD - 1 and
SHOT_PERIOD + 1 core cycles and the average is exact.

Both outputs change only just after a rising edge of out_clk, also around every
reset. A pulse that has begun finishes at full width, through a soft reset and
through ``rst_n``. Through a soft reset it is counted for the tag, while after
``rst_n`` the count starts again from 0. A laser_trig that has not begun when the
datapath enters reset is dropped, and no shot starts while it is in reset. After
``rst_n`` falls, no pulse begins at any out_clk rising edge but the first.

Output frames
=============

out_valid, out_frame and out_data change just after a rising edge of out_clk, and
the receiver samples them on the rising edge after that. This holds around every
reset too, as described at the end of this section. A frame is 1,032 words, one
per out_clk period, with out_valid and out_frame both high on every word and low
between frames, where out_data is 0. Frames that follow each other are separated
by exactly two idle out_clk periods, so each takes 1,034 periods, and frames leave
in pixel order.

============ ===============================================================
word         content
============ ===============================================================
0            pixel number
1            pixel status
2, 3         peak 0 bin, peak 0 amplitude
4, 5         peak 1 bin, peak 1 amplitude
6, 7         peak 2 bin, peak 2 amplitude
8 to 1031    fused bins 0 to 1023 (word 8 + b holds bin b)
============ ===============================================================

The pixel number is 0 for the first pixel after ``rst_n`` or a soft reset, adds
one per pixel and wraps from 65535 to 0. Peaks are ordered by amplitude, largest
first, and a tie goes to the lower bin. A peak bin uses bits [9:0] and the other
bits are 0. An empty peak slot reads bin 1023 and amplitude 0. Only bins below the
usable limit (USABLE_LIMIT) carry peaks.

Bits 0 to 2 of the status word flag events from the pixel's start to the start of
its fuse pass. Bits 15 to 4 are 0.

=== =======================================================================
bit meaning
=== =======================================================================
0   a transfer was lost at a full FIFO
1   an event was dropped because its realigned bin was negative
2   an increment found a bin already at 65535
3   the pixel was held for a free fused buffer before it started
=== =======================================================================

When the datapath enters reset, the frame in progress is cut short at a rising
edge of out_clk. From the first or second out_clk rising edge after the datapath
enters reset, out_valid, out_frame and out_data are 0, and the words sent before
that edge are whole. For the soft reset that edge comes at most 9 core cycles after
edge 32 of the SPI write that sets CTRL.SOFT_RESET. For ``rst_n`` the bounds are
given under Resets seen from outside. The receiver must drop a frame of fewer than
1,032 words. Frames not yet begun are lost. BIST can start only while the soft
reset holds the datapath, so it never cuts a frame.

SPI
===

The SPI slave works in mode 0 (clock idle low, data sampled on the rising edge),
MSB first. A frame is exactly 32 rising edges of spi_sclk while spi_cs_n is low,
numbered from 1. spi_mosi is sampled on rising edges. spi_miso changes just after
a rising edge and the master samples it at the next one.

========== ============================================== ======================================
edges      spi_mosi                                       spi_miso, launched at the edge
========== ============================================== ======================================
1 to 8     command bits 7 to 0. Bit 7 is 1 for a read      0
           and 0 for a write, bits 6:0 are the address.
9 to 15    ignored                                        0
16         ignored                                        read data bit 15
17 to 31   write data bits 15 to 1                        read data bits 14 to 0
32         write data bit 0                               0
========== ============================================== ======================================

In other words, read data bit i is launched at edge 31 - i and write data bit i is
sampled at edge 32 - i. In a read frame spi_mosi is ignored after edge 8. spi_miso
is 0 whenever it carries no read data, in write frames and while spi_cs_n is high.

spi_cs_n must fall at least half a spi_sclk period before edge 1, and between
frames it must stay high for at least one spi_sclk period (40 ns). Edges after
edge 32 are ignored until spi_cs_n rises. clk must run at least twice as fast as
spi_sclk, so that a read's data is ready at edge 16.

A write is committed at edge 32 and reaches its register within 6 core cycles.
spi_cs_n may rise right after edge 32 without losing the write. A frame that ends
before edge 32 writes nothing. A read request is made at edge 8, and the data
returned is the register's value 3 to 4 core cycles after that edge. A read in the
frame after a write returns the stored value of that write. Reads have no side
effect, except that reading EVENTS_LO copies bits 31:16 of the event count into
EVENTS_HI in the same cycle as bits 15:0 are taken. This also happens when a read
frame ends after edge 8.

Test mode
---------

While test_mode is 1 the SPI frame logic runs on clk instead of spi_sclk, and only
``rst_n`` resets it, so spi_cs_n has no effect. With scan_en at 0 the frame logic
takes the first 32 rising edges of clk after rst_n is released as one frame,
whatever spi_cs_n does, and ignores clk from then on until rst_n is asserted
again. spi_mosi is sampled and spi_miso is driven as in a normal frame. With
spi_mosi held at 0 the frame is a write of 0 to address 0 (ID), which is ignored.
A register written in this frame keeps its value into functional mode as long as
rst_n stays high.

When test_mode returns to 0 while spi_cs_n is high, the frame logic is reset at
once and the next frame on spi_sclk starts normally. The tester should hold
spi_cs_n high and keep the event bus idle while test_mode changes, because the
clock muxes switch at that moment and can cut a clock pulse short. After scan
patterns the register contents are arbitrary, so rst_n must be asserted before
functional use.

Registers
=========

Addresses are 7 bits and data 16 bits. Unmapped addresses read 0 and writes to
them are ignored, as are writes to read-only registers. Bits outside the listed
fields read as 0. The RW registers and the counters are reset by ``rst_n`` only,
and the soft reset never changes them. PIXEL_NUMBER, USABLE_LIMIT and the live
bits of STATUS show datapath state and follow the datapath reset.

.. list-table::
   :header-rows: 1
   :widths: 6 16 6 12 60

   * - addr
     - name
     - access
     - reset
     - fields and rules
   * - 0x00
     - ID
     - RO
     - 0x5348
     - Chip identifier.
   * - 0x01
     - INFO
     - RO
     - 0x020A
     - [3:0] GROUPS, [15:8] revision: 2 on release 1.1 and later, 1 on release 1.0. The derivative shingle8 and its speed grade shingle8_125 read 0x0208.
   * - 0x02
     - CTRL
     - RW
     - 0x0000
     - [0] SOFT_RESET holds the datapath in reset while 1. [1] RUN lets the sequencer start pixels while 1. Clearing RUN lets the pixel in progress finish.
   * - 0x03
     - CMD
     - WO
     -
     - Writing 1 to [0] is BIST_START and writing 1 to [1] is CNT_CLEAR. Both may be set in one write and both act. Reads 0.
   * - 0x04
     - STATUS
     - RO
     -
     - [0] SWEEP_BUSY, [1] BIST_BUSY, [2] BIST_DONE, [3] BIST_FAIL, [4] BIST_REFUSED, [5] PIXEL_ACTIVE, [6] FUSE_BUSY, [7] FRAME_BUSY, [8] DP_IN_RESET. SWEEP_BUSY is 1 while the datapath is in reset and during the clear sweep that follows. BIST_DONE and BIST_FAIL (any macro failed) hold until the next accepted BIST start. BIST_REFUSED is set by a refused start and holds until the next accepted one. PIXEL_ACTIVE is 1 from a pixel's start to the end of its fuse pass, FUSE_BUSY during the fuse pass, and FRAME_BUSY while a frame is sent.
   * - 0x05
     - BIST_FAIL_MAP
     - RO
     - 0
     - Bit g for bank g, bit GROUPS for fused buffer 0, bit GROUPS + 1 for fused buffer 1. A bit is set when its macro fails and holds until the next accepted BIST start.
   * - 0x08
     - SHOTS
     - RW
     - 64
     - Shots per pixel. 0 is stored as 1.
   * - 0x09
     - SHOT_PERIOD
     - RW
     - 256
     - Core cycles from one shot_start to the next. Values below 64 are stored as 64.
   * - 0x0A
     - DRAIN
     - RW
     - 256
     - Core cycles from the start of the last shot to the end of the acceptance window. 0 reads back as 0 and acts as 1.
   * - 0x0B
     - DITHER_MAX
     - RW
     - 9 (GROUPS - 1)
     - [3:0] largest dither in out_clk periods. Values below GROUPS - 1 are stored as GROUPS - 1. Bits 15:4 of a write are ignored, and the field is then clamped.
   * - 0x0C
     - BINS_PER_TICK
     - RW
     - 0x0E00
     - TDC bins per out_clk period, unsigned with 8 fractional bits (0x0E00 is 14.0).
   * - 0x0D
     - RANK
     - RW
     - 4 ((GROUPS - 1) / 2)
     - [3:0] position kept by the fuser, 0 for the smallest. Values above (GROUPS - 1) / 2 are stored as (GROUPS - 1) / 2, so a write of 15 reads back 4 at GROUPS = 10. Bits 15:4 of a write are ignored, and the field is then clamped. Release 1.0 kept any value up to GROUPS - 1 and stored GROUPS or more as GROUPS - 1, so there a write of 15 reads back 9.
   * - 0x0E
     - MIN_SEP
     - RW
     - 8
     - [9:0] least separation of two returns, in bins.
   * - 0x0F
     - USABLE_LIMIT
     - RO
     - 1023
     - [9:0] first bin beyond the usable range of the current or last pixel, computed at its start as the Shingle-LHF specification gives under Event path. It takes the new value before the pixel's first shot_start rises. It reads 1023 before the first pixel and from every entry into datapath reset until the next pixel start.
   * - 0x10
     - EVENTS_LO
     - RO
     - 0
     - Events accumulated, bits 15:0. A read copies bits 31:16 into EVENTS_HI.
   * - 0x11
     - EVENTS_HI
     - RO
     - 0
     - Bits 31:16 of the event count as copied by the last read of EVENTS_LO.
   * - 0x12
     - DROP_IDLE
     - RO
     - 0
     - Events taken outside the acceptance window.
   * - 0x13
     - DROP_NEG
     - RO
     - 0
     - Events dropped because their realigned bin was negative.
   * - 0x14
     - FIFO_OVF
     - RO
     - 0
     - Transfers lost at a full FIFO.
   * - 0x15
     - STALLS
     - RO
     - 0
     - Pixels held for a free fused buffer.
   * - 0x16
     - PIXELS
     - RO
     - 0
     - Fuse passes completed.
   * - 0x17
     - FUSE_CYCLES
     - RO
     - 0
     - Length of the last fuse pass in core cycles, from its first read to its final peak list, both included. It is taken at each pass end and kept through a soft reset.
   * - 0x18
     - FUSE_CYCLES_MAX
     - RO
     - 0
     - Longest fuse pass since the last counter clear.
   * - 0x19
     - SATURATIONS
     - RO
     - 0
     - Increments that found a bin already at 65535.
   * - 0x1A
     - PIXEL_NUMBER
     - RO
     - 0
     - Number of the pixel now accumulating, or of the next one.

Counters
--------

The counters are EVENTS (32 bits, wrapping) and DROP_IDLE, DROP_NEG, FIFO_OVF,
STALLS, PIXELS and SATURATIONS (16 bits, holding at 65535). CMD.CNT_CLEAR and
``rst_n`` clear them, EVENTS_HI and FUSE_CYCLES_MAX. FUSE_CYCLES is cleared by
``rst_n`` alone. Every event taken from the FIFO ends in exactly one of EVENTS,
DROP_IDLE and DROP_NEG, so their sum equals the events in the transfers that the
chip took.

BIST
----

CMD.BIST_START is accepted only while CTRL.SOFT_RESET is 1 and BIST is idle. An
accepted start clears BIST_DONE, BIST_FAIL, BIST_REFUSED and BIST_FAIL_MAP and
sets BIST_BUSY. A run takes 10,255 core cycles from the accepted start to
BIST_DONE, and BIST_BUSY falls in the cycle that BIST_DONE rises. The four flags
in STATUS change in the same cycle at an accepted start and at the end of a run,
so a read never shows BIST_BUSY and BIST_DONE both at 0 after an accepted start
until BIST_DONE is set. A start at any other time, a run in progress included, is
refused and sets BIST_REFUSED.

Resets seen from outside
========================

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - while it is asserted
     - after it ends
   * - ``rst_n`` low
     - The east outputs change only just after out_clk rising edges. out_clk rises for the last time at clk edge 2, 3 or 4, every east output is 0 from that edge on, and out_clk stays low from the next clk edge on. spi_miso is 0 at once. Event transfers and SPI frames are ignored. Registers, counters, the shot count and the tag table take their reset values.
     - out_clk rises first at clk edge 6 or 7 and then runs. The east outputs stay 0 until the first shot or frame. The clear sweep runs (SWEEP_BUSY). An SPI frame may start at once, and a transfer is taken from the first ev_clk cycle in which the ev_clk domain is out of reset.
   * - CTRL.SOFT_RESET = 1
     - Transfers are ignored, the FIFO is empty, the pixel, pass and frame in progress are dropped and both buffers are free. The frame is cut at an out_clk rising edge (see Output frames). SPI works, registers and counters keep their values, out_clk runs, and a shot pulse that has begun finishes. DP_IN_RESET and SWEEP_BUSY read 1, PIXEL_NUMBER 0 and USABLE_LIMIT 1023.
     - The clear sweep runs, then pixels start from pixel number 0 if RUN is 1.
   * - ``spi_cs_n`` high
     - The SPI frame logic is reset. A write committed at edge 32 still lands.
     - The frame logic is released when spi_cs_n falls.
   * - BIST
     - As for the soft reset, whatever SOFT_RESET says.
     - The clear sweep runs once the soft reset is also clear.
   * - ``test_mode`` = 1
     - Every domain runs on clk, and ``rst_n`` drives every reset directly, that of the east output registers included. spi_cs_n does not reset the SPI frame logic (see Test mode under SPI).
     - With spi_cs_n high the SPI frame logic is reset at once. After scan patterns, rst_n must be asserted before functional use.

Clock edges in the ``rst_n`` row are the rising edges of clk, counted from the
first one after rst_n changes. These bounds hold when rst_n stays low for at least
8 cycles of a running clk. At power-up the east outputs are 0 and out_clk is low
once clk has run for 8 cycles with rst_n low, and before that they are unknown. A
shorter low pulse still resets the chip, and the east outputs still change only
just after out_clk rising edges, but out_clk may then only lengthen one low phase
instead of stopping.

Every port ignores transfers while the logic behind it is held in reset.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - Events to the same bin in back-to-back cycles, or the two codes of one transfer in the same bin
     - Every event is counted.
   * - Events to the two bins of one bank word in back-to-back cycles
     - Every event is counted.
   * - An event to a bin already at 65535
     - The bin stays at 65535, SATURATIONS counts, and status bit 2 is set.
   * - The first event of a pixel to a word that the previous pixel wrote last
     - The event starts from 0, because the fuse pass cleared the word.
   * - Events during a fuse pass
     - Dropped and counted in DROP_IDLE.
   * - Events while RUN is 0, between pixels or during the clear sweep
     - Dropped and counted in DROP_IDLE.
   * - A pixel ready to start while no fused buffer is free
     - The pixel waits before its first shot, counts once in STALLS and has status bit 3 set. A fuse pass therefore always finds a free buffer. It has not started, so clearing RUN while it waits cancels it, and its wait still counts in STALLS.
   * - An event captured within one core cycle after the shot_start that reuses its tag
     - The group taken is that of its own shot or of the shot 16 before. Every earlier event takes its own shot's group.
   * - SPI access during the soft reset or BIST
     - Served normally, and the registers are not reset.
   * - BIST_START while SOFT_RESET is 0
     - Refused, BIST_REFUSED is set, and nothing else changes.
   * - BIST_START while BIST is busy
     - Refused. BIST_REFUSED is set and the run goes on.
   * - SOFT_RESET cleared while BIST runs
     - The datapath stays in reset until BIST ends, and the clear sweep then runs before any pixel.
   * - A counter event in the same cycle as CNT_CLEAR
     - Lost. The counter reads 0.
   * - A write to RANK or MIN_SEP during a fuse pass
     - Takes effect at the next pass, since both are sampled at each fuse start.
   * - A write to SHOTS, SHOT_PERIOD, DRAIN, DITHER_MAX or BINS_PER_TICK during a pixel
     - Takes effect at the next pixel start.
   * - CTRL.RUN cleared during a pixel
     - The pixel finishes with its frame, and no new pixel starts.
   * - The soft reset asserted during a pixel, a pass or a frame
     - The pixel, the pass and the frame are dropped, and frames not yet sent are lost. Counts already made stay, and PIXELS does not count the dropped pass.
   * - The soft reset around a shot start
     - A shot_start pulse that has begun finishes and is counted for the tag, so tags stay in step with the sensor.
   * - Reading EVENTS_LO while events are counted
     - The 32-bit value formed with the next EVENTS_HI read is the count of one cycle.
   * - Reading BIST_FAIL_MAP or BIST_FAIL while BIST runs
     - The bits set so far are returned. The order of reads and failures is free.
   * - A read in the frame after a write to the same register
     - Returns the stored value of the write.

Speed grade shingle8_125
========================

The speed grade ``shingle8_125`` (release 2.1) is the eight-group part
``shingle8`` at a faster core clock, and everything above holds for it but
the clock rates below and the times that follow from them. Counts in core
cycles and out_clk periods stay as they are.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - item
     - ``shingle8_125``
     - ``shingle`` and ``shingle8``
   * - ``clk``
     - 125 MHz (8.0 ns) at most, 25 MHz in the test modes
     - 115 MHz (8.695 ns) at most, 25 MHz in the test modes
   * - ``ev_clk``
     - 62.5 MHz (16.0 ns) at most; any slower rate
     - 57.5 MHz (17.391 ns) at most; any slower rate
   * - ``out_clk``
     - ``clk`` divided by 2, 62.5 MHz (16.0 ns)
     - ``clk`` divided by 2, 57.5 MHz (17.39 ns)
   * - event bus inputs
     - change 2.0 to 7.8 ns after the ev_clk edge
     - the same
   * - east outputs
     - valid 7.0 ns before the next out_clk edge, minimum 0 ns
     - the same
   * - SPI and the test modes
     - as in the table under Ports
     - the same
   * - first event of a transfer taken, FIFO empty
     - about 40 to 48 ns after the capturing ev_clk edge
     - about 43 to 52 ns
   * - events accumulated at the bus's highest rate, both codes valid
     - 125.0 M events/s
     - 115.0 M events/s
   * - fuse pass, 519 core cycles
     - 4.15 us
     - 4.51 us
   * - frame with its two idle periods, 1,034 out_clk periods
     - 16.5 us
     - 18.0 us
   * - soft reset to the cut of a frame, at most 9 core cycles after edge 32
     - 72 ns
     - 78 ns

INFO reads 0x0208 on ``shingle8`` and on ``shingle8_125`` alike, so software
cannot tell the grades apart; the part marking does.

Low-power revision shingle8_rev3
================================

The revision ``shingle8_rev3`` (release 2.2) is the eight-group part with
its clock gating reworked for idle power. Its pads, clocks, budgets and
register map are those of ``shingle8``, and everything above holds for it
but the items below. INFO reads 0x0308 (revision 3, eight groups), so
software tells it from ``shingle8`` and ``shingle8_125``, which read
0x0208. RANK still reads back 3 after a write of 15.

In idle the register file, the sequencer and the receiver's core side have
their clocks stopped, and the first access or event after idle waits one
core cycle for a clock to start. The counts below move where that happens,
and every other count stays.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - item
     - ``shingle8_rev3``
     - ``shingle8``
   * - INFO
     - 0x0308
     - 0x0208
   * - SPI write, edge 32 to its register
     - 3 to 4 core cycles, within the 6 given under SPI
     - 2 to 3 core cycles
   * - SPI read, value returned
     - the register's value 4 to 5 core cycles after edge 8
     - 3 to 4 core cycles after edge 8
   * - CTRL.RUN written, to the pixel's start and its first shot_start
     - 2 core cycles later than on ``shingle8``
     - as given above
   * - first event of a transfer taken, FIFO empty, outside the accept window
     - about 52 to 61 ns after the capturing ev_clk edge
     - about 43 to 52 ns
   * - STATUS's four BIST flags, at a refused start, an accepted start and the end of a run
     - 1 core cycle earlier than on ``shingle8``
     - as given above

Inside the accept window the receiver's clock runs, so events are taken as
on ``shingle8``, and the soft reset still cuts a frame at most 9 core cycles
after edge 32. A read's data is still ready well before edge 16 of its
frame. A BIST start refused while the chip is idle sets BIST_REFUSED as on
``shingle8``.

=========================
Shingle-LHF specification
=========================

Shingle-LHF sits beside the SPAD and TDC sensor die of a lidar module. For one
pixel at a time it fires the laser shots, counts the sensor's photon events into
histograms of 1,024 bins, and reduces them to one fused histogram and its three
strongest returns. The fused histogram goes out over a 16-bit bus during the
accumulation of the following pixel. The chip is built on IHP SG13G2 for 115 MHz
at the slow corner (1.08 V, 125 C) in a ring of 75 pads.

The reason for the design is interference from other lidars. We split the shots of
a pixel into GROUPS groups and delay the laser of each group by its own random
number of output clock periods, the dither. Each group counts into a bank of its
own. Once the dither is taken off, a real return falls into the same bin in every
group. A pulse from another source does not follow our dither, so it falls into a
different bin in each group. For every bin the fuser keeps a low order statistic
across the groups (the lower median unless programmed otherwise), which passes the
return and drops a pulse that only a few groups saw. With rank r, a fused bin is
high only where at least GROUPS - r groups are high, so at GROUPS = 10 and the
default rank of 4 a pulse must appear in six groups to survive.

GROUPS is a parameter of the core with a legal range of 6 to 10, and the units,
the floorplan and the flow all follow it. The chip is built with 10, the value
that came nearest the cell estimate at the first synthesis (see Cell count under
Sizes and margins). Every figure below is for 10 unless a range is given. The
design is one flat level. The RTL top ``shingle`` holds the pads and one instance
of ``shingle_core``. What is seen at the ports and in the registers is specified
in the Shingle-LHF interface specification, which this document does not repeat.

Normal operation
================

Pixel sequence
--------------

A pixel starts when CTRL.RUN is 1, no clear sweep is running and a fused buffer is
free. The sequencer then copies SHOTS, SHOT_PERIOD, DRAIN, DITHER_MAX and
BINS_PER_TICK, so a write to any of them during a pixel acts from the next pixel
start. A pixel runs as follows:

1. One dither per group is drawn from 0 to DITHER_MAX, with no two groups equal.
   A 16-bit LFSR gives 4 bits a cycle, and a value above DITHER_MAX or already
   taken is drawn again in the next cycle. DITHER_MAX is never stored below
   GROUPS - 1, so enough distinct values always exist. The draw takes at least
   GROUPS cycles, 44 on average and 187 at most in our runs at DITHER_MAX = 9.
   Only ``rst_n`` seeds the LFSR (with 0xACE1), so a soft reset does not repeat
   the dithers of earlier pixels.
2. Shot k (k from 0 to SHOTS - 1) belongs to group k mod GROUPS. The first shot
   is requested 4 cycles after the draw and the others every SHOT_PERIOD core
   cycles. Events captured from the request of the first shot until DRAIN core
   cycles after the request of the last one are accepted.
3. Acceptance then ends. Once the receiver holds no transfer captured before
   that, 8 cycles later the fuse pass starts. The last accepted event needs 6 of
   them to pass the receiver's output register, the three stages of
   ``acc_front`` and the read, capture and write of its bank. The pass starts
   8 cycles after acceptance ends only if every transfer captured before that
   has already left the receiver.
4. The end of the pass ends the pixel. The pixel number advances, and the next
   pixel may start in the following cycle.

With the default settings a pixel has 64 shots, 7 for each of groups 0 to 3 and 6
for each of the others, and an accumulation window of 63 x 256 + 256 = 16,384
core cycles (142.5 us).

A pixel that is kept from starting only because no fused buffer is free counts
once in STALLS and has bit 3 of its status set. A pixel starts only when a buffer
is free and nothing but its own fuse pass can claim that buffer, so a fuse pass
never finds both buffers in use.

Shots and the tag table
-----------------------

The sensor tags each event with the number of its shot modulo 16. It cannot know
our groups, so the chip keeps a 16-entry table from tag to group. The sequencer
requests a shot in the core clock domain and holds the request for two core
cycles, so exactly one out_div_clk edge loads it into the shot_start output
register. The out_clk edge that ends the pulse advances the shot count and writes
the shot's group into the table entry of its tag. Both are driven from the
shot_start register itself, so the count always equals the number of pulses that
the sensor has seen. A table entry is written before any event of its shot can
reach the realign stage, and it is rewritten 16 shots later.

Events of the shot 16 before can still be on their way by then: a transfer
waits one ev_clk period before it is written into the FIFO, and then for the
transfers queued ahead of it. So ``acc_front`` keeps, for each tag, the group
that its entry held before the last rewrite, with a capture limit, and an
event whose capture number is not after its tag's limit takes the kept group.
The group is staged in the first cycle of the pulse, and the staged limit
follows the receiver's crossed capture count until the cycle after the entry
is rewritten, which puts it a core cycle after shot_start rises. The receiver
reports the oldest capture number that it has not yet passed on, and a kept
group is dropped as soon as that number is past its limit. So a limit is
only compared with numbers a few transfers away, far less than half the
count's range. Every kept group is also dropped when acceptance starts.

A staged group replaces the tag's kept group once the kept one is no longer
needed. A kept group can still be needed then only on a bus slower than about
16 shot periods, where a transfer captured before the tag's previous rewrite
and one captured since can both be on their way, for a few core cycles after
the ev_clk edge that stores the first. If nothing was captured since the kept
limit, the staged group covers no transfer and is dropped. An event captured
before the reusing shot rises thus takes its own shot's group at any bus rate,
at any FIFO fill and across pixel boundaries, where shot k + 16 can belong to
another group than shot k at every GROUPS (at GROUPS = 8 whenever a pixel
boundary lies between them and SHOTS is not a multiple of 8).

The shot count and the table are reset by rst_n alone, and the two output
registers by the output clock domain reset (see Resets). A soft reset cannot put
the two dies out of step, because a shot_start pulse that has begun finishes at
full width and is counted, while a request that has not yet reached the output
register is dropped along with the rest of the pixel. The laser_trig countdown is
datapath state, so a trigger that has not begun when the datapath enters reset is
dropped.

Event path
----------

The event receiver ``ev_rx`` captures each transfer in registers at the west pads
on ev_clk and, one ev_clk period later, writes it into an asynchronous FIFO of 16
transfers with Gray-coded pointers and two-flop synchronizers. A transfer whose
two codes are both the no-hit code 1023 carries no event and is not written. On
the core side the receiver unpacks every transfer into its events, code 0 first,
and skips a no-hit code. The first event of a transfer leaves the receiver at the
fourth core clock edge after the FIFO write. The
receiver delivers an event every core cycle, with no gaps, as long as the FIFO is
not empty. A transfer queued behind others leaves up to 2 core cycles later for
each, so the acceptance window is applied by capture, not by when an event
leaves. Each valid transfer advances an 8-bit capture count at the ev_clk edge
that captures it, and its FIFO word keeps that number. The count crosses into
the core through Gray code and two-flop synchronizers, together with a second
count of the transfers already stored, lost or found empty. When acceptance
starts or ends, the receiver takes the crossed capture count of the next cycle
as the edge's limit, so the limit lies within two core cycles of the pads' time
of that edge. A word whose number is not after the limit of a pending start is
dropped, and one whose number is not after the limit of a pending end is
accepted. An edge stays pending until every transfer captured before it has
left the FIFO and the unpack stage, at most one ev_clk period and about 40
core cycles, and while an
end is pending the sequencer holds the fuse pass back. Half the count's range
covers that with ev_clk up to three times as fast as clk. Events dropped this
way are counted in DROP_IDLE.

A transfer that arrives while the FIFO is full is lost and counted in FIFO_OVF.
Each loss steps a 2-bit Gray count in the ev_clk domain, and the core counts the
steps it sees after the synchronizers. Losses can come on consecutive ev_clk
edges, and at a clock ratio of exactly two a single toggle could flip twice
between core samples and hide both.

The realign stage ``acc_front`` has three register stages. It looks up the event's
group in the tag table and subtracts the group's offset from the code. A negative
result is dropped and counted in DROP_NEG, and every other event goes to its
group's bank and counts in EVENTS. The offsets are computed at the pixel start
from the dither d of each group::

    offset[g] = (d[g] * BINS_PER_TICK + 128) >> 8      clamped to 1023

BINS_PER_TICK is the number of TDC bins per output clock period, unsigned with 8
fractional bits, so the product is rounded to the nearest bin. A whole number is
not enough. With 17.39 bins per period (BINS_PER_TICK = 0x1164, or 17.3906) a
dither of 7 gives an offset of 122 bins, against 121.73 exactly. A whole-number
register would give 119 or 126, and the returns of that group would sit 3 or 4
bins away from those of the others.

The dither shortens the range that every group sees. A return at true bin b
arrives as code b + offset, and codes stop at 1022, so only bins below the usable
limit are seen by all groups::

    usable_limit = 1023 - ((DITHER_MAX * BINS_PER_TICK + 128) >> 8)     floored at 0

The limit is computed with the same rounding as the offsets, so no group's offset
exceeds the one that it subtracts. At the default of 14.0 bins per period and the
default DITHER_MAX of GROUPS - 1, the usable range is 953, 925 and 897 bins at
GROUPS of 6, 8 and 10::

    1023 - 9 x 14 = 897 bins at GROUPS = 10

The defaults keep at least 896 usable bins at every legal GROUPS. This is why
BINS_PER_TICK comes out of reset at 14.0 (0x0E00), since 16.0 would leave 879
bins at GROUPS = 10. The peak engine treats bins from the limit upwards as empty,
and the frame still carries their fused values.

Read-modify-write and the bypass
--------------------------------

Bin b is held in word b >> 1 of its bank, in bits [15:0] for an even bin and
[31:16] for an odd one. A bank slice issues the read of that word on port B in the
cycle that the event arrives from ``acc_front``. One cycle later the macro's
output is caught in the capture register at its pins. In the following cycle the
slice picks the addressed half, increments it (holding at 65535), puts it back
into the word and writes the word through port A. An increment that finds 65535
already there counts in SATURATIONS.

The macro has no conflict handling, and reading an address at the edge where it is
written gives undefined data. An event's write lands after the read of the next
event, which therefore reads the old word, and at the same edge as the read of the
event after that, which reads nothing usable. Each slice therefore remembers the
two words it wrote last, with their addresses, and on a match takes the newer of
them instead of the macro's data. The address compare is registered a cycle early,
which leaves for the single cycle only the choice of data, the saturating 16-bit
add and the merge. A history entry is valid for the two cycles after its write and
no longer, so a word written in one pixel can never stand in for a read in the
next, after the fuse pass has cleared it.

Here three events reach bin 300 (word 150, low half) in back-to-back cycles, with
the bin at n before the first:

===== ============ =================================== ========================
cycle port B read  data taken for the increment        port A write of word 150
===== ============ =================================== ========================
0     event 1      none                                none
1     event 2      none                                none
2     event 3      capture register for event 1 (n)    n + 1
3     none         history, written in cycle 2         n + 2
4     none         history, written in cycle 3         n + 3
===== ============ =================================== ========================

The read of event 2 came before the first write, and the read of event 3 met it at
the same edge, so neither read is used. An event that follows another on the same
word by two cycles takes the older history entry.

Fuse pass
---------

The fuse pass reads every bank in parallel, keeps one order statistic per bin and
clears the banks behind it. On fuse_start, ``fuse_ctrl`` requests the accumulation
and fuser clocks. Three cycles after fuse_start, with the gated clocks running, it
pulses pass_start and starts reading all banks together on port B, from address 0
up to 511, one address per cycle. Each word is cleared on port A two cycles after
its read, which never meets the read of the same word. The words appear at the
capture registers two cycles after their read, with sort_in_valid.

Sort network 0 takes the even bins ([15:0] of every bank) and network 1 the odd
bins ([31:16]). Each sorts the GROUPS values of its bin and returns the value at
position RANK counted from the smallest. The default rank is (GROUPS - 1) / 2, the
lower median. The two results form the fused word {odd, even} of word a, which
holds bins 2a and 2a+1. It is written into word a of the claimed fused buffer and
also goes to the peak engine. RANK and MIN_SEP are sampled at fuse_start and held
for the whole pass, so a write to them during a pass acts from the next pass.

Each network has the least depth known for its input count. It is described by a
list of comparators and split by registers into two stages after an input
register, with the rank select in the second stage. From sort input to output is
exactly 3 cycles. Every legal GROUPS has its table.

====== ===== ===========
GROUPS depth comparators
====== ===== ===========
6      5     12
7      6     16
8      6     19
9      7     25
10     7     31
====== ===== ===========

At 10 inputs a network of depth 7 needs 31 comparators, and the smallest network
of 29 comparators needs depth 8 (J. A. R. Fonollosa, "Joint Size and Depth
Optimization of Sorting Networks", abstract). Padding a Batcher network to 16
inputs would cost depth 10, too much for the pass budget.

When the peak list is final after the last word, the peak engine raises peak_done.
``fuse_ctrl`` pulses fuse_done in the next cycle, which ends the pass and the
pixel, and stores the pass length in FUSE_CYCLES. The length runs from the first
read cycle through the peak_done cycle, both included, and is 519 cycles. Its
budget is derived under Sizes and margins. The fuser clock stays on at least two
cycles after fuse_done so that the readout sees the end of the pass.

Peaks
-----

The peak engine ``peak_engine`` finds returns in the fused histogram as it streams
past, within the usable range. A return is a run of equal bins v[b] to v[b + k]
with v[b - 1] < v[b] and v[b + k + 1] < v[b], taking v[-1] = 0. It is placed at b,
and the engine settles it when the first lower bin after the run arrives. A
plateau of saturated bins is thus one return, at its first bin. A return of value
0 is never reported. Two returns need a rise between their falls, so at most one
return is decided per fused word.

One wide return with noise on it shows several local maxima. To keep it from
filling all three slots, the engine holds a pending return (bin p, value vp). A
new return (b, v) with b - p < MIN_SEP belongs to the pending one, which moves to
(b, v) if v > vp and otherwise stays. A new return at MIN_SEP or more from p
commits the pending one to the list and becomes pending itself. The last pending
return is committed at the end of the pass. MIN_SEP of 0 or 1 merges nothing. For
example, fused bins 198 to 206 of 0, 4, 9, 6, 8, 7, 9, 3, 0 hold local maxima at
200 (9), 202 (8) and 204 (9). With MIN_SEP at 8 they form one return at bin 200
with amplitude 9, since the later 9 is not higher.

The list keeps the three largest committed returns by amplitude, and a tie goes to
the lower bin. An empty slot reads bin 1023 and amplitude 0.

Readout
-------

The ``readout`` unit owns the two fused buffers. A buffer is free, filling or
full. pass_start claims a free buffer (buffer 0 when both are). At the end of the
pass the pixel number, the pixel status and the three peaks are stored in a set of
header registers kept for that buffer, and the buffer becomes full. This keeps
each frame's header with its own pixel when a pixel is held for a buffer while the
previous frame is still being sent.

Full buffers are sent as frames, the oldest pass first. A frame is the 8-word
header followed by bins 0 to 1023, one 16-bit word per out_clk period, from output
registers on out_div_clk at the east pads. The first word is on the pads 5 to 6
core cycles after the end of the pass. The readout reads one buffer word every
four core cycles and registers it at the macro pins before use. A buffer is free
again once its last bin has been sent.

Throughput
----------

At full rate the event bus carries two events per ev_clk period, and the core
takes one event per cycle into the banks. A pixel accumulates at the bus rate with
no event lost, and it stops only for the 8-cycle gap, the fuse pass and the next
pixel's dither draw. The workload run of the testbench counts only each pixel's
accumulation window, in which the bus runs at full rate with both codes valid. It
divides the events accumulated from N transfers by the time of N ev_clk periods,
so a single lost event fails the goal of 115 M events/s. The bus is idle during
the drain and the pass, as the scanner is between pixels, and the bench checks on
its own that no event inside the window was dropped. The same run reports the
longest fuse pass.

Units
=====

Cell counts are the planning estimates at GROUPS = 8. The first synthesis is
compared with them under Cell count in Sizes and margins.

.. list-table::
   :header-rows: 1
   :widths: 16 20 10 54

   * - unit
     - clock
     - cells (est.)
     - function
   * - ``ev_rx``
     - ev_clk, core_clk
     - 2,000
     - Captures transfers at the west pads, carries 16 of them across the clock boundary, splits them into events, drops and counts idle events and lost transfers.
   * - ``acc_front``
     - core_clk, accumulation gate
     - 700
     - Finds the event's group, takes off the dither, drops negative bins and hands the event to its bank.
   * - ``bank_slice`` (x GROUPS)
     - core_clk, accumulation gate
     - 350 each
     - Owns one bank macro and its capture register, increments bins with the bypass, clears words and connects BIST.
   * - ``fuse_ctrl``
     - core_clk
     - 500
     - Steps through the fuse pass and the clear sweep, drives read and clear addresses, measures the pass and requests clocks.
   * - ``sort_net`` (x 2)
     - core_clk, fuser gate
     - 4,000 each
     - Sorts one bin across the groups in two pipeline stages and picks the programmed rank.
   * - ``peak_engine``
     - core_clk, fuser gate
     - 4,000
     - Finds returns in the fused histogram, merges close ones and keeps the three largest.
   * - ``readout``
     - core_clk, readout gate, out_div_clk
     - 2,400
     - Manages the two fused buffers and their headers, forms frames and drives the east outputs.
   * - ``shot_seq``
     - core_clk, out_div_clk
     - 1,800
     - Times pixels and shots, draws dithers and offsets, counts shots into the tag table, drives shot_start and laser_trig, gathers pixel status.
   * - ``spi_slave``
     - spi_clk
     - 800
     - Shifts SPI frames and passes held read and write requests to the core by toggles.
   * - ``ctrl_regs``
     - core_clk
     - 5,000
     - Holds settings, status and counters, the soft reset bit and the BIST command.
   * - ``mbist``
     - core_clk, BIST gate
     - 3,000
     - Accepts or refuses a start, holds the datapath and runs the March test on every macro.

The RTL reaches kit cells only through wrappers: the two memories
(``sram_2p_512x32``, ``sram_1p_512x32``), the clock gate (``clock_gate``), the
test clock mux (``clock_mux``) and the synchronizers (``sync_2ff``,
``reset_sync``). Every flop is rising edge with an asynchronous active-low reset,
except the output clock divider and the flops behind ``u_out_sync``
(``out_delay_q``, ``out_clear_n_q``), which have none.

Floorplan
=========

The die is taller than it is wide. The west pads set its height and the banks set
the core width, which with the pad ring gives the die width. Both are derived
under Sizes and margins.

Pads
----

Signal inputs use sg13g2_IOPadIn and outputs sg13g2_IOPadOut16mA for the 10 pF
board load. A 70 um bond pad sits outside each pad cell, between the cell and the
seal ring. The twelve core supply pads (six VDD, six VSS) are spread over all four
sides. Each supply pad is kept 2 um from its neighbours by an I/O filler
(sg13g2_Filler400), because some supply pads break the kit's contact spacing rule
(Cnt.b) where they abut another pad. The west side has only inputs and takes its
I/O supply from the ring.

Each signal port is drawn on Metal5 over its bond pad, because no signal may use a
layer above Metal5. The supply ports stay on TopMetal2.

===== ======= ===================================================== ==========================
side  pads    signals                                               supplies
===== ======= ===================================================== ==========================
west  28      ev_clk, ev_valid, ev_data[23:0]                        VDD, VSS
east  27      out_clk, out_valid, out_frame, out_data[15:0],         VDD, VSS, 2 IOVDD, 2 IOVSS
              shot_start, laser_trig
north 12      clk, rst_n, test_mode, scan_en, spi_sclk, spi_cs_n,    VDD, VSS, IOVDD, IOVSS
              spi_mosi, spi_miso
south 8       none                                                   3 VDD, 3 VSS, IOVDD, IOVSS
===== ======= ===================================================== ==========================

Core
----

The banks form two columns of five, one on each side of a spine 400 um wide in the
middle of the core. The spine holds ``acc_front``, ``fuse_ctrl``, both sort
networks and the peak engine, since both networks need the read data of every bank
and an event can go to any bank.

Each column is built upwards from the fused buffers. The lowest bank is the odd
one, placed R0 with its pins facing down onto a 100 um channel of its own. Above
it stand two pairs. In each pair the lower bank is placed MX, pins facing up, and
the upper bank R0, pins facing down, so both face one 100 um channel. Where two
banks meet back to back they keep 20 um between them. At GROUPS of 6 and 8 a
column holds 3 and 4 banks, and an odd count again puts one bank lowest over a
channel of its own. No bank is rotated, since its signal pins lie on Metal2 and
its supply pins run vertically on Metal4.

The bank slices are placed in the channel of their bank, which puts the capture
registers, the increment and the clear logic right at the macro pins. All 384
capture registers (32 for each of the 12 macros) stand within 75 um of their
macro's pins, and the floorplan check in CI fails if one moves further. Each
channel runs out from the spine. It brings the 64 read data bits of its banks in
and takes the event and clear signals out, and no layer in it is blocked. A bus
that passes over a bank finds Metal1 to Metal4 taken by the macro and must use
Metal5 between the grid straps.

A strip of rows about 60 um wide runs between each column and the west or east
core edge. The west strip holds the event capture registers next to their pads and
the east strip the output registers next to theirs. The FIFO is placed in the
north-west corner of the core, and ``spi_slave``, ``ctrl_regs`` and ``mbist`` fill
a band along the north edge. The comparators of ``mbist``, which check each
macro's capture word against the BIST pattern, are placed freely, where that word
enters the spine, so only a fail bit per macro and the pattern bits reach the
band. Both fused buffers are placed MX, pins up, side by
side and 40 um apart at the bottom of the core under the spine. Together they are
873 um wide, more than the spine, so the bank columns start above them, over a
channel of 80 um. ``readout`` and ``shot_seq`` sit between the buffers and the
east strip.

Spare-cell groups lie on a regular grid that puts one within 150 um of every flop.
Decap cells are inserted ahead of detailed routing, and filler cells take every
row site still free.

Power grid
----------

The six VDD and six VSS pads feed a core ring on TopMetal1 and TopMetal2. The rows
take Metal1 followpins, strapped by TopMetal1 running vertically and TopMetal2
horizontally. Over the banks, horizontal Metal5 straps cross the macros' Metal4
supply pins (VDD!, VDDARRAY!, VSS!) and connect up to TopMetal1. The followpins
reach TopMetal1 through via stacks of two cuts, which leave the signals most of
the vertical tracks of a strap's column. Signals route on Metal1 to Metal5, and
TopMetal1 and TopMetal2 carry only the grid and the pad connections.

Global routing holds back 60% of Metal2 and 50% of Metal3 over the rows for pin
access, none in the halos and channels, and 15% of Metal4 and Metal5 everywhere.
It must end with no overflow, and the flow stops if it does not.

Clocking
========

============ ================================================ ============ ===================
clock        source                                           period       setup uncertainty
============ ================================================ ============ ===================
core_clk     pad ``clk``                                      8.695 ns     0.261 ns
ev_clk       pad ``ev_clk`` through ``u_ev_clk_mux``          17.391 ns    0.522 ns
spi_clk      pad ``spi_sclk`` through ``u_spi_clk_mux``       40 ns        1.2 ns
out_div_clk  core_clk divided by 2, at ``u_out_clk_mux``      17.39 ns     0.522 ns
out_clk      out_div_clk forwarded at pad ``out_clk``         17.39 ns     0.522 ns
============ ================================================ ============ ===================

The setup uncertainty of a clock is 3% of its period, and the hold uncertainty is
50 ps for all of them. core_clk, ev_clk and spi_clk are asynchronous to each
other. The crossings use Gray pointers with two-flop synchronizers in the FIFO, a
2-bit Gray count through synchronizers for lost transfers, and request and
acknowledge toggles for SPI accesses. Every crossing path is limited to one core
clock period in the constraints.

The divider flop ``out_div_q`` toggles on core_clk while the output clock domain
runs (see Resets), and out_div_clk is defined as a generated clock at the output
of ``u_out_clk_mux``, one gate after the flop. Paths between core_clk and
out_div_clk are synchronous, with the divider and the mux in the generated clock's
source latency. The east output registers run on
out_div_clk, and the same clock leaves the chip through an output pad as out_clk.
The east ports are timed against out_clk at the pad, so each port sees its own
clock at the boundary.

In the test modes ``test_mode`` switches the three muxes to ``clk``, so every
register runs from the one test clock and scan needs no lockup latches.

Clock gates
-----------

Four gates sit at the roots of the unit trees. Each enable is a register that is
set from the units' requests one cycle ahead of use, so a request must rise at
least two cycles before the gated logic has to act. A gate sits near the clock
root while its enable register is clocked at a leaf, so the enable path loses the
tree's insertion delay. The register is therefore placed beside its gate, and the
rest of the period is left for a short wire.

Below these, the RTL has 42 register-group gates of its own where synthesis
cannot infer one: the event capture register, the FIFO words and write pointer,
the SPI frame, command and request registers, the configuration registers
(clocked on the synchronized write strobe), the event count snapshot, the tag
table entries, the shot and laser pulse registers, and the east pad registers.
Synthesis infers the rest. At least 95% of the flops must be behind a gate. The
synthesized netlist has 3,919 of its 4,037 flops (97.1%) behind one, and the
synchronizer stages stay ungated. The idle power between pixels must stay at or
below 15% of full load. In shift, ``scan_en`` opens every gate through its test
enable. The RTL ties the test enables of the 42 register-group gates low, and the
scan step of the flow connects them to ``scan_en``.

The clock gate check of the final layout (``make clock-gates``) counts the
registers behind each gate and times each enable in every mode at the slow
corner on the sign-off parasitics. A root gate is one with gates behind it.
It fails when a root gate's enable has less than 10% of its period in hand,
which is where gating would have to move towards the leaves or the enable be
retimed. In the closure pass (run record Closure pass) it found:

================ ========= ========== ============= ==============
root gate        registers leaf gates func and bist shift, capture
================ ========= ========== ============= ==============
``u_acc_cg``     1,473     248        6.225 ns      36.591 ns
``u_fuse_cg``    856       148        6.529 ns      36.895 ns
``u_readout_cg`` 368       63         6.550 ns      36.916 ns
``u_bist_cg``    46        5          7.042 ns      37.408 ns
================ ========= ========== ============= ==============

The worst root enable thus keeps 71.6% of the core period, since every root
enable is a register one cycle ahead. Of the 627 leaf gates, 464 sit behind the
roots and 163 hang straight off the trees, with 1 to 84 registers each. The
worst leaf enable has 1.101 ns in func (a peak engine gate, 12.7% of the
period), and leaf enables are not held to the 10% rule, because a leaf gate
sits among its registers at the end of the tree.

================ ======================================== ===========================================
gate             clocks                                   enable requested by
================ ======================================== ===========================================
``u_acc_cg``     ``acc_front``, bank slices, bank macros  pixel active, fuse pass and sweep, BIST
``u_fuse_cg``    sort networks, peak engine               fuse pass
``u_readout_cg`` readout core side, fused buffers         frame in progress, fuse pass, BIST
``u_bist_cg``    ``mbist`` engine                         BIST
================ ======================================== ===========================================

The start, refusal and request logic of ``mbist`` runs on the ungated core clock.

Resets
======

``rst_n`` asserts asynchronously and is released through a ``reset_sync`` in each
domain. The datapath reset is the same chain with the datapath hold added. The
output clock domain is the exception, since its registers drive the east pads and
may change only at out_clk edges, so its reset is built from ``rst_n`` synchronized
and delayed on core_clk.

================ ============ ================================= ============================================
reset            domain       source                            holds
================ ============ ================================= ============================================
core_rst_n       core_clk     ``rst_n``                         ``ctrl_regs``, ``mbist``, gate enables,
                                                                datapath hold, dither LFSR, shot count, tag
                                                                table, capture registers at every macro
dp_rst_n         core_clk     ``rst_n`` and no datapath hold    FIFO read side, ``acc_front``, bank slices,
                                                                ``fuse_ctrl``, sort networks, peak engine,
                                                                ``readout`` up to the stage registers,
                                                                ``shot_seq`` pixel logic and laser countdown
out_rst_n        out_div_clk  ``rst_n`` synchronized and        out_valid, out_frame, out_data, shot_start and
                              delayed on core_clk, only while   laser_trig registers
                              out_clk is stopped
ev_rst_n         ev_clk       ``rst_n`` and no datapath hold    west capture registers, FIFO write side
frame reset      spi_clk      ``rst_n`` low or ``spi_cs_n``     SPI frame shift, count and command logic,
                              high, no synchronizer             read acknowledge synchronizer
hold reset       spi_clk      ``rst_n``                         held write and read requests of the SPI slave
================ ============ ================================= ============================================

The datapath hold is a core_clk register that is set while CTRL.SOFT_RESET is 1 or
BIST holds the datapath. The capture registers at the macro outputs take
core_rst_n rather than the datapath reset, because BIST reads every macro through
them while the datapath is held.

Output clock domain
-------------------

The five east output registers run on out_div_clk, and the board samples them
with out_clk. A clear at a core_clk edge could change them in the middle of an
out_clk period, inside the board's setup and hold window. We therefore never
clear them from the datapath reset. When the datapath enters reset, the stage
registers in front of them clear, and the east registers load those zeros at the
next out_clk edge. The readout's pad clock gate stays open while out_valid is 1,
and the pulse gate while shot_start or laser_trig is 1, so that edge always
reaches them.

``rst_n`` stops and restarts out_clk at core_clk edges. The reset synchronizer
``u_out_sync`` gives ``out_sync_n``, which falls with rst_n and rises two core_clk
edges after it. Four flops ``out_delay_q`` sample it in a row, the first of them
acting as a synchronizer stage for the asynchronous fall. The divider runs while
``out_delay_q[2]`` is 1. ``out_clear_n_q`` registers ``out_sync_n`` or
``out_delay_q[3]``, so it falls only after the divider has stopped and rises three
cycles before it restarts, and the ``reset_sync`` ``u_out_rst`` behind it clears the
east registers. Counting core_clk edges from the one at which the new level is
first taken, we get:

===== ===================================================================
edge  after rst_n falls
===== ===================================================================
1     ``out_delay_q[0]`` low (``out_sync_n`` fell with rst_n)
3     ``out_delay_q[2]`` low, the divider toggles for the last time
4     divider low, out_clk stopped
5     ``out_clear_n_q`` low, ``u_out_rst`` clears the east output registers
===== ===================================================================

===== ===================================================================
edge  after rst_n rises
===== ===================================================================
2     ``out_sync_n`` high
3     ``out_clear_n_q`` high
5     ``u_out_rst`` releases the east output registers
6     first rising edge of out_clk
===== ===================================================================

The two cycles that ``u_out_rst`` adds to the release leave one core cycle of
recovery before the first out_clk edge, and the clear comes one cycle after
out_clk has stopped, so the east registers never clear while out_clk runs. In
normal operation they are 0 by then, because the datapath registers in front of
them cleared as rst_n fell, and the last out_clk edge loaded the zeros at least a
core cycle later. The clear matters at power-up, where it is the first thing
that gives them a value. The divider has no reset, because clearing it on rst_n
would cut an out_clk period short. It follows ``out_delay_q[2]`` alone, so a rst_n
pulse of a few cycles only lengthens one low phase of out_clk and never makes a
short high phase.

rst_n falls at any time, so a datapath register in front of an east register can
clear in the aperture of an out_clk edge. That east register then resolves within
a fraction of the period, long before the board samples it, and the next edge
loads 0 anyway. The same holds for the pad and pulse clock gates, whose enables
come partly from datapath registers.

In the test modes each ``reset_sync`` passes the ``rst_n`` pin to its output, and
its stages are cleared from the pin alone. The datapath hold is a scan flop, and
shifting would otherwise toggle the reset that it drives. The same holds for
``out_clear_n_q`` in front of ``u_out_rst``. ``u_out_sync`` needs no bypass, since
its output reaches only data inputs. The bypass and the stage clear are kit mux
cells (sg13g2_mux2_1), because synthesis builds a plain choice from gates through
which the raw reset would reach the clears in functional mode too.

Each reset alone does the following:

* ``rst_n`` low resets everything, stops out_clk low and drives every output
  low, the east outputs at out_clk edges as described above. After its release
  the registers hold their reset values, the clear sweep runs for 516 cycles, and
  the shot count starts from 0.
* CTRL.SOFT_RESET at 1 holds the datapath in reset. The FIFO empties, an
  accumulation, pass or frame in progress is dropped, and both buffers become
  free. Registers, counters, the SPI slave, the shot count, the tag table, the
  dither LFSR, a shot_start or laser_trig pulse already begun and the output
  clock are left alone. Clearing the bit starts the clear sweep, and the pixel
  number restarts at 0.
* While ``spi_cs_n`` is high only the SPI frame logic is in reset. A write
  completed at edge 32 still lands, because it is held in registers that only
  ``rst_n`` resets. The frame logic comes out of reset as ``spi_cs_n`` falls, at
  least half a clock ahead of edge 1. ``spi_sclk`` does not run between frames,
  so a clocked synchronizer would swallow the first edges of a frame. In the test
  modes the frame logic runs on ``clk`` and only ``rst_n`` resets it, so it takes
  the first 32 clk edges after the release as one frame and then stops until the
  next rst_n.
* BIST holds the datapath exactly as the soft reset does, from its accepted start
  until at least two cycles after the BIST enable has fallen, whatever SOFT_RESET
  says. The clear sweep follows.

Modes
=====

========= ========= ======= ========== =============================================
mode      test_mode scan_en core_clk   use
========= ========= ======= ========== =============================================
func      0         0       115 MHz    normal operation
bist      0         0       115 MHz    memory BIST through the macros' BIST ports
shift     1         1       25 MHz     scan shift, every domain on ``clk``
capture   1         0       25 MHz     scan capture, every domain on ``clk``
========= ========= ======= ========== =============================================

The tester drives the clock through the pad, so capture runs at the shift rate,
and BIST at 115 MHz tests the memories and their paths at speed.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 14 40 8 38

   * - role
     - macro
     - count
     - ports used
   * - group bank
     - RM_IHPSG13_2P_512x32_c2_bm_bist, 685.49 x 219.77 um
     - GROUPS
     - B reads, A writes and clears, both BIST ports
   * - fused buffer
     - RM_IHPSG13_1P_512x32_c2_bm_bist, 416.64 x 191.34 um
     - 2
     - A reads and writes, its BIST port

Every macro output is registered at its pins before any logic uses it. A_DLY and
B_DLY are tied to 1 as the kit requires. The macros come out of power-up holding
random data, and BIST leaves test patterns in the banks. After every release of
the datapath reset ``fuse_ctrl`` therefore clears all 512 words of each bank
through port A, each word two cycles after the walk passes it. This clear sweep
takes 516 cycles, sends nothing out, and no pixel starts until it ends. Hold into
the macro inputs is about 0.85 ns at the slow corner with sharp edges (estimate,
from the macro's Liberty model), so the router adds delay on those inputs.

Test
====

Scan
----

The flow replaces flops with scan flops once the floorplan exists and before the
power grid is built, and after global placement it links them by location into
eight chains that may differ in length by 5% at most. The 4,037 flops form chains
of 504 and 505 flops, a spread of 0.2%. Scan data comes in on ``ev_data[7:0]`` and
goes out on ``out_data[7:0]``, which the top switches to the scan outputs in test
mode. Shift runs at 25 MHz with every clock gate open. A scan shift simulation
through every chain runs on the final netlist.

Memory BIST
-----------

``mbist`` runs March C- on all GROUPS + 2 macros in parallel, with a solid
background (0x00000000) and a checkerboard (0x55555555 and 0xAAAAAAAA). Banks are
written through port A's BIST pins and read through port B's, and the buffers use
their one BIST port. Each macro's capture register is compared with the expected
word, and a failing macro sets its sticky bit in BIST_FAIL_MAP.

BIST is started by CMD.BIST_START and accepted only while CTRL.SOFT_RESET is 1 and
BIST is idle, because the macros must not be accessed while their BIST enable
changes. A start at any other time, a run in progress included, is refused,
flagged in STATUS.BIST_REFUSED and changes nothing else. An accepted start raises
the datapath hold, requests the clocks and waits at least two idle cycles before
the BIST enable rises. After the march it waits two idle cycles, lowers the BIST
enable, waits two more and releases the hold, which starts the clear sweep. A soft
reset cleared during BIST therefore releases the datapath only when BIST ends, and
pixels start after the sweep that follows. March C- makes 10 operations a word, so
two backgrounds over 512 words take 10,240 cycles. With 15 settling cycles a run
takes 10,255 core cycles from the start to BIST_DONE. BIST passing on every macro
is simulated on the final netlist.

Sizes and margins
=================

Macro read path
---------------

Every figure in this section rests on the macros' Liberty model and is an
estimate. The macro's clock to output at the slow corner is 6.3 to 6.9 ns over the
load and slew range of its tables. The banks are the tighter pair, at 6.56 to 6.86
ns on a rising output, and the fused buffers are about 0.2 ns faster. From the
8.695 ns period we take the 0.261 ns uncertainty, the clock to output with the 5%
late derate, and 0.32 ns for the setup of the scan flop that captures the data::

    8.695 - 0.261 - 1.05 x 6.86 - 0.32 = 0.91 ns
    8.695 - 0.261 - 1.05 x 6.56 - 0.32 = 1.23 ns

That leaves 0.9 to 1.2 ns for the wire from the macro pin to the capture register.
This is why each capture register sits at the output pins of its macro, and the
floorplan check in CI fails if one moves away. After placement, with ideal clocks
in the functional mode at the slow corner, the bank read paths have a slack of
1.19 ns and the buffer read paths 1.37 ns. Routed timing with the clock tree is
still to be run on these paths.

Fuse pass cycle budget
----------------------

The pass must take at most 522 cycles, since the scanner plans its pause between
pixels around it. The reads take 512 cycles, so read, transport, sorting, writing
and the peak stages share 10 cycles after the last read. The table follows word
511, read in cycle 511 of the pass.

================================================ ====== ===========================
stage                                            cycles last word ready in cycle
================================================ ====== ===========================
reads of words 0 to 511                          512    511
macro access and capture at the pins             2      513
input register in the spine and two sort stages  3      516
peak stages, last pending return committed       2      518
================================================ ====== ===========================

The fused word of word 511 is written into its buffer in cycle 517, beside the
peak stages, so it adds no cycle. The pass thus takes 512 + 2 + 3 + 2 = 519 cycles
(0 to 518), 3 inside the bound, and fuse_done follows in cycle 519. The count
does not depend on GROUPS, because every network fits in its two stages. The three
cycles from fuse_start to the first read let the gated clocks start and are not
counted. The fuse path unit bench and the workload run both measure 519 cycles.

FIFO depth
----------

The bus writes two events per 17.391 ns, 115.002 M events/s, and the core reads
one event per 8.695 ns cycle, 115.009 M events/s. The reader is 57 ppm faster, so
at nominal frequencies the FIFO does not fill, and its depth is set by latency. A
written transfer becomes visible to the reader only after the write-pointer
synchronizer, at most 3 core cycles or about 1.5 transfers. It is read in one
transfer time, and its entry is seen as free by the writer only after the
read-pointer synchronizer, at most 3 ev_clk periods. The writer thus counts at
most 6 entries in use at full rate. The other 10 entries take up a bus that runs
faster than the core reads. The FIFO empties in every drain and pass, so only one
accumulation window counts, and the default window of 8,192 transfers takes an
ev_clk up to about 0.12% fast against clk before a transfer is lost.

SPI read turnaround
-------------------

A read request leaves the SPI domain as a toggle at edge 8, and its data is
loaded into the shift register at edge 16, 320 ns later at 25 MHz. In the core
the request passes a two-flop synchronizer, the register is read in the next
cycle and the acknowledge toggles one cycle after that, about 5 core cycles or
43 ns. The acknowledge then needs two spi_sclk edges through its own
synchronizer, so the data is ready by edge 11 or 12 and about four SPI clocks of
margin remain.

Frame length and pixel period
-----------------------------

A frame is 8 header words and 1,024 bins, 1,032 words of one out_clk period each.
With the two idle periods it occupies 1,034 x 17.39 ns = 18.0 us, or 2,068 core
cycles. While one buffer is sent the next pixel fills the other, so pixels can
follow each other as fast as frames. A pixel shorter than a frame waits for a
buffer and counts a stall. Besides its accumulation window a pixel takes the start
and setup (2 cycles), the dither draw (44 on average), the wait for the first shot
(4), the gap before the pass (8), the cycles before its first read (3), the pass
(519) and fuse_done (1), about 580 cycles in all. A window shorter than about
2,068 - 580 = 1,490 core cycles therefore makes the chip output bound. For
example 8 shots 64 cycles apart with a drain of 64 give a window of 512 cycles,
and each pixel then takes the 18.0 us of its frame.

Pad count
---------

The pads add up to 28 + 27 + 12 + 8 = 75. The west side carries the 26 event bus
signals and one supply pair, and nothing else fits there.

Die and core
------------

Pads are 80 um wide and 180 um deep, and corner cells are 180 um square. Each pad
has a 70 um bond pad on its outer side, inside the 70 um seal ring offset, so the
ring is 70 + 70 + 180 = 320 um deep. The bond pads add 70 um to the ring on every
side, which makes the die 140 um taller and wider than pad cells and seal ring
alone would. The west side sets the die height. It holds 28 pads, and each of its
two supply pads has a 2 um filler on either side::

    2 x 320 + 28 x 80 + 4 x 2 = 2,888 um

The core width is set by the banks, with a 20 um halo on each side of a bank, the
400 um spine and the two 60 um strips. It is rounded up to the 0.48 um site grid::

    2 x 60 + 2 x 685.49 + 4 x 20 + 400 = 1,970.98 um, on the grid 1,971.36 um

A gap of 40 um on each side between core and pads holds the core supply ring, so
the die width is rounded up to the 2 um grid of the pad fillers::

    1,971.36 + 2 x (320 + 40) = 2,691.36 um, on the grid 2,692 um

The macros take 10 x 150,650 + 2 x 79,720 um2, or 1.67 mm2 (1.06 and 1.36 mm2 at
GROUPS of 6 and 8). Utilization counts standard cells and macros over the core
area and is 54%, fixed at RTL freeze. The cells are counted with every flop at the
size of its scan flop, since the flow swaps them after the floorplan. The frozen
RTL synthesizes to 412,005 um2 of cells, and the core height is rounded up to the
3.78 um row grid::

    (412,005 + 1,665,941) / 0.54 / 1,971.36 = 1,952.0 um, on the grid 1,954.26 um

The core is thus 1,971.36 x 1,954.26 um (3,852,550 um2) at 53.9% utilization, in a
die of 2,692 x 2,888 um (7,774,496 um2). This outline was frozen at RTL freeze
with the core's lower left corner at (360.48, 468.72) um. The floorplan takes it as
set and only reports the utilization that a later netlist gives, and the plan
check fails on any other die or core. Inside the ring the core could be 2,888 - 2 x (320 + 40) = 2,168 um
high, so the pads set the die height with 214 um to spare. At 54% that height
holds 0.54 x 1.971 x 2.168 = 2.31 mm2 of instances, which leaves 0.64 mm2 for
cells against the 0.41 mm2 that they take.

The bank columns must fit the core height at every legal GROUPS. A facing pair
with its channel is 2 x 219.77 + 100 = 539.54 um high, and a bank with a channel
of its own 319.77 um.

====== =============== =======================================
GROUPS banks a column  column height
====== =============== =======================================
6      3               539.54 + 20 + 319.77 = 879.3 um
8      4               2 x 539.54 + 20 = 1,099.1 um
10     5               2 x 539.54 + 20 + 20 + 319.77 = 1,438.9 um
====== =============== =======================================

Below the column stand the fused buffers (191.34 um) and their 80 um channel, and
above it the north band needs at least 150 um. At GROUPS = 10 this stack is
191.34 + 80 + 1,438.85 + 150 = 1,860.2 um, 102 um less than the core height. The
floorplan has been run at GROUPS of 6, 8 and 10, and every macro was placed
legally each time.

IR drop
-------

The static drop limit is 2% (24 mV) on each rail at 1.25 times the workload power,
the workload being the heaviest case of a fuse pass while a frame goes out. Static
drop scales with current, so the limit at the workload power itself is 1.6% (19.2
mV). The chip is one level, so the whole budget belongs to this level and none is
kept for a parent. The workload power comes from the workload run's activity and
the macros' Liberty model, so it is an estimate, and the drop can be computed
only once the workload has been run on the routed netlist.

Cell count
----------

The unit estimates sum to about 31,000 cells at GROUPS = 8. The first synthesis
gave 17,024 cells at GROUPS = 8 and 21,223 at GROUPS = 10, with clock gates and
ties but before scan, clock tree and repair buffers. Within the range of 6 to 10,
GROUPS = 10 comes nearest the estimate, so the chip is built with 10. Nothing was
added or removed to reach a count. The counts by unit stand beside the estimates
in the run record First synthesis and the choice of GROUPS. The peak engine and
BIST come out at a quarter of their estimates, because the engine decides at most
one return per fused word and BIST shares one March sequencer over all macros.

The planned size is therefore about 20,000 cells at GROUPS = 10, the top of the
range, and the sign-off cell ceiling of 40,000 is double that. The ceiling only
catches a runaway netlist, because synthesis options by themselves can shift the
count by half, and the size itself is judged from the per-unit counts. The
ceiling and the outline (die area at most 7,774,496 um2) became locked limits at
RTL freeze. Synthesis has kept every register by name and polarity since, and
the same RTL now gives 20,065 cells at GROUPS = 10 and, with release 1.1's
RANK patch, 15,868 at GROUPS = 8 (Derivative shingle8, Sizes).

Release 1.1
===========

Release 1.0 let RANK hold any position up to GROUPS - 1. At RANK = 9 a fused
bin is the largest of the ten groups, so a pulse from another lidar that
reached a single group survives into the fused histogram and can take a peak
slot, which is exactly what the order statistic is there to prevent.
Release 1.1 limits RANK to the lower median: a write of a value above
(GROUPS - 1) / 2 stores (GROUPS - 1) / 2, which is 4 at GROUPS = 10. Any
interference in fewer than GROUPS - 4 groups then drops out of every bin, as
at the default rank. The reset value stays 4, and every other register and
timing is unchanged.

The change is made as a metal respin would make it, on release 1.0's routed
database, with the spare-cell groups that the flow placed for this purpose.
No cell is added, removed, moved or resized, and TopMetal1, TopMetal2 and
their vias stay as they are, so the power grid and pad masks are reused.
The RTL and bench changes stand as one patch in ``eco/``, and the committed
RTL still builds release 1.0.

Write path
----------

In 1.0 each RANK bit is held by a mux whose other input carries the written
value through the old clamp. The ECO feeds those inputs from one spare group
next to the register instead. With x = WR_DATA[3] | WR_DATA[2], the value 4
or above:

========= =========================== ==========================
RANK bit   new value                   spare cells
========= =========================== ==========================
3          0                           the group's tie cell
2          x                           NOR2 and inverter
1          WR_DATA[1] when x is 0       mux, x as select
0          WR_DATA[0] when x is 0       NAND2 and AND-OR-invert
========= =========================== ==========================

The old clamp gates stay in place without loads.

Telling the parts apart
-----------------------

INFO's revision field reads 2 on release 1.1 and 1 on release 1.0. The read
word's bit 8 took the decode of addresses 0 and 1 (ID and INFO both set it)
and bit 9 the decode of address 0 (ID alone). The two decodes already exist
in the read mux, so the ECO only swaps them on two gate inputs, and INFO then
reads 0x020A while ID stays 0x5348. Software that cannot read INFO can also
write RANK with 15 and read it back: 1.1 returns 4 and 1.0 returns 9. The
eight-group derivative has the same revision, so its INFO reads 0x0208 and
RANK returns 3 (Derivative shingle8, Telling the parts apart).

Scan enable
-----------

Release 1.0's scan_en pad drives the enable tree directly, and scan_en was
timed in neither scan mode, where it is a constant. With the tester's input
budget (a change anywhere from 0 to 18 ns after the test clock edge) a change
at the edge reaches the scan flops and clock gates ahead of their clock and
misses hold by up to 1.93 ns at the slow corner. Release 1.1 delays scan_en
right behind its pad through a chain of five whole spare groups along the
north edge, 25 gates in all. In each group the mux passes the signal and the
other four gates invert it, so the chain keeps its polarity. It adds about
2.9 ns at the slow corner and 1.1 ns at the fast one, and leaves more than
9 ns of setup margin at 25 MHz.

Spares left
-----------

The two changes use six of the 111 spare groups, so the next ECO starts with
105 whole groups. Around the RANK register and along the north edge the
nearest whole group is then farther than 150 um for some flops, which the
run record of the ECO lists.

Release 1.2
===========

Release 1.2 has release 1.1's function, netlist and signal wires. It changes
what the kit's extra DRC rules found in 1.1's GDS, and what the hand-off
views left out, as a metal-only clean-up of 1.1's routed database. No cell,
no signal net and no layer below TopMetal1 changes, and the device fill is
1.1's, so the base and lower metal masks are reused.

Pad links
---------

The grid joins each north and south core supply pad to the core ring with a
link: a TopMetal2 strap of 40 um from a VDD pad's rail to the outer ring, or
a TopMetal1 strap of 43 to 66 um from a VSS pad's rail to the inner ring,
tied to the ring's TopMetal2 by via arrays. The kit asks for slots in
TopMetal wider than 30 um (Slt.c), which the eight links are. Release 1.2
draws each link again as pieces of at most 25 um side by side, within the
link's old span:

.. list-table::
   :header-rows: 1

   * - pads
     - layer
     - link before
     - pieces
     - gap
   * - four VDD
     - TopMetal2
     - 40 um
     - 2 of 17 um
     - 6 um
   * - u_pad_vss_north, u_pad_vss_south0
     - TopMetal1
     - 63.3 and 66.3 um
     - 3 of 19.1 and 3 of 20.1 um
     - 3 um
   * - u_pad_vss_south1, u_pad_vss_south2
     - TopMetal1
     - 42.9 and 45.9 um
     - 2 of 20.0 and 2 of 21.5 um
     - 3 um

A TopMetal2 piece is wider than 5 um and runs over 50 um beside the next, so
the kit's TM2.bR asks 5 um between them. Pieces narrower than 30 um need no
slot, and their joins with the pad rail and the 5 um ring stay below the
rule too. Each TopMetal1 piece gets its own via arrays to the ring, between
the vias that the mesh straps already have there. The links keep 85% to 93%
of their metal, and static IR drop stays inside its limit on both rails.

Fill
----

The tile fill of releases 1.0 and 1.1 placed its squares on a grid of its
own in each piece of free area, so squares of neighbouring pieces could come
closer than the kit's 0.42 um at their corners (M2Fil.b, M3Fil.b, M5Fil.b).
Release 1.2 fills Metal2, Metal3 and Metal5, whose fill broke that rule,
again with every pass on one grid from the die's lower left corner, so that
squares of one pass are always a pitch apart and the second pass keeps
0.6 um from the first. The other layers keep 1.1's fill, which meets its
spacing rule across the whole die. Global densities stay within 0.7
points of 1.1's, and the least dense 800 um window of Metal2 falls from 30.0%
to 28.3%, above the kit's 25%.

Hand-off views
--------------

The views carry the SDC of all five modes, scan_enable included, and the
Liberty view carries out_clk. The model writer gives out_clk no arc while a
generated clock reaches it, so out_clk's arc from clk comes from a second
model with out_clk timed as data, and each east output gets arcs from
out_clk with the flat run's delays (the integration notes, Hand-off views).

Derivative shingle8
===================

``shingle8`` is the chip at GROUPS = 8, the group count that the requirements
plan for. It has eight banks (RM_IHPSG13_2P_512x32_c2_bm_bist) and the two fused
buffers (RM_IHPSG13_1P_512x32_c2_bm_bist), ten SRAMs in all, and release 1.1's
function. Its 75 pads stand on the same sides in the same order as those of
``shingle``, and its ports, clocks, modes, budgets and register map are the
same, so it fits a module built for ``shingle``. Two banks and a quarter of each
sort network are gone, which makes the die narrower. The sections above hold for
the derivative, and this one gives what is different, with figures for
GROUPS = 8.

Source
------

The committed RTL stays at release 1.0. ``make g8-src`` copies ``rtl/``,
``model/`` and ``tb/`` to ``build/g8/src`` and applies two patches to the copy,
release 1.1's RANK patch (``eco/rank_limit.patch``) first and then
``shingle8/groups.patch``, which sets the top's GROUPS to 8. The group count is
written into the source because the sign-off bench takes the top as it stands.
The bench reads GROUPS from INFO and needs no patch of its own. Every result of
the derivative goes to ``build/g8``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - holds
   * - ``shingle8/design.json``
     - the design description, on the patched copy
   * - ``signoff/shingle8.toml``
     - the sign-off configuration ``shingle8``, with its locked limits and the goal on its die area
   * - ``shingle8/settings.tcl``
     - the layout settings, read over the flow's own (FLOW_SETTINGS)
   * - ``shingle8/plan.tcl``
     - the die and core that the plan check holds the layout to
   * - ``shingle8/shingle8.mk``
     - the make targets ``g8-synth``, ``g8-place``, ``g8-route``, ``g8-gds``, ``g8-handoff``, ``g8-signoff-run``, ``g8-scripts``, ``g8-readback``, ``g8-ir-maps`` and ``release20-rebuilt``, and the CI targets ``g8-function``, ``g8-flow-ci``, ``g8-equiv-placed``, ``g8-early-placed`` and ``g8-check-plan-placed``
   * - ``eco/release-2.0.sha256``
     - the netlist, DEF and GDS content of release 2.0, which ``make release20-rebuilt`` holds a rebuild to

The layout targets run ``shingle``'s stages with the derivative's settings, and
CI runs its targets beside those of ``shingle``.

Sizes
-----

With the synthesis script of ``shingle``, the derivative's source gives 15,868
cells against 20,065 for the same source at GROUPS = 10 (run 21). The sort
networks and the bank slices make up most of the difference, and the units that
hold nothing per group stay within a few cells of their ten-group size.

.. list-table::
   :header-rows: 1
   :widths: 34 18 24 24

   * - unit
     - instances
     - cells at GROUPS 8
     - cells at GROUPS 10
   * - ``ev_rx``
     - 1
     - 1,064
     - 1,059
   * - ``acc_front``
     - 1
     - 186
     - 217
   * - ``bank_slice``
     - 8 (10)
     - 4,244
     - 5,296
   * - ``fuse_ctrl``
     - 1
     - 131
     - 132
   * - ``sort_net``
     - 2
     - 4,618
     - 7,400
   * - ``peak_engine``
     - 1
     - 922
     - 931
   * - ``readout``
     - 1
     - 895
     - 903
   * - ``shot_seq``
     - 1
     - 1,399
     - 1,462
   * - ``spi_slave``
     - 1
     - 129
     - 128
   * - ``ctrl_regs``
     - 1
     - 1,265
     - 1,262
   * - ``mbist``
     - 1
     - 728
     - 856
   * - other
     -
     - 287
     - 419
   * - total cells
     -
     - 15,868
     - 20,065
   * - registers
     -
     - 3,610
     - 4,037
   * - macros
     -
     - 10
     - 12

The planned size of the derivative is about 17,000 cells, and its locked cell
ceiling of 34,000 is twice that, for the reason given under Cell count in
Sizes and margins.

Outline
-------

The outline was derived at the first floorplan, as under Die and core, and then
fixed. After the scan swap the cells take 350,694 um2, and the eight banks and two
buffers 1,364,641 um2. The spine is 300 um wide instead of 400 um, because the
eight-input sort networks have 62% of the cells of the ten-input ones. The core
width is rounded up to the site grid::

    2 x 60 + 2 x 685.49 + 4 x 20 + 300 = 1,870.98 um, on the grid 1,871.04 um

The pad ring and the supply ring gap are those of ``shingle``, so the die width is::

    1,871.04 + 2 x (320 + 40) = 2,591.04 um, on the grid 2,592 um

The core height gives 54% utilization and is rounded up to the row grid::

    (350,694 + 1,364,641) / 0.54 / 1,871.04 = 1,697.7 um, on the grid 1,701.00 um (450 rows)

The west side's 28 pads still set the die height of 2,888 um, so the die loses
100 um in width only. The core is centred in the die's height on the row grid,
with its lower left corner at (360.48, 593.46) um. A column of four banks is two
facing pairs with 20 um between them, 1,099.08 um high, and the macro stack fits
the core with 110.6 um to spare::

    191.34 + 150 + 1,099.08 + 150 = 1,590.4 um

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - ``shingle8``
     - ``shingle``
   * - die
     - 2,592 x 2,888 um
     - 2,692 x 2,888 um
   * - die area
     - 7,485,696 um2
     - 7,774,496 um2
   * - core
     - 1,871.04 x 1,701.00 um
     - 1,971.36 x 1,954.26 um
   * - core origin
     - (360.48, 593.46) um
     - (360.48, 468.72) um
   * - spine
     - 300 um
     - 400 um
   * - buffer channel
     - 150 um
     - 80 um
   * - macros
     - 1.36 mm2
     - 1.67 mm2

The netlist fills 53.9% of the core at the floorplan and 55% after placement.
The sign-off configuration ``shingle8`` has a goal of at most 7,485,696 um2 on
the die area, and the plan check in CI holds the placed die and core to the
figures above.

Macro placement and regions
---------------------------

The core keeps the arrangement of ``shingle`` (Floorplan, Core). Each column now
holds four banks as two facing pairs, so no bank needs a channel of its own. The
origins lie on the routing track grid.

.. list-table::
   :header-rows: 1
   :widths: 28 18 36 18

   * - macros
     - x (um)
     - y (um)
     - orientation
   * - banks 0 to 3 (west)
     - 440.64
     - 934.92, 1,254.54, 1,494.36, 1,813.98
     - MX, R0, MX, R0
   * - banks 4 to 7 (east)
     - 1,465.92
     - 934.92, 1,254.54, 1,494.36, 1,813.98
     - MX, R0, MX, R0
   * - fused buffers
     - 859.20, 1,316.16
     - 593.46
     - MX

The pin channel of each pair is 99.8 um high, and the two pairs of a column stand
back to back 20 um apart. Between the columns' halos the spine is 299.8 um wide.
The fused buffers sit side by side at the bottom of the core with their pins up,
centred under the spine, and the 320 capture registers stand within 75 um of
their macros' pins. The west and east strips of 60 um hold the pad registers,
the event FIFO sits in the north-west corner, and ``spi_slave``, ``ctrl_regs``
and ``mbist`` fill the band of about 260 um along the north edge. ``readout``
and ``shot_seq`` sit in the south-east, between the buffers and the east strip.

The channel above the fused buffers is 150 um high, against 80 um in ``shingle``.
The readout's address and data turn into it at the buffers' east corner, and in
the narrower core global routing there overflowed by 5 tracks with an 80 um
channel and by 3 with 110 um. Spine cells then spread into the wider channel,
and one gcell over it still overflowed by a track after the repairs of global
routing. Global routing therefore holds back 10% of Metal5 instead of 15%,
which Metal5 can spare at about 7% use over the die. Metal2, Metal3 and Metal4
are held back as in ``shingle``.

Power grid and fill
-------------------

The grid has the structure of ``shingle`` (Floorplan, Power grid). The eight
links from the north and south supply pads are drawn as the grid is built, as
pieces of at most 25 um side by side (Release 1.2, Pad links), so no TopMetal
shape needs a slot. Every layer is filled on one grid from the die's lower left
corner, as release 1.2 refilled only Metal2, Metal3 and Metal5 (Release 1.2,
Fill). The kit's fill spacing is checked across the whole die and finds no
shapes too close on any layer.

Scan chains and scan enable
---------------------------

The 3,610 flops form eight chains of 451 and 452 flops, a spread of 0.2%, from
``ev_data[7:0]`` to ``out_data[7:0]`` as in ``shingle`` (Test, Scan). The
stitch never lets an ev_clk flop and an spi_clk flop follow each other in a
chain. The first stitch made one such hop, and functional mode timed it as a
path between the two unrelated clocks at -2.5 ns. Trading the places of two
flops removed it.

scan_en is timed in its own mode, scan_enable, from the clock tree on, and the
flow's hold repair fixes its paths like any others. The enable tree is therefore
not held as placement built it, as it is for ``shingle``. This repair takes
the place of the delay chain that release 1.1 built from spare gates (Release
1.1, Scan enable).

Function at eight groups
------------------------

The defaults and limits that follow GROUPS come out as below.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - item
     - ``shingle8``
     - ``shingle``
   * - shots of each group in a default pixel of 64
     - 8
     - 7 for groups 0 to 3, 6 for the others
   * - DITHER_MAX at reset and least value stored
     - 7
     - 9
   * - RANK at reset and largest value stored
     - 3
     - 4
   * - groups that a pulse must reach at the default rank
     - 5
     - 6
   * - usable bins at the defaults
     - 925
     - 897
   * - sort network comparators and depth
     - 19 and 6
     - 31 and 7
   * - fuse pass
     - 519 cycles
     - 519 cycles
   * - BIST_FAIL_MAP bits
     - 10
     - 12

DITHER_MAX holds 7 to 15, since a write below 7 stores 7, and the draw of eight
dithers takes at least 8 cycles. At the default BINS_PER_TICK of 14.0
(0x0E00, or 3,584 in units of 1/256 bin) the usable limit is::

    1023 - ((7 x 3,584 + 128) >> 8) = 1023 - 98 = 925 bins

A write of RANK above 3 stores 3, so RANK runs from 0 to 3 and a fused bin is
high only where at least five of the eight groups are high.

The eight-input network has 19 comparators in 6 layers, and it sorts all 256
zero-one inputs. The first register stage holds the first three layers and the
second stage the last three, followed by the rank select. Wires are numbered
from the bank they come from, and each comparator puts the smaller value on its
first wire.

===== ===== ================================
layer stage comparators
===== ===== ================================
1     1     (0, 2) (1, 3) (4, 6) (5, 7)
2     1     (0, 4) (1, 5) (2, 6) (3, 7)
3     1     (0, 1) (2, 3) (4, 5) (6, 7)
4     2     (2, 4) (3, 5)
5     2     (1, 4) (3, 6)
6     2     (1, 2) (3, 4) (5, 6)
===== ===== ================================

The network fits its two stages, so the fuse pass budget (Sizes and margins,
Fuse pass cycle budget) holds unchanged. The pass takes 512 + 2 + 3 + 2 = 519
cycles, 3 inside the bound of 522, and the workload run of the derivative's
first full pass measured 519 (run 22). The clear sweep (516 cycles) and a BIST
run (10,255 cycles) do not depend on GROUPS.

BIST tests ten macros. Bank g sets bit g of BIST_FAIL_MAP, fused buffer 0 sets
bit 8 and fused buffer 1 bit 9, and bits 15 to 10 read 0.

Telling the parts apart
-----------------------

ID reads 0x5348 on every part. INFO gives GROUPS in bits 3 to 0 and the
revision in bits 15 to 8, so software tells release 1.0, the ten-group parts of
revision 2 and the derivative apart by INFO alone. Releases 1.1 and 1.2 share
their netlist and read alike.

.. list-table::
   :header-rows: 1
   :widths: 22 14 12 14 16 22

   * - part
     - INFO
     - GROUPS
     - revision
     - RANK after a write of 15
     - BIST_FAIL_MAP
   * - release 1.0
     - 0x010A
     - 10
     - 1
     - 9
     - bits 11 to 0, buffers in 10 and 11
   * - releases 1.1 and 1.2
     - 0x020A
     - 10
     - 2
     - 4
     - bits 11 to 0, buffers in 10 and 11
   * - ``shingle8``
     - 0x0208
     - 8
     - 2
     - 3
     - bits 9 to 0, buffers in 8 and 9
   * - ``shingle8_125``
     - 0x0208
     - 8
     - 2
     - 3
     - bits 9 to 0, buffers in 8 and 9

The speed grade ``shingle8_125`` is the same silicon as ``shingle8`` and
reads alike; its part marking tells it apart. BIST_FAIL_MAP is GROUPS + 2 bits wide, and software must take the fused
buffers' bits from INFO. Software that assumes ten groups would read a failing
fused buffer of ``shingle8`` as a failing bank 8 or 9.

Release 2.0
-----------

The derivative is released as 2.0 with the layout of its first full pass
(run 22). Its closing pass (run 24) gave these figures, all five modes at
the slow, typical and fast corners with 5% on-chip variation.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - ``shingle8``, release 2.0
     - ``shingle``, release 1.2
   * - worst setup, func (slow)
     - +1.023 ns
     - +0.674 ns
   * - worst hold, every mode (fast)
     - +0.070 ns
     - +0.057 ns
   * - scan_en hold from its pad (slow, fast)
     - +1.654 ns, +0.645 ns
     - +1.117 ns, +0.340 ns (read-back)
   * - workload power (typical)
     - 101.7 mW
     - 122.5 mW
   * - static IR, VDD and VSS
     - 1.03% and 0.88%
     - 1.04% and 0.96%
   * - idle standard-cell power against full load
     - 13.4%
     - 10.0%
   * - cells after synthesis, as sign-off records them
     - 15,838
     - 20,042

Its idle share is higher for two reasons. Its full load loses two banks,
and its clock trunk ahead of the gates, which every idle cycle drives,
costs 0.83 mW against 0.50 mW on ``shingle`` (run 23). The power bench
runs one round of eight shots at eight groups, so every group takes one
shot of the pixel in the full-load window, as the ten-group bench gives
each of its ten groups one.


Speed grade shingle8_125
========================

``shingle8_125`` is the eight-group die of release 2.0 signed off for a core
clock of 125 MHz (8.0 ns) at the slow corner, for sensor dies whose event bus
runs at up to 62.5 MHz. It is released as 2.1. Its netlist, DEF and GDS are
release 2.0's (run 25 found every clock and port group met on that layout),
so its function, register map, pads, die and power grid are 2.0's, and the
section on the derivative holds for it. INFO reads 0x0208 on both grades, so
software cannot tell them apart, and the part marking does. This section
gives what differs.

Source and files
----------------

The design's source is release 2.0's patched copy (release 1.1's RANK patch,
then the top's GROUPS = 8) with no further RTL change. ``make g125-src`` makes
that copy again in ``build/g8_125/src``, checks that its RTL equals release
2.0's copy, and applies one more patch to the bench copy,
``shingle8_125/bench_clocks.patch``: the event clock runs at 16.0 ns, a run
may set another period with ``+event_period_ns=``, and the overflow test
returns to the chosen period after its 100 MHz burst. Nothing else in the
bench changes. The sign-off command passes the design description's first
clock period to every bench run, so the core clock follows the description at
8.0 ns. Every build of the grade goes to ``build/g8_125``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - holds
   * - ``shingle8_125/design.json``
     - the design description on the grade's copy, clocks at 8.0, 16.0 and 40 ns, and a twelfth bench run, the workload at a 17.391 ns event clock
   * - ``signoff/shingle8_125.toml``
     - the sign-off configuration ``shingle8_125`` with its locked limits, on release 2.0's netlist, DEF and GDS
   * - ``constraints/shingle8_125/``
     - the five modes' SDC files, with every period in ``periods.sdc``
   * - ``shingle8_125/settings.tcl``
     - release 2.0's layout settings with the grade's SDC in every mode, for the flow's timing of the layout and the grade's views
   * - ``shingle8_125/netlist_clocks.patch``
     - the netlist benches' clocks at 8.0 and 16.0 ns, on the derivative's copy
   * - ``shingle8_125/shingle8_125.mk``
     - the make targets ``g125-src``, ``g125-g3-timing``, ``g125-g3-groups``, ``g125-groups``, ``g125-flow-timing``, ``g125-handoff``, ``g125-readback``, ``g125-signoff-run``, ``g125-scripts``, ``g125-ir-maps`` and ``release21-rebuilt``, and the CI targets ``g125-function``, ``g125-early-placed`` and ``group-slack-case``
   * - ``eco/release-2.1.sha256``
     - the netlist, DEF and GDS content of release 2.1, which are release 2.0's

Clocks
------

============ ================================================ ============ ===================
clock        source                                           period       setup uncertainty
============ ================================================ ============ ===================
core_clk     pad ``clk``                                      8.0 ns       0.240 ns
ev_clk       pad ``ev_clk`` through ``u_ev_clk_mux``          16.0 ns      0.480 ns
spi_clk      pad ``spi_sclk`` through ``u_spi_clk_mux``       40 ns        1.2 ns
out_div_clk  core_clk divided by 2, at ``u_out_clk_mux``      16.0 ns      0.480 ns
out_clk      out_div_clk forwarded at pad ``out_clk``         16.0 ns      0.480 ns
============ ================================================ ============ ===================

The setup uncertainty stays 3% of each period and hold 50 ps. BIST runs on the
functional clocks at 125 MHz, and scan shift, capture and the scan enable
change at 25 MHz from the clk pad, as on 2.0. Every crossing and the rst_n
input are bound at one core period, 8.0 ns, in every mode. ev_clk may run at
any rate up to 62.5 MHz: the core reads the FIFO once a cycle, which is twice
the bus's transfer rate at 62.5 MHz and more at any slower bus.

Port budgets
------------

The port budgets are the sensor's and the board's own delays, so they keep
their values in ns.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - interface
     - ``shingle8_125``
     - ``shingle8``
   * - event bus, west, against ev_clk
     - changes 2.0 to 7.8 ns after the edge of 16.0 ns; the chip captures within the 8.2 ns left
     - the same of 17.391 ns; 9.6 ns left
   * - east outputs against out_clk
     - valid 7.0 ns before the next edge of 16.0 ns, minimum 0 ns
     - the same of 17.39 ns
   * - SPI, north
     - inputs change 0 to 18 ns after the edge, spi_miso valid 20 ns before the next, of 40 ns
     - the same
   * - every port in the test modes
     - inputs change up to 18 ns after the edge, outputs valid 20 ns before the next, of 40 ns
     - the same

Throughput, fuse pass and frames
--------------------------------

At a 62.5 MHz bus with both codes valid the chip accumulates two events per
16.0 ns, 125.0 M events/s, and the core reads one event per 8.0 ns cycle, also
125.0 M events/s. The reader keeps up with the bus exactly, so the FIFO depth
is again set by latency: the writer counts at most 6 entries in use at full
rate, and the other 10 take up an ev_clk up to about 0.12% fast against half
of clk over the default window of 8,192 transfers. A slower bus leaves the
reader faster than the bus; at 57.5 MHz the chip accumulates 115.0 M
events/s, which the bench's twelfth run checks with no lost event.

The cycle counts do not change, only their time:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``shingle8_125`` at 125 MHz
     - ``shingle8`` at 115 MHz
   * - event rate at the bus's highest rate
     - 125.0 M events/s (62.5 MHz bus)
     - 115.0 M events/s (57.5 MHz bus)
   * - fuse pass, 519 cycles (at most 522)
     - 4.15 us
     - 4.51 us
   * - frame with its two idle periods, 1,034 out_clk periods
     - 16.5 us
     - 18.0 us
   * - pixel overhead besides the window, about 580 cycles
     - 4.6 us
     - 5.0 us
   * - shortest window that keeps the chip input bound, about 1,490 cycles
     - 11.9 us
     - 13.0 us

The fuse pass is the scanner's dead time between pixels, so the grade
shortens it by 0.36 us at any bus rate.

Macro read path
---------------

The read paths of the macros limit the core clock. From the 8.0 ns period
we take the 0.240 ns uncertainty, a bank's clock to output with the 5% late
derate and 0.32 ns for the setup of the capture flop. With the plan's 6.70 ns
for the bank's B_DOUT, 0.41 ns remain for the wire and the clock skew between
the macro and its capture register (review G1). On release 2.0's layout the
worst of these paths, bank 0's B_DOUT[16], has +0.349 ns: its clock to output
is 6.61 ns at its load (6.95 ns derated), the wire 1 ps, and the skew net of
the reconvergence credit 0.14 ns (run 25). About 130 MHz is the limit of
these SRAMs without a change to the read pipeline, so 125 MHz is the grade.

What differs from release 2.0
-----------------------------

Only the clocks and what follows from them: the periods and uncertainties
above, the bound on crossings and rst_n, the times of the fuse pass and the
frame, power at the workload, which scales with the clock, and the grade's own
SDC files, Liberty views and read-back in its views. The netlist, DEF, GDS,
register map, INFO, pads and package are release 2.0's.

Release 2.1
-----------

The grade is released as 2.1 on release 2.0's layout. Its first full pass
(run 26) gave these figures, and its closing pass (run 27) the same ones, all five modes at the slow, typical and fast
corners with 5% on-chip variation.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - ``shingle8_125``, release 2.1
     - ``shingle8``, release 2.0
   * - core clock at the slow corner
     - 125 MHz (8.0 ns)
     - 115 MHz (8.695 ns)
   * - worst setup, func (slow)
     - +0.349 ns
     - +1.023 ns
   * - worst hold, every mode (fast)
     - +0.070 ns
     - +0.070 ns
   * - least port margin, west bus (setup, slow)
     - +3.698 ns
     - +5.047 ns
   * - scan_en hold from its pad (slow, fast)
     - +1.654 ns, +0.645 ns
     - +1.654 ns, +0.645 ns
   * - workload power (typical)
     - 110.5 mW
     - 101.7 mW
   * - static IR, VDD and VSS
     - 1.12% and 0.95%
     - 1.03% and 0.88%
   * - idle standard-cell power against full load
     - 13.3%
     - 13.4%
   * - event rate at the bus's highest rate
     - 125.000 M events/s
     - 115.002 M events/s

Low-power revision shingle8_rev3
================================

``shingle8_rev3`` is revision 3 of the eight-group die, released as 2.2. It
has release 2.0's function at the ports, its pads, clocks, modes, port
budgets, register map, die, core, macro placement, pad ring, power grid and
fill, and it recovers idle power. Release 2.0 keeps a running clock in idle
on about 220 gates and registers spread over the core, and the trunk that
reaches them draws most of its 2.83 mW between pixels (run 28). In the
revision only the logic that must see an asynchronous request keeps its
clock, and that logic is placed in one group beside the clock's entry, so
the trunk ahead of the gates is a few buffers long. INFO reads 0x0308
(revision 3, eight groups), so software tells the revision from releases
2.0 and 2.1, and RANK still reads back 3 after a write of 15. The 125 MHz
grade stays on release 2.1.

Source and files
----------------

The design's source is release 2.0's patched copy with one more patch on the
RTL and the model, ``shingle8_rev3/low_power.patch``. ``make g8r3-src``
applies release 1.1's RANK patch, the top's GROUPS = 8 and then this patch
to a copy in ``build/g8r3/src``, checks that the patch touches the RTL and
the model alone and that INFO reads revision 3. The bench stays at release
2.0's content and runs unchanged. Every build of the revision goes to
``build/g8r3``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - holds
   * - ``shingle8_rev3/low_power.patch``
     - the revision's RTL and the model's revision number
   * - ``shingle8_rev3/design.json``
     - the design description on the revision's copy
   * - ``signoff/shingle8_rev3.toml``
     - the sign-off configuration ``shingle8_rev3`` with its locked limits
   * - ``shingle8_rev3/settings.tcl``
     - release 2.0's layout settings and the always-on region
   * - ``shingle8_rev3/shingle8_rev3.mk``
     - the make targets of the revision's build, sign-off, checks and views, and its CI targets
   * - ``shingle8_rev3/checks.mk``, ``tests/formal_rev3/``, ``tests/rev3/``
     - the root gates' proofs and the revision's own tests
   * - ``eco/release-2.2.sha256``
     - the netlist, DEF and GDS content of release 2.2

Clock gating
------------

The revision adds three root gates to the four of release 2.0, so that
every register behind a gate sits behind a root that is closed in idle.
Each enable is a register on the free clock, set a cycle ahead of the edge
it opens, and its request is the whole list of its unit's busy states with
the inputs that wake the unit. A wake input is a level from the free clock
or another domain that starts work, and inside the unit it acts only while
the unit's own enable is high. With the enable low, the unit's next state
therefore equals its state whatever its inputs do, which is the property the
root gate proofs check. A unit that counts one-cycle pulses from another
gated unit also follows that unit's enable a cycle later, so that it is open
in the cycle after each pulse.

.. list-table::
   :header-rows: 1
   :widths: 14 24 16 46

   * - root gate
     - clocks
     - enable register
     - request: busy states and wake inputs
   * - ``u_rx_cg``
     - ``ev_rx`` core side: read pointer, unpack stage, event outputs, overflow pulse
     - ``rx_clk_en_q``, 0 on the core reset
     - FIFO not empty (wake), lost count not yet seen (wake), a transfer held (``hold_first``, ``hold_second``), ``event_valid``, ``drop_idle`` and ``fifo_overflow`` high, and the accept window open
   * - ``u_seq_cg``
     - ``shot_seq`` core side, ``fuse_ctrl`` with the pass's RANK and MIN_SEP
     - ``seq_clk_en_q``, 1 on the datapath reset
     - RUN (wake), a pixel in progress (state other than IDLE), the stall pulse, the pixel's status flags, the offset pipeline, the shot request, a fuse pass or clear sweep in progress, and ``fuse_ctrl``'s count and delayed addresses until they are back at 0
   * - ``u_regs_cg``
     - ``ctrl_regs`` with the SPI handshake's core side and the counters
     - ``regs_clk_en_q``, 0 on the core reset
     - a synchronized read or write request not yet served (wake), the BIST start, counter clear and read answer pulses, ``fuse_done``, and the enables of ``u_rx_cg``, ``u_acc_cg``, ``u_seq_cg`` and ``u_readout_cg`` a cycle later
   * - ``u_acc_cg``, ``u_fuse_cg``, ``u_readout_cg``, ``u_bist_cg``
     - as in release 2.0
     - as in release 2.0
     - as in release 2.0

The sequencer's enable resets to 1 with the datapath, because ``fuse_ctrl``
leaves every datapath reset (``rst_n``, the soft reset and the end of BIST)
busy with its clear sweep. The receiver stays open while the accept window
is open, so that event timing inside the window is release 2.0's. The
register file follows the readout's enable, so that a soft reset written
while a frame streams with RUN low cuts the frame within the 9 core cycles
given under the interface's soft reset. ``fuse_done`` is in the register
file's own request because the register file registers the pulse before it
counts it.

BIST's done and refused flags move from the register file to ``mbist``'s
start logic on the free clock, where the start and its refusal are seen.
Both set on their event and clear when a start is accepted, and STATUS reads
them from there. A BIST start refused while the chip is idle therefore sets
BIST_REFUSED although the register file's gate closes in the next cycle.

In idle (RUN low, no events, no SPI traffic, clocks running) these
registers keep the free clock: the reset synchronizers, the clock-crossing
synchronizers (FIFO write pointer, lost count, SPI read and write
requests), the output clock's delay chain and divider, the seven root
enables, ``dp_hold_q``, and ``mbist``'s start, request, done, refused and
fail map registers. That is 54 flops of the core clock and mbist's two leaf
gates. The ev_clk side of the receiver and the east output domain run on
their own clocks as before.

Wake-up at the ports
--------------------

A closed root costs one cycle of wake-up, and the register file's wake-up
comes before the sequencer's. These counts at the ports move against
release 2.0, where the root concerned was closed, and every other count
stays:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - count
     - release 2.0
     - release 2.2
   * - SPI write, edge 32 to its register
     - 2 to 3 core cycles
     - 3 to 4 core cycles, within the 6 given
   * - SPI read, value taken after edge 8
     - 3 to 4 core cycles
     - 4 to 5 core cycles
   * - RUN written to the start of the pixel, its first shot_start and laser_trig
     - reference
     - 2 core cycles later
   * - first event of a transfer taken with the receiver closed, outside the accept window
     - about 43 to 52 ns
     - about 52 to 61 ns
   * - BIST_REFUSED set after a refused start, and BIST_DONE and BIST_REFUSED cleared after an accepted one
     - reference
     - 1 core cycle earlier

The read answer is one core cycle later too, so a read's data is ready at
edge 12 of the frame at the latest and more than three spi_sclk periods of
the SPI read turnaround remain. Inside the accept window the receiver is
open, and the event rate, the fuse pass (519 cycles) and the soft reset's
cut of a frame are release 2.0's. A transfer that becomes ready in the two
cycles before the first shot may now be accepted rather than dropped, which
lies inside the window's margin.

Placement and clock tree
------------------------

The always-on group is placed by query rather than by name: global
placement takes every register and clock gate whose clock pin is on the net
of the clk pad and puts it in a region of 180 by 110 um at the top of the
core, centred under the clk pad (x 1,272 to 1,452 um, y 2,184 to 2,294 um).
The output clock's delay chain and divider keep their place at the east
pads, since their registers time the forwarded clock, and so do the core
and datapath reset synchronizers. From the north edge those two roots would
root the reset trees of the whole core there, and in a first layout the
trees' buffers filled the channel above the fused buffers (120 tracks of
global route overflow, run 29). The tree builder then builds the trunk from
the clk pad to the group, and each root's tree behind its gate.

Power
-----

Idle standard-cell power must be at most 8.0% of full load and at most 1.69
mW, measured as release 2.0 measures it: ``make power-idle`` at the typical
corner with the flow's parasitics, the power bench in whole rounds of eight
shots at 115 MHz. The check compares the unrounded share. Workload power at
sign-off must stay at or below release 2.0's 101.7 mW (the locked goal). At
least 95% of flops stay behind a gate, and every root enable keeps at least
10% of the period in hand (``make clock-gates``).

Verification
------------

The locked bench runs unchanged on the revision. Each new root gate has a
proof on the RTL, with the gates transparent, that no register behind it
changes while its enable is low, and each proof has twins with one busy term
taken out of the enable, or the sequencer's enable reset to 0, that must
fail (``make g8r3-gate-proofs``, ``tests/formal_rev3``). The register file's
proof assumes that the pulses it counts come only in the cycle after their
unit's enable was high, and the receiver's, the sequencer's and the
accumulation front end's proofs show that of their pulses. ``make
g8r3-unit-idle-gates`` drives the core over SPI: a BIST start refused in
idle must set BIST_REFUSED, and RUN cleared 154 cycles into a pixel must let
the pixel, its fuse pass and its shots finish with exact counters
afterwards. Release 2.0's proofs of the mutants that no bench catches run on
the revision's sources too (``make g8r3-mutant-proofs``).

Figures
-------

The revision's first full pass (run 30) gave these figures, all five modes
at the slow, typical and fast corners with 5% on-chip variation.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - ``shingle8_rev3``, release 2.2
     - ``shingle8``, release 2.0
   * - idle standard-cell power against full load (typical)
     - 0.871 mW, 4.33% of 20.108 mW
     - 2.830 mW, 13.4% of 21.168 mW
   * - workload power (typical)
     - 100.5 mW
     - 101.7 mW
   * - worst setup, func (slow)
     - +0.941 ns
     - +1.023 ns
   * - worst hold, every mode (fast)
     - +0.037 ns
     - +0.070 ns
   * - static IR, VDD and VSS
     - 1.00% and 0.84%
     - 1.03% and 0.88%
   * - worst root enable in hand, func
     - 65.0% (``u_seq_cg``)
     - 73.2%
   * - flops behind a gate
     - 98.4%
     - 96.8%
   * - event rate, fuse pass
     - 115.002 M events/s, 519 cycles
     - 115.002 M events/s, 519 cycles

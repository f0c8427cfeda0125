Flow against sign-off
=====================

The routed report of the layout flow read scan shift setup at -0.325 ns,
with 24 failing recovery checks of rst_n in bank 9, where sign-off read
+1.335 ns on the same layout. We compared the two on the routed layout of
commit 48c247f, whose DEF is the one that the flow writes today. Sign-off
ran as ``signoff run signoff/shingle.toml -j 4 --only
slack,electrical,parasitics`` with ``-D pnr_dir`` set to the trial build,
and its scripts, logs and SPEF files under the run folder showed what it
reads.

Causes
------

The port nets of the pads. Each joins a pad's outside pin, its bond pad and
the port, and has no routed wire. The flow's extraction counts pin shapes
too, so it gave each such net about 1.6 pF (0.93 pF on the pad pin, 0.31 pF
on the bond pad and 0.38 pF at the port). Sign-off's extractor reads routed
wires only and leaves these 55 nets unannotated, so they carry the pad's
Liberty pin capacitance and the SDC's board load, as intended. Behind the
board driver of the SDC, rst_n then arrived 1.84 ns late with a 2.9 ns slew
in the flow (first line, pF) against 0.30 ns in sign-off (second line, fF)::

    2    1.8640    2.9030    2.1375    2.1375 ^ rst_n (in)
    2  244.0250    0.3980    0.2974    0.2974 ^ rst_n (in)

The clk, ev_clk and spi_sclk ports took a like delay, which showed up as
1.8 ns of extra clock latency at the slow corner.

Wire resistance. ``set_layer_rc`` in the platform's RC script stores its
estimation values in the database's layers, and the flow's extraction reads
resistance from there. On the same nets the flow's resistance was a fifth
to a half of sign-off's (median ratio 0.18; ``_0855_`` had 72.8 ohm against
145.0 ohm). With the technology LEF's resistances in force for the
extraction, the median ratio is 0.997.

Corners and modes. The flow read one nominal SPEF for every scene and timed
func and shift at the slow and fast corners. Sign-off writes one SPEF a
corner, with the capacitance scaled by 1.12 at slow, 1.0 at typical and
0.88 at fast, and times all four modes at all three corners. Both read the
I/O Liberty at every corner. The flow takes the platform's copy and sign-off
the kit's; the two differ only in dont_use attributes, an unused template
and one unused cell. Derates and uncertainties come from the same SDC files
in both, and both run with on-chip variation.

Fix
---

The routed stages now extract with the technology LEF's resistances and
then bring the estimation values back, write the SPEF without the nets that
have no wire, and write one copy a corner with the sign-off scale factors.
The filler stage and the new ECO stage time every mode at the slow, typical
and fast corners, each scene with the parasitics of its corner.

To separate timing from extraction, we also read sign-off's own three SPEF
files into the flow's twelve scenes. The flow then matched sign-off within
1 ps everywhere (func slow setup +0.356 against +0.357 ns, fast hold +0.043
against +0.043 ns), so the constraints and the timer agree and what remains
is extraction.

The flow's extraction still reads about 0.08 fF more per pin than
sign-off's (a median of 0.14 fF on two-pin nets and 0.81 fF on nets with
eight pins or more). That fits its counting of pin shapes, which the pad
nets showed, while the Liberty pin capacitance already holds them. Setup therefore reads 19 to 86 ps worse in
the flow than in sign-off, and hold 4 to 16 ps better. The ECO stage keeps
a hold margin of 0.03 ns for that reason.

Results
-------

Worst slack in ns on the layout of commit 48c247f. The flow's figures are
from the filler stage's report, before this change and after it, and
sign-off's are from the run above. Capture mode reads as shift and BIST as
func in both.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, flow before
     - setup, flow now
     - setup, sign-off
     - hold, flow before
     - hold, flow now
     - hold, sign-off
   * - func, slow
     - +0.454
     - +0.271
     - +0.357
     - +0.076
     - +0.126
     - +0.110
   * - func, typical
     - not timed
     - +3.427
     - +3.478
     - not timed
     - +0.077
     - +0.069
   * - func, fast
     - +5.158
     - +5.209
     - +5.242
     - +0.060
     - +0.047
     - +0.043
   * - shift, slow
     - -0.325
     - +1.270
     - +1.335
     - +0.076
     - +0.126
     - +0.110
   * - shift, typical
     - not timed
     - +4.149
     - +4.185
     - not timed
     - +0.077
     - +0.069
   * - shift, fast
     - +4.972
     - +5.750
     - +5.769
     - +0.060
     - +0.047
     - +0.043
   * - capture, slow, typical, fast
     - not timed
     - as shift
     - as shift
     - not timed
     - as shift
     - as shift
   * - bist, slow, typical, fast
     - not timed
     - as func
     - as func
     - not timed
     - as func
     - as func

The worst endpoints are the same in both: the sorter's middle_values_q[122]
for func setup at slow, bank 9's capture_q[16] recovery for shift setup,
and the SRAM inputs A_DIN[3] of bank 1 and A_ADDR[6] of bank 2 for hold.

ECO stage
---------

Stage 13 reads the filled layout with the filler stage's parasitics, times
all twelve scenes, and repairs only when an endpoint misses the ECO margins
(0 ns setup, 0.03 ns hold), a pin breaks a slew, capacitance or fanout
limit (pads aside, whose board load sign-off judges against their delay
tables), or a net has lost its wire. On the layout above it found nothing,
wrote the final layout unchanged (the DEF is identical to the filler
stage's) and copied its parasitics.

We planted misses on copies of that layout and ran the stage on them:

.. list-table::
   :header-rows: 1

   * - planted
     - found
     - changed
     - after, flow
   * - 12 cells of the worst func path down to size 1, rerouted
     - 117 setup endpoints, func slow -0.398 ns
     - 7 cells resized, 15 nets routed again
     - func slow +0.037 ns, router check clean
   * - driver of the most loaded signal net down to buf_1, one net's wire removed, hold margin raised to 0.06 ns
     - 3 limit pins, 6 hold endpoints, 1 unrouted net
     - 8 cells added, 17 resized, 86 moved by the repairs, 97 nets routed again
     - no miss left, fast hold +0.063 ns, router check clean

Sign-off on the first result read func slow setup at +0.133 ns and passed
its 84 slack and 37 electrical items. The legalizer moved only new and
resized cells. The 86 moves of the second case were made by the repairs
themselves, and the nets of those cells were routed again.

Not checked
-----------

The 86 ps by which the flow reads setup worse than sign-off at the slow
corner is open. Agreement would need the flow to extract as sign-off does,
from the DEF in a separate step. The bond pads' own plate capacitance,
about 0.3 pF a pad in the flow's old extraction, is now counted by neither
the flow nor sign-off. Sign-off was not run on the second planted case, and
no GDS, DRC or LVS was run on a layout that the ECO changed. The clock
checks were not compared.

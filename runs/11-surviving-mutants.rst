Surviving mutants
=================

The first full pass (run 05) left five mutants alive: four of the 30 drawn
over all modules and one of the 20 in control logic. We answered each with
a better test where an input sequence can show it, and with a formal proof
where none can. The design was not changed for any of them.

.. list-table::
   :header-rows: 1

   * - mutant (run 05 number)
     - change
     - answer
   * - 90, control
     - rtl/shot_seq.sv:99, the match of ``if (start)`` inverted in the logic
       of shots_left
     - caught by ``+test=ranks``: a SHOTS write that lands in the dither draw
       after a soft reset sweep must act only from the next pixel, and no
       pixel may fire its first shot before the pass of the pixel before can
       have ended
   * - 27
     - rtl/shot_seq.sv:257, draw_take stuck at 1 as the condition of a
       dither write
     - proved equivalent by the sign-off command itself on the new draw; the
       task ``dither`` below proves it too
   * - 15 (16 on the new draw)
     - rtl/sync_2ff.sv:13, the output stage of the read pointer
       synchronizer, bit 3, never reset
     - proved equivalent, task ``read_sync``
   * - 20
     - rtl/shot_seq.sv:78, pixel_drain never reset
     - proved equivalent, task ``pixel_drain``
   * - 30
     - rtl/ev_rx.sv:109, FIFO word 12 never reset
     - proved equivalent with test_mode static, tasks ``fifo_word`` and
       ``fifo_word_test_mode``

The proofs are in ``tests/formal`` and run with ``make mutant-proofs``.
Each task binds a checker to the unit that holds the mutated register. The
checker models the mutant as an unreset copy of the register beside the
real one and proves, by PDR from a start of zeros, that wherever the copy
can differ the unit's outputs do not read it. Each proof has an unguarded
twin that asserts the copy always equals the register, which must fail, so
every checker is seen to fail.

- Read pointer synchronizer, bit 3. Without its reset the output stage
  loads its first stage at every ev_clk rise, in reset or not. Its only
  reader is the FIFO's full flag, which acts only together with a captured
  transfer, so the proof asks that the unreset copy equals the stage in
  every state with a valid capture.
- pixel_drain. It is loaded at every pixel start and read only while the
  shots run, when the last shot sets the drain timer. The proof asks for
  equality in every state but idle, which is stronger.
- Dither entries with draw_take stuck at 1. Every cycle outside setup would
  then write the candidate into the entry of draw_group. The entries are
  read only while the shots run, and the proof shows that the copy equals
  them then, with a second assertion that every other entry agrees in every
  state.
- FIFO word 12. The word reaches the unpack stage only when the reader takes
  word 12, and after every reset the writer has written word 12 before the
  reader's synchronized pointer can pass it. This holds because both FIFO
  resets come from one source. The task ``fifo_word_free_resets`` releases
  the two resets independently and fails, as expected: a test_mode change in
  the middle of a reset release is the only way to separate them, and the
  interface specification keeps test_mode static.

With the new tests, ``signoff run signoff/shingle.toml --only
design,bench,coverage,mutants`` on commit a6be5cf and the bench of commit
bfe38a0 gave:

.. list-table::
   :header-rows: 1

   * - figure
     - run 05
     - now
   * - mutants caught, all
     - 26 of 30 (86.7%)
     - 27 of 30 (90%), 1 proved equivalent by the command, 2 set aside
   * - mutants caught, control
     - 19 of 20 (95%)
     - 20 of 20 (100%)
   * - lines, branches covered
     - 99.40%, 99.13%
     - 99.40%, 99.13%

Three mutants (16, 20 and 30) still count as survivors in the sign-off
report, since its proofs do not reach them. Their proofs above stand in the
project's own check. Assertions in the RTL cannot catch mutants here,
because the mutants check reads the RTL without them.

Scan shift and memory BIST on the final netlist
===============================================

Both simulations ran in the closing pass (run 13) on the final netlist that
the layout flow writes after its ECO stage, with the kit's cell, pad and SRAM
models, the project's model of the bond pad, and no cell delays. Each starts
from unknown registers in four states and fails when it cannot run or when
its bench does not end with its pass line.

Scan shift
----------

``make scan-shift-final`` holds test_mode and scan_en high and shifts every
chain from its scan input on ev_data[N] to its scan output on out_data[N], at
the 40 ns test clock. The chain lengths come from the stitch's chain report.
Each chain takes a flush of zeros, which clears the unknown state of
power-up, a flush of ones, whose first one at the output gives the chain's
length, a random pattern of its own and zeros to bring the pattern out. A
flush is the longest chain plus 8 cycles, 513 cycles, so each chain is
clocked 2,052 times, and every output bit from the first one on is compared.

.. list-table::
   :header-rows: 1

   * - chain
     - scan in, scan out
     - flops
     - cycles compared
     - result
   * - 0
     - ev_data[0], out_data[0]
     - 504
     - 1,549
     - pass
   * - 1
     - ev_data[1], out_data[1]
     - 505
     - 1,548
     - pass
   * - 2
     - ev_data[2], out_data[2]
     - 504
     - 1,549
     - pass
   * - 3
     - ev_data[3], out_data[3]
     - 505
     - 1,548
     - pass
   * - 4
     - ev_data[4], out_data[4]
     - 505
     - 1,548
     - pass
   * - 5
     - ev_data[5], out_data[5]
     - 504
     - 1,549
     - pass
   * - 6
     - ev_data[6], out_data[6]
     - 505
     - 1,548
     - pass
   * - 7
     - ev_data[7], out_data[7]
     - 505
     - 1,548
     - pass

The eight chains hold all 4,037 flops, and the chain check of the final
layout (``make check-scan-final``) finds every scan flop on exactly one chain,
clocked from clk in test mode and cleared by rst_n alone or never.

Memory BIST
-----------

``make bist-netlist`` starts BIST over SPI, as the interface specification
describes, with the datapath held in soft reset, polls BIST_DONE and reads
the fail map BIST_FAIL_MAP (one bit a macro: banks 0 to 9 in bits 0 to 9,
fused buffers 0 and 1 in bits 10 and 11). All twelve macros are tested in
every run. The two runs with a fault hold read data bit 5 of one macro at 0
at its pins.

.. list-table::
   :header-rows: 1

   * - run
     - macro contents at the start
     - fault
     - fail map
     - core cycles
     - result
   * - ones
     - all ones
     - none
     - 0x000
     - 10,480
     - pass
   * - random
     - random words
     - none
     - 0x000
     - 10,480
     - pass
   * - bank4
     - all ones
     - bank 4, B_DOUT[5] at 0
     - 0x010
     - 10,480
     - pass, bank 4 flagged
   * - buffer1
     - random words
     - fused buffer 1, A_DOUT[5] at 0
     - 0x800
     - 10,480
     - pass, buffer 1 flagged

The cycle count runs from the SPI write that starts BIST to the status read
that finds it done, SPI polling included. The interface specification gives
10,255 core cycles from the accepted start to BIST_DONE.

Not checked: the scan capture cycle (no ATPG patterns are run, only shifts),
and BIST at speed with cell delays, which the sign-off timing of the bist mode
covers instead.

==================================
Run place-3: lane operand pipeline
==================================

The lane RTL was pipelined against the paths of place-2 and both levels were placed again with
``make place-gre_top`` at 6 threads (commit 2611a93). Every change kept the lane bit-exact to the model, and the
lane bench passes all nine runs. The worst repairable bin now takes 1,490 cycles (1,437 before), still under the
1,536-cycle goal.

Changes:

- each unit (scaling, Levinson-Durbin, autocorrelation) registers its CMAC request ahead of the shared multiplexer;
- scaling and Levinson-Durbin select indices and read operands in separate stages;
- the divider holds its operands for a cycle before it starts;
- each CMAC multiplier forms two 16x8 partial products, added in the existing sum stage;
- autocorrelation and drain each have their own mask lookup, and the order limit is registered;
- an ungated flop keeps the lane's root gate open during reset and one cycle after, so the SRAMs see clock edges
  with ``A_BIST_EN`` low before the first functional access (this fixed the ``bist_reset`` run).

.. list-table::
   :header-rows: 1

   * - level
     - WNS before (ns)
     - WNS after (ns)
     - TNS before (ns)
     - TNS after (ns)
   * - gre_lane
     - -12.20
     - -6.31
     - -13,082
     - -5,295
   * - gre_top
     - -4.99
     - -5.62
     - -1,884
     - -2,045

The pipeline registers raised the lane to 58,870 cells and 7,755 flops, so the outline at 56% grew to
2,190.24 x 914.76 um and the die to 4,490.64 x 2,245.32 um. The top's own paths meet (the worst reported
top-only path has +0.39 ns); its negative slack runs through the lane views.

Remaining lane paths, from the placed database::

    -6.3  CMAC sum_first -> acc_re / acc_im (40-bit accumulate behind a fan-out chain of about 80 loads)
    -5.1  autocorrelation pick chain: started -> request register (window_distance, fifo_count, window_near)
    -4.8  prediction and autocorrelation bank requests -> SRAM pins (record_head, position -> u_macro)
    -4.8  gap-scan mask lookup -> reciprocal cache -> pending_reciprocal
    -3.9  divider bit_index -> remainder

The flow still has no timing repair, so ``repair_design`` only buffers fan-out with chains of small buffers. The
next step is a register stage on the bank arbitration, a pre-registered autocorrelation pick per CMAC, a split
accumulate, and ``repair_timing`` in the flow. Registering the prediction units' CMAC requests was tried and
reverted, because it broke bit-exactness and cost 31 cycles a bin.

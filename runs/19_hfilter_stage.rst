Horizontal filter stage at global route
=======================================

Run 19 takes 278e964, the horizontal filter with its folds registered a cycle ahead of the
weights (design review D15), from synthesis to the global route's repair (``make global-route``
in a clean clone, committed thread counts), beside run 18's ECO and a CI rehearsal. It does not
hold the wrapper copies of ``bist_active`` (D14), which were merged after it started.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 18 (1045481)
     - Run 19 (278e964)
   * - Synthesis, cells without buffers and ties / flops
     - 56,805 / 11,952
     - 56,242 / 12,187
   * - Placed func setup at slow, ideal clocks
     - -0.336 ns (u_hfilter.part_q)
     - +0.372 ns (SRAM read data registers)
   * - Tree stage after repair, setup / hold
     - +0.056 / +0.050 ns
     - +0.089 / +0.050 ns
   * - Global route before repair, setup WNS / TNS
     - -1.120 / -31.60 ns
     - -0.841 / -6.55 ns
   * - Global route after repair, setup WNS / TNS / hold
     - -0.372 / -0.80 / -0.014 ns
     - -0.182 / -0.18 / +0.022 ns
   * - Overflow, hold cells
     - 0, 0.9%
     - 0, 1.0%

After repair one endpoint is left, ``u_datapath.u_vfilter.high_q[9]`` at -0.18 ns, on the
vertical filter's weighting, which has the same shape as the horizontal filter's had. The next
two endpoints pass at +0.05 ns. Run 19 was not routed in detail. Its scan stage gave 16 chains of
761 to 762 flops with 3 lockup latches, and its macro clock lead at the tree stage is 1.789 ns
at slow and 0.725 ns at fast.

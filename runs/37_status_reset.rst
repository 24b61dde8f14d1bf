Status registers kept across rst_n alone, make signoff stopped in the ECO (run 37)
==================================================================================

After an odd number of frames since the last core reset, a pulse of rst_n alone cleared the APB
status registers (FRAME_COUNT and KP_COUNT read 0 instead of 1 and 18), and after an even number
it left them alone. ``rtl/sfe_config.sv`` reset the status words and their toggle together on
rst_n. With the toggle at 1, its reset was a toggle edge to the pclk side, and
``rtl/sfe_apb_regs.sv`` copied the words that rst_n had just cleared.

7303fec resets the status words and their toggle only on a new clk reset synchronizer
(``u_status_reset``) whose input is rst_n or preset_n, so it is asserted only while both resets
are asserted. rst_n sets a restart flag instead, and the next end-of-frame record writes the counts
since rst_n (FRAME_COUNT 1). The other clk, pclk and tck crossings were read for the same fault
and needed no change: the commit request and acknowledge are levels, the BIST start request is
taken on its rising edge and ignored for two cycles after rst_n, and BIST done is a level read by
the TAP. e7dd2ba adds the case to bench run ``resets``: rst_n pulses after one frame, after two
frames and 2 clk cycles after an end-of-frame record. On the RTL before 7303fec it fails with 9
errors, and on 7303fec it passes.

Run 37 is one ``make signoff SIGNOFF_FLAGS=--record`` of 4341c2e (the RTL of 7303fec, with the
bench of e7dd2ba and the documents after it) in a fresh clone with an empty build folder and the
committed thread counts, started at 12:44:54 (UTC). A CI rehearsal of 4341c2e ran beside it from
12:45 to 13:07 at nice 10. The run did not reach sign-off: it was stopped at 18:20 in the
ECO's first func round, whose routing call had spent 51 minutes on its pass 5, on one thread, with
56 violations left, and had started pass 6. With the sign-off run and the project's checks still
ahead (about an hour and a half on run 35), the run could not end within the time left.

.. code-block:: text

   start                    12:44:54
   synthesis                12:46:11
   floorplan to placement   12:52:21
   scan stitching, trees
   and repair               13:01:59
   global route             13:10:22
   detailed route           14:33:19   (01:20:24 elapsed; 8 violations left to the finishing stage)
   finishing stage          16:03:40   (3 rounds; round 1 took 68 minutes, its passes 4, 6 and 8
                                        10 to 26 minutes each on one thread)
   ECO capture round        16:19:28
   ECO shift round          16:29:48
   ECO func round 1         repair and sizing done; routing from about 16:32, pass 4 11 minutes,
                            pass 5 51 minutes (56 violations); stopped at 18:20 in pass 6

Figures from the stage logs, against run 35 (f113af2, the same floorplan and flow):

.. code-block:: text

                        run 37                              run 35
   synthesis            67,148 cells, 56,233 without        67,368 cells, 56,311;
                        buffers and ties; 12,204 flops      12,201 flops
   utilization check    52.83%: PASS (make utilization      52.84%: PASS
                        on the run's placed database)
   placement            1,288,538 um2, 57.0% of the rows    1,287,545 um2, 57.0%
                        func WNS -0.462 ns (slow, ideal),   -0.179 ns
                        TNS -7.87 ns
   scan chains          16 chains of 762 to 763 flops, 3    the same
                        lockup latches (make scan_chains on
                        the finishing stage's database: PASS)
   clk tree, slow       mean 4.169 ns, spread 0.948 ns      4.470 ns, 1.257 ns
   macro clock lead     at least 1.803 ns slow, 0.725 ns
                        fast (tree stage)
   tree-stage repair    func setup +0.055 ns, hold +0.050;  +0.109 ns, +0.050 ns;
                        hold cells 10,402 um2 (0.7%)        20,526 um2 (1.4%)
   global route         0 overflow; setup -1.503 ns before  0 overflow; -0.664 ns before
                        repair, -0.047 ns after; hold       repair, +0.014 ns after; hold
                        -0.134 ns (to the ECO)              -0.067 ns
   detailed route       8 violations after pass 20          0 after pass 13
   finishing stage      0 routing, 0 antenna violations     0, 0
                        after 3 rounds
   ECO                  capture: hold -0.081 ns             capture: hold -0.131 ns
                        shift: hold -0.064 ns               shift: hold -0.070 ns
                        func 1: setup -0.924 ns, hold       func 1: setup -0.786 ns
                        +0.030 ns; 31 slow drivers (19
                        sized, 12 buffered)
                        not finished                        4 func rounds, setup +0.074 ns
   clk port registers   -0.262 to +0.474 ns at slow on the  -0.226 to +0.507 ns; +0.504 ns
   (ECO's extraction)   finishing stage; 4 outside the      after the last func round
                        0.45 ns window, 4 swapped; -0.251
                        to +0.404 ns on the next two

The placed func WNS misses the project's -0.46 ns by 2 ps. The worst path runs from
``u_bist.bist_index[1]`` to ``u_ring_mem_1``'s ``din_q[3]`` through the broadcast buffers of the
BIST bus (``broadcast_13_west``, an ``sg13g2_buf_4`` with 4.67 ns of estimated wire). The path does
not pass through the logic that 7303fec changed. No fix was tried in this run, and the tree
stage's repair ended at func setup +0.055 ns and hold +0.050 ns. From
``build/flow/reports/place_setup.rpt``:

.. code-block:: text

   Fanout      Cap     Slew    Delay     Time   Description
        2    0.116    0.736    0.805    0.805 ^ u_bist.bist_index[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        8    0.933    0.362    0.686    1.491 ^ fanout28952/X (sg13g2_buf_4)
        2    0.012    0.255    4.671    6.162 ^ broadcast_13_west_028425/X (sg13g2_buf_4)
        ...
        2    0.085    1.283    1.080    8.618 ^ u_ring_mem_1/_0813_/Y (sg13g2_o21ai_1)
        1    0.003    0.080    0.482    9.099 ^ u_ring_mem_1/_1024_/X (sg13g2_mux2_1)
                                       -0.462   slack (VIOLATED)

Not done in this run: the ECO's func rounds after the first, the GDS, the hand-off views, the
picture of the final layout, the sign-off run and ``make checks`` (but ``utilization`` and
``scan_chains``, run by hand on the run's databases). Sign-off's clocks and the ir_bist check,
which missed on run 35's layout, were not measured on a layout of 7303fec. The picture below is
the finishing stage's database (``build/back/10_finish.odb``), drawn by ``flow/scripts/picture.tcl``
with the database path changed.

.. image:: 37_finish.png
   :width: 300

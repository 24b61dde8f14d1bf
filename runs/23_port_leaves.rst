Port registers moved to a nearer clock leaf in the ECO
======================================================

Run 23 tries the ECO step of 7a58e52 on run 20's finishing-stage database
(``build/back/10_finish.odb`` of run 20, copied into a build folder of its own, with the ECO's
extraction of it, ``10_finish_slow.spef`` and ``10_finish_fast.spef``). It ran the capture round
with the new step and four threads, then the extraction of its result. The shift round was
started to read the extraction and stopped after its first figures, to give run 20's sign-off
run the cores. Design review D17 is the finding.

The step
--------

``flow/scripts/port_clocks.tcl`` finds the registers on each clock's port paths by walking the
netlist from the data ports through logic to the first register (300 for clk, 65 for pclk, 22 for
tck). A register whose clock arrives more than 0.45 ns from the mean at slow or fast trades its
clock pin's net with a plain register of the same clock domain (the same clock gate, or none)
within 150 um whose own arrival is within 0.44 ns of the mean and at least 0.08 ns nearer to it.
The partner with the least offset plus 0.001 ns per micron of distance is taken. Leaf fanout
stays as it was and no cell is added. The two nets lose their wires and are routed with the
round's hold buffers.

Three settings were read first with a planning script on the same database (not committed; it
calls the same procedure and saves nothing):

.. code-block:: text

   window   partner window  gain   reach   port registers outside  swapped  worst after (estimate)
   0.40     0.25            -      60 um   52                       1        +0.568 ns
   0.45     0.35            0.05   60 um   5                        1        +0.568 ns
   0.45     0.35            0.05   150 um  5                        2        +0.568 ns
   0.45     0.44            0.08   150 um  5                        5        +0.438 ns

Most of the registers around the three worst are behind clock gates (the orientation bins, the
SRAM wrappers' read data), so they are no partners; the plain leaves in the north-west corner
arrive at +0.39 to +0.44 ns.

Results
-------

From ``eco_port_clocks_clk.rpt`` and the round's log:

.. code-block:: text

   register                                   slow    fast   partner                              slow    fast    um
   u_ring_mem_1/din_q[0]                      0.568   0.308  u_ring_mem_1/bist_din_q[0]           0.389   0.187   22.5
   u_frontend.u_pixel_in.beat_data_0[29]      0.528   0.280  u_frontend.u_ring_ctrl.row_early[152] 0.436  0.219   46.9
   u_frontend.u_pixel_in.beat_data_0[28]      0.528   0.280  u_frontend.u_ring_ctrl.row_late[176]  0.400  0.198   83.2
   u_frontend.u_ring_ctrl.row_late[20]        0.458   0.268  u_frontend.u_ring_ctrl.row_late[84]   0.110  0.043   66.7
   u_frontend.u_ring_ctrl.row_early[276]      0.458   0.267  u_frontend.u_ring_ctrl.row_early[266] 0.107  0.042   98.3

   clk port registers, against the mean    slow               fast
   before (10_finish extraction)           -0.259 .. +0.568   -0.116 .. +0.308
   round's own estimate after the swaps    -0.259 .. +0.438   -0.116 .. +0.218
   next extraction (11_capture)            -0.259 .. +0.442   -0.116 .. +0.222

pclk (-0.011 to +0.104 ns) and tck (-0.067 to +0.197 ns) had none outside the window. The capture
round's own repair was as in run 20: hold -0.099 ns before, 4 hold buffers, 0 routing violations.
On the next extraction the shift round read setup +3.777 ns and hold -0.063 ns before its repair,
as in run 20, and 146 slew and 117 capacitance misses, also as in run 20 (they belong to the
func round).

The swapped leaf nets were checked in ``11_capture_slow.spef``: on ``clknet_leaf_259_clk_regs``,
``clknet_leaf_258_clk_regs`` and ``clknet_leaf_288_clk_regs`` every pin of the net is joined to
the driver through the extracted resistors. The round's log said "0 nets lose their wires for
rerouting", as the test-mode rounds of runs 18 and 20 did after their hold buffers; the nets were
routed all the same. The step now drops the two nets' wires itself (7a58e52), which this run did
not yet do.

What this does not show
-----------------------

- Sign-off's own figure after the swaps: no sign-off run read this database. Run 20's sign-off of
  its layout without the step is the comparison (its record).
- The partners' own paths after the func rounds: the partners take the port registers' later
  arrival (up to +0.568 ns); the func rounds time and repair their paths on each extraction.
- The north-west corner keeps its plain leaves at +0.39 to +0.44 ns against sign-off's 0.5 ns.

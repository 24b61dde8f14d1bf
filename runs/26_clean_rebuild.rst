Clean rebuild of main from an empty build folder (in progress)
==============================================================

Run 26 is ``make signoff`` in a clone of its own with an empty build folder, the candidate for the
clean run that issue 10 asks for. It was started at 2fdf29f (08:43, nice 19, beside run 24). It
stopped when that session ended, during detailed routing. The next session pulled main into
the clone (18e599f, with ebafb0c's ECO change; 7dfd9cc later, with ``ir_bist``'s precision
change) and ran ``make signoff`` again. The stages' content stamps kept everything up to the global route. Detailed
routing restarted from its input, and every later stage follows. The committed thread counts
were used throughout (8 for the flow, 14 for routing and the ECO).

Stage figures, from the run's log:

.. code-block:: text

   synthesis        67,368 cells (1,103,790 um2); 56,311 without buffers and ties; 12,201 flops
   floorplan        1,206,540 um2 of cells over 2,353,904 um2 beside the macros: 51.3%
   placement        1,292,582 um2, 55.7% of the rows beside the macros
   tree, func       before repair setup -2.329 ns, hold -0.239 ns
   repair           func +0.055 ns setup, +0.050 ns hold after the capture and shift rounds;
                    hold cells 9,341 um2 (0.6%); macro clock lead 1.708 ns slow (u_ring_mem_3)
   clk tree         mean 4.081 ns slow, 1.743 ns fast, 11,854 sinks; 4,185 clock cells
   global route     0 overflow; func setup -0.709 ns, hold -0.069 ns before repair;
                    after repair setup -0.009 ns, hold -0.211 ns (left to the ECO's hold rounds)
   detailed route   0 violations (5,660 s)
   finishing        0 routing violations after 3 rounds; 1 antenna violation left by the
                    global router's count (5,084 s)
   ECO capture      hold -0.117 ns at fast; clk port registers -0.294 to +0.601 ns at slow;
                    5 swaps onto nearer leaves, +0.445 ns estimated after them

The flow's printed lines up to the global route's repair (``sift_fe:`` lines of run 20's and run
26's logs, compared by ``diff``) are the same except for the grid's two west-end straps and their
TopMetal1 share (20.5% and 19.8% against 20.3% and 19.6%), one clock guide track (10,133 against
10,134), the global route's TNS before repair (-5.04 against -5.05 ns) and 17 um2 fewer hold
cells after its repair. Run 20 was built at 4bc2e88; between the two commits the flow's inputs
changed, ahead of the ECO, only in the grid (050bd04).

State at landing: the ECO stage was running. Its later rounds, the finishing views, ``make
checks`` and the sign-off verdict are not yet read. They are in the clone's log
(``run26b.log`` beside the clone) and its build folder.

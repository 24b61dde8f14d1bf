Closure rebuild with clock gates, to detailed routing
=====================================================

Run 15 takes the RTL batch of the run 14 review (design review D6 to D9 and D3) from synthesis
with an empty build folder: clock gates on every register bank of eight or more flops with one
load enable, the setup fixes in the RTL, the level-3 kernel, the broadcast trees to the SRAM
wrappers, repair margins, the func-only electrical repair of the ECO and the added VDD strap at
the logic strip's east end. ``make signoff`` started at c1511cd with 8 threads and reached global
routing four times (15a to 15d). The make run was stopped after 15d, because the register clock
tree's trunk detoured on the global routes. With the clock nets routed first (15e, 2640a8d), the
global route, its repair and detailed routing were run by hand on the same tree-stage database.
Detailed routing left 7 violations. No layout of run 15 has been through the ECO or signed off.

Synthesis and placement
-----------------------

Synthesis gives 195 clock gates (sg13g2_slgcp_1) and 11,888 flops. Without buffers and ties the
netlist has 56,579 cells and 1,004,974 um2, against 67,221 cells and 1,065,261 um2 in run 14, so
the gates took out about 10,600 enable cells. Placement (c1511cd, again at e5e1f89 with the same
figure):

.. code-block:: text

   sift_fe: func mode, slow corner, worst setup slack in group clk 0.171 ns
   sift_fe: func mode, fast corner, worst hold slack in group clk -0.317 ns
   sift_fe: placed cell area 1271250 um2, 54.8% of the rows beside the macros

The worst placed path is an SRAM read, u_dog_mem_2/u_macro to u_dog_mem_2/rdata[0], which gains
the macro clock lead at the tree stage. Run 14 placed at -0.800 ns on the orientation histogram,
so the placed_func_wns target (-0.46 ns) is met with 0.63 ns to spare. The scan stage stitched 16
chains of 743 flops with 3 lockup latches.

.. image:: 15_place.png
   :width: 300

Tree and repair
---------------

The tree builder takes each gate as a sink of a tree of its own ("Clock net clk for macros has
189 sinks", "clk_regs for registers has 5914 sinks") and builds a subtree under every gate. Its
level balancing option is obsolete in this OpenROAD (CTS-0132).

.. list-table::
   :header-rows: 1

   * - Figure (tree stage)
     - Run 14
     - Run 15
   * - clk arrival at slow, mean and range
     - 4.336 ns, 4.065 to 4.546 ns
     - 4.183 ns, 3.844 to 4.642 ns
   * - clk arrival at slow, 5% to 95%
     - 4.155 to 4.459 ns
     - 4.011 to 4.467 ns
   * - Clock cells
     - 2,281 (59,086 um2)
     - 4,132 (121,474 um2)
   * - Macro clock lead, slow and fast
     - 2.137 and 0.916 ns (final layout)
     - 1.809 and 0.727 ns, no delay cell
   * - Func setup and hold after repair
     - +0.050 and +0.050 ns
     - +0.104 and +0.050 ns
   * - Hold cells
     - 2,580 um2 (0.2%)
     - 11,006 um2 (0.8%)

The test modes' hold repair did not cost func setup (D9): func read -0.005 ns after the first
func round and -0.005 ns again before the last one, which took it to +0.104 ns. pclk's tree came
out 0.67 ns ahead of clk's mean with two delay cells, against run 14's 0.04 ns; the cause was not
looked into.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Pass
     - Change
     - Overflow
     - Router time
     - Func setup and hold on the routes
   * - 15a
     - c1511cd
     - 7 (Metal3 2, Metal5 5)
     - 30 min
     - not timed
   * - 15b
     - broadcast trunks taken out (e5e1f89)
     - 25 (Metal3 10, Metal5 14, Metal2 1)
     - 36 min
     - not timed
   * - 15c
     - Metal3 and Metal5 derated 10% (02457d9)
     - 0
     - not recorded
     - -4.110 ns (TNS -1,480 ns) and -2.479 ns
   * - 15d
     - clock nets on Metal4 to TopMetal1 (5a6d934)
     - 0
     - 3 min
     - -3.125 ns (TNS -551 ns) and -1.629 ns

In 15a every overflow lay in one column of routing cells at x 475 um, y 1,678 to 1,865 um, the
mouth of the pair channel between u_ring_mem_2 and u_ring_mem_3, and five of the seven congestion
entries named the broadcast trunk nets. Each net's column trunk sat at its pair buffers' centroid,
so the 42 trunks met there. 15b fed the pair buffers from the driver and left 25 overflow in the
same column of cells, at one or two tracks a cell, with the router proposing an 11% Metal3
derating; at 10% the overflow went. Run 14 had routed in one minute with seven extra iterations
and read -1.565 ns and -0.481 ns before its repair.

The routes then broke the clock tree. In 15c the worst hold path launched from a gated register
of the orientation unit at 1.788 ns at fast and captured through the register tree at 4.672 ns.
The register tree's trunk buffers stand in the column channel (x 1,177 to 1,260 um), and their
nets run 800 um west into the logic strip to climb and come back:

.. code-block:: text

   clknet_1_1_1_clk_regs guides x 360 to 1188 um, y 1936 to 2217 um
     pins clkbuf_1_1_2_clk_regs (1186, 2212) and clkbuf_1_1_1_clk_regs (1189, 1944)
   0.219 pF    0.472 ns ^ clkbuf_1_1_1_clk_regs/X (sg13g2_buf_8)    slow, 15d
   0.232 pF    0.433 ns ^ clkbuf_1_1_2_clk_regs/X (sg13g2_buf_8)
   0.277 pF    0.477 ns ^ clkbuf_1_1_3_clk_regs/X (sg13g2_buf_8)

The column channel is full of cells (picture above) and is the only path north to south through
the macro columns below TopMetal1. Putting clock nets on Metal4 to TopMetal1 (15d) shortened the
detour's effect but kept the path. The gates' own tree does not run through that channel, and in
15d the worst hold path still launched from a gated register (u_datapath.decimate_count[8]) at
1.604 ns at fast and captured at u_datapath.dec_x[7] through the register tree at 3.523 ns, whose
trunk stages took 0.18 to 0.38 pF each. Repairing hold
on that skew would fill the layout with delay cells, so the make run was stopped after 15d.

A probe after the run, on run 15's repaired tree-stage database, routed the clock nets alone
(every other net held back as special) with the same layers and deratings. The trunk then went
straight, clknet_1_1_1_clk_regs taking guides from x 1,181 to 1,188 um, and func hold on the
routes read -0.131 ns at fast with the signal nets still unrouted, against -1.629 ns in 15d. So the
tree is sound and the detour comes from the order in which the channel's tracks are shared.
Routing the held nets afterwards in the same session, by releasing them inside an incremental
global route and touching one pin of each, stopped OpenROAD with a segmentation fault twice. A
second global route with the clock nets held back in their turn kept the clocks' guides and read
setup -2.663 ns (TNS -90 ns) and hold -0.133 ns before repair, but the estimator then warned of
missing routes to more than 1,000 pins, so those figures are not complete, and that pass does
not see the clocks' tracks as used (its scripts and logs were kept outside the
repository).

Clock nets routed first (15e)
-----------------------------

The global route stage now routes the clock nets first, with every other net held back as
special, and then the signals with the clocks held back (2640a8d). The stage and the repair on
the routes were run by hand on run 15's tree-stage database:

.. code-block:: text

   sift_fe: 3721 clock nets routed first
   sift_fe: global route overflow 0
   sift_fe: global route func mode: setup WNS -2.514 ns, TNS -87.33 ns at slow, hold WNS -0.042 ns at fast
   sift_fe: global route repaired func mode: setup WNS -0.109 ns, TNS -0.18 ns at slow, hold WNS -0.036 ns at fast,
            cell area 1422533 um2, utilization 61.3%, hold cells 13178 um2 (0.9%)

Run 14 read -0.686 ns after the same repair. The signal pass does not count the clocks' tracks
as used (24.1% of all tracks in use against 27.1% in 15d), so the detailed router must resolve
what the two passes share.

Detailed routing (15e)
----------------------

``detail_route.tcl`` at 14 threads on the repaired global routes of 15e, by hand: 57 minutes, 20
passes, 7 violations left.

.. code-block:: text

   Pass        1       2       3      4    5    6    7    8    9   10  11  12  13 to 20
   Violations  77,215  36,138  32,121 3,545 896  611  573  270  132  70  17  17  7 to 10

Run 14 started at 54,498 and reached 0 after pass 8. Of the 896 violations in the report after
pass 5, 689 lay at x 310 to 400 um, the logic strip's east end, where the rows stop at x 380 um
and signals leave for the macro channels; 268 of them were Metal2 shorts. That is where c1511cd added the VDD
strap at x 365 to 370 um, whose four-column via stacks on every VDD rail take Metal2 to Metal5
tracks along the strip's whole height; whether those stacks cause the violations was not
tested. The 7 left are Metal5 shorts and TopMetal1 spacing to VSS
over u_grad_mem_2 (x 1,645 to 1,750 um, y 1,867 to 1,943 um).

The routed database was extracted as the ECO extracts it (kit rules, capacitance times 1.12 at
slow and 0.88 at fast) and timed in three modes, before any ECO:

.. code-block:: text

   sift_fe: routed 15e func mode: setup WNS -2.909 ns, TNS -19.28 ns at slow, hold WNS -0.127 ns at fast
   sift_fe: routed 15e func mode: 795 pins over their slew limit, 397 over their capacitance limit
   sift_fe: routed 15e capture mode: setup WNS 4.344 ns, hold WNS -0.127 ns at fast
   sift_fe: routed 15e shift mode: setup WNS 4.344 ns, hold WNS -0.127 ns at fast

The worst setup endpoints are u_keypoint.u_grad_ring.smp_data[0] to [14] (-2.91 to -1.62 ns),
the gradient ring's sample select behind the gradient SRAMs' read data. Of the 1,192 slew and
capacitance misses, 451 are on placement buffers, 320 on unnamed logic cells, 178 on the gradient
and ring wrappers' logic and read-data registers, and 33 on the gradient ring's input registers,
so they lie mostly on signal nets, which the signal pass routed without seeing the clocks' tracks.
Run 14 read -0.925 ns and 87 pins over capacitance on its finishing-stage layout before its ECO.

The finishing stage (``finish.tcl`` at 10 threads, by hand) found 253 antenna nets on the routed
layout and put in 546 diodes. Its first routing round had come down from 14,390 violations to 86
after eight passes, 30 minutes in, when it was stopped so that the work could land.

Not done, and the next step
---------------------------

The finishing stage was stopped, and the ECO, the views and the sign-off run were not made for
run 15, so the sign-off figures in the README stay run 14 B's. Routing the clock nets first
(15e) repaired the tree on the global routes, but the signal pass does not count the clocks'
tracks, and the detailed router then needed 20 passes and left longer signal nets. The next pass:

- counts the clocks' tracks in the signal pass (a capacity reduction along the clock routes), or
  builds the register tree's trunk in the logic strip and the pair channels, out of the column
  channel;
- tests whether the VDD end strap's via stacks cause the violations at the strip's east end;
- gives the gradient ring's sample select, behind the gradient SRAMs' read data, a stage or a
  placement near the macros;
- then runs one clean ``make signoff``.

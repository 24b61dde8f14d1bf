Closure rebuild with the gradient ring pick split by macro pair
===============================================================

Run 16 is ``make signoff`` from synthesis with an empty build folder, in a clean clone. It takes
two RTL changes to the gradient ring (design review D12) and a global route whose signal pass
holds the clock nets' tracks (D13). The first start, at c139ee0, reached the finishing stage,
whose antenna rounds did not converge (16a below). TopMetal1 derating and the antenna margin on
the global routes were then changed (5780791), and the same clone, pulled to 5780791, went on
from the global route with every earlier stage kept by its stamps (16b). The stages from
synthesis to the tree-stage repair are therefore 16a's, and their inputs are the same at
5780791.

Gradient ring
-------------

Routed run 15e read -2.909 ns on u_keypoint.u_grad_ring.smp_data, and the same path read +0.177
ns on its global routes. The nets were long in fact, not only on the extraction: each sample
took three hops of about 800 um in one cycle, from the select register to the macro pair, across
the pairs, and into the sample register, on nets of 0.3 to 0.5 pF behind single-strength cells.

.. code-block:: text

   place26658/X (sg13g2_buf_1)   net26657  hpwl 848 um   0.481 pF   2.164 ns
   _62946_/Y    (sg13g2_nand2_1) _21638_   hpwl 779 um   0.512 pF   5.303 ns
   place21483/X (sg13g2_buf_1)   net21482  hpwl 546 um   0.153 pF   0.821 ns

1d0059a registers each pair's pick beside the pair and merges the three picks a cycle later.
The select registers then stood beside their macros, and the placed design read -0.626 ns on
u_keypoint.u_grad_ring.select_word behind the per-cycle sum and modulo of the macro index (and
-0.581 ns after repair on the global routes). c139ee0 decodes the macro of each group of four
positions once a window, so the per-cycle select is a mux of three registers and a lane decode.
The bench's frame figures did not change (1,381,790 cycles on the workload frame).

Global route
------------

The router reads its capacities once a session. The clock pass and the signal pass now run in
sessions of their own, and the signal pass sees a one-wire obstruction along each clock guide on
Metal4 and above (9,932 in 16b), removed before the database is saved. On run 15e's tree-stage
database (15f) the global routes then read the gradient ring's smp_data as the worst path, as the
routed layout had: -2.231 ns before repair and -0.371 ns after, against 15e's -2.514 and -0.109
ns. Metal4 resources fell from 755,183 to 741,123 and the wire length rose 1.5%.

Figures by stage
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 15 (15e)
     - Run 16
   * - Synthesis, cells without buffers and ties
     - 56,579
     - 56,805 (1,008,160 um2), 11,952 flops, 195 clock gates
   * - Placement, func setup at slow, ideal clocks
     - +0.171 ns
     - -0.336 ns (u_datapath.u_hfilter.part_q[78]); 55.0% of the rows
   * - Scan stage
     - 16 chains of 743 flops, 3 lockups
     - 16 chains of 747 flops, 3 lockups
   * - Tree stage, clk arrival at slow (mean, range)
     - 4.183 ns, 3.844 to 4.642 ns
     - 4.077 ns, 3.670 to 4.611 ns; 4,098 clock cells (116,646 um2)
   * - Macro clock lead, slow and fast
     - 1.809 and 0.727 ns
     - 1.708 and 0.692 ns, no delay cell
   * - Tree stage after repair, func setup and hold
     - +0.104 and +0.050 ns
     - +0.056 and +0.050 ns; hold cells 0.8% of the cell area
   * - Global route before and after repair, func setup
     - -2.514 and -0.109 ns
     - -1.120 and -0.372 ns (u_datapath.u_vfilter.high_q[7]); hold -0.014 ns; no overflow
   * - Detailed route
     - 20 passes, 57 minutes, 7 violations left
     - 10 passes, 34 minutes, 0 violations (16b); 16a: 9 passes, 29 minutes, 0 violations
   * - Routed, extracted at sign-off's RC corners, before the finishing stage
     - -2.909 ns setup, -0.127 ns hold, 795 pins over slew and 397 over capacitance
     - 16a: -0.489 ns setup (u_dog_mem_3/din_q, behind u_bist.bist_active), -0.116 ns hold, 14 over
       slew and 142 over capacitance

Detailed route by pass (violations):

.. code-block:: text

   16a  54,120  25,143  23,232  1,418  149  64  1  1  0
   16b  56,273  25,509  23,773  1,212  113  43  28  3  3  0

Finishing stage
---------------

In 16a the detailed route was clean, and the finishing stage found 192 nets over the antenna
ratio and put in 368 diodes. Its routing round then left 78 violations, all Metal5 and
TopMetal1 shorts and spacing in one column at x 1,685 to 1,790 um over u_grad_mem_1 and
u_grad_mem_2, between the TopMetal1 straps at x 1,730 and 1,755 um, where eight reworked nets
(u_keypoint.u_grad_ring.pair_q[38] to [45], net25429, cmp_kind[1] and others) cross the east
macro column. Over that column TopMetal1 is the only upright layer for signals. The second round
put in diodes on 8 more nets and left 125 to 147 violations, and the run was stopped.

5780791 keeps half of TopMetal1's tracks free on the global routes (0.3 before) and repairs
antennas on them with a margin of 50 (30 before). In 16b the global routes took 253 diodes, the
detailed route was clean, and the finishing stage found 172 nets over the ratio, put in 379
diodes and routed clean in its first round; its second and third rounds mended one net each and
left no routing or antenna violation.

ECO, and where run 16 ended
---------------------------

16b's ECO began with its capture round on the routed layout: setup +3.549 ns and hold
-0.109 ns at slow in capture mode, 51 hold buffers, a routing round from 368 violations to none
and 3 diodes, with no routing or antenna violation left. The round's log said that 0 nets lost
their wires for rerouting, although 51 buffers went in (earlier ECOs gave a count for each
change); this was not traced, and the final layout's LVS and DRC are where it would show. At
slow the round left 56 pins over their slew limit and 127 over capacitance, which only the func
round repairs (design review D9). The shift round had started (hold -0.026 ns in shift mode)
when the session ended.

The machine was then replaced, and the build folder with 16b's databases and logs went with it.
Run 16 therefore has no final layout, GDS, hand-off views or sign-off run, and no picture. The
figures in this record were read from its logs while it ran; those logs are not kept. Run 17
repeats ``make signoff`` at 5780791 from an empty build folder in a clean clone.

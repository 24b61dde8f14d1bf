Port registers on a tree of their own
=====================================

Run 21 tries a fix for design review D17, the port skew of clk at slow. It starts from run 19's
scan database (RTL 278e964) and runs the tree stage, the repair stage and the global route at four
threads, with the clock tree scripts of branch ``port-tree`` (4cba8e1), which is not merged.

What the branch does
--------------------

- Before the register tree is built, the registers on clk's port paths leave clk: those without
  a clock gate, and the gates whose registers are at least half port registers. The flow finds
  them by walking the netlist from each data port through logic to the first register; resets,
  scan_en, test_mode and the clock ports are left out, and clock gates are not counted. It found
  300 registers; 3 gates move with theirs, and 13 registers stay behind 12 gates that mostly drive
  other registers. Sign-off counted 298 port registers on run 18's routed layout.
- The moved pins get a tree of their own from a buffer at the clk port, built in a session of its
  own. A second tree-builder call in one session stopped on CTS-0065, and the builder's dummy loads
  crashed it on this tree (a segmentation fault in TritonCTS::placeDummyCell), so the call takes
  ``-dont_use_dummy_load``.
- The macros step puts delay cells in front of each root of that tree until the latest of its
  leaves reaches clk's mean arrival. It then puts them in front of each early leaf driver. Each
  cell is the longest of four that does not pass the mean.

A first version moved every gate that drove a port register. It put a candidate queue entry's
registers, about 30 behind a gate with one port register, 1 ns before the mean. That version was
replaced before the figures below were taken.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19 (one tree)
     - Run 20 (one tree)
     - Run 21 (port tree)
   * - Port registers against clk's mean at slow, tree stage estimate
     - latest +0.427 ns
     - -0.209 to +0.346 ns
     - -0.168 to +0.164 ns (fast -0.101 to +0.124 ns)
   * - The same on the global routes
     - -0.290 to +0.380 ns
     - -0.211 to +0.805 ns (beat_data_0[28], [29])
     - -0.197 to +0.362 ns (u_grad_mem_0/bist_addr_q[7])
   * - Delay cells for the port registers
     - none
     - none
     - 167, 9 of them at the roots
   * - Func setup / hold after the tree stage's repair
     - +0.089 / +0.050 ns
     - +0.055 / +0.050 ns
     - +0.053 / +0.050 ns; capture and shift repairs left func unchanged
   * - Global route before repair, setup WNS / TNS
     - -0.841 / -6.55 ns
     - -0.709 / -5.05 ns
     - -0.580 / -3.58 ns
   * - Global route after repair, setup / hold; overflow
     - -0.182 / +0.022 ns; 0
     - -0.009 / -0.211 ns; 0
     - -0.199 / +0.028 ns (u_vfilter.high_q[9]); 0

Port register figures come from a probe script, not committed. It uses the branch's
``port_register_clock_pins`` and ``pin_clock_arrival``, with the placement estimate or with
``estimate_parasitics -global_routing`` on the stage database. Run 20's tree-stage range was read
from its own database with the same script. Run 19's tree stage was read with an earlier version
of the script that counted clock gates as port registers, so only its latest register is given.

Reading
-------

The balance holds for the estimate it was made on. On the global routes the port registers spread
almost as far as with one tree, because the port registers' tree is sparse and its long wires route
differently from their Steiner estimate. Run 18 showed that the routed spread can exceed the
global-route one: +0.29 ns at the tree stage became +0.57 ns at sign-off. The branch therefore
stays unmerged. Two changes may fix it: balancing after the clock nets' global routes (the global
route stage routes them in a pass of their own first), and tuning the delay cells' variants on the
routed layout in the ECO from the extraction.

The main tree's spread also grew. Registers behind the horizontal filter's newest-level gate moved
from 5.06 ns to 5.61 ns at slow on the tree estimate. pclk's mean arrival came out 0.63 ns ahead of
clk's (run 20: 0.20 ns). Neither was looked into further.

Channel capacity for global routing
===================================

Run 08 stopped at global route with 2,587 overflow, nearly all at the mouths of the pair channels
on the west edge of the macro columns and in the north pair channel. Three floorplans were taken
from the frozen RTL's synthesized netlist (3883835) through placement, scan stitching, both tree
steps, repair in every mode and the routing stage of 788b955, four threads each, side by side.

Cause
-----

The congestion report of run 08 shows two limits. Between the macro rows, each pair channel carries
the pins of four macros, their wrappers' registers and the BIST words that reach all fourteen
wrappers (bist_wdata, cmp_expect). At 110 um it holds about 260 tracks on Metal3 and fewer on
Metal5. Over the macros, Metal5 is the only horizontal layer, and the SRAM grid's straps (4 um of
each rail every 20 um) took 45% of it, so many 7.2 um routing cells there had no horizontal track.

.. code-block:: text

   violation type: Horizontal congestion
   	srcs: net:net31764 net:net36083 net:u_ring_mem_0/net34552 ... net:mem_rdata\[127\] ...
   	comment: capacity:28 usage:29 overflow:1
   	bbox = (446.4000, 2505.6000) - (453.6000, 2512.8000) on Layer -

Changes
-------

All three take the SRAM grid's Metal5 straps to 3 um every 40 um (a pitch that still crosses the
VDD! band near the pin edge in both orientations) and the south channel to 100 um, and give the
height of the north strip to the pair channels. The outline is unchanged.

==========================  =============  ===========================  =====================
Floorplan                   Pair channels  West of the macros           North strip
==========================  =============  ===========================  =====================
Run 08                      110 um         cells up to the 10 um halo   200 um
A                           160 um         cells up to the 10 um halo   about 80 um
B                           160 um         60 um band at 25% density    about 80 um
C                           175 um         60 um band at 25% density    19 um
==========================  =============  ===========================  =====================

Results
-------

=========================================  ==========  ==========  ==========  ==========
Figure                                     Run 08      A           B           C
=========================================  ==========  ==========  ==========  ==========
Placement, func WNS, ideal clocks (ns)     -0.608      -1.000      -1.120      -1.604
Repair, func setup WNS at slow (ns)        +0.065      +0.052      -0.135      -0.778
Repair, hold WNS at fast (ns)              +0.050      +0.050      +0.050      +0.051
Metal5 capacity (routing cells)            1,016,246   1,300,895   1,300,895   1,305,228
Overflow after 5 passes, no pin access     (none run)  6,384       7,490       2,325
Overflow after 50 passes                   2,587       17          (stopped)   57
=========================================  ==========  ==========  ==========  ==========

The short probes (five passes, without pin access) left almost only vertical overflow, over the
macro pairs between the north and middle pair channels, where Metal4 runs only between the macros'
supply stripes and TopMetal1 loses 40% to the grid. The full stage's 50 passes moved those routes
into the column channel and the logic strip. The band did not help, and it cost timing, because it
pushed the wrappers' neighbours away from the channel mouths.

Floorplan A looked best: its 17 overflow lie one to a routing cell at the west edge of the macros
(x 400 to 560 um) near the middle and south pair channels, and its repair met setup and hold in
every mode at the placement estimate.

.. code-block:: text

   Metal2          506789        299737           59.14%             0 /  1 /  1
   Metal3          860189        439899           51.14%             1 /  0 /  2
   Metal4          518983        203508           39.21%             0 /  1 /  1
   Metal5         1300895        298600           22.95%             1 /  0 / 13
   TopMetal1         201201         43176           21.46%             0 /  0 /  0
   Total          3388057       1284920           37.92%             2 /  2 / 17

With 17 overflow accepted (GRT_ACCEPT_OVERFLOW = 17), the repair step on the global routes then
read func setup at -7.421 ns and hold at -1.956 ns (2,548 endpoints):

.. code-block:: text

   sift_fe: global route func mode: setup WNS -7.421 ns, TNS -1433.24 ns at slow, hold WNS -1.956 ns at fast

The worst path runs from the BIST engine's expected word into u_grad_mem_2's compare, whose
xnor2_1 drives 0.54 pF (0.15 pF at the placement estimate) with a 6.96 ns slew. That net's driver
sits in the column channel at (1255, 2096) um and its loads in the north pair channel at
(1514, 2671) um, and its route runs west along the middle channel to x 382 um, north through the
logic strip and back east. The 50 passes had cleared the overflow over the macros by moving the
routes between channel rows into the 60 um column channel and the logic strip, and once those were
full, into long detours. Clock nets took such detours too, which moved leaf arrivals by over 1 ns.
The step then stopped on a congestion report that the incremental route had not written, since it
found no overflow (fc291dd takes a missing report as none). The column channel's vertical capacity, not the pair channels, limits this
floorplan (run 10).

Side effects
------------

The BIST IR check (``make ir_bist`` on each repaired database) moved with the grid. Its worst
cells now sit in the column channel, among the clk tree's buffers, where the rows are 60 um long.

=========  ==============  ==============
Database   VDD drop        VSS drop
=========  ==============  ==============
Run 08     2.27%           1.72%
A          2.94%           2.08%
C          2.06%           2.00%
=========  ==============  ==============

Starting utilization stays at 52.95% (``make utilization``). The macro clock lead is at least
1.904 ns at slow and 0.815 ns at fast in A.

Not done
--------

B's 50 passes were not awaited. Removing 112 of the 148 BIST broadcast nets (a 2-bit kind and a
6-bit index instead of each 64-bit word, expanded in the wrappers) was written on a branch and
passes the bench, coverage and mutants, but it is an RTL change after freeze and was not taken into
this pass.

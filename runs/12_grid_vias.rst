Rail vias, strap offset and the outline
=======================================

Run 11's detailed routing stalled. The derated global route (E3) left 68,633 violations after the
first detailed pass, 38,904 after the second and 38,521 after the third (19 minutes), two thirds of
them Metal2 shorts, so the third pass gained 1% and the run was stopped there:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 38521.
   Viol/Layer      Metal2   Via2 Metal3 Metal4   Via4 Metal5 To..a1 To..l1
   Metal Spacing     8534      0    194    724      0    130      0     36
   Short            21100      0   4041   2940      0    741      6     46

Cause
-----

The power grid joined each Metal1 rail to each TopMetal1 strap that crosses it by a via stack as
wide as the strap. The vias in run 10's grid, read from the database:

.. code-block:: text

   via1_2_10000_440_1_24_410_410 9.72x0.44 : 6095     (the same on Via2, Via3 and Via4)

Each stack puts a 9.72 um pad on Metal2, Metal3 and Metal4 at every rail of its net, every
7.56 um. A vertical wire on Metal2 or Metal4 cannot pass under a strap, and the straps of both
rails cover 20 um of every 50 um, so 40% of the logic strip's vertical tracks on those layers were
blocked, where the placer had put all the logic.

Changes (59cb855)
-----------------

- The rail crossing takes four via columns on each layer (``add_pdn_connect -max_columns``), a
  1.52 um stack in the middle of the strap. A crossing carries well under a milliampere.
- The strap offset now follows the logic strip: a VSS strap is centred on the rows' east end, with a
  VDD strap 25 um west of it. In run 10 the VSS rails ran 43 um past their last strap there. Any
  offset leaves a strap of each rail over the column channel, which the grid stage checks.
- The outline was derived again from the starting cell area after the BIST change: 1,243,393 um2 at
  53% gives a die of 2079.84 x 3114.72 um (6.478 mm2), a logic strip of 380.16 um and a north
  strip of 34 um. ``make utilization`` on the placed database: 52.82%, PASS.

Figures (run 12, F, four threads, about 40 minutes from the floorplan to the repaired global route)
---------------------------------------------------------------------------------------------------

=====================================  ======================  ======================
Figure                                 Run 11 (E3)             Run 12 (F)
=====================================  ======================  ======================
Placed func WNS, ideal clocks          -0.713 ns               -0.687 ns
Repair at the placement estimate       +0.058 / +0.051 ns      +0.033 / +0.051 ns
Metal2 resources in global route       344,523                 497,082
Metal2 use                             203,579 (59.1%)         253,777 (51.1%)
Extra passes to no overflow            6                       2
Setup on the global routes             -1.588 ns               -0.643 ns
After repair on the routes             -0.132 / -0.161 ns      +0.040 / -0.016 ns
=====================================  ======================  ======================

Setup is at slow and hold at fast, func mode. The macro clock lead is at least 1.902 ns at slow and
0.814 ns at fast.

.. code-block:: text

   Metal2          497082        253777           51.05%             0 /  0 /  0
   Metal3          729105        274200           37.61%             0 /  0 /  0
   sift_fe: global route repaired func mode: setup WNS 0.040 ns, TNS 0.00 ns at slow, hold WNS -0.016 ns at fast

Static IR on the BIST activity
------------------------------

``make ir_bist`` on the repaired database reads a VDD drop of 7.49% and a VSS drop of 2.60% (run 10:
1.80% and 2.83%). The VDD figure comes from three rows at the strip's east end. Along the row at
y 2094.12 the drop is 16.8 mV up to x 357.1 and 73.9 mV from x 360.6. The grid solver's current
file (``analyze_power_grid -enable_em``) shows how it got there. Between x 357.42 and 357.68 the
solver has no piece of the rail. Its path runs through nodes 0.5 um above and below the rail
instead, and carries the row's 0.38 mA with a 57 mV step. The database holds the rail as one
Metal1 box from x 10.08 to 380.16 um. The same grid rebuilt on the same placement with full-width
stacks reads 3.48% on VDD and 2.26% on VSS, and with eight columns 7.35% and 2.78%.
All cells in the 60 by 170 um around those rows draw 4.6 mW together. The span that the solver
leaves out is exactly one VDD pin finger of the cell under it (sg13g2_and2_1 _189978_, MX, finger
x 357.425 to 357.685 um and up to y 2095.34 um), so the solver seems to cut the rail where a cell's
pin shape overlaps it and join the two sides only through that shape. Such a cut costs nothing
where little current runs along the rail, and shows where a row's current passes it on the way
from the via stack to a strong driver. Full-width stacks cover the rail under the whole strap,
which would explain why they read lower. This reading is not proved, so the miss stays listed
under ir_bist with the solver's figure.

Detailed routing of F (eight threads)
-------------------------------------

=========  ==========  ===========
Pass       Violations  Time (min)
=========  ==========  ===========
1          50,782      19.8
2          25,120      16.7
3          24,806      17.4
4          4,367       9.3
5          3,329       2.5
6          3,128       1.8
7          2,913       1.8
8          2,685       1.5
9          2,581       1.6
10         2,552       2.0
11         2,522       3.0
12 to 17   2,471 to 2,338  2.6 to 5.0 each
18         4,701       2.7
19         3,758
=========  ==========  ===========

The run was stopped in its twentieth pass, as it no longer converged, and it left no database.

Metal2 and Metal3 were clean by the eleventh pass. The router's report after it (its iteration 10):

.. code-block:: text

   ('Short', 'Metal4'): 1677, ('Short', 'Metal5'): 336, ('Metal Spacing', 'Metal5'): 184,
   ('Metal Spacing', 'Metal4'): 171, ('Short', 'TopMetal1'): 73, ('Cut Spacing', 'Via4'): 35

1,965 of its 2,522 markers have VDD or VSS as one side, and they lie over the macros of the middle
rows (x 500 to 1000 and 1700 to 1900 um, y 1800 to 2600 um), for example:

.. code-block:: text

   violation type: Short
     srcs: net:net29317 net:VDD
     bbox = (989.1750, 1881.4550) - (989.3850, 1881.7450) on Layer Metal4

The macro's LEF obstructs Metal4 only in upright bars 2.29 um wide with 3.33 um gaps, and its VDD!
and VSS! pins and the SRAM grid's Via4 pads lie in those gaps. The detailed router put signal wires in those gaps and could not clear them. The global-route stage
therefore blocks Metal4 for signals over each macro (G, run 12, 5206dcf), so that signals cross the
macros on Metal5 and TopMetal1; the macros' signal pins are all on Metal2. The blockage changed
nothing in global routing (the same resources and usage to the unit), so global routing had
already kept Metal4 over the macros free, and the blockage binds the detailed router only.

Detailed routing of G (fourteen threads)
----------------------------------------

G is F's global-route stage again with the Metal4 blockage over the macros, then detailed routing
with fourteen threads. Global routing gave the same figures as F's to the unit: resources, usage,
no overflow, and after repair setup +0.040 ns and hold -0.016 ns.

=========  ==========  ===========
Pass       Violations  Time (min)
=========  ==========  ===========
1          49,264      14.7
2          23,924
3          23,363
4          3,179
5          2,251
6          2,138       2.5
7          2,019
8          1,947
9          1,900
10         1,880
11         1,828
12         1,792
=========  ==========  ===========

It was stopped in its thirteenth pass, falling about 2% a pass, and left no database.

Its first pass left 536 Metal4 shorts against F's 1,047, and no Via4 cut-spacing marker against
68. After the sixth pass the markers sat on TopMetal1 (738 spacing, 329 shorts), Metal5 (613
shorts, 157 spacing) and Metal4 (233 shorts):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2138.
   Viol/Layer      Metal2 Metal3 Metal4   Via4 Metal5 To..a1 To..l1
   Metal Spacing        5      0      9      0    157      0    738
   Short                0      1    233      0    613     44    329

The project's own checks on G's repaired global-route database (``make checks``, 5206dcf):
scan_sim PASS (47,749 bits, 16 chains flushed, 14 of 14 macros observed), xprop_sim PASS
(76,398 samples), hold_share PASS (0.24%), scan_chains PASS (707 to 708 flops, 0.14%, 3 lockup
latches), utilization PASS (52.82%), clock_offset PASS (macro lead at least 1.903 ns at slow and
0.814 ns at fast, port-register skew within bounds), ir_bist MISS (VDD 14.67%, VSS 2.61%). On the
database before global route the VDD figure was 7.49%. Both worst cells sit at the strip's east
end (x 379 um, y 2094 and 2132 um).

The router's report after G's eleventh pass (1,828 markers) has 1,689 of them over the two macro
pairs that stand back to back in the upper half (ring1 and ring2, grad1 and grad2), where the
pairs leave only 22.64 um between them. Most are signal against signal: 531 spacing and 282 shorts
on TopMetal1, 451 shorts on Metal5. Every net that joins the upper pair channel to the middle one
crosses that 700 um stack on TopMetal1, the only free vertical layer over a macro, and global
routing had given it the layer's full capacity between the 10 um supply straps.

H: TopMetal1 and Metal5 derated
-------------------------------

H is G with TopMetal1 derated by 0.5 and Metal5 by 0.15 in global routing (the stage's layer
adjustments; Metal2 0.3 and Metal3 0.15 as before). Global routing guides over the two stacked
pairs, by layer (um2 of guide boxes that overlap the pairs, from the databases after routing):

=========  ============  ============
Layer      G             H
=========  ============  ============
Metal2     60,276        61,631
Metal3     34,497        63,090
Metal4     11,673        12,796
Metal5     152,003       142,653
TopMetal1  743,671       207,844
=========  ============  ============

.. code-block:: text

   Metal5         1062244         82263            7.74%             0 /  0 /  0
   TopMetal1        93958         10731           11.42%             0 /  0 /  0
   sift_fe: global route overflow 0
   sift_fe: global route repaired func mode: setup WNS -0.161 ns, TNS -0.23 ns at slow, hold WNS -0.029 ns at fast

No overflow after five extra passes. TopMetal1 use fell from 38,044 to 10,731 resources over the
die. After repair on the global routes setup is -0.161 ns (G: +0.040 ns) on two endpoints of the
horizontal filter, and hold -0.029 ns (G: -0.016 ns). H's detailed routing (fourteen threads) left
52,743 violations after its first pass (G: 49,264), with fewer TopMetal1 shorts (180 against 337)
and more on Metal2 (19,786 against 18,353). The first pass does not decide: in F and G the
stalled markers appeared from the fourth pass on. The later passes had not run at this stop.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 52743.
   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5 To..a1 To..l1
   Metal Spacing        0      0  11033      0    159      0    159      0    360      0    223
   Short                0    141  19786    132   4839      9    712     30   1033    253    180

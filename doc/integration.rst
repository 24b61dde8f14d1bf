Integration notes
=================

``sift_fe`` is the streaming SIFT keypoint front end of the rover navigation SoC, delivered as one
flat hard block in the IHP SG13G2 kit. It takes pixels on an AXI4-Stream input, sends keypoint
records on an AXI4-Stream output and is configured over APB3. This guide tells you what the block
needs from the chip around it and what the hand-off views contain. The ports and registers are
described in *SIFT front end interface*, the scan and BIST procedures in *Test description*.

Figures marked *run 42* were measured on the final layout of run 42 (``make signoff`` of 7cdfd5a,
which holds the status registers' own reset of section Resets; run record *The status reset's
layout: ECO, closing sweep and sign-off*), from its hand-off views, its ``make checks`` and its
sign-off run.
Every other figure is a requirement of *SIFT front end specification*.

Outline and orientation
-----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline
     - 2079.84 um wide by 3114.72 um tall (6.478 mm2), origin at the south-west corner
   * - Orientation
     - Place the block unrotated (R0), so that its long side with the bus pins faces west
   * - Signal pins
     - West edge (Metal3) and south edge (Metal4), none on the north or east edge
   * - Supply pins
     - TopMetal1, on the north and south edges
   * - Layers used
     - Metal1 to TopMetal1, obstructed over the whole outline in the abstract
   * - Free for the chip
     - TopMetal2 over the whole block, and TopVia2 onto the supply pins

Signals route on Metal2 to TopMetal1 inside the block, so you can route over the block only on
TopMetal2. The block has no shape on TopMetal2, and the whole layer is free for your straps and
signals.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Order
     - Pitch (run 42)
   * - West
     - Metal3
     - 184
     - pix_*, kp_*, then apb_*, north to south, each bus LSB first
     - 16.38 to 16.8 um, from y = 3075.66 um (pix_tdata[0]) to y = 39.06 um (apb_pslverr)
   * - South
     - Metal4
     - 44
     - clk, rst_n, pclk, preset_n, tck, trst_n, tms, tdi, tdo, tdo_en, test_mode, scan_en,
       scan_in[0..15], scan_out[0..15], west to east
     - 9.6 to 10.08 um, from x = 35.04 um (clk) to x = 465.12 um (scan_out[15])

The full table of pin centres is
in `Pin table`_ below.

Power
-----

The block has one supply, VDD at 1.2 V, and its ground VSS. Each rail has six TopMetal1 pins of
10 um by 10 um at the die edge, three on the north edge and three on the south edge, which is
where your TopMetal2 straps must land. Drop a via stack from each strap onto each pin. The pin
centres are the same on both edges.

.. list-table::
   :header-rows: 1

   * - Rail
     - Pin centres, x (um, run 42)
     - Pin centres, y (um)
   * - VDD
     - 340.33, 1015.33, 1727.68
     - 5.0 and 3109.72
   * - VSS
     - 360.36, 1040.33, 1752.86
     - 5.0 and 3109.72

Inside the block the grid runs Metal1 rails, Metal5 straps and TopMetal1 straps north to south,
with Metal5 stripes across the SRAMs' supply pins. The pins sit on the TopMetal1 straps, so the
pin positions move if the core's corners, the logic strip's width or the die height change. The
core derived in f113af2 moved them from run 33's x positions (VDD 365.16, 1045.12, 1757.65 um;
VSS 345.71, 1020.13, 1732.48 um) to those above.

The block's static IR drop limit is 1.6% of the supply at its workload power, which is 2% a rail
at 1.25 times that power, measured from these twelve pins. Drops add up through the hierarchy, so
the chip's grid from its pads down to these pins must stay within what is left of the chip's own
budget once the block's 2% is taken from it.

Clocks
------

The block has three clocks. They are asynchronous to each other in functional use, and every
crossing inside the block is synchronized, so the chip needs no timing relation between them.
Each clock can run at any frequency up to its rated one, in any ratio to the others.

.. list-table::
   :header-rows: 1

   * - Clock
     - func and bist
     - shift and capture
     - Pin capacitance, slow (run 42)
   * - clk
     - 9.26 ns (108 MHz)
     - 40 ns
     - 0.523 pF
   * - pclk
     - 20 ns (50 MHz)
     - 40 ns
     - 0.052 pF
   * - tck
     - 50 ns (20 MHz)
     - 40 ns
     - 0.040 pF

Each clock's source must provide:

* the period of the mode, with a 50% duty cycle (tdo and tdo_en change on the falling tck edge),
* at most 0.28 ns of setup uncertainty and 0.05 ns of hold uncertainty (jitter and your own skew
  to the block's pin), because the block was closed with these,
* a driver at least as strong as ``sg13g2_buf_4``, the driver that the port budgets assume, into
  the pin capacitance above.

The block has its own clock trees. The insertion delay from each clock pin to the registers is
given below as the mean arrival at the registers, which is the point that the port budgets count
from, and as the earliest and latest arrival at any clocked pin, which is what the Liberty views
hold as their clock tree paths.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean, slow
     - Range, slow
     - Mean, fast
     - Range, fast
   * - clk
     - 3.71 ns
     - 1.62 to 4.58 ns
     - 1.69 ns
     - 0.80 to 2.14 ns
   * - pclk
     - 3.28 ns
     - 3.23 to 3.39 ns
     - 1.36 ns
     - 1.33 to 1.41 ns
   * - tck
     - 3.87 ns
     - 3.76 to 4.07 ns
     - 1.70 ns
     - 1.64 to 1.79 ns

These are run 42 figures from the views, the same in all four modes, the mean written into each
hand-off SDC and the range taken from the Liberty views' clock tree paths. The mean is the
arrival at the register nearest the mean, read with the constraints' 5% late derate, and the
tree paths carry no derate. The clk range is wide because the SRAM macros'
clock pins take the clock ahead of the register leaves by design, at least 1.0 ns at the slow
corner and 0.5 ns at the fast corner, which gives the macros' read path more time and covers their
input hold. This lead is internal to the block and needs nothing from you, but note that the clk
tree is not balanced to one arrival.

To meet the port budgets, your tree must deliver each clock to the block's pin ahead of your own
registers that talk to the block, by the block's mean insertion delay at each corner. Equivalently,
time the chip with propagated clocks through the Liberty views, which hold the insertion delay in
their arcs, and balance your registers against the block's.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Assertion
     - Release
   * - rst_n
     - clk
     - asynchronous
     - through a two-stage synchronizer in the block, bounded to one clk period (9.26 ns) from the pin
   * - preset_n
     - pclk
     - asynchronous
     - through a two-stage synchronizer in the block, bounded to one clk period (9.26 ns) from the pin
   * - trst_n
     - tck
     - asynchronous
     - direct, timed as recovery against the rising tck edge with half a tck period of input delay

Each reset acts on its own domain only, so no order between the three is required, and any of
them can be asserted while the others are released. The status handshake from clk to pclk has a
clk synchronizer of its own (``u_status_reset``), which is asserted only while rst_n and preset_n
are both asserted. Neither reset alone changes what the other domain sees, and the handshake
needs no reset order at power-up, because the pclk side takes the level it finds at its own
release and the first end-of-frame record after rst_n writes every status word. The synchronized releases need clk or pclk
running, and the first access after a release is served normally. Because trst_n is not
synchronized, its release must meet the block's recovery check: drive it from a register on tck,
or hold tck still while it rises. In capture mode test_mode bypasses the reset synchronizers, so
the tester must hold rst_n and preset_n inactive while it pulses the capture clock.

Port budgets
------------

The budgets count from the mean clock arrival at the block's registers, not from the clock pin.
They are the same in every mode. The clock period changes in shift and capture, so the budgets
that are half a period become 20 ns there.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max and min
     - Output delay, max and min
   * - pix_*
     - clk
     - 4.2 ns and 0
     - 4.2 ns and 0 (pix_tready)
   * - kp_*
     - clk
     - 3.7 ns and 0 (kp_tready)
     - 3.7 ns and 0
   * - apb_*
     - pclk
     - 10 ns and 0
     - 10 ns and 0
   * - scan_in[*], scan_en, test_mode
     - clk
     - half the clk period and 0
     -
   * - scan_out[*]
     - clk
     -
     - half the clk period and 0
   * - tms, tdi, trst_n
     - tck
     - half the tck period and 0
     -
   * - tdo, tdo_en
     - tck, falling edge
     -
     - half the tck period and 0
   * - rst_n, preset_n
     - none
     - one clk period (9.26 ns) to any register, no hold check
     -

Every input is characterized with an ``sg13g2_buf_4`` driver and every output with a 20 fF load.
In func and bist, test_mode and scan_en must be tied low. In shift both are high, and in capture
test_mode is high and scan_en low. In shift one 25 MHz tester clock drives clk, pclk and tck
together, and in capture each cycle pulses only one of them.

Hand-off views
--------------

``make views`` writes the views from the final database into ``build/back/handoff/views``. To write
them from an existing final layout without rebuilding it, name the database as old:
``make -o build/back/handoff/sift_fe.odb views``. The GDS (``sift_fe.gds``) and the DEF stand beside
the views in ``build/back/handoff``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Checked by
   * - sift_fe.lef
     - Abstract: signal pins, the twelve supply pins, and an obstruction of the whole outline on
       Metal1 to TopMetal1
     - The views step reads it back: every signal pin on its edge and layer, three supply pins a
       rail on each of the north and south edges on TopMetal1, obstructions over the outline on
       Metal1 to TopMetal1, nothing on TopMetal2 or TopVia2
   * - sift_fe.v, sift_fe_pg.v
     - Final netlist without and with supply pins
     - The views step: no wire takes a port's name, no assign, no two ports on one net
   * - sift_fe_slow.spef, sift_fe_fast.spef
     - Parasitics of the routed layout at each sign-off corner
     - Read by the Liberty step and by ``make port_timing``
   * - sift_fe_MODE_CORNER.lib
     - Timing model of one mode (func, bist, shift, capture) at one corner (slow, fast)
     - ``make port_timing``
   * - sift_fe_MODE_CORNER.sdc
     - The mode's constraints for the block's ports at that corner, in plain SDC
     - ``make port_timing``

The SPEF files come from one extraction with the kit's nominal rules. The slow file has every
capacitance multiplied by 1.12 and the fast file by 0.88, which is how sign-off takes its maximum
and minimum RC corners. Resistance is not scaled.

Each Liberty view is written in an OpenROAD session of its own, with only its corner's Liberty and
SPEF loaded. With both corners in one session, the fast view would take the slow corner's
clock-to-output. The views are written without port drivers, because ``write_timing_model`` would
count a clock port's driving cell into every arc.

Each hand-off SDC stands alone and sources nothing. It states the clocks at the block's pins, the
5% derates, the test controls of the mode, the crossing bounds, the drivers and loads, and the
port budgets. The budgets are written against the clock at the block's pin, with the block's mean
insertion delay at that corner added to each input delay and subtracted from each output delay,
so an SDC belongs to the Liberty view of the same mode and corner. Note these points when you
read the views in your own timing:

* Keep the block's clocks propagated. OpenSTA takes a model's clock insertion out of its arcs on an
  ideal clock, which makes every port path about one insertion delay wrong.
* Apply the 5% cell derates to the view. ``write_timing_model`` leaves the block's on-chip
  variation out of its arcs. The derates then cover the clock-to-output arcs, but not the setup
  and hold arcs of the inputs, which read optimistic by up to the figures in the next table.
* The trst_n recovery check moves to the second falling tck edge (a multicycle to the falling edge
  of tck), as in the block's own constraints.
* The views hold no arc for the set_max_delay bound on rst_n and preset_n. The bound is in the SDC.

``make port_timing`` compares each view with the layout. For every mode and corner it times the
extracted layout with the block's own constraints, once with the derates and once without, and
then times a wrapper around the view's cell with the hand-off SDC. A port's setup or hold slack on
the view may be at most 0.05 ns worse than the layout's with derates, and at most 0.05 ns better
than the layout's without them. The upper bound admits the on-chip variation that the view's
input arcs lack. The 0.05 ns covers the view's table interpolation and the port net, which the
view lumps into a pin capacitance. Ports held by case analysis and the two bounded resets are left
out.

On run 42's final layout (``make checks`` in its ``make signoff``) every mode passed at both
corners, with 408 port checks each. The figures are the view's slack less the layout's with
derates, over all compared ports. They were the same in all four modes.

.. list-table::
   :header-rows: 1

   * - Corner
     - Input setup
     - Input hold
     - Output setup
     - Output hold
     - Share of the derates on the layout, inputs
   * - slow
     - +0.223 to +0.455 ns
     - +0.175 to +0.323 ns
     - -0.002 to +0.003 ns
     - -0.003 to +0.002 ns
     - up to 0.622 ns (setup) and 0.527 ns (hold)
   * - fast
     - +0.084 to +0.179 ns
     - +0.072 to +0.137 ns
     - 0 to +0.001 ns
     - -0.001 to 0 ns
     - up to 0.258 ns (setup) and 0.226 ns (hold)

The outputs agree to 3 ps. The inputs read better on the view by most of the derates' share,
because its setup and hold arcs carry no on-chip variation. Keep that margin on paths into the
block (0.46 ns of setup and 0.33 ns of hold at slow, 0.18 ns and 0.14 ns at fast), or time them
flat. A view of the wrong corner fails the check. With the fast func view against the slow layout
(``make port_timing-bad`` on run 31's final layout), apb_pready read 11.383 ns of setup slack on
the view against 8.433 ns on the layout, and apb_penable 2.158 ns of hold slack against 0.531 ns.

What was not checked
--------------------

* Flat timing of the chip with the block's netlist and SPEF. The views were compared with the
  block's own timing only, with each clock arriving at the block's pin without delay.
* The views at the typical corner, which were not written.
* The views' behaviour in another timer than OpenSTA.
* The chip's IR drop down to the block's pins, and the drop inside the block with your pads in
  place of the twelve pins.
* Antenna rules on nets that cross the block's edge. The abstract has no antenna figures, so
  ``check_antennas`` on the chip can pass nets that break the rule in the merged GDS.
* The GDS against the abstract, beyond the pin and obstruction checks above.
* The insertion delays of the Clocks section against the sign-off command's own figure. Sign-off of
  run 42 puts clk's mean arrival at 4.263 ns at slow (clock_latency_ns), where the hand-off SDC
  writes 3.71 ns. ``make port_timing`` shows that each view with its SDC gives the layout's port
  slacks within 0.05 ns, but how the views step forms its figure was not traced against the
  register set that sign-off averages.

Pin table
---------

The table lists every signal pin in order along its edge, west edge north to south and south edge
west to east. Centres are in um from the block's origin.

.. Pin table begin

This table is generated by ``scripts/pin_table.py`` from the DEF of run 42's final layout.

==============  =========  =====  ======  ===============  =====
Pin             Direction  Edge   Layer   Centre (um)      Order
==============  =========  =====  ======  ===============  =====
pix_tdata[0]    input      west   Metal3  (0.50, 3075.66)  1
pix_tdata[1]    input      west   Metal3  (0.50, 3059.28)  2
pix_tdata[2]    input      west   Metal3  (0.50, 3042.48)  3
pix_tdata[3]    input      west   Metal3  (0.50, 3026.10)  4
pix_tdata[4]    input      west   Metal3  (0.50, 3009.30)  5
pix_tdata[5]    input      west   Metal3  (0.50, 2992.92)  6
pix_tdata[6]    input      west   Metal3  (0.50, 2976.12)  7
pix_tdata[7]    input      west   Metal3  (0.50, 2959.74)  8
pix_tdata[8]    input      west   Metal3  (0.50, 2942.94)  9
pix_tdata[9]    input      west   Metal3  (0.50, 2926.56)  10
pix_tdata[10]   input      west   Metal3  (0.50, 2909.76)  11
pix_tdata[11]   input      west   Metal3  (0.50, 2893.38)  12
pix_tdata[12]   input      west   Metal3  (0.50, 2876.58)  13
pix_tdata[13]   input      west   Metal3  (0.50, 2860.20)  14
pix_tdata[14]   input      west   Metal3  (0.50, 2843.40)  15
pix_tdata[15]   input      west   Metal3  (0.50, 2827.02)  16
pix_tdata[16]   input      west   Metal3  (0.50, 2810.22)  17
pix_tdata[17]   input      west   Metal3  (0.50, 2793.84)  18
pix_tdata[18]   input      west   Metal3  (0.50, 2777.04)  19
pix_tdata[19]   input      west   Metal3  (0.50, 2760.66)  20
pix_tdata[20]   input      west   Metal3  (0.50, 2743.86)  21
pix_tdata[21]   input      west   Metal3  (0.50, 2727.48)  22
pix_tdata[22]   input      west   Metal3  (0.50, 2710.68)  23
pix_tdata[23]   input      west   Metal3  (0.50, 2694.30)  24
pix_tdata[24]   input      west   Metal3  (0.50, 2677.50)  25
pix_tdata[25]   input      west   Metal3  (0.50, 2661.12)  26
pix_tdata[26]   input      west   Metal3  (0.50, 2644.32)  27
pix_tdata[27]   input      west   Metal3  (0.50, 2627.94)  28
pix_tdata[28]   input      west   Metal3  (0.50, 2611.14)  29
pix_tdata[29]   input      west   Metal3  (0.50, 2594.76)  30
pix_tdata[30]   input      west   Metal3  (0.50, 2577.96)  31
pix_tdata[31]   input      west   Metal3  (0.50, 2561.16)  32
pix_tuser       input      west   Metal3  (0.50, 2544.78)  33
pix_tlast       input      west   Metal3  (0.50, 2527.98)  34
pix_tvalid      input      west   Metal3  (0.50, 2511.60)  35
pix_tready      output     west   Metal3  (0.50, 2494.80)  36
kp_tdata[0]     output     west   Metal3  (0.50, 2478.42)  37
kp_tdata[1]     output     west   Metal3  (0.50, 2461.62)  38
kp_tdata[2]     output     west   Metal3  (0.50, 2445.24)  39
kp_tdata[3]     output     west   Metal3  (0.50, 2428.44)  40
kp_tdata[4]     output     west   Metal3  (0.50, 2412.06)  41
kp_tdata[5]     output     west   Metal3  (0.50, 2395.26)  42
kp_tdata[6]     output     west   Metal3  (0.50, 2378.88)  43
kp_tdata[7]     output     west   Metal3  (0.50, 2362.08)  44
kp_tdata[8]     output     west   Metal3  (0.50, 2345.70)  45
kp_tdata[9]     output     west   Metal3  (0.50, 2328.90)  46
kp_tdata[10]    output     west   Metal3  (0.50, 2312.52)  47
kp_tdata[11]    output     west   Metal3  (0.50, 2295.72)  48
kp_tdata[12]    output     west   Metal3  (0.50, 2279.34)  49
kp_tdata[13]    output     west   Metal3  (0.50, 2262.54)  50
kp_tdata[14]    output     west   Metal3  (0.50, 2246.16)  51
kp_tdata[15]    output     west   Metal3  (0.50, 2229.36)  52
kp_tdata[16]    output     west   Metal3  (0.50, 2212.98)  53
kp_tdata[17]    output     west   Metal3  (0.50, 2196.18)  54
kp_tdata[18]    output     west   Metal3  (0.50, 2179.80)  55
kp_tdata[19]    output     west   Metal3  (0.50, 2163.00)  56
kp_tdata[20]    output     west   Metal3  (0.50, 2146.62)  57
kp_tdata[21]    output     west   Metal3  (0.50, 2129.82)  58
kp_tdata[22]    output     west   Metal3  (0.50, 2113.44)  59
kp_tdata[23]    output     west   Metal3  (0.50, 2096.64)  60
kp_tdata[24]    output     west   Metal3  (0.50, 2080.26)  61
kp_tdata[25]    output     west   Metal3  (0.50, 2063.46)  62
kp_tdata[26]    output     west   Metal3  (0.50, 2047.08)  63
kp_tdata[27]    output     west   Metal3  (0.50, 2030.28)  64
kp_tdata[28]    output     west   Metal3  (0.50, 2013.90)  65
kp_tdata[29]    output     west   Metal3  (0.50, 1997.10)  66
kp_tdata[30]    output     west   Metal3  (0.50, 1980.72)  67
kp_tdata[31]    output     west   Metal3  (0.50, 1963.92)  68
kp_tdata[32]    output     west   Metal3  (0.50, 1947.54)  69
kp_tdata[33]    output     west   Metal3  (0.50, 1930.74)  70
kp_tdata[34]    output     west   Metal3  (0.50, 1914.36)  71
kp_tdata[35]    output     west   Metal3  (0.50, 1897.56)  72
kp_tdata[36]    output     west   Metal3  (0.50, 1880.76)  73
kp_tdata[37]    output     west   Metal3  (0.50, 1864.38)  74
kp_tdata[38]    output     west   Metal3  (0.50, 1847.58)  75
kp_tdata[39]    output     west   Metal3  (0.50, 1831.20)  76
kp_tdata[40]    output     west   Metal3  (0.50, 1814.40)  77
kp_tdata[41]    output     west   Metal3  (0.50, 1798.02)  78
kp_tdata[42]    output     west   Metal3  (0.50, 1781.22)  79
kp_tdata[43]    output     west   Metal3  (0.50, 1764.84)  80
kp_tdata[44]    output     west   Metal3  (0.50, 1748.04)  81
kp_tdata[45]    output     west   Metal3  (0.50, 1731.66)  82
kp_tdata[46]    output     west   Metal3  (0.50, 1714.86)  83
kp_tdata[47]    output     west   Metal3  (0.50, 1698.48)  84
kp_tdata[48]    output     west   Metal3  (0.50, 1681.68)  85
kp_tdata[49]    output     west   Metal3  (0.50, 1665.30)  86
kp_tdata[50]    output     west   Metal3  (0.50, 1648.50)  87
kp_tdata[51]    output     west   Metal3  (0.50, 1632.12)  88
kp_tdata[52]    output     west   Metal3  (0.50, 1615.32)  89
kp_tdata[53]    output     west   Metal3  (0.50, 1598.94)  90
kp_tdata[54]    output     west   Metal3  (0.50, 1582.14)  91
kp_tdata[55]    output     west   Metal3  (0.50, 1565.76)  92
kp_tdata[56]    output     west   Metal3  (0.50, 1548.96)  93
kp_tdata[57]    output     west   Metal3  (0.50, 1532.58)  94
kp_tdata[58]    output     west   Metal3  (0.50, 1515.78)  95
kp_tdata[59]    output     west   Metal3  (0.50, 1499.40)  96
kp_tdata[60]    output     west   Metal3  (0.50, 1482.60)  97
kp_tdata[61]    output     west   Metal3  (0.50, 1466.22)  98
kp_tdata[62]    output     west   Metal3  (0.50, 1449.42)  99
kp_tdata[63]    output     west   Metal3  (0.50, 1433.04)  100
kp_tlast        output     west   Metal3  (0.50, 1416.24)  101
kp_tvalid       output     west   Metal3  (0.50, 1399.86)  102
kp_tready       input      west   Metal3  (0.50, 1383.06)  103
apb_paddr[0]    input      west   Metal3  (0.50, 1366.68)  104
apb_paddr[1]    input      west   Metal3  (0.50, 1349.88)  105
apb_paddr[2]    input      west   Metal3  (0.50, 1333.50)  106
apb_paddr[3]    input      west   Metal3  (0.50, 1316.70)  107
apb_paddr[4]    input      west   Metal3  (0.50, 1300.32)  108
apb_paddr[5]    input      west   Metal3  (0.50, 1283.52)  109
apb_paddr[6]    input      west   Metal3  (0.50, 1267.14)  110
apb_paddr[7]    input      west   Metal3  (0.50, 1250.34)  111
apb_paddr[8]    input      west   Metal3  (0.50, 1233.96)  112
apb_paddr[9]    input      west   Metal3  (0.50, 1217.16)  113
apb_paddr[10]   input      west   Metal3  (0.50, 1200.36)  114
apb_paddr[11]   input      west   Metal3  (0.50, 1183.98)  115
apb_psel        input      west   Metal3  (0.50, 1167.18)  116
apb_penable     input      west   Metal3  (0.50, 1150.80)  117
apb_pwrite      input      west   Metal3  (0.50, 1134.00)  118
apb_pwdata[0]   input      west   Metal3  (0.50, 1117.62)  119
apb_pwdata[1]   input      west   Metal3  (0.50, 1100.82)  120
apb_pwdata[2]   input      west   Metal3  (0.50, 1084.44)  121
apb_pwdata[3]   input      west   Metal3  (0.50, 1067.64)  122
apb_pwdata[4]   input      west   Metal3  (0.50, 1051.26)  123
apb_pwdata[5]   input      west   Metal3  (0.50, 1034.46)  124
apb_pwdata[6]   input      west   Metal3  (0.50, 1018.08)  125
apb_pwdata[7]   input      west   Metal3  (0.50, 1001.28)  126
apb_pwdata[8]   input      west   Metal3  (0.50, 984.90)   127
apb_pwdata[9]   input      west   Metal3  (0.50, 968.10)   128
apb_pwdata[10]  input      west   Metal3  (0.50, 951.72)   129
apb_pwdata[11]  input      west   Metal3  (0.50, 934.92)   130
apb_pwdata[12]  input      west   Metal3  (0.50, 918.54)   131
apb_pwdata[13]  input      west   Metal3  (0.50, 901.74)   132
apb_pwdata[14]  input      west   Metal3  (0.50, 885.36)   133
apb_pwdata[15]  input      west   Metal3  (0.50, 868.56)   134
apb_pwdata[16]  input      west   Metal3  (0.50, 852.18)   135
apb_pwdata[17]  input      west   Metal3  (0.50, 835.38)   136
apb_pwdata[18]  input      west   Metal3  (0.50, 819.00)   137
apb_pwdata[19]  input      west   Metal3  (0.50, 802.20)   138
apb_pwdata[20]  input      west   Metal3  (0.50, 785.82)   139
apb_pwdata[21]  input      west   Metal3  (0.50, 769.02)   140
apb_pwdata[22]  input      west   Metal3  (0.50, 752.64)   141
apb_pwdata[23]  input      west   Metal3  (0.50, 735.84)   142
apb_pwdata[24]  input      west   Metal3  (0.50, 719.46)   143
apb_pwdata[25]  input      west   Metal3  (0.50, 702.66)   144
apb_pwdata[26]  input      west   Metal3  (0.50, 686.28)   145
apb_pwdata[27]  input      west   Metal3  (0.50, 669.48)   146
apb_pwdata[28]  input      west   Metal3  (0.50, 653.10)   147
apb_pwdata[29]  input      west   Metal3  (0.50, 636.30)   148
apb_pwdata[30]  input      west   Metal3  (0.50, 619.92)   149
apb_pwdata[31]  input      west   Metal3  (0.50, 603.12)   150
apb_prdata[0]   output     west   Metal3  (0.50, 586.74)   151
apb_prdata[1]   output     west   Metal3  (0.50, 569.94)   152
apb_prdata[2]   output     west   Metal3  (0.50, 553.56)   153
apb_prdata[3]   output     west   Metal3  (0.50, 536.76)   154
apb_prdata[4]   output     west   Metal3  (0.50, 519.96)   155
apb_prdata[5]   output     west   Metal3  (0.50, 503.58)   156
apb_prdata[6]   output     west   Metal3  (0.50, 486.78)   157
apb_prdata[7]   output     west   Metal3  (0.50, 470.40)   158
apb_prdata[8]   output     west   Metal3  (0.50, 453.60)   159
apb_prdata[9]   output     west   Metal3  (0.50, 437.22)   160
apb_prdata[10]  output     west   Metal3  (0.50, 420.42)   161
apb_prdata[11]  output     west   Metal3  (0.50, 404.04)   162
apb_prdata[12]  output     west   Metal3  (0.50, 387.24)   163
apb_prdata[13]  output     west   Metal3  (0.50, 370.86)   164
apb_prdata[14]  output     west   Metal3  (0.50, 354.06)   165
apb_prdata[15]  output     west   Metal3  (0.50, 337.68)   166
apb_prdata[16]  output     west   Metal3  (0.50, 320.88)   167
apb_prdata[17]  output     west   Metal3  (0.50, 304.50)   168
apb_prdata[18]  output     west   Metal3  (0.50, 287.70)   169
apb_prdata[19]  output     west   Metal3  (0.50, 271.32)   170
apb_prdata[20]  output     west   Metal3  (0.50, 254.52)   171
apb_prdata[21]  output     west   Metal3  (0.50, 238.14)   172
apb_prdata[22]  output     west   Metal3  (0.50, 221.34)   173
apb_prdata[23]  output     west   Metal3  (0.50, 204.96)   174
apb_prdata[24]  output     west   Metal3  (0.50, 188.16)   175
apb_prdata[25]  output     west   Metal3  (0.50, 171.78)   176
apb_prdata[26]  output     west   Metal3  (0.50, 154.98)   177
apb_prdata[27]  output     west   Metal3  (0.50, 138.60)   178
apb_prdata[28]  output     west   Metal3  (0.50, 121.80)   179
apb_prdata[29]  output     west   Metal3  (0.50, 105.42)   180
apb_prdata[30]  output     west   Metal3  (0.50, 88.62)    181
apb_prdata[31]  output     west   Metal3  (0.50, 72.24)    182
apb_pready      output     west   Metal3  (0.50, 55.44)    183
apb_pslverr     output     west   Metal3  (0.50, 39.06)    184
clk             input      south  Metal4  (35.04, 0.50)    1
rst_n           input      south  Metal4  (45.12, 0.50)    2
pclk            input      south  Metal4  (54.72, 0.50)    3
preset_n        input      south  Metal4  (64.80, 0.50)    4
tck             input      south  Metal4  (74.88, 0.50)    5
trst_n          input      south  Metal4  (84.96, 0.50)    6
tms             input      south  Metal4  (95.04, 0.50)    7
tdi             input      south  Metal4  (105.12, 0.50)   8
tdo             output     south  Metal4  (114.72, 0.50)   9
tdo_en          output     south  Metal4  (124.80, 0.50)   10
test_mode       input      south  Metal4  (134.88, 0.50)   11
scan_en         input      south  Metal4  (144.96, 0.50)   12
scan_in[0]      input      south  Metal4  (155.04, 0.50)   13
scan_in[1]      input      south  Metal4  (165.12, 0.50)   14
scan_in[2]      input      south  Metal4  (174.72, 0.50)   15
scan_in[3]      input      south  Metal4  (184.80, 0.50)   16
scan_in[4]      input      south  Metal4  (194.88, 0.50)   17
scan_in[5]      input      south  Metal4  (204.96, 0.50)   18
scan_in[6]      input      south  Metal4  (215.04, 0.50)   19
scan_in[7]      input      south  Metal4  (225.12, 0.50)   20
scan_in[8]      input      south  Metal4  (234.72, 0.50)   21
scan_in[9]      input      south  Metal4  (244.80, 0.50)   22
scan_in[10]     input      south  Metal4  (254.88, 0.50)   23
scan_in[11]     input      south  Metal4  (264.96, 0.50)   24
scan_in[12]     input      south  Metal4  (275.04, 0.50)   25
scan_in[13]     input      south  Metal4  (285.12, 0.50)   26
scan_in[14]     input      south  Metal4  (294.72, 0.50)   27
scan_in[15]     input      south  Metal4  (304.80, 0.50)   28
scan_out[0]     output     south  Metal4  (314.88, 0.50)   29
scan_out[1]     output     south  Metal4  (324.96, 0.50)   30
scan_out[2]     output     south  Metal4  (335.04, 0.50)   31
scan_out[3]     output     south  Metal4  (345.12, 0.50)   32
scan_out[4]     output     south  Metal4  (354.72, 0.50)   33
scan_out[5]     output     south  Metal4  (364.80, 0.50)   34
scan_out[6]     output     south  Metal4  (374.88, 0.50)   35
scan_out[7]     output     south  Metal4  (384.96, 0.50)   36
scan_out[8]     output     south  Metal4  (395.04, 0.50)   37
scan_out[9]     output     south  Metal4  (405.12, 0.50)   38
scan_out[10]    output     south  Metal4  (414.72, 0.50)   39
scan_out[11]    output     south  Metal4  (424.80, 0.50)   40
scan_out[12]    output     south  Metal4  (434.88, 0.50)   41
scan_out[13]    output     south  Metal4  (444.96, 0.50)   42
scan_out[14]    output     south  Metal4  (455.04, 0.50)   43
scan_out[15]    output     south  Metal4  (465.12, 0.50)   44
==============  =========  =====  ======  ===============  =====

.. Pin table end

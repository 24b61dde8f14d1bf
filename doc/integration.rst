Integration notes
=================

``sift_fe`` is delivered as a flat hard block for the rover navigation SoC. This document tells
you what the block needs from the chip around it. The ports and registers are in *SIFT front end
interface*, the test procedures in *Test description*.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 2079.84 um wide by 3114.72 um tall (6.478 mm2), long side west
   * - Routing layers
     - Metal1 to TopMetal1; TopMetal2 is free for the chip
   * - West edge, north to south
     - pix_tdata[0..31], pix_tuser, pix_tlast, pix_tvalid, pix_tready, kp_tdata[0..63], kp_tlast,
       kp_tvalid, kp_tready, apb_paddr[0..11], apb_psel, apb_penable, apb_pwrite,
       apb_pwdata[0..31], apb_prdata[0..31], apb_pready, apb_pslverr (184 pins, Metal3)
   * - South edge, west to east
     - clk, rst_n, pclk, preset_n, tck, trst_n, tms, tdi, tdo, tdo_en, test_mode, scan_en,
       scan_in[0..15], scan_out[0..15] (44 pins, Metal4)

The west pins follow the vision interconnect's port order, each bus LSB first.

Power
-----

The block has one supply, VDD at 1.2 V, and its ground VSS. Each rail is fed by six TopMetal1
pins, three on the north edge and three on the south edge, where the chip's TopMetal2 straps must
land. Each pin is 10 um wide and 10 um long, at the die edge. Their centre lines:

.. list-table::
   :header-rows: 1

   * - Rail
     - Pin centres, x in um, on both edges
   * - VDD
     - 355.16, 1055.16, 1755.16
   * - VSS
     - 330.16, 1030.16, 1730.16
 Inside the block the grid runs Metal1 rails, Metal5 straps and TopMetal1 straps north to
south, with Metal5 stripes across the SRAMs' supply pins.

The static IR-drop limit of the block is 1.6% of the supply at the workload's power, which is 2% at
1.25 times that power. Drops add up through the hierarchy, so the chip's own grid down to these
pins must stay within the chip's share of its budget.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Reset
     - Reset release
   * - clk
     - 9.26 ns (108 MHz)
     - rst_n
     - synchronized inside the block
   * - pclk
     - 20 ns (50 MHz)
     - preset_n
     - synchronized inside the block
   * - tck
     - 50 ns (20 MHz)
     - trst_n
     - direct; timed as recovery against tck

The three clocks are asynchronous to each other in functional use. Every crossing inside the block
is synchronized, so the chip needs no timing relation between them. trst_n's release must meet
the block's recovery check, with up to half a tck period of input delay.

Port timing
-----------

The port budgets count from the mean clock arrival at the block's registers, so the block's timing
views already include its clock insertion delay.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
   * - pix_*
     - 4.2 ns
     - 4.2 ns
   * - kp_*
     - 3.7 ns
     - 3.7 ns
   * - apb_*
     - 10 ns
     - 10 ns
   * - scan_*, tms, tdi, trst_n
     - half the clock period
     -
   * - scan_out, tdo, tdo_en
     -
     - half the clock period (tdo and tdo_en from the falling tck edge)

Every input is characterized with an ``sg13g2_buf_4`` driver, every output with a 20 fF load.
The block is timed in four modes (func, bist, shift and capture) at the slow and fast corners.

Test
----

test_mode and scan_en must be tied low in functional use. In scan test one 25 MHz tester clock
drives clk, pclk and tck while shifting; each capture cycle pulses one of them only. The BIST is
run through the TAP.

Views
-----

``make back`` writes the hand-off views under build/back/final, next to the GDS, the netlist
(sift_fe.v) and the DEF.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - views/sift_fe.lef
     - Abstract with pins and obstructions on Metal1 to TopMetal1
   * - views/sift_fe.spef
     - Parasitics extracted from the final layout with the platform's rules
   * - views/sift_fe_MODE_CORNER.lib
     - Timing model of one mode (func, bist, shift, capture) at one corner (slow, fast)
   * - views/sift_fe_MODE.sdc
     - The mode's constraints as the timer read them

Each Liberty view is written in a session of its own with only its corner loaded, because with
both corners loaded the fast view takes the slow corner's clock-to-output. The ports' drivers are
left out of the views, so that each arc starts from an ideal edge and your own drivers add to it.

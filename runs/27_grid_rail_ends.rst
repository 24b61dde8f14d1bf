Supply straps at every rail end, tried on run 20's final layout
===============================================================

Run 27 is a probe of the power grid on run 20's final layout, after run 25 left ``ir_bist`` at
VSS 2.09% with its worst cells in the column channel. It uses the same method as run 25: a copy
of ``flow/scripts/pdn.tcl`` whose opening reads run 20's final database, sets the macros FIRM and
removes both supply nets' special wires and pins (not committed), then ``make ir_bist`` with
``IR_ODB`` set to the result. The rebuilt vias were not checked against the routed wires, so the
figures are estimates of the grid's drop, not of a layout.

Cause of run 25's worst VSS cells
---------------------------------

Read from run 25's rebuilt database: the column channel's rows run from x 1185.12 to
1264.32 um. The 50 um pattern puts the VSS straps at x 1175.16 to 1185.16 and 1225.16 to
1235.16 um, and a VDD strap at 1250.16 to 1260.16 um. The VSS rails therefore run 29 um east of
their last via stack, and the two clock tree buffers at that end (``clkbuf_4_12_0_clk_regs``,
``clkbuf_2_3_0_clk_regs``) draw their current along them.

Run 25's "strap at the channel's east end" was never built. pdngen printed no message and dropped
the strap, so the grid was the same as before and the figure did not move. The probe tried four
ways to place a VSS strap there, and read the TopMetal1 shapes back from the database each time:

.. code-block:: text

   how the strap was made                          x (um)              result
   add_pdn_stripe, 2 um from the VDD strap         1262.16 - 1267.16   dropped
   add_pdn_stripe, 2.16 um wide inside the rows    1262.16 - 1264.32   dropped
   add_pdn_stripe, 1.64 um (layer spacing)         1261.80 - 1266.80   dropped
   drawn by odb before pdngen                      1262.16 - 1267.16   kept, no rail via stack

The straps at the rows' west end (050bd04) keep 5 um or more from the other net's straps. Those
straps were kept, and so was a strap 5.84 um clear in the trial below. The 2 um trial of that
layout lost three of its four narrow straps, all three 2 um from a strap of the other net.

Change tried (branch grid-rail-ends, b08a439; not on main)
----------------------------------------------------------

- The pattern's offset puts a VDD strap centred on the column channel's east end, 5 um over its
  rows. The VSS strap west of it then lies 20 um from that end.
- Every rail end, where a group of rows starts or ends, is then checked for a strap of each net
  covering the rows by 5 um or more within 20 um of the end. An end without one gets a 5 um strap,
  placed as near the end as a 5 um clearance from the other net's straps allows.
- After pdngen, the script stops with an error if any of those straps is missing.
  ``PDN_FAULT=near_end_strap`` (a 2 um clearance) shows that check fail:
  ``sift_fe: pdngen dropped the VSS strap at x 21.32 to 26.32 um``.

On run 20's layout the change puts narrow straps at x 24.32 (VSS, core west edge), 375.16 (VSS,
logic strip east end), 1199.32 (VDD, channel west end) and 2049.32 um (VSS, core east edge). The
supply pins move with the straps to x 339.32, 1039.32, 1739.32 (VSS) and 364.32, 1064.32,
1714.32 um (VDD). TopMetal1 use rises from 20.5% and 19.8% to 20.8% for each rail.

.. code-block:: text

   grid                                   VDD worst                     VSS worst
   run 20's (c1511cd)                     21.2 mV 1.77% (1186, 1890)    36.3 mV 3.02% (12, 2400)
   west end straps (050bd04, run 25)      21.2 mV 1.77% (1186, 1890)    25.1 mV 2.09% (1251, 2385)
   channel anchor, logic strip end only   24.4 mV 2.03% (1186, 1890)    24.0 mV 2.00% (414, 1735)
   every rail end (b08a439)               22.100 mV 1.842% (386, 1769)  24.025 mV 2.002% (414, 1735)

The third row is an intermediate trial with the 2 um clearance: only the logic strip's east-end
strap was kept, so the channel's west end had no VDD strap. The report's "Worstcase IR drop" gives
three digits, and read 2.40e-02 V, or 2.00%, for the last grid. The worst pin in the solver's
voltage file is at 24.025 mV. ``ir_bist`` now takes the larger of the two (3535a6a) and reads
2.002%, a miss.

Where the remaining drop is taken
---------------------------------

The worst VSS cells are a vertical filter adder (``_44983_``, ``_45151_``, ``place18732``,
``u_datapath.u_vfilter.part[*]``'s XOR cells) at x 395 to 428 um on the rail at y 1735 um. That
rail is in the band of full-width rows between ``u_ring_mem_3`` and ``u_ring_mem_2``, midway
between the VSS straps at x 384 to 394 and 434 to 444 um. Along that rail the cells under the
straps read 17.3 mV. Within 6 um east of the western strap the drop rises to 23 mV, and it
peaks at 24.0 mV. So about 17 mV is taken on the straps and their vias from the six pins, and
about 7 mV on 20 um of Metal1 rail carrying the adder's current. No rail end or missing via
causes it. Halving that part needs shorter rail spans, more straps or closer pitch. That is a
change to the strap pitch, which moves every via stack in the logic strip. One probe with 8 um
straps at a 40 um pitch was started and stopped without a figure: the rail-end rule as written
takes the 10 um strap's 5 um over the channel's rows, and at 8 um it added a narrow strap that
pdngen then dropped (the new check stopped the script, as it should).

Why it is not on main
---------------------

The grid is built before placement. Any grid change therefore needs the back end rebuilt from
the grid stage, more than one session's landing window of runs. Run 26, the clean ``make
signoff`` of main, was past that stage when this probe ran. The change does not bring VSS under
the limit on run 20's layout (2.002%). It stays on its branch, to be merged when a full rebuild
is next needed for another cause. The pending row ``ir_bist`` carries the figures.

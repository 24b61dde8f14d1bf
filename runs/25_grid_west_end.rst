Supply straps at the logic strip's west end, tried on run 20's final layout
==========================================================================

Run 25 is a probe of the power grid on run 20's final layout. ``make checks`` on that layout read
``ir_bist`` at VSS 36.3 mV (3.02%) and VDD 21.2 mV (1.77%) under BIST activity (308.3 mW), against
2% per rail. The worst VSS cell, ``FILLER_632_4`` at (12, 2400) um, is on the logic strip's west
edge.

Cause
-----

Read from run 20's final database: the strip's rows run from the core edge at x 10.08 um to
x 380.16 um. The TopMetal1 straps keep the 50 um pitch of each rail with the offset taken from the
strip's east end (a VSS strap centred on it), so the first VDD strap is centred at x 55.16 um and
the first VSS strap at x 80.16 um. The rails reach TopMetal1 only through the via stacks under the
straps (the Metal5 straps join TopMetal1 alone), so each VSS rail carries the current of the cells
in its first 70 um to one end, against 25 um each way between two straps. The grid's comment
already kept the east end to 20 um; the west end had no such rule.

Change (050bd04)
----------------

``flow/scripts/pdn.tcl`` adds a 5 um VSS strap where the pattern puts the next one west
(x 30.16 um) and a 5 um VDD strap midway between it and the core edge (x 20.12 um). No rail then
runs more than 20 um past its last strap at that edge.

Probe
-----

The probe script (not committed) reads run 20's final database, sets the macros FIRM (the ECO had
left them PLACED, and the grid generator stops on PDN-0235 otherwise; fixed in the ECO by
050bd04), removes both supply nets' special wires and pins, and runs ``flow/scripts/pdn.tcl``'s
grid part on it. ``make ir_bist`` then measured the result. The rebuilt vias were not checked
against the routed wires, so this is an estimate of the grid's drop, not a layout.

.. code-block:: text

   grid                                      VDD worst               VSS worst
   run 20's (c1511cd)                        21.2 mV 1.77% (1186, 1890)  36.3 mV 3.02% (12, 2400)
   west end straps (050bd04)                 21.2 mV 1.77% (1186, 1890)  25.1 mV 2.09% (1251, 2385)
   west end and a VSS strap on the column    21.2 mV 1.77% (1186, 1890)  25.1 mV 2.09% (1251, 2385)
   channel's east end (not kept)

The worst VSS cells of the second and third grids lie at x 1240 to 1262 um on the row at
y 2385 um in the column channel, among two clock tree buffers (``clkbuf_4_12_0_clk_regs``,
``clkbuf_2_3_0_clk_regs``), all within 0.3 mV of each other, while the rows around read about
18 mV. The strap at the channel's east end changed nothing, so it was not kept; the cause of that
row's drop is not settled. VSS stays 0.09 points over the limit (pending row ``ir_bist``).

What this does not show
-----------------------

- The grid of 050bd04 built with its own placement and routing: that needs the flow from the
  power grid stage on.
- Sign-off's own ``ir`` check on the workload, which passed on run 20's layout (2 of 2 items).

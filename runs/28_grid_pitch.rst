Power grid at a 40 um pitch with denser Metal5 (runs 28 to 31)
==============================================================

Run 27 left ``ir_bist`` at VSS 2.002% with a strap at every rail end, and put about 17 of the
24 mV on the straps and vias between the six taps and the worst cells. Run 28 rebuilt main
(2761ced, the grid of 050bd04) from an empty build folder through the global route, to get a
layout on which grids can be compared. Its printed lines match run 26's (placed WNS +0.266 ns,
global route -0.709 ns before repair, -0.009 ns and hold -0.211 ns after). Synthesis to the
global route's repair took about 30 minutes.

Method
------

Each probe reads run 28's tree-stage database (``6_cts.odb``), removes both supply nets' special
wires and pins, runs a copy of ``flow/scripts/pdn.tcl`` with the probe's settings, and runs
``scripts/ir_bist.tcl`` on the result (probe scripts outside the repository, not committed). The
cells stay where run 28 placed them. On the placed database before the tree, ``ir_bist`` gave the
cells 1,329.5 mW, because the unbuffered clock nets carry their whole load, so the tree stage is
the first one that can judge a grid.

The tree stage reads lower than a final layout, because the hold cells and the ECO's buffers
are not yet there. The two grids that were also measured on final layouts give the offset:

.. code-block:: text

   grid                          tree stage, run 28    final layout
   050bd04 (main)                VSS 1.992%            2.092% (run 26)
   every rail end (b08a439)      VSS 1.87%             2.002% (run 20's layout, run 27)

Where the drop is taken
-----------------------

From the solver's voltage file for b08a439's grid, VSS. Along the tapped strap at x 339 um, the
cells read 1.1 mV at the south tap, 10.4 mV 300 um north of it, 15.8 mV at 1,000 um and 16.8 mV
at mid-height. Along the south edge, they read 1.1 mV beside the tap, 9.6 mV 100 um east of it and
13.8 mV 350 um away. Every cell of the block reads 12 mV or more but those within about 100 um of
a tap. So most of the drop is taken spreading out from the six taps. TopMetal1 (0.021 ohm/sq)
carries the current north and south, and Metal5 (0.103 ohm/sq, 2.5 um straps every sixth row,
8% of the layer for each rail) carries it east and west, about nine times worse. The worst cells
(an adder at (414, 1735) um and the channel's ends) add 4 to 7 mV on their rails to that base.

Grids probed
------------

.. code-block:: text

   grid on run 28's tree stage                     Metal5   TopMetal1   VDD       VSS
   050bd04 (main)                                  8.1%     20.5%       1.692%    1.992%
   b08a439 (strap at every rail end)               8.1%     20.8%       1.73%     1.87%
   b08a439, 12.5 um straps                         8.1%     25.7%       1.725%    2.058% *
   b08a439, 15 um straps                           8.1%     30.8%       1.575%    1.893% *
   b08a439, 40 um pitch                            8.1%     25.4%       1.408%    1.767% *
   b08a439, Metal5 every fourth row                10.2%    20.8%       1.620%    1.785%
   b08a439, Metal5 every second row                16.2%    20.8%       1.425%    1.583%
   23d0c67's pattern, Metal5 every sixth row       8.1%     25.4%       1.379%    1.735%
   23d0c67 (pattern, Metal5 every fourth row)      10.2%    25.4%       1.292%    1.650%
   23d0c67's pattern, Metal5 every second row      16.2%    25.4%       1.133%    1.436%
   23d0c67's pattern, 8 um straps, fourth row      10.2%    20.3%       1.526%    2.183%

   * b08a439's rail-end rule found no room for one strap, and pdngen dropped its other
     rail-end straps, so these grids left rail ends uncovered.

Metal5 straps 4 um wide, or every third row, put a strap of one net over the other net's rail
via stacks and pdngen stopped (PDN-0179), so 2.5 um in even row counts is what fits.

Change (23d0c67, branch grid-pitch)
-----------------------------------

- b08a439's rule, a 50 um pattern with 5 um straps added at rail ends, does not carry over to a
  closer pitch: at 40 um there is no room for a 5 um strap 5 um clear of both neighbours. The
  straps are placed instead span by span between the rail ends (the core's edges, the logic
  strip's east end and the column channel's two ends). Each span takes a whole number of
  half pitches, 19.5 to 20.3 um, with a strap centred on each end, and the nets alternate. At the
  core's edges the strap lies inside the core, and on the east edge a width in, because pdngen's
  bounds check (PDN-0185) counts the offset to the strap's left edge though it draws the strap
  centred on it. There the other net's nearest strap is 20 um (west) and 25 um (east) from the
  rows' end. The comment in ``pdn.tcl`` that gives both nets a strap within half a gap of every
  end holds for the strip's and the channel's ends only.
- TopMetal1 straps stay 10 um wide, at a 40 um pitch: 25% of the layer for each rail.
- Metal5 straps in every fourth row (``metal5_rows 4``): 10% of the layer for each rail over the
  core, about a sixth in the rows.
- After pdngen, the script stops if any of the 103 straps is missing. ``PDN_FAULT=near_strap``,
  a 5 um VSS strap 2 um from the first strap, shows that check fail on run 28's tree stage:
  ``sift_fe: pdngen dropped the VSS strap at x 22.08 to 27.08 um``.

Every second row read 0.2% better on run 28's layout but was not taken. Built from synthesis
(run 29 B, stopped after the global route), it read VSS 1.887% at the tree stage, at a clock
buffer (``clkbuf_7_96_0_clk_regs``, (1188, 1871) um) that the tree placed on the column channel's
west end, 15 um from the nearest VSS strap. Every fourth row read 1.545% in the same stage of its
own build (below).

Run 29: ``make signoff`` of 23d0c67
-----------------------------------

Run 29 is ``make signoff`` of branch grid-pitch at 23d0c67 in a clone with an empty build folder,
with the committed thread counts. Stage figures, from its log:

.. code-block:: text

   synthesis        67,368 cells, as run 26
   grid             103 TopMetal1 straps; VDD 10.2% of Metal5 and 25.4% of TopMetal1,
                    VSS 10.1% and 24.9%; supply pins VDD at x 339.60, 1024.13, 1741.59 um,
                    VSS at x 359.88, 1044.25, 1721.70 um
   placement        1,294,063 um2, 55.8% of the rows; func setup +0.033 ns at slow with ideal
                    clocks (run 26: +0.266 ns)
   tree             macro clock lead 1.817 ns slow, 0.732 ns fast, no delay cell; 4,136 clock
                    cells; clk mean arrival 4.186 ns slow
   repair           func -2.906 ns before, +0.090 ns setup and +0.050 ns hold after the
                    capture and shift rounds; hold cells 9,471 um2 (0.7%)
   global route     0 overflow; func setup -0.858 ns, hold -0.023 ns before repair;
                    after repair setup -0.043 ns, hold +0.050 ns (run 26: -0.009, -0.211 ns)
   detailed route   9 violations left after pass 20 (3,584 s; run 26: 0 in 5,660 s): TopMetal1
                    and Metal5 shorts and spacing between signal nets and against both rails,
                    all at x 1552 to 1597 um, y 1876 to 1903 um, over u_grad_mem_2
   ir_bist          tree stage VDD 1.336%, VSS 1.545% (worst cell _57327_ at (341, 1766) um);
                    global route VDD 1.342%, VSS 1.550%; detailed route, with fill and
                    extracted wires, VDD 1.425%, VSS 1.650% (worst at (1260, 1380) um, the
                    column channel's east end), 308.3 mW in all

ECO rounds, from the run's log (setup at slow and hold at fast on each round's extraction):

.. code-block:: text

   capture   setup +3.666 ns, hold -0.054 ns; 33 hold buffers; clk port registers -0.373 to
             +0.381 ns at slow, none outside 0.45 ns, so none swapped; 0 routing violations
   shift     0 nets rerouted, 0 routing violations
   func 1    setup -0.480 ns (TNS -2.82 ns), hold +0.006 ns; 207 slew and 148 capacitance
             misses; 554 nets rerouted; 24 routing violations left after pass 20, shorts on
             TopMetal1 and Metal5 over u_grad_mem_1 and u_grad_mem_2 (x 1550 to 1592 um)
   func 2    setup -1.983 ns (TNS -182.37 ns), hold -0.059 ns, on the wires of those shorts;
             73 slew, 20 capacitance misses; 80 nets rerouted, 0 routing violations
   func 3    setup -0.099 ns, hold +0.015 ns; 23 slew, 9 capacitance misses; 24 nets rerouted
   func 4    setup -0.039 ns, hold +0.026 ns; 5 slew, 2 capacitance misses on 4 drivers that
             no size fixes; nothing changed
   func 5    setup -0.122 ns (TNS -0.16 ns), hold +0.026 ns; the same 5 and 2 misses; 2 pin
             swaps, +0.018 ns estimated; the script's last round, so its result was checked
             by no further round
   final     5,933 s for the ECO; cell area 1,448,152 um2 (62.4%), hold cells 11,904 um2
             (0.8%); clk port registers -0.384 to +0.410 ns at slow, -0.157 to +0.206 ns at
             fast; macro clock lead 1.826 ns slow, 0.732 ns fast (u_dog_mem_2)

The first func round's routing left shorts where the detailed route had left its 9 violations,
over the east column's macros. There signals cross the macros north and south on TopMetal1 only.
By the layer's width and spacing (1.64 um each), a 9.9 um gap between straps of the 40 um pattern
holds two wires and a 15 um gap of the 50 um pattern four, so the layer keeps about 0.10 signal
tracks a micron against 0.16. The global router, with TopMetal1 derated, counted 13% fewer
resources and 2.16% use, and did not show it. Those shorts cost the ECO two of its five rounds,
and it ended with setup and electrical misses that a further round might have taken. The cause
was read from the reports; no route with fewer TopMetal1 wires over the macros was tried.

``ir_bist`` on the finishing stage's database read VSS 1.654% and VDD 1.418%, and on the final
layout (the same script on ``build/back/final/sift_fe.odb``, 308.3 mW under BIST activity) VSS
19.500 mV (1.625%, worst cell _57327_ at (341, 1766) um) and VDD 17.026 mV (1.419%): a pass.

.. image:: 29_final.png
   :width: 300

Run 29's sign-off run (``make signoff``'s own, with ``--record`` given to it by a local
change to the clone's ``flow/back.mk``, as ``SIGNOFF_FLAGS`` would; not committed) ended
``SIGNOFF FAIL sift_fe (not signed off): 25 passed; failed: ir, slack, electrical; not
applicable: lock, frozen, rebuilt, levels, faults, record``. DRC passed in 2,216 s. The IR group
stopped with an error, because ``signoff/sift_fe.toml`` still gave the old grid's pin centres
as the sources (``power.sources: ['TopMetal1', 330.16, 5.0] lies on no wire of VSS``). Its
``runs/signoff.csv`` was not committed. The groups and ``make checks``:

.. code-block:: text

   FAIL  slack        82 of 84 items passed
         fail setup/func/slow_1p08V_125C: -0.039332 ns, u_frontend.u_ring_ctrl.col_pix[73]
              to u_datapath.u_vfilter.deriv_high_q[11]; 2 of 26755 endpoints miss
         (the same in bist)
   FAIL  electrical   25 of 37 items passed
         slew at slow in every mode: 5 pins over; worst _60889_/B 2.704 ns (at most 2.507)
         capacitance at slow in every mode: u_keypoint.u_grad_ring.pair_q[34] 678.5 fF and
              u_bist.cmp_kind[0] 659.7 fF (at most 600); at typical pair_q[34] 606.7 fF
   ERROR ir           0 of 2 items passed
         error drop/VSS: power.sources: ['TopMetal1', 330.16, 5.0] lies on no wire of VSS
   PASS  design, size, structure, equiv, placement, grid, antenna, crossings, bench,
         parasitics, corners, coverage, macros, lvs (10 of 10), clocks (44 of 44),
         constrained, exceptions, sdc, power, routing, gatesim (24 of 24), rtl, mutants,
         drc (2,216 s), goals

   ir_bist: PASS worst static drop 1.625% of 1.20 V under BIST activity (limit 2% a rail)
   scan_sim, xprop_sim, scan_chains, pin_table: PASS; hold_share: PASS 1.58%
   clock_offset: PASS, macro clock offset at least 1.789 ns slow, 0.742 ns fast
   utilization: FAIL starting utilization 51.48% is outside 53 +/- 1%
   port_timing: PASS in every mode at slow and fast

The four drivers behind the electrical misses are registers and gates that the ECO's sizing
could not size up ("4 drivers over a limit, 0 sized up" in rounds 4 and 5), and repair_design,
which times on the placement estimate, found nothing to buffer. A sixth func round, tried on
round 5's database outside the flow, read setup -0.039 ns and the same 5 and 2 pins on its
extraction, swapped the pins of 3 gates as round 5 had of 2, and rerouted them (20 router
markers, then 0). Rounds 4, 5 and 6 started at -0.039, -0.122 and -0.039 ns with nothing
between them but pin swaps on 3, 2 and 3 gates, which the ECO's count of nets to reroute does
not include (0 nets each time). Whether the same gates were swapped back and forth was not
checked. More rounds alone may not close setup.

Change (b764fd0): 50 um over the macro columns
----------------------------------------------

The spans over the two macro columns take TopMetal1 at a 50 um pitch again, four signal wires a
gap, and the logic strip and the column channel keep 40 um. The Metal5 rows are unchanged. On
run 29's tree stage, with the grid rebuilt as above:

.. code-block:: text

   over the macro columns     straps   TopMetal1 (VDD)   VDD       VSS
   40 um (23d0c67)            103      25.4%             1.336%    1.545%
   50 um (b764fd0)            87       21.5%             1.417%    1.629%
   60 um (probe)              77       19.1%             1.550%    1.660%

Run 30 was ``make signoff`` of b764fd0 from an empty build folder. At its own tree stage
``ir_bist`` read VSS 29.4 mV (2.450%), at a repair buffer and three gates at x 369 to 379 um,
y 1916 um: the logic strip's east end, where the VSS rails ran 15 um past their last strap
(the strap on the end is VDD). Cells 3 um apart on that rail read 22.5 and 28.9 mV. Run 29's
placement had put no such load there. Run 30 was stopped after its tree stage.

Change (4604285): the strap next to a rail end
----------------------------------------------

On each rail end inside the core (the strip's east end and the channel's two ends), the strap
of the other net now sits 15 um from the strap on the end, a 5 um gap, and the rest of the span
is divided evenly. Grids rebuilt on run 30's tree stage:

.. code-block:: text

   grid                                        VDD       VSS
   b764fd0                                     1.408%    2.450%  (379, 1916) um
   b764fd0, nets the other way round           1.611%    1.617%
   4604285 (15 um from the end strap)          1.450%    1.529%  (VDD worst at (379, 1913) um)
   4604285, nets the other way round           1.350%    2.292%

The supply pins move with the straps, to VDD at x 365.16, 1045.12, 1757.65 um and VSS at
345.71, 1020.13, 1732.48 um, and 259e710 puts the sign-off configuration's IR sources on them.
Run 31 is ``make signoff`` of 259e710 from an empty build folder.

Global routing resources and use, run 28 (050bd04's grid) against run 29:

.. code-block:: text

   layer       resources run 28   run 29      usage run 28   run 29
   Metal2      494,191            489,316     47.65%         48.25%
   Metal3      780,567            778,005     33.70%         34.54%
   Metal4      738,089            730,526     18.69%         18.91%
   Metal5      1,129,999          1,045,698   6.23%          6.65%
   TopMetal1   76,714             66,911      3.01%          2.16%

What was not checked
--------------------

- The probes' rebuilt grids were not checked against routed wires; they are estimates of each
  grid's drop on one placement.
- The tree-stage figures are not the final layout's. From the two grids above, the final layout
  has read 0.10% to 0.13% more.

Run 31 is ``make signoff`` of 259e710 in a clone with an empty build folder, started at 07:35,
with ``--record`` given to its sign-off run by the same local change. Its grid stage printed the
supply pins above and 89 TopMetal1 straps. At its tree stage ``ir_bist`` read VSS 1.620% (worst
cell place18765 at (405, 1757) um) and VDD 1.442%. Its global route had no overflow, with
setup -0.859 ns and hold -0.070 ns before repair and +0.051 ns and -0.069 ns after (the hold
is left to the ECO's rounds, as in run 26). It was in its detailed route when this record was
written.

With the clone's ``signoff/sift_fe.toml`` given run 29's own pin centres (a local change, not
committed), ``signoff run --only ir`` on run 29's final layout passed: ``PASS ir 2 of 2 items
passed``, ir_drop_mv 6.938 (0.578%) on the workload.

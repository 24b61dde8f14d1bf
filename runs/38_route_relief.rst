Routing relief at the ring channels' west mouths (runs 38 and 39)
=================================================================

Run 37 (4341c2e) stopped in the ECO's first func round, whose routing call spent 51 minutes on
its pass 5 on one thread. The detailed router's marker reports of run 37 and six probes on that
ECO round were read for the cause.

Cause
-----

Every routing call of run 37 that had to rework wires gathered its markers in one box, where
the logic strip meets the channel under ``u_ring_mem_2`` (the west end of that macro's south
pin edge). Counts from ``build/back/reports/route_drc.rpt-N.rpt``, the finishing stage's reports
and the ECO's ``eco_func_drc.rpt``, in 100 um buckets:

.. code-block:: text

   detailed route, pass 4    1,786 markers; 930 in x 300-400, y 1800-1900 um (the corner);
                             264 in x 300-400, y 2500-2600 um (u_ring_mem_1's north-west corner)
   detailed route, pass 8    370; 203 at the corner, 114 at u_ring_mem_1's corner
   detailed route, pass 12   69; 54 at the corner
   detailed route, pass 20   8; 7 at the corner
   finishing stage           round 1 took 68 minutes (passes 4, 6 and 8 of 10 to 26 minutes
                             each on one thread) and left 0
   ECO func round 1          61 after pass 4, 58 of them between x 369 and 387 um and
                             y 1820 and 1891 um; pass 5 took 51 minutes and left 56

In the detailed route's pass 4 the corner's 979 markers (x 317 to 418 um) were 55% on Metal2,
mostly shorts, between x 360 and 380 um and y 1840 and 1870 um. Global routing had reported no
overflow. The nets that run along the strip's east edge and turn into the channel, to the ring
wrappers' registers and to the macro's pins near its west end, fit the routing cells' capacity
but not the tracks that the cell pins and the supply vias leave there.

Probes on run 37's ECO (each from run 37's shift-round database ``11_shift.odb`` and its
extraction, the func round of 4341c2e's ``eco.tcl`` run by hand in a scratch clone with a
changed routing call; none of them is in the tree):

.. code-block:: text

   func round, routing to pass 4         10,718 violations after pass 0, 61 after pass 4 (58 at
                                         the corner); the same counts as run 37's own round
   the 39 nets in those 61 violations    1,522 after pass 0, 97 after pass 5; pass 6 ran past
   lose their wires, routed again        5 minutes on one thread and was stopped
   a second routing call on the          61 after each of passes 0 to 2, pass 3 ran on one
   pass-4 database                       thread and was stopped
   the flow's layer headroom set in      the same counts pass for pass as without it
   the ECO session
   the corner's one ECO buffer           70 after pass 3; pass 4 ran past 7 minutes on one
   (eco_drive_buf on _64011_) left out   thread and was stopped
   that, and the corner's capacity       66 after pass 3, pass 4 ran on one thread and was
   derated in the ECO session only       stopped

No change confined to the ECO settled the corner: the routed layout already used the tracks
there, and any ECO that rerouted nets through it reopened it.

Fix
---

7d92319 derates global routing's capacity in a box around that corner (Metal2 to 60% free,
Metal3 to Metal5 to 40%) and moves the routing layers and their headroom into
``flow/scripts/route_layers.tcl``, which the global route's two passes, its repair and the ECO's
incremental routes all take. Before, the global route's repair and the ECO had routed the nets
that they changed on the full layers. cbad1a1 adds the second corner that run 38 showed. The
stages before global routing are unchanged, and their stamps held.

Run 38
------

Run 38 is ``make signoff SIGNOFF_FLAGS=--record`` of 7d92319 in run 37's clone and build folder,
started at 20:46 (UTC): synthesis to timing repair were reused from run 37 (their inputs had not
changed), and the run began at global routing.

.. code-block:: text

                        run 38                              run 37
   global route         0 overflow; setup -1.818 ns before  0 overflow; -1.503 ns before
                        repair, -0.098 ns after; hold       repair, -0.047 ns after; hold
                        -0.030 ns                           -0.134 ns
   detailed route       violations after passes 0 to 8:     61,479, 29,758, 27,598, 3,497,
                        59,268, 27,599, 25,627, 2,019, 529, 1,786, 1,311, 1,090, 854, 370
                        209, 127, 87, 73
   markers, pass 4      529; none at u_ring_mem_2's         1,786; 930 there
                        corner; 233 at u_ring_mem_1's
   markers, pass 8      73; 68 at u_ring_mem_1's corner,    370
                        between x 355 and 435 um and y
                        2555 and 2603 um (49 on Metal2)

Pass 8 took 16 minutes 40 seconds on one thread, and pass 9 had run for over 15 minutes when
the run was stopped at 22:05 to add the second corner (cbad1a1). Nothing after the detailed
route ran, so run 38 has no final layout and no picture.

Run 39
------

Run 39 is ``make signoff SIGNOFF_FLAGS=--record`` of cbad1a1 in the same clone and build
folder, started at 22:06 (UTC), again from global routing.

.. code-block:: text

                        run 39
   start                    22:06:21
   global route             22:16:51   0 overflow; setup -1.577 ns before repair, -0.035 ns
                                       after; hold -0.027 ns (run 37: -1.503, -0.047, -0.134)
   detailed route           22:56:10   violations after passes 0 to 9: 60,027, 28,269,
                                       25,771, 2,075, 529, 171, 8, 4, 4, 0; the router's own
                                       time 36 minutes 19 seconds (run 37: 8 left after 20
                                       passes, 80 minutes); none of pass 4's 529 markers lay
                                       in either relief box, 248 lay at x 1200-1300,
                                       y 1800-1900 um (the east column's channel mouth) and
                                       137 just north of the second box (x 302 to 467 um,
                                       y 2619 to 2666 um); pass 8's 4 lay apart
   finishing stage          23:21:09   3 rounds, 0 routing and 0 antenna violations (run 37:
                                       90 minutes)
   ECO capture round        23:33:34   hold -0.093 ns at fast before repair; 4 of 300 clk port
                                       registers outside +/-0.45 ns, 4 swapped
   ECO shift round          23:40:00   hold -0.068 ns before repair
   ECO func round 1         23:53:48   setup -0.371 ns, TNS -3.64 ns, hold +0.030 ns before
                                       repair (run 37: -0.924 ns); 142 drivers over a limit, 140
                                       sized; 23 slow drivers (18 sized, 5 buffered); routing
                                       10,744 violations after pass 0, 58 after pass 3, 0 after
                                       pass 4, and 0 after its antenna round
   ECO func round 2                    setup -0.178 ns, TNS -0.35 ns, hold -0.092 ns on the
                                       extraction of round 1; 59 pins over their slew limit and
                                       38 over their capacitance limit
   ECO func round 2         00:12:45   routing 0 violations after its passes and its antenna
                                       round; the extraction of round 2 then read setup
                                       -0.008 ns, TNS -0.01 ns, hold +0.021 ns, 2 pins over their
                                       slew limit and 8 over their capacitance limit; clk port
                                       registers -0.271 to +0.415 ns from the mean at slow
   stopped                  00:18:31   at the start of func round 3's repair

Run 39 was stopped at the end of this session's time, in the ECO, so that the work could land
within it. Not run on this layout: the ECO's later func rounds, the GDS, the hand-off views, the
sign-off run and ``make checks``. Sign-off's clocks and the ir_bist check, which missed on run
35's layout, were not measured. The ECO is one stage, so its next run starts again from the
finishing stage's database, with the stages before it kept where the build folder is.

The corner boxes leave the congestion next to them: after pass 4, 137 markers lay just north of
u_ring_mem_1's box and 248 at the east column's channel mouth (x 1200 to 1300 um, y 1800 to
1900 um), and the router cleared both by pass 6. Those spots have no relief of their own.

The picture is the finishing stage's database (``build/back/10_finish.odb``), drawn by
``flow/scripts/picture.tcl`` with the database path changed.

.. image:: 39_finish.png
   :width: 300

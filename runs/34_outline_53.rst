Outline derived again from the measured cell area (run 34, probe)
=================================================================

Starting utilization is the one project check that misses on main's layout: 51.49% against the
specification's 53 +/- 1% (design review D19). The outline was derived at RTL freeze from the
cell area measured then, 1,243,393 um2, at 53%; the RTL changes after freeze took cell area out,
and issue 10 holds the outline to the one declared at freeze. Run 34 asks what the outline would
be, and whether it would still close, if it were derived again from the cell area measured now.
It is a probe: main keeps the outline held since freeze.

Run 34 is a clone of 29c48da with one line changed in ``flow/settings.tcl``: ``cell_area_plan``
from 1243393.0 to 1211958.0 um2, the starting cell area that the utilization check measured on
run 31's placement (1,296,251 um2 placed, less 84,293 um2 of placement buffers). Everything else
in the outline follows from it by the committed formulas. It was built from an empty build
folder with ``FLOW_THREADS=4 BACK_THREADS=4`` (the committed counts are 8), at nice 5 and later
nice 19 beside run 33, so its routing does not repeat at the committed counts. For its sign-off
run the clone's ``[power] sources`` were moved to its own supply pins.

Figures from its log, against run 33 (main's outline) at the same stage:

.. code-block:: text

                        run 34                              run 33
   die                  2070.24 x 3099.60 um (6.417 mm2)    2079.84 x 3114.72 um (6.478 mm2)
   logic strip          370.56 um                           380.16 um
   north gap            18.86 um                            33.98 um
   supply pins, x       VDD 335.53, 1010.53, 1722.88        VDD 365.16, 1045.12, 1757.65
                        VSS 355.56, 1035.53, 1748.06        VSS 345.71, 1020.13, 1732.48
   placement            1,287,750 um2, 57.0% of the rows    1,296,251 um2, 55.9%
                        func WNS -0.055 ns (slow, ideal)    -0.029 ns
   utilization check    52.85%: PASS                        51.49%: MISS
   clk tree, slow       mean 4.346 ns, spread 1.105 ns      mean 4.124 ns, spread 0.905 ns
   tree-stage repair    func setup +0.057 ns, hold +0.050;  +0.096 ns, +0.050 ns;
                        hold cells 20,494 um2 (1.4%)        9,145 um2 (0.6%)
   global route         0 overflow; setup -0.611 ns before  0 overflow; -0.859 ns before
                        repair, +0.057 ns after; hold       repair, +0.051 ns after; hold
                        -0.094 ns (to the ECO)              -0.069 ns
   ir_bist, global      VSS 1.687% (20.24 mV, place21185    tree stage of run 31: VSS 1.620%
   route                at (335, 2067) um), VDD 1.576%:
                        PASS

Run 34 reached the routed layout without a routing violation: the detailed route ended with 0
violations after 11 passes (about 49 minutes), where run 33's ended with 12 after 20 passes
(8,621 s), and its finishing stage left 0 routing and 0 antenna violations. Its ECO's first func
round read setup -0.591 ns at slow, 70 slew and 110 capacitance pins over their limits, and hold
cells at 27,189 um2 (1.9%), against run 33's -0.580 ns, 224 and 146.

Run 34 was stopped at 17:18, in its ECO's func rounds, so that run 33 had the whole machine for
its finishing stage, ECO and sign-off. Its ECO, views, sign-off run and ``make checks`` have not
run, so it has no sign-off verdict, no final IR figure under BIST and no final slack; the figures
above are all it has.

What it shows, and what it does not:

* The specification's 53% is reached by the committed formulas with the cell area measured now,
  in an outline 0.95% smaller in area than the one held since freeze, inside it on both sides.
  The outline's area stays under the locked goal's ceiling of 6,478,200 um2.
* The supply pins move (VDD and VSS x positions above), and with them the sign-off
  configuration's IR source points; the integration notes would change with them.
* The probe ran at 4 threads for the flow and back end, not the committed 8, so its layout does
  not repeat at the committed counts; a ``make signoff`` of a commit with the change would be the
  run to judge.
* Main keeps the held outline: issue 10 states that the outline no longer moves. Taking the
  re-derived outline is left to that decision.

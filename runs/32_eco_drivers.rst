ECO repairs of slow and overloaded drivers (runs 31 and 32)
============================================================

Run 29's sign-off failed slack and electrical on pins that its ECO's last rounds had seen and
left. Run 32 reads run 29's ECO databases to find why, tries a change to the ECO on them, and
562d35c commits it. Run 31, ``make signoff`` of main's grid from an empty build folder, takes
the change into its ECO stage.

What run 29's last ECO rounds did
---------------------------------

From run 29's log (setup at slow and hold at fast on each round's extraction):

.. code-block:: text

   round   setup      hold      slew  cap   what the round changed
   func 3  -0.099 ns  +0.015 ns  23    9    7 drivers sized; 24 nets rerouted
   func 4  -0.039     +0.026      5    2    pin swaps on 3 cells; "0 nets lose their wires"
   func 5  -0.122     +0.026      5    2    pin swaps; sign-off read -0.039 ns on its result

- Electrical: in rounds 4 and 5, ``size_overloaded_drivers`` found 4 drivers over a limit and
  sized none up. Run 32 printed them: ``u_keypoint.u_grad_ring.pair_q[34]`` and
  ``u_bist.cmp_kind[0]`` are ``sg13g2_sdfrbpq_2`` (Liberty limit 600 fF; no stronger scan flop
  that the flow may use), ``_71093_`` is ``sg13g2_o21ai_1`` (no stronger variant in the kit) and
  ``u_ring_mem_1/_1463_`` is ``sg13g2_nand2_2``. ``repair_design`` plans on the placement
  estimate and saw their nets within the limits.
- Setup: the two endpoints that miss, ``u_datapath.u_vfilter.deriv_high_q[11]`` and
  ``u_datapath.u_extremum.pick[1]``, were repaired on the estimate by pin swaps alone (+0.018 ns)
  and missed again on each extraction. On the first path, ``_54997_`` (``sg13g2_o21ai_1``)
  drives 121 fF at a 1.82 ns slew and its load ``_54999_`` takes 0.82 ns on it. On the second,
  ``column[485]`` (``sg13g2_sdfrbpq_2``) drives 264 fF at 0.70 ns, two ``sg13g2_buf_2`` drive 240
  and 195 fF at 0.77 and 0.62 ns, and ``_80213_`` (``sg13g2_o21ai_1``) 41 fF at 0.68 ns
  (``report_checks`` on run 32 A's extraction).
- The pin swaps: the databases before and after round 4, read cell by cell, show the 3 cells'
  input nets exchanged and their pin ids moved. The ECO's test found those nets changed, but
  they had no wire left to drop, so the count said 0. The count now prints both figures.

Run 32: the change tried on run 29's round-4 layout
---------------------------------------------------

Each probe is the ECO's repair step (``ECO_STEP=repair``, func, 3 threads) on run 29's
``11_func_4.odb`` with its extraction, in a clone of main with the probe's ``eco.tcl``, and then
the extraction of its result and a further repair step to read it.

.. code-block:: text

   probe                                         next extraction: setup    hold     slew cap
   run 29's round 5 (committed ECO)              -0.039 ns (sign-off)      +0.026   5    2
   A: drivers over a limit get a buffer          -0.039                    +0.028   0    0
   B: A and a setup margin of 0.1 ns             -0.047                    +0.026   0    0
   C: A, then slow drivers on failing paths      +0.018                    +0.028   0    0

- A: the 4 drivers each drive a ``sg13g2_buf_8`` beside them; all 7 pins pass on the next
  extraction. Setup unchanged: its repair again only swapped pins.
- B: ``repair_timing`` met the 0.1 ns margin on the estimate (1 cell sized, 5 pin swaps), and
  the extraction read -0.047 ns. Its routing left 11 shorts on ``u_ring_mem_1/_0435_``. Not
  taken.
- C, on A's result: the 5 drivers over 0.6 ns on the paths that miss setup were sized up (the
  two ``sg13g2_buf_2`` to ``sg13g2_buf_8``) or, with no stronger variant, buffered (``_54997_``,
  ``_80213_``, ``column[485]``). The repair step on the next extraction printed
  ``func mode needs no repair``: setup +0.018 ns, hold +0.028 ns, 0 pins over a limit, 0 routing
  violations.

Change (562d35c)
----------------

- ``buffer_overloaded_drivers``: after ``size_overloaded_drivers``, a net that the extraction
  still puts over a slew or capacitance limit gets a ``sg13g2_buf_8`` after its driver; the
  buffers join the drivers whose masters are kept from ``repair_design``.
- ``speed_up_slow_path_drivers``: in func, before ``repair_timing``, each driver whose output
  slew at slow is over 0.6 ns on a path that misses setup (up to 100 paths, one per endpoint) is
  sized to the strongest allowed variant up to four times its strength, or buffered.
- A round whose input was left with routing violations by the previous routing call is not
  passed on as clean; the counts are kept beside each database (``.drvs``) and the stage prints
  the last round's count.
- ``insert_buffer`` without names stopped this OpenROAD on signal 11 in
  ``dbBlock::makeNewInstName``; the names are given as stems (``eco_drive_buf_``,
  ``eco_drive_net_``).

Run 32 judged the change on one layout and one round. The 0.6 ns floor was not varied.

Run 31: ``make signoff`` of main's grid with the change
--------------------------------------------------------

Run 31 is ``make signoff`` of 259e710 in a clone with an empty build folder, with the committed
thread counts and ``SIGNOFF_FLAGS`` set to ``--record`` in the clone's ``flow/back.mk``. The
session that started it ended in its detailed route; this session ran ``make signoff`` again in
the same clone after pulling main (9ca68d0, then 562d35c before the ECO stage began). The
content stamps kept synthesis to the global route, and the detailed route started over. The
stages from the detailed route on are those of 562d35c's content. Figures from its log:

.. code-block:: text

   tree stage       ir_bist VSS 1.620%, VDD 1.442%
   global route     0 overflow; after repair setup +0.051 ns, hold -0.069 ns (to the ECO)
   detailed route   12 violations after pass 20, 7,333 s (passes 15 to 20 ran on about one
                    thread): Metal5 shorts at the logic strip's east end, x 368 to 418 um,
                    y 1825 to 1870 um, and one at (417, 2547) um
   finishing stage  0 violations after each of its 3 rounds, 2,782 s
   ECO, 3,951 s     capture: hold -0.137 ns before; shift: hold -0.128 ns before
                    func 1: setup -0.580 ns, 224 slew and 146 capacitance pins before;
                            10 slow drivers on failing paths, 5 sized up, 5 buffered
                    func 2: setup -0.199 ns, hold -0.138 ns, 49 slew, 24 capacitance
                    func 3: setup +0.032 ns, hold +0.019 ns, 18 slew, 8 capacitance
                    func 4: setup +0.029 ns, hold 0.000 ns, 0 slew, 1 capacitance
                    func 5: setup +0.029 ns, hold 0.000 ns, 0 slew, 0 capacitance,
                            0 routing violations: "func mode needs no repair"
   ir_bist          final layout: VSS 1.719% (20.63 mV, place18765 at (405, 1757) um),
                    VDD 1.583% (19.00 mV), 310.3 mW under BIST (make checks): PASS

Sign-off run (``signoff run --record``, in the clone at 562d35c): SIGNOFF FAIL, 26 passed;
failed: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record. Slack
passed 84 of 85 items and electrical 37 of 38: the item that failed in each is the pending rule,
"nothing fails under the pending row sift_fe:slack: remove the row" (and the same for
sift_fe:electrical), rows that described run 29's misses. Figures: setup_slack_ns 0.02956,
hold_slack_ns 0.000368, power_mw 103.61, cell_area_um2 1.45909e+06, wire_length_um 5.89381e+06
(``runs/signoff.csv``, written by this run). DRC, LVS, antenna, IR on the workload, gatesim (24
of 24), clocks (44 of 44), mutants and goals passed.

``make checks`` on the final layout: ir_bist, scan_sim (51,281 bits, 16 chains), xprop_sim,
scan_chains (762 to 763, 3 lockup latches), hold_share (2.12%), clock_offset (macro clock lead
at least 1.841 ns slow and 0.805 ns fast), pin_table and port_timing (every mode at slow and
fast) pass; utilization misses (51.49%).

The pending rows ir_bist, sift_fe:slack and sift_fe:electrical are removed at the commit that
records this. The sign-off run was not repeated without them, so no run has printed SIGNOFF PASS
on this layout; utilization stays pending. Hold at sign-off is +0.000368 ns, met with no margin.

The final layout, ``runs/31_final.png`` (``flow/scripts/picture.tcl`` on the final database).

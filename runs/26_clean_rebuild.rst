Clean rebuild of main from an empty build folder
================================================

Run 26 is ``make signoff`` in a clone of its own with an empty build folder, the candidate for the
clean run that issue 10 asks for. It was started at 2fdf29f (08:43, nice 19, beside run 24). It
stopped when that session ended, during detailed routing. The next session pulled main into
the clone (18e599f, with ebafb0c's ECO change; 7dfd9cc later, with ``ir_bist``'s precision
change) and ran ``make signoff`` again. The stages' content stamps kept everything up to the global route. Detailed
routing restarted from its input, and every later stage follows. The committed thread counts
were used throughout (8 for the flow, 14 for routing and the ECO).

Stage figures, from the run's log:

.. code-block:: text

   synthesis        67,368 cells (1,103,790 um2); 56,311 without buffers and ties; 12,201 flops
   floorplan        1,206,540 um2 of cells over 2,353,904 um2 beside the macros: 51.3%
   placement        1,292,582 um2, 55.7% of the rows beside the macros
   tree, func       before repair setup -2.329 ns, hold -0.239 ns
   repair           func +0.055 ns setup, +0.050 ns hold after the capture and shift rounds;
                    hold cells 9,341 um2 (0.6%); macro clock lead 1.708 ns slow (u_ring_mem_3)
   clk tree         mean 4.081 ns slow, 1.743 ns fast, 11,854 sinks; 4,185 clock cells
   global route     0 overflow; func setup -0.709 ns, hold -0.069 ns before repair;
                    after repair setup -0.009 ns, hold -0.211 ns (left to the ECO's hold rounds)
   detailed route   0 violations (5,660 s)
   finishing        0 routing violations after 3 rounds; 1 antenna violation left by the
                    global router's count (5,084 s)
   ECO capture      hold -0.117 ns at fast; clk port registers -0.294 to +0.601 ns at slow;
                    5 swaps onto nearer leaves, +0.445 ns estimated after them

The flow's printed lines up to the global route's repair (``sift_fe:`` lines of run 20's and run
26's logs, compared by ``diff``) are the same except for the grid's two west-end straps and their
TopMetal1 share (20.5% and 19.8% against 20.3% and 19.6%), one clock guide track (10,133 against
10,134), the global route's TNS before repair (-5.04 against -5.05 ns) and 17 um2 fewer hold
cells after its repair. Run 20 was built at 4bc2e88; between the two commits the flow's inputs
changed, ahead of the ECO, only in the grid (050bd04).

The first ECO attempt stopped in its first func round: repair_design came to buffer
ring_req_wdata[158] ahead of its loads, one load (place22614/A) was a driver that the round had
sized on the extraction and held with dont_touch, and OpenROAD stopped on ``[ERROR RSZ-3006]
Failed to insert buffer before loads`` (ODB-1211). 5d919fb puts those drivers' masters back after
repair_design instead of holding them (in every round of this run repair_design resized none of
them, so none was put back). The clone was pulled to 5d919fb and ``make signoff`` run again; the
stamps kept every stage up to the finishing stage, and the ECO ran from its start (8,392 s).

ECO rounds, from the run's log (setup at slow and hold at fast on each round's extraction):

.. code-block:: text

   capture   setup +3.753 ns, hold -0.117 ns; 132 slew and 126 capacitance misses (left to func);
             clk port registers -0.294 to +0.601 ns, 5 swapped, +0.445 ns estimated;
             183 nets rerouted (the swaps and the hold cells), 0 routing violations
   shift     setup +3.756 ns, hold -0.059 ns; 0 nets rerouted, 0 routing violations
   func 1    setup -0.828 ns (TNS -12.21 ns), hold +0.030 ns; 134 slew, 126 capacitance misses;
             128 drivers sized on the extraction, repair_design 145 buffers; 468 nets rerouted
   func 2    setup -0.100 ns, hold -0.022 ns; 20 slew, 22 capacitance misses; 92 nets rerouted
   func 3    setup +0.010 ns, hold +0.029 ns; 5 slew, 3 capacitance misses; 10 nets rerouted
   func 4    setup +0.010 ns, hold +0.029 ns; 0 slew, 2 capacitance misses; 12 nets rerouted
   func 5    setup +0.010 ns, hold +0.029 ns; 0 misses: needs no repair, the layout is written
   final     cell area 1,455,176 um2 (62.7%), hold cells 14,305 um2 (1.0%);
             clk port registers -0.273 to +0.454 ns at slow, -0.124 to +0.223 ns at fast

The 183 rerouted nets of the capture round, against 0 in the earlier ECO runs' first rounds, are
those of the five port registers swapped onto nearer leaves and of the round's hold cells; the
count was not broken down further.

Then GDS, the hand-off views (LEF, netlists, SPEF, eight Liberty views and SDCs) and the picture.
The sign-off run of ``make signoff`` was stopped as it started, and ``make signoff
SIGNOFF_FLAGS=--record`` (b2e8fb0) run in its place, so that one run both judges the layout and
renews ``runs/signoff.csv``; the stamps kept every stage. ``make checks`` ran beside it.

.. image:: 26_final.png
   :width: 300

``make checks`` (``build/checks``):

.. code-block:: text

   scan_sim: PASS 51281 bits compared, 16 chains flushed, 14 of 14 macros observed through their read-data registers
   xprop_sim: PASS 76403 control output samples, none unknown
   hold_share: PASS hold share 2.17% (limit 10%)
   scan_chains: PASS lengths 762 to 763 (0.13%), 3 lockup latches, each where the clock changes, no chain ends on a synchronizer's first stage
   utilization: MISS starting utilization 51.49% is outside 53 +/- 1%
   clock_offset: PASS slow corner: macro clock offset at least 1.707 ns (1.0 required), port register skew within bounds
   clock_offset: slow corner, clk: 302 port registers, worst +0.404 ns from the mean, bound 0.500 ns
   clock_offset: PASS fast corner: macro clock offset at least 0.749 ns (0.5 required), port register skew within bounds
   ir_bist: VDD worst drop 21.200 mV, 1.767% of 1.20 V, limit 2%, worst cell FILLER_497_2448 at (1186, 1890) um
   ir_bist: VSS worst drop 25.100 mV, 2.092% of 1.20 V, limit 2%, worst cell FILLER_628_2597 at (1257, 2385) um
   ir_bist: MISS VSS drops 2.092% under BIST activity, the limit is 2%
   pin_table: PASS 228 signal pins in order
   port_timing: PASS in each of func, bist, shift and capture at slow and fast: 408 port checks within 0.050 ns of the layout

The worst VSS cell is at the column channel's east rows end (x about 1257 um), where run 27 found
the VSS rails running 29 um past their last strap; the grid of branch grid-rail-ends puts a strap
there, and was not built into this run.

Sign-off run (``make signoff SIGNOFF_FLAGS=--record`` at b2e8fb0, ``build/signoff/full``,
5,086 s for its longest group, DRC), the verdict lines as printed:

.. code-block:: text

   PASS  design       14 of 14     PASS  placement     3 of 3     PASS  electrical   37 of 37
   PASS  size          2 of 2      PASS  bench        17 of 17    PASS  corners      18 of 18
   PASS  structure     7 of 7      PASS  grid          7 of 7     PASS  slack        84 of 84
   PASS  equiv         6 of 6      PASS  macros        7 of 7     PASS  antenna       1 of 1
   PASS  crossings    13 of 13     PASS  parasitics    3 of 3     PASS  coverage      3 of 3
   PASS  power         5 of 5      PASS  exceptions    3 of 3     PASS  constrained  33 of 33
   PASS  clocks       44 of 44     PASS  sdc          44 of 44    PASS  lvs          10 of 10
   PASS  gatesim      24 of 24     PASS  ir            2 of 2     PASS  routing       6 of 6
   PASS  rtl           7 of 7      PASS  mutants       2 of 2     PASS  drc           3 of 3
   PASS  goals         3 of 3
   N/A   frozen       the configuration freezes nothing
   N/A   lock         [no locked limits beside the clone, so nothing was compared; the tool's wording shortened]
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row sift_fe:record: remove the row
           note: 17 figures were written to runs/signoff.csv, not compared
   figures: bench_frame_cycles=1.3818e+06 bench_sensor_frame_cycles=1.5539e+06 bench_bist_cycles=10443
            synth_cells=67368 die_area_um2=6.4781e+06 core_area_um2=6.3686e+06 cell_area_um2=1.4552e+06
            wire_length_um=5.8282e+06 power_mw=102.68 period_ns=9.26 setup_slack_ns=0.010488
            hold_slack_ns=0.01745 timed_endpoints=1.5181e+05 exceptions=26 excepted_endpoints=50310
            max_delays_ns=9.26 multicycles=3
   SIGNOFF FAIL sift_fe (not signed off): 28 passed; failed: record; not applicable: lock, frozen,
            rebuilt, levels, faults

The only failure is the pending row ``sift_fe:record``, under which nothing failed once the run
had written its figures. The row is removed and ``runs/signoff.csv`` committed from this run. No
sign-off run has yet compared a layout with these recorded figures: the record item of the next
full run is the first to do so. The lock was not compared, because the clone has no locked limits
beside it; ``signoff lock`` and CI's runs compare it. Faults is not applicable because the
configuration lists no project fault. Mutants: 28 of 30, 18 of 20 in control logic, the same
survivors as before (notes of the mutants group). DRC: the kit's SRAM macros are black boxes, and
density was not checked (notes of the drc group).

Against the issue's done-when, run 26 meets the sign-off command's checks in every mode at slow and
fast (slack, electrical, DRC, LVS, antennas, IR on the workload, gatesim), and the project's checks
scan_sim, xprop_sim, scan_chains, hold_share and clock_offset. It misses ir_bist (VSS 2.092%) and
utilization (51.49%), which stay in ``signoff/pending`` with their causes, so the design is not
signed off.

Second sign-off run of the same layout at 5f69021 (``signoff run signoff/sift_fe.toml -j 8 --out
build/signoff/verify`` in the clone, beside the CI rehearsal), with ``runs/signoff.csv`` and
``signoff/pending`` as committed:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sift_fe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every other group passed as in the first run (DRC 5,141 s). The lock was not compared in the clone.
The project's own ir_bist and utilization still miss, so the design is not signed off.

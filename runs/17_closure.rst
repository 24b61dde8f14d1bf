Clean rebuild at 5780791
========================

Run 17 is ``make signoff`` at 5780791 in a clean clone with an empty build folder, at the
committed thread counts (8, and 14 for detailed routing, finishing and ECO). It rebuilt every
stage from synthesis to GDS, the hand-off views and the picture, then started the full sign-off
run beside the project's own checks. Every stage up to the finishing stage gave the same figures
as run 16 (same commit's flow inputs), including the detailed router's pass counts.

Figures by stage (from the run's log)
-------------------------------------

.. code-block:: text

   synthesis      56,805 cells without buffers and ties (1,008,160 um2), 11,952 flops
   scan stage     16 chains of 747 flops, 3 lockup latches
   tree stage     clk 4.077 ns mean at slow (3.670 to 4.611), macro lead 1.708 / 0.692 ns,
                  4,098 clock cells; func setup +0.056 ns, hold +0.050 ns after repair;
                  capture and shift hold repaired with func setup unchanged (+0.056 ns)
   global route   0 overflow; 9,932 clock guide tracks held; func -1.120 ns before repair,
                  -0.372 ns after, hold -0.014 ns
   detailed route 56,273 25,509 23,773 1,212 113 43 28 3 3 0 (77 min at 14 threads beside CI)
   finishing      0 routing and 0 antenna violations after 3 rounds
   ECO capture    setup +3.549 ns, hold -0.109 ns before repair; routed clean
   ECO shift      setup +3.542 ns, hold -0.026 ns before repair; routed clean
   ECO func       before repair: setup -0.680 ns (TNS -10.93 ns), hold +0.030 ns,
                  56 pins over slew and 127 over capacitance at slow; sizing round: 28 drivers
                  sized up, 0 over a limit after; 499 nets rerouted; 0 routing violations
   routed clocks  clk 4.099 ns mean at slow (3.669 to 4.675); macro lead at least 1.643 ns slow,
                  0.688 ns fast

Sign-off run (build/signoff/full)
---------------------------------

Lines printed by the run, with its verdict line, read at 17:32 after this record's first version
was committed (that version said the verdict had not been printed and counted 22 checks as passed).

.. code-block:: text

   PASS design size structure equiv antenna bench grid coverage placement parasitics corners
        routing macros lvs power exceptions constrained sdc gatesim ir rtl mutants
   FAIL crossings     12 of 13 items passed
   OPEN electrical    21 of 37 items passed
   OPEN slack         78 of 84 items passed
   FAIL clocks        42 of 44 items passed
   SIGNOFF FAIL: 24 passed; failed: crossings, clocks, record; open: slack, electrical;
                 N/A: lock, frozen, rebuilt, levels, faults

The record check compares the run's main figures with runs/signoff.csv, which holds the figures
of run 14 B's final layout (``signoff run --record``); which figures moved by more than 2% was
not read. The machine was replaced before the next session, and run 17's build folder was lost
with it; run 18 repeats run 17 from the same flow inputs to read the failing items.

The failing items of crossings, clocks, slack and electrical were not read before the session
ended; the func setup after the ECO's repair was not read from the log either. The design is not
signed off. The gate-level bench (gatesim, 24 of 24 items) ran on this final netlist, BIST runs
included in the bench's run list. The project's own checks (make checks) were running beside
the sign-off run and their results were not read.

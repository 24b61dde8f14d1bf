ECO with port-leaf swaps and sizing ahead of repair_design, on run 20's finishing layout
======================================================================================

Run 24 is ``make -o build/back/10_finish.odb signoff`` at b26a010 in a clone of its own, with run
20's stages up to the finishing stage copied into its build folder (their inputs are unchanged
since 4bc2e88). It started at 07:37 at the committed 14 threads. At 11:03, after the ECO stage,
the clone's ``signoff/pending`` was replaced by 2fdf29f's, which drops the slack row.

ECO rounds (from the run's log, each on the previous round's extraction):

.. code-block:: text

   capture   hold -0.099 ns before; 5 port-leaf swaps (clk +0.568 -> +0.438 ns, estimate);
             131 hold buffers; 0 routing violations
   shift     clk port registers +0.441 ns on the extraction; hold -0.063 ns; 19 hold buffers
   func 1    setup -0.729 ns, 146 slew and 117 capacitance misses; 120 drivers sized on the
             extraction, then repair_design (150 buffers on 253 nets); 0 routing violations
   func 2    setup -0.074 ns, hold +0.021 ns, 35 slew and 24 capacitance misses
   func 3    setup +0.020 ns, hold +0.021 ns, 0 slew and 3 capacitance misses
   func 4    setup +0.020 ns, 3 capacitance misses again
   func 5    setup +0.020 ns, hold +0.020 ns; still repaired, so its result is not checked again

The same three pins came back in rounds 3 to 5 (read on ``11_func_3`` with its extraction:
``fanout31780/X`` 0.34 pF against 0.30, ``fanout31778/X`` 0.62 against 0.60, ``place23166/X``
0.32 against 0.30). ``place23166`` was sized up from the extraction in round 3 and was a
``sg13g2_buf_1`` again after ``repair_design``. The ECO now keeps such drivers from
``repair_design`` (the commit after 2fdf29f); no full ECO has run with it.

Sign-off
--------

The first sign-off run stopped when the session ended. By then it had read these groups:

.. code-block:: text

   PASS  design, size, structure, equiv, placement, antenna, crossings, parasitics, corners,
         coverage, bench, grid, power
   PASS  slack 84 of 84
   FAIL  electrical 37 of 38: only "nothing fails under the pending row sift_fe:electrical";
         no pin over a limit at any corner in any mode (the row was removed at 85afaca)

The groups it had not read were run next on the same database, in the same clone, with
``signoff run signoff/sift_fe.toml --only clocks,constrained,drc,exceptions,gatesim,goals,ir,lvs,
macros,mutants,record,routing,rtl,sdc -j 2 --out build/signoff/rest`` (12:38 to 17:00, nice 10,
beside run 26):

.. code-block:: text

   PASS  macros, lvs, routing, rtl, ir, exceptions, constrained, sdc, gatesim (24 of 24),
         mutants (28 of 30, 18 of 20 in control logic), drc (3 of 3)
   FAIL  clocks 44 of 45: only "nothing fails under the pending row sift_fe:clocks";
         port_skew_ns 0.442 (limit 0.5), clock_skew_ns 0.942
   ERROR goals: this partial run measured no bench_frame_cycles, bench_bist_cycles or
         die_area_um2 (their groups were in the first run), so it could not judge them
   OPEN  record 5 of 7: timed_endpoints 151,810 and excepted_endpoints 50,298 against run 14 B's
         140,510 and 46,022 in runs/signoff.csv
   SIGNOFF FAIL (partial): 11 passed; failed: clocks, goals; open: record

Between the two runs, all groups but five were read on run 24's final layout. lock, frozen,
rebuilt, levels and faults were in neither part; the first run had not printed them when it
stopped. Of the groups read, only the stale pending rows failed, record is open, and goals was
judged by neither part. The pending row sift_fe:clocks is removed.

``make checks`` on the same layout: scan_sim, xprop_sim, hold_share (2.16%), scan_chains,
pin_table, port_timing and clock_offset PASS (clk port registers within +0.395 ns of the mean at
slow by its own mean, +0.251 ns at fast). utilization (51.49%) and ir_bist (VSS 3.02%, the grid
of run 20) FAIL.

Run 24 is not a clean run: its stages up to finishing are run 20's, built at 4bc2e88, and its
sign-off was read in two parts. Run 26 is the clean run of main.

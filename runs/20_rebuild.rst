Clean rebuild with the wrapper copies and the filter stage
=========================================================

Run 20 is ``make signoff`` at 4bc2e88 in a clean clone with an empty build folder, at the
committed thread counts: 8, and 14 for detailed routing, finishing and the ECO. It is the first
layout with the wrapper copies of ``bist_active`` (design review D14), the horizontal filter's
registered folds (D15) and the corrected crossings entry (D16). It started at 23:42. At 01:30,
before the run reached its ECO, the clone was fast-forwarded to b34e98f. That commit changes only
the ECO script, which now repeats the func round. The earlier stages' inputs are unchanged, and
the stages are keyed on their inputs' content, so the run's layout is the one that ``make
signoff`` at b34e98f builds.

Figures by stage (from the run's log)
-------------------------------------

.. code-block:: text

   synthesis      56,311 cells without buffers and ties (1,015,795 um2), 12,201 flops
   placement      55.7% of the rows beside the macros; func setup +0.266 ns at slow with ideal clocks
   scan stage     16 chains of 762 to 763 flops, 3 lockup latches
   tree stage     clk 4.080 ns mean at slow (3.729 to 4.529), macro lead 1.708 / 0.693 ns, no delay
                  cell; func setup -2.329 ns before and +0.040 ns after repair, hold +0.050 ns;
                  capture and shift hold repaired, func setup +0.055 ns after the last round
   global route   0 overflow; func -0.709 ns (TNS -5.05 ns) before repair, -0.009 ns (TNS -0.01 ns)
                  after it on u_extremum.asymmetry[27], next u_vfilter.high_q[22] at +0.05 ns;
                  hold -0.069 ns before and -0.211 ns after the repair (u_ring_ctrl registers)
   detailed route 59,513 27,735 24,857 2,033 855 730 642 377 252 170 40 39 39 0
                  (00:37 to 02:28, beside runs 21 and 22)
   finishing      3 rounds, 0 routing violations, done at 03:26
   ECO capture    setup +3.767 ns, hold -0.099 ns before repair; the flow's extraction put
                  146 pins over their slew limit and 117 over their capacitance limit at slow
   ECO shift      setup +3.777 ns, hold -0.063 ns before repair
   ECO func 1     before repair: setup -0.729 ns (TNS -10.31 ns), hold +0.030 ns, 146 pins over
                  slew and 117 over capacitance at slow; repair_design 160 buffers on 311 nets,
                  96 cells resized; the round's own estimate after setup repair +0.008 ns
                  (u_grad_mem_0/bist_active D pin); 427 nets rerouted
   ECO func 2     before repair, on the first round's extraction: setup -0.077 ns (TNS -0.10 ns),
                  hold +0.006 ns, 18 pins over slew and 26 over capacitance at slow

The worst endpoint before the func round, ``u_dog_mem_3/din_q[6]`` at -0.729 ns, starts at
``u_bist.bist_index[1]``. Its broadcast reaches the wrapper's BIST data logic through
``u_dog_mem_3/place25833``, a ``sg13g2_buf_1`` that drives 0.32 pF with 1.80 ns of delay. This is
the same class as the single-strength repair buffers of the electrical misses (design review D8),
and the index's broadcast across the die was noticed before and left alone (read from
``11_shift.odb`` with its own extraction, ``report_checks`` at slow).

Port registers on the global routes
-----------------------------------

Read with run 21's probe script (``estimate_parasitics -global_routing`` on 8_grt.odb), clk's
port registers reach from -0.211 to +0.805 ns against the mean at slow. The latest are
``u_frontend.u_pixel_in.beat_data_0[28]`` and ``[29]``, and the next is
``u_ring_mem_1/din_q[0]`` at +0.378 ns. On run 18's global routes an earlier probe read at most
+0.330 ns, but it skipped every register with a bracketed name, and sign-off then read 0.570 ns on
``beat_data_0[15]``. The ECO's own extraction of the finishing-stage layout
(``10_finish_slow.spef``, the nominal rules with capacitance times 1.12) puts them from -0.259
to +0.568 ns against a mean of 4.004 ns at slow, read with the same script: ``u_ring_mem_1/din_q[0]``
at +0.568 ns, ``beat_data_0[28]`` and ``[29]`` at +0.528 ns, two ring control registers at
+0.458 ns, and the other pixel input registers in the north-west corner at +0.43 to +0.44 ns. This
run is therefore expected to fail clocks' port skew at slow again (design review D17).

Finishing-stage layout
----------------------

.. image:: 20_finish.png
   :width: 300

``runs/20_finish.png`` was made by ``flow/scripts/picture.tcl``, pointed at ``10_finish.odb`` and
rendered 600 pixels wide. It shows the layout before the ECO.

The ECO's end
-------------

The end of the session stopped the run at about 05:02, while the ECO's second func round was
routing. The ECO keeps each round's database, so the run was taken on at 05:45 from the first func
round's saved result (``11_func.odb`` and its extraction) by a shell script outside the repository
that calls the same script (``flow/scripts/eco.tcl`` of b34e98f) step by step, as the script's
own loop does, at the same 14 threads: round 2's repair, the extraction, round 3's repair and the
write step. The GDS, views and picture
then ran through ``make -o build/back/final/sift_fe.odb gds views picture``, and the sign-off run
and the project's checks through ``make -o build/back/final/sift_fe.odb -k -j 2 signoff-run
checks``. The ECO stage has no stamp of its own in this build folder for that reason.

.. code-block:: text

   ECO func 2     (from 11_func.odb's extraction) setup -0.077 ns, TNS -0.10 ns, hold +0.006 ns;
                  18 pins over slew and 26 over capacitance at slow; repair_design 17 buffers on
                  161 nets, 17 cells resized; 8 drivers sized up; 86 nets rerouted, 0 violations
   ECO func 3     setup +0.016 ns, hold +0.006 ns, 0 pins over slew, 3 over capacitance;
                  repair_design 3 buffers, 3 cells resized; 1 driver sized up; 17 nets rerouted,
                  0 violations; the script's limit of three rounds ended it, so its result was
                  not extracted again by the ECO

Sign-off of the final layout
----------------------------

``signoff run signoff/sift_fe.toml -j 8 --out build/signoff/full``, 06:57 to 08:40, beside run 24's ECO and a CI rehearsal from 07:37:

.. code-block:: text

   SIGNOFF FAIL sift_fe (not signed off): 25 passed; failed: slack; open: clocks, electrical,
   record; not applicable: lock, frozen, rebuilt, levels, faults

   PASS  design 14/14, size 2/2, structure 7/7, equiv 6/6, placement 3/3, crossings 13/13,
         grid 7/7, bench 17/17, antenna 1/1, parasitics 3/3, corners 18/18, coverage 3/3,
         gatesim 24/24, macros 7/7, power 5/5, routing 6/6, ir 2/2, sdc 44/44, constrained 33/33,
         exceptions 3/3, lvs 10/10, rtl 7/7, mutants 2/2, drc 3/3, goals 3/3
   FAIL  slack 84 of 85 (the pending row under which nothing failed)
   OPEN  clocks 42 of 44, electrical 33 of 37, record 13 of 19
   N/A   lock (the clone has no lock beside it), frozen, rebuilt, levels, faults

   figures: setup_slack_ns 0.016406, hold_slack_ns 0.006412, synth_cells 67368,
            cell_area_um2 1.4551e+06, power_mw 102.6, die_area_um2 6.4781e+06

- Slack: every setup, hold and pulse-width item met in func, bist, shift and capture at slow,
  typical and fast. The group fails only on its pending row, under which nothing failed
  ("nothing fails under the pending row sift_fe:slack: remove the row"); the row is gone since
  6dd2f97.
- Electrical: one pin, ``place23169/X`` (a ``sg13g2_buf_1`` on ``grad_req_wdata[151]``), at
  300.3 fF against 300 fF at slow in all four modes. Its net's extracted wire is 295.4 fF in the
  ECO's extraction before round 3 (``11_func_2_slow.spef``) and in sign-off's (0.2638 pF at a
  capacitance unit of 1.12 pF). Round 3 counted three pins over before its repair and one driver
  over after ``repair_design``; ``place23169`` stayed a ``sg13g2_buf_1``, so the count after
  ``repair_design`` no longer held it. The ECO now sizes such drivers before ``repair_design``
  too (b26a010) and runs up to five func rounds (25acf80). The timer's fanout reports list
  ``fanout31785/X`` with 9 loads; five of them are antenna diodes, which sign-off leaves out of
  fanout.
- Record: six figures differ from run 14 B's in ``runs/signoff.csv`` (cell area, synthesized
  cells, power, setup slack, timed and excepted endpoints); this run was not made with
  ``--record``, since it is not of the current commit.
- Clocks: the port skew of clk at slow, 0.561 ns against 0.5 ns, ``u_ring_mem_1/din_q[0]`` at
  4.596 ns against a mean of 4.035 ns, 3 of 300 port registers over, in func and bist. The ECO's
  own extraction of the finishing layout had read the same register at +0.568 ns, and its round
  2 extraction at +0.561 ns with the same mean, so the ECO's figures match sign-off's here. Run 23
  tries the fix.

The project's own checks (``make checks``, same build):

.. code-block:: text

   scan_sim      PASS 51281 bits compared, 16 chains flushed, 14 of 14 macros observed
   xprop_sim     PASS 76403 control output samples, none unknown
   hold_share    PASS hold share 2.16% (limit 10%)
   scan_chains   PASS lengths 762 to 763 (0.13%), 3 lockup latches, each where the clock changes
   utilization   FAIL starting utilization 51.49% is outside 53 +/- 1%
   clock_offset  FAIL u_ring_mem_1/din_q[0] (port scan_out[9]) +0.513 ns from the clk mean at slow
                 (bound 0.500 ns); macro clock offset at least 1.724 ns at slow, 0.765 ns at fast
   ir_bist       FAIL VSS 36.3 mV (3.02%) at (12, 2400) um; VDD 21.2 mV (1.77%); 308.3 mW
   pin_table     PASS 228 signal pins in order
   port_timing   PASS every mode and corner within 0.050 ns of the layout

``clock_offset`` counts 302 port registers and takes its mean from its own arrival figures,
3.858 ns at slow, so its +0.513 ns differs from sign-off's +0.561 ns on the same register. The
utilization miss comes from the RTL changes after freeze against the outline that the project has
held since freeze; it is in ``signoff/pending``. The worst ``ir_bist`` cell sits on the logic
strip's west edge, 70 um from the first VSS strap (run 25).

Final layout
------------

.. image:: 20_final.png
   :width: 300

``runs/20_final.png`` was made by ``flow/scripts/picture.tcl``, pointed at the final database and
rendered 600 pixels wide.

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

State at this record
--------------------

At 04:55 the ECO's first func round was done and its second was repairing. Both
test-mode rounds printed "0 nets lose their wires for rerouting" after putting in hold buffers, as
in run 18, and routed clean. The run goes on after this record was committed: the further func
rounds, the GDS, the views, the picture, the full sign-off run and ``make checks``. Its figures,
the failing items and the record (``signoff run --record``) are to be read from its build folder
when it ends. Runs 21 and 22 ran beside it at four threads each until 04:02, so its stage times
are longer than the machine allows alone.

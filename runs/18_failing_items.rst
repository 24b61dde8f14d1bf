Failing items of the clean rebuild
==================================

Run 18 is ``make signoff`` at 1045481 in a clean clone with an empty build folder, the same flow
inputs as run 17, whose build was lost with the machine before its failing items were read. Every
stage repeated run 17's figures: 56,805 cells without buffers and ties and 11,952 flops at
synthesis, 16 chains of 747 flops with 3 lockup latches, func setup +0.056 ns and hold +0.050 ns
after the tree stage's repair, -1.120 ns before and -0.372 ns after repair on the global routes,
the detailed router's counts down to 0 after pass 10, and the ECO's func round at -0.680 ns before
its repair. Synthesis to the detailed route took 2 hours at the committed thread counts, with
nothing else on the machine for the first hour.

The failing items were read from sign-off runs limited to single checks (``signoff run --only``)
on the run's own databases, through a copy of the configuration that points the layout files at
a stage database. That copy was not committed.

Crossings
---------

On the tree stage's database crossings failed as in run 17, with 12 of 13 items:

.. code-block:: text

   fail qualified/u_bist.pass: u_tap.dr_first: matches no crossing that an earlier entry has not taken

The BIST result entry named the TAP's first data bit as a destination. Since the clock gate change
that bit captures the synchronized done, a tck signal, so no clk signal reaches it. The entry now
names only ``dr_low`` and ``dr_high``, and crossings passed 13 of 13 on the same database
(commit 03a36e7).

Slack, electrical and clocks on the routed layout
-------------------------------------------------

Sign-off timing of the detailed-route database, before the ECO:

.. code-block:: text

   setup/func/slow   -0.671 ns, u_bist.bist_active/Q to u_dog_mem_3/din_q[35]/D; 27 of 26,257 endpoints
   hold/*/fast       -0.116 ns, u_keypoint.u_orient.win_x[0] to u_keypoint.u_grad_ring.split_word[1]/SCD
   hold/*/slow       -0.082 ns, u_keypoint.u_grad_ring.g_prog[1].row[9] to u_keypoint.u_orient.ready_q[1]
   capacitance/slow  142 pins over; worst place24927/X 441.7 fF (at most 300)
   slew/slow         51 pins over; worst u_ring_mem_3/_0984_/A1 2.859 ns (at most 2.507)
   port_skew/slow/clk  0.570 ns (at most 0.5), u_frontend.u_pixel_in.beat_data_0[15]/CLK at 4.676,
                     mean 4.106; 19 of 298 port registers over (typical 0.354, fast 0.241 pass)

Slack: ``u_bist.bist_active`` is one register whose output selects the functional port muxes of
all fourteen wrappers, about 1,100 mux selects across the die. The hold misses come ahead of the
ECO's hold rounds, which put in 51 hold buffers in the capture round. On the global routes the
worst endpoints are the horizontal filter's ``part_q`` registers (35 of 91 failing endpoints
before repair, -0.372 ns after it), behind a path of about 40 logic levels from the first-column
flag through the window select, the fold adder and the Gaussian weights.

Electrical: place24927 is a ``sg13g2_buf_1`` above u_ring_mem_1 that repair_design placed on
``ring_req_wdata[163]``, which runs down past the macro to u_ring_mem_2 and u_ring_mem_3.

Clocks: the late port registers are the pixel input and stream control registers in the logic
strip's north-west corner, on the tree's last leaves. Their clock passes an inserted wire buffer
and a leaf pull buffer. On the tree stage's estimate the worst of them is 0.29 ns after the mean
(u_keypoint.u_grad_ring.in_valid), and on the routed layout with sign-off's parasitics 0.54 ns.

The ECO's func round
--------------------

The round's repair_design put in 180 buffers on 276 nets, the driver sizing took 28 drivers, and
setup repair then reported +0.020 ns after resizing 5 cells and swapping pins on 23. Every net
that a repair changes is timed on the placement estimate until it is extracted again, which puts
a net that detours past a macro at about half its extracted capacitance. The round's own figures
are therefore optimistic: run 17's final layout, after the same round, still failed 6 slack items
and 16 electrical items at sign-off.

The capture and shift rounds print "0 nets lose their wires for rerouting" after putting in hold
buffers (51 in capture), while the finishing database has a wire on 75,348 of its 75,360 nets.
Detailed routing after the round is clean and run 17's LVS passed, so the router reroutes the
changed nets itself, but the count in the script is wrong. The cause was not found.

Fixes that followed
-------------------

- The horizontal filter registers its folds a cycle ahead of the weights (design review D15).
- Each SRAM wrapper keeps its own copy of ``bist_active`` (design review D14).
- The crossings entry (design review D16).

Not done: the port skew of clk at slow, the ECO's optimistic estimate on changed nets, and the
single-strength repair buffers on long ring write data nets stay open in ``signoff/pending``.
Run 18 was stopped at 22:24, in the routing of the ECO's func round, to free the cores for run 19
and a CI rehearsal, so it has no final layout, no full sign-off run and no ``make checks``.

Rebuild from synthesis with sign-off's RC corners
=================================================

The machine that held run 13's databases was replaced, so run 14 builds every stage again from the
committed files, with the 3.28 um TopMetal1 tracks (745b88e), the routed ECO at sign-off's RC
corners (c8e642f) and two changes made for what run 13's sign-off found. Threads: 8 for every
stage up to global routing, 14 for detailed routing, finishing and the ECO.

Synthesis to placement
----------------------

``make place FLOW_THREADS=8``: synthesis 86 s, floorplan 14 s, scan replacement 10 s, power grid
10 s, global placement 243 s, detailed placement 113 s. Placed func setup at slow with ideal clocks
and the nominal wire figures, the measure of the placed_func_wns row:

.. code-block:: text

   sift_fe: func mode, slow corner, worst setup slack in group clk -0.800 ns
   sift_fe: placed cell area 1333330 um2, 57.5% of the rows beside the macros

Run 12's F read -0.687 ns; the difference is the floorplan's TopMetal1 tracks, which the
placer's routability pass reads.

Estimates at sign-off's RC corners (832e84f)
--------------------------------------------

Sign-off extracts with the kit's nominal rules and times the slow corner with the capacitance
times 1.12 and the fast corner times 0.88. Run 13's finishing-stage layout read setup -0.977 ns in
the flow at nominal and -1.650 ns at sign-off. Every back-end stage now sets each corner's layer
and wire capacitance with those factors (``set_corner_rc``), so the tree, the repairs and global
routing time what sign-off will time. The platform's figures also left TopMetal1 at zero
resistance and capacitance, so a wire there was free to the estimator; it now gets the technology
LEF's 0.021 ohm a square and 5.64e-6 pF/um2 plus 5.08e-5 pF/um of edge at its 1.64 um width,
1.109e-4 pF/um before the corner factor. A test on the power-grid database read back Metal2 at
1.894e-10 F/m at slow (1.691e-10 times 1.12) and TopMetal1 at 1.242e-10 F/m.

Clock leaves pulled to their registers (f995bf1)
------------------------------------------------

Run 13's sign-off failed clock-pin slew at typical on 11 tck register pins (225.87 ps against
150 ps). On run 14's tree, timed at typical by a short script on the estimate:

.. code-block:: text

   tck worst slew 0.287620, pins over 0.12 ns: 20
      driver clkbuf_5_22__f_tck/X sg13g2_buf_16 : 5 pins

The tree builder had left leaf buffers hundreds of microns from their loads:
``clkbuf_5_4__f_tck`` at (774, 98) um drove TAP registers at x 295 to 310 um and 1,203 to
1,235 um, y 544 to 563 um. The TAP's data register reaches across the die to the BIST status bits,
and tck's 179 registers got a five-level tree of 32 leaves with no sink clusters. After the tree is
built, the loads of each net that drives clock pins are now grouped within the cluster diameter
(100 um), and each group further than that from its driver gets a buffer at its centroid:

.. code-block:: text

   sift_fe: clknet_5_4__leaf_tck drove 3 pins up to 479 um away; buffer at (1234, 561)
   sift_fe: clknet_5_4__leaf_tck drove 3 pins up to 485 um away; buffer at (310, 551)
   sift_fe: 27 groups of clock leaves pulled to their registers

Six of the 27 groups were on clk leaves (up to 227 um). The same script then read a worst tck pin
slew of 40 ps at typical, clk 65 ps, pclk 33 ps. tck's arrival spread grew from 0.735 to 0.824 ns
at slow, against 2% of its 50 ns period. The macro lead stayed at 1.983 ns at slow and 0.780 ns
at fast.

Repair and global routing
-------------------------

.. code-block:: text

   sift_fe: before repair func mode: setup WNS -3.144 ns, TNS -402.57 ns at slow, hold WNS -0.061 ns at fast
   [INFO RSZ-0038] Inserted 113 buffers in 106 nets.
   sift_fe: after repair func mode: setup WNS -0.049 ns, TNS -0.05 ns at slow, hold WNS 0.050 ns at fast
   sift_fe: before repair shift mode: ... hold WNS -0.171 ns at fast
   sift_fe: after repair shift mode: ... hold WNS 0.050 ns at fast
   sift_fe: global route overflow 0
   sift_fe: global route func mode: setup WNS -1.565 ns, TNS -130.48 ns at slow, hold WNS -0.481 ns at fast
   sift_fe: global route repaired func mode: setup WNS -0.686 ns, TNS -2.95 ns at slow, hold WNS 0.049 ns at fast, cell area 1406084 um2, utilization 60.6%

Global routing had no overflow, TopMetal1 at 87,493 resources (10.56% used). Eight endpoints
miss setup on the global routes, six of them in the horizontal filter (``window[10]`` -0.69 ns,
``window[3]`` -0.66 ns, ``out_deriv[11]`` -0.54 ns) and two in the extremum stage (``pick[1]``
-0.10 ns). Antenna repair on the global routes put in 372 and 12 jumpers and 135 diodes and left
none. The run went on to detailed routing with these eight, since the routed ECO repairs on the
extracted layout, which run 13's H2 took from -1.650 ns to -0.288 ns.

Detailed routing
----------------

Fourteen threads; the router stopped by itself after pass 8 with no violation left, 34 minutes of
routing and 37 for the stage (run 13's H: 180 left after pass 12, 58 minutes):

=====  ==========  ==========
Pass   Violations  Time (min)
=====  ==========  ==========
0      54,498      8.4
1      26,672      8.0
2      25,217      8.7
3      1,541       5.3
4      104         1.4
5      25          0.4
6      23          0.1
7      23          0.1
8      0           1.6
=====  ==========  ==========

.. code-block:: text

   Total wire length on LAYER TopMetal1 = 79506 um.
   sift_fe: detailed route left 0 violations
   [INFO ANT-0002] Found 132 net violations.

With TopMetal1 tracks at 3.28 um no two wires on that layer stand closer than the rule, which in
run 13 left 121 TopMetal1 spacing markers that no pass removed. Wire length 5,906,730 um, of it
79,506 um on TopMetal1 (H: 77,331 um).

Finishing (antennas and fill)
-----------------------------

Three rounds, 20 minutes. The routed database had 132 antenna nets (152 pins):

=====  ======  ===========================================  ====================
Round  Diodes  Violations after each pass                   Left after the round
=====  ======  ===========================================  ====================
1      279     3,435, 296, 170, 8, 0                        0 violations, 5 antenna nets
2      5       590, 128, 133, 22, 3, 3, 0                   0 violations, 1 antenna net
3      1       11, 4, 0                                     0 violations, 1 antenna net
=====  ======  ===========================================  ====================

The net left is ``u_datapath.u_hfilter.window[3]`` (Metal2 at a nand2 input, cumulative ratio
257.73 against 200). The stage ends on 0 routing violations.

Routed ECO
----------

The ECO at sign-off's RC corners (c8e642f) first stopped in its func routing call, twice over:

.. code-block:: text

   [ERROR DRT-1231] Pin _158845_/A1 does not have access point
   Error: eco.tcl, 181 DRT-1231

The cell is an ``sg13g2_a22oi_1``. A routing call that stops so now drops the wires of every net
on the named cell and routes again (bd1fe6a and bb3e2dc, at most five times). That got past _158845_ and
stopped on three more a22oi inputs, then on one more; dropping, beforehand, every net of each cell
whose pins changed nets (a pin swap, 508 cells, 951 nets) did not help: the router stopped on
_158845_/A1 again, on a scan flop's SCD and on two more a22oi inputs. What differed from the
finishing stage, whose three rounds routed clean, was that the ECO put diodes in on the global
routes ahead of its routing call (``repair_antennas -iterations 5 -ratio_margin 30``). The diodes
now follow the routing call as in the finishing stage, at most two rounds (21d1cfc), and the
routing went through with no stop. Why these pins lost their access points was not found.

.. code-block:: text

   sift_fe: routed func mode: setup WNS -0.925 ns, TNS -18.28 ns at slow, hold WNS -0.049 ns at fast
   sift_fe: routed func mode: 71 pins over their slew limit, 87 over their capacitance limit
   [INFO RSZ-0038] Inserted 69 buffers in 146 nets.
       final |       0 |      38 |        0 |      0 |    37 |    +0.0% |   -0.122 |     -194.4 |       -0.1 |      1 | u_datapath.u_hfilter.window\[10\]$_DFFE_PN0P_/D
   [INFO RSZ-0032] Inserted 6 hold buffers.
   sift_fe: 243 nets lose their wires for rerouting
   sift_fe: routed capture mode: setup WNS 3.867 ns, TNS 0.00 ns at slow, hold WNS -0.001 ns at fast
   sift_fe: routed capture mode: 52 pins over their slew limit, 88 over their capacitance limit
   sift_fe: routed shift mode: setup WNS 3.860 ns, TNS 0.00 ns at slow, hold WNS -0.037 ns at fast
   sift_fe: routed shift mode: 20 pins over their slew limit, 79 over their capacitance limit

The finished layout read -0.925 ns at sign-off's corners, against run 13's -1.650 ns, since the
estimates before it now carry the same factors. Setup repair (38 cells sized up, 37 pin swaps)
left one endpoint at -0.122 ns, the horizontal filter's ``window[10]``, the endpoint behind the
placed_func_wns row since run 12. Hold repair put in 6, 2 and 3 buffers in func, capture and shift
mode. repair_design in func mode put in 69 buffers, yet capture mode still read 52 pins over their
slew limit and 88 over their capacitance limit on the next extraction: the repairs had estimated
the wires they changed at the platform's nominal figures, not at sign-off's corners. The ECO's
repairs now set the corner figures too (2030cc2); B below went through it.

Routing calls, violations after each pass:

=============  ======================================  ==================
Call           Violations                              After
=============  ======================================  ==================
func           3,443, 406, 368, 26, 26, 3, 3, 0        15 antenna nets
func round 1   352, 17, 13, 0 (27 diodes)              1 antenna net
func round 2   355, 18, 8, 1, 1, 0 (4 diodes)          0 antenna nets
capture        1,096, 101, 69, 8, 0                    4 antenna nets
capture rnd 1  104, 6, 10, 0 (5 diodes)                0 antenna nets
shift          72, 36, 15, 2, 2, 0                     0 antenna nets
=============  ======================================  ==================

The ECO took 48 minutes, the GDS 12 seconds. The final layout has 0 routing violations and no
antenna net by the router's check; cell area 1,408,778 um2, 60.7% of the rows. Each macro's clock
leads its register leaves by at least 2.205 ns at slow and 0.910 ns at fast on the extracted
layout (u_ring_mem_0).

Sign-off of the finishing-stage layout
--------------------------------------

While the ECO ran, sign-off ran on the finishing-stage layout (10_finish, before the ECO), put in a
copy of the build as the final layout, with its GDS streamed by the flow's script: ``signoff run
signoff/sift_fe.toml -j 4`` at 6bd648b, not recorded, about 95 minutes beside the ECO. Verdict:

.. code-block:: text

   SIGNOFF FAIL sift_fe (not signed off): 21 passed; failed: rtl, routing, drc, lvs, clocks, record; open: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults

- drc, lvs, routing and clocks failed only because pending rows were left under them from run
  13: every item of each passed. drc 3 of 4, lvs 10 of 11, routing 6 of 7 and clocks 44 of 45,
  the one failing item in each being "nothing fails under the pending row". The TopMetal1 tracks
  cleared routing and lvs, and the pulled clock leaves cleared clock-pin slew at typical.
- antenna: 1 net, ``u_datapath.u_hfilter.window[3]``, the one that the finishing stage left.
- electrical, 9 of 37 items: at slow 71 pins over their slew limit (worst ``place28110/A``,
  3.504 ns against 2.507 ns) and 87 over their capacitance limit (worst
  ``u_bist.bist_index[3]``'s register, 526.1 fF against 300 fF); at typical 50 and at fast 13 over
  capacitance; and in every mode and corner one pin over the fanout limit, ``clkbuf_0_pclk/X``,
  which drives 32 buffers against 8.
- slack, 74 of 84 items: setup in func and bist at slow -0.925 ns, ``u_dog.out_phase[4]`` to
  ``u_extremum.pick[1]``, 126 endpoints, 18.28 ns in all; hold at fast -0.054 ns and at typical
  -0.010 ns in every mode, ``pix_tvalid`` to ``u_pixel_in.write_ptr``.
- rtl, 4 of 6 items: "3 of 103 outputs differ from the RTL: apb_pready, kp_tlast,
  apb_prdata[30]" and "1086 of 11283 registers' next states differ from the RTL". Its notes: 96
  registers of the RTL have no partner (kp_tlast, ``u_kp_out.entry_last[2]`` to ``[0]``,
  apb_prdata[30] and 91 more), and 50 of the netlist none (``u_bist.index_2[0]`` to ``[5]`` and
  44 more). equiv (the final netlist against the synthesized one, 6 of 6) and gatesim (24 of 24
  bench runs on both netlists) passed on the same layout. In the RTL kp_tlast is
  ``entry_last[0]``, itself bit 64 of the output queue's first entry. Run 13's sign-off passed
  rtl on the same RTL. The cause is not settled; the item stood in ``signoff/pending`` until both
  final layouts below passed rtl.
- record: the run was not recorded.

The fanout miss comes from the tree: the builder gave pclk's 164 registers a tree two levels deep
whose root drove 32 leaf buffers (``Path depth 2 - 2``). After the tree is built, a clock net with
more loads than the cluster size is now split by halving its loads along the longer side of their
box, a buffer at each group's centroid (2030cc2). A test of the tree stage from run 14's scan
database, in a side build, split clknet_0_pclk into four groups and left no clock net over 8;
pclk's arrival spread fell to 0.013 ns at slow. The change has not been through a full run.

Sign-off of A's final layout
----------------------------

``signoff run signoff/sift_fe.toml -j 8 --record`` at b00ad96 on the ECO's final layout (A), 44 minutes
beside the CI rehearsal and a second ECO:

.. code-block:: text

   SIGNOFF FAIL sift_fe (not signed off): 26 passed; failed: rtl; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

- Passing: lock, design, size, structure, equiv, bench (17 of 17), antenna, placement,
  crossings, coverage, grid, parasitics, corners, macros, power (121.9 mW on the workload), lvs
  (10 of 10), exceptions, clocks (44 of 44; clock-pin slew 54.5 ps), constrained, sdc, routing
  (6 of 6), gatesim (24 of 24), ir (0.77%, 9.3 mV), mutants, drc (3 of 3, 0 markers) and goals.
- rtl passed every item of its own, 7 of 8: the failing one is "nothing fails under the pending
  row sift_fe:rtl", the row written for the finishing-stage layout's miss. The row is out, and the
  miss on the finishing-stage layout is not explained (its netlist came from the finishing stage's
  write_verilog, the final one from the ECO's write step).
- slack, 82 of 84 items: setup in func and bist at slow -0.911 ns, ``u_bist.cmp_index[0]`` to
  ``u_dog_mem_3/fail_addr[3]``, 83 of 24,807 endpoints, 29.13 ns in all. Hold passes everywhere,
  worst +0.036 ns at fast. The ECO's func repair, first of the three, had read -0.122 ns on its
  own estimate; the capture and shift rounds came after it.
- electrical, 9 of 37 items: at slow 20 pins over their slew limit (worst
  ``u_grad_mem_0/u_macro/A_ADDR[0]``, 0.713 ns against 0.595 ns) and 78 over their capacitance
  limit (worst ``place35071/X``, 400.2 fF against 300 fF), at typical 40 and at fast 4 over
  capacitance, and ``clkbuf_0_pclk/X`` over the fanout limit (32 against 8) in every mode and
  corner.
- record: 17 figures written to runs/signoff.csv.

The project's own checks on this layout:

.. code-block:: text

   hold_share: PASS hold share 0.53% (limit 10%)
   scan_chains: PASS lengths 707 to 708 (0.14%), 3 lockup latches, each where the clock changes, no chain ends on a synchronizer's first stage
   clock_offset: PASS slow corner: macro clock offset at least 2.139 ns (1.0 required), port register skew within bounds
   clock_offset: PASS fast corner: macro clock offset at least 0.917 ns (0.5 required), port register skew within bounds
   scan_sim: PASS 47749 bits compared, 16 chains flushed, 14 of 14 macros observed through their read-data registers
   ir_bist: MISS VDD drops 4.20% under BIST activity, the limit is 2%
   ir_bist: MISS VSS drops 2.46% under BIST activity, the limit is 2%

``make utilization`` passed at 52.82% and ``make xprop_sim`` (76,398 samples, none unknown) in the
same session, on the placed database and the RTL.

Second ECO (B)
--------------

Two causes stood out in that sign-off: func setup had been repaired first and then read 0.8 ns
worse after the capture and shift rounds, and the pclk tree's root drove 32 loads. The ECO now
repairs func last, splits a clock net over the fanout limit in its func round as the tree stage
now does, and estimates the wires that its repairs change at sign-off's RC corners (2030cc2,
0809e3d). Run 14 B is that ECO on the same finishing-stage layout, in a side build (a copy of the
build and a work tree at 0809e3d, ``openroad -threads 14 flow/scripts/eco.tcl`` and the flow's GDS
script), 36 minutes:

.. code-block:: text

   sift_fe: routed capture mode: setup WNS 4.579 ns, TNS 0.00 ns at slow, hold WNS -0.049 ns at fast
   sift_fe: routed capture mode: 71 pins over their slew limit, 87 over their capacitance limit
   sift_fe: routed capture mode: 1 clock nets over the fanout limit
   [INFO RSZ-0038] Inserted 78 buffers in 145 nets.
   [INFO RSZ-0032] Inserted 8 hold buffers.
   sift_fe: routed shift mode: 50 pins over their slew limit, 86 over their capacitance limit
   [INFO RSZ-0032] Inserted 3 hold buffers.
   sift_fe: routed func mode: setup WNS -1.139 ns, TNS -49.20 ns at slow, hold WNS 0.033 ns at fast
   sift_fe: routed func mode: 26 pins over their slew limit, 77 over their capacitance limit
   sift_fe: clknet_0_pclk drove 32 clock loads; 4 buffers now drive them
       final |       0 |      42 |        0 |      0 |    39 |    +0.0% |   -0.115 |     -193.6 |       -0.1 |      1 | u_datapath.u_hfilter.window\[10\]$_DFFE_PN0P_/D
   sift_fe: 0 routing violations after the func repair

The capture and shift rounds again took func setup from -0.925 ns to -1.139 ns before its own
repair; func last repaired it to -0.115 ns on its estimate. Every routing call ended on 0
violations and no antenna net. repair_design still leaves most pins over their capacitance limit
on the next extraction (87, 86 and 77 in turn), so the ECO's repairs and the extraction still
disagree about those nets, corner figures or not; that is not understood yet.

``signoff run signoff/sift_fe.toml -j 8 --record`` in the side work tree, with this
stop's pending list, 41 minutes; drc took 40 of them and passed with 0 markers:

.. code-block:: text

   SIGNOFF OPEN sift_fe (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

- slack, 82 of 84 items: setup in func and bist at slow -0.613 ns,
  ``u_vfilter.out_center[0]`` to ``u_hfilter.window[10]``, 16 of 24,807 endpoints, 1.32 ns in all
  (A: -0.911 ns on 83 endpoints, 29.13 ns). Hold passes in every mode and corner.
- electrical, 21 of 37 items: at slow 16 pins over their slew limit (worst ``place32556/A`` and
  the diode beside it, 2.602 ns against 2.507 ns) and 76 over their capacitance limit (worst
  ``place35071/X``, 400.2 fF against 300 fF, then ``u_ring_ctrl.ring_req_we[3]``'s register,
  397.6 fF), at typical 41 and at fast 6 over capacitance. No pin is over the fanout limit.
- rtl 7 of 7, lvs 10 of 10, routing, antenna, clocks, ir and power pass, as on A.

B's final layout is the one that the run records and ``signoff/pending`` give as run 14's final.
Its picture:

.. image:: 14_routed.png
   :width: 480

The project's own checks on it, in the side work tree:

.. code-block:: text

   hold_share: PASS hold share 0.53% (limit 10%)
   scan_chains: PASS lengths 707 to 708 (0.14%), 3 lockup latches, each where the clock changes, no chain ends on a synchronizer's first stage
   clock_offset: PASS slow corner: macro clock offset at least 2.137 ns (1.0 required), port register skew within bounds
   clock_offset: PASS fast corner: macro clock offset at least 0.916 ns (0.5 required), port register skew within bounds
   ir_bist: MISS VDD drops 4.20% under BIST activity, the limit is 2%
   ir_bist: MISS VSS drops 2.42% under BIST activity, the limit is 2%
   scan_sim: PASS 47749 bits compared, 16 chains flushed, 14 of 14 macros observed through their read-data registers

The clock-tree stage's fanout split (2030cc2) has been tested on the tree stage alone, and the ECO
changes of 0809e3d on this finishing-stage layout; no run has yet taken 0809e3d from synthesis to
GDS, so ``make`` from a clean checkout builds a layout that no run has signed off.

What was left alone
-------------------

- The last setup endpoints are the horizontal filter's ``window[10]`` and its neighbours, behind
  the placed_func_wns row since run 12; the ECO sizes and swaps but does not rebuffer on the
  routed database.
- The capacitance misses that repair_design does not clear on the routed database.
- Why the finishing-stage layout's netlist failed rtl while the final layouts' pass.
- Why the router found no access point at those a22oi inputs when diodes went in on the global
  routes first.
- Hand-off views (LEF, SPEF, Liberty) were not written for run 14's final layout.

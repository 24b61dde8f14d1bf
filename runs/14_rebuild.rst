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

FINISH

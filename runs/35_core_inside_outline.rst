Core derived inside the held outline, one clean make signoff (run 35)
====================================================================

Starting utilization was the last project check to miss on main's layout: 51.49% against the
specification's 53 +/- 1% (design review D19). The outline is held at the one declared at RTL
freeze (2079.84 um by 3114.72 um), and the RTL changes made after freeze took cell area out, so
the core that the outline's formulas gave was too large for the cells.

f113af2 keeps the die and derives only the core from the measured figure. ``flow/settings.tcl``
takes the die from the planned cell area of the freeze (1,243,393 um2) as before, and the core
from run 31's starting cell area (1,211,958 um2) at 53% with the same formulas. The difference
becomes a wider core margin, 14.88 um on the west and east and 18.90 um on the north and south,
in place of 10.08 um and 11.34 um. The core is then the one that run 34 (probe) derived, shifted
by the margin. The floorplan script also rounds a whole number of sites or rows correctly now: the
quotient 3076.92 / 3.78 came out just under 814 in floating point and would have lost a row. The
supply pins move with the TopMetal1 straps, and the sign-off configuration's IR source points were
set to the pins that the power grid stage printed for the new core.

Run 35 is one ``make signoff SIGNOFF_FLAGS=--record`` of f113af2 in a fresh clone with an empty
build folder and the committed thread counts, from 03:41:05 to 08:31:44 (UTC), 4 hours 51 minutes, alone on the
machine but for a CI rehearsal of f113af2 (04:49 to 05:07, nice 5, during the detailed route's
single-threaded passes).

.. code-block:: text

   start                    03:41:05
   synthesis                03:42:08
   floorplan to placement   03:46:59
   scan stitching, trees
   and repair               03:55:50
   global route             04:04:28
   detailed route           06:15:00   (7,832 s; pass 9 took about an hour on one tile)
   finishing stage          06:39:39   (about 25 minutes)
   ECO                      07:47:50   (4 func rounds)
   GDS, views, picture      07:54
   sign-off and checks      08:31:44   (sign-off run 2,207 s)

Figures from the stage logs, against run 33 (the previous core, same die):

.. code-block:: text

                        run 35                              run 33
   core                 2050.08 x 3076.92 um                2059.68 x 3092.04 um
   logic strip          370.56 um                           380.16 um
   north gap            18.86 um                            33.98 um
   supply pins, x       VDD 340.33, 1015.33, 1727.68        VDD 365.16, 1045.12, 1757.65
                        VSS 360.36, 1040.33, 1752.86        VSS 345.71, 1020.13, 1732.48
   placement            1,287,545 um2, 57.0% of the rows    1,296,251 um2, 55.9%
                        func WNS -0.179 ns (slow, ideal)    -0.029 ns
   utilization check    52.84%: PASS                        51.49%: MISS
   clk tree, slow       mean 4.470 ns, spread 1.257 ns      mean 4.124 ns, spread 0.905 ns
   tree-stage repair    func setup +0.109 ns, hold +0.050;  +0.096 ns, +0.050 ns;
                        hold cells 20,526 um2 (1.4%)        9,145 um2 (0.6%)
   global route         0 overflow; setup -0.664 ns before  0 overflow; -0.859 ns before
                        repair, +0.014 ns after; hold       repair, +0.051 ns after; hold
                        -0.067 ns (to the ECO)              -0.069 ns
   detailed route       0 violations after pass 13          12 after pass 20
   finishing stage      0 routing, 0 antenna violations     0, 0
   ECO                  capture: hold -0.131 ns             capture: hold -0.137 ns
                        shift: hold -0.070 ns               shift: hold -0.128 ns
                        func 1: setup -0.786 ns; 114        func 1: setup -0.580 ns
                        drivers sized, 18 slow drivers
                        (11 sized, 7 buffered)
                        func 2: setup +0.066, hold -0.057   func 2: -0.199, -0.138
                        func 3: setup +0.065, hold +0.016   func 3: +0.032, +0.019
                        func 4: setup +0.074, hold +0.016:  func 5: +0.029, 0.000:
                        "func mode needs no repair"         "func mode needs no repair"
                        cell area 1,466,015 um2, hold       1,459,093 um2, hold cells
                        cells 27,221 um2 (1.9%)             14,795 um2 (1.0%)
   clk port registers   -0.226 to +0.507 ns at slow on the
   (ECO's extraction)   finishing stage, 51 outside the
                        0.45 ns window, 1 swapped; +0.504
                        ns after the last func round

Sign-off run (``signoff run signoff/sift_fe.toml -j 8 --record``, ``build/signoff/full``), the
group lines and the verdict as printed:

.. code-block:: text

   N/A   lock         [no locked limits beside the clone, so nothing was compared; the tool's wording shortened]
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    7 of 7 items passed, 87 s
   PASS  equiv        6 of 6 items passed, 130 s
   PASS  crossings    13 of 13 items passed, 177 s
   PASS  antenna      1 of 1 items passed, 182 s
   PASS  placement    3 of 3 items passed, 359 s
   PASS  grid         7 of 7 items passed, 398 s
   PASS  bench        17 of 17 items passed, 428 s
   PASS  macros       7 of 7 items passed, 660 s
   PASS  coverage     3 of 3 items passed, 723 s
   PASS  power        5 of 5 items passed, 897 s
   PASS  parasitics   3 of 3 items passed, 1004 s
   PASS  corners      18 of 18 items passed, 1005 s
   PASS  electrical   37 of 37 items passed, 1005 s
   PASS  slack        84 of 84 items passed, 1006 s
   PASS  gatesim      24 of 24 items passed, 1055 s
   PASS  lvs          10 of 10 items passed, 1062 s
   PASS  ir           2 of 2 items passed, 1083 s
   PASS  routing      6 of 6 items passed, 1112 s
   PASS  rtl          7 of 7 items passed, 1245 s
   PASS  constrained  33 of 33 items passed, 1256 s
   FAIL  clocks       42 of 44 items passed, 1256 s
           fail port_skew/func/slow_1p08V_125C/clk: 0.5043 ns (at most 0.5), u_frontend.u_pixel_in.beat_data_1[26]$_DFFE_PN0P_/CLK at 5.12, mean 4.616; 7 of 301 port registers over
           fail port_skew/bist/slow_1p08V_125C/clk: 0.5043 ns (at most 0.5), [the same registers]
   PASS  exceptions   3 of 3 items passed, 1256 s
   PASS  sdc          44 of 44 items passed, 1256 s
   PASS  mutants      2 of 2 items passed, 1529 s
   PASS  drc          3 of 3 items passed, 2207 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL sift_fe (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

   figures: bench_frame_cycles=1.3818e+06 bench_sensor_frame_cycles=1.5539e+06 bench_bist_cycles=10443 synth_cells=67368 die_area_um2=6.4781e+06 core_area_um2=6.3079e+06 cell_area_um2=1.466e+06 wire_length_um=5.7433e+06 power_mw=103.44 period_ns=9.26 setup_slack_ns=0.074482 hold_slack_ns=0.015592 timed_endpoints=1.5184e+05 exceptions=26 excepted_endpoints=50362 max_delays_ns=9.26 multicycles=3

``make checks`` on the final layout (``build/checks``), as printed:

.. code-block:: text

   scan_sim: PASS 51281 bits compared, 16 chains flushed, 14 of 14 macros observed through their read-data registers
   xprop_sim: PASS 76403 control output samples, none unknown
   hold_share: PASS hold share 3.06% (limit 10%)
   scan_chains: PASS lengths 762 to 763 (0.13%), 3 lockup latches, each where the clock changes, no chain ends on a synchronizer's first stage
   utilization: PASS starting utilization 52.84% (target 53 +/- 1%)
   clock_offset: slow corner, clk: 303 port registers, worst +0.459 ns from the mean, bound 0.500 ns
   clock_offset: PASS slow corner: macro clock offset at least 2.202 ns (1.0 required), port register skew within bounds
   clock_offset: PASS fast corner: macro clock offset at least 0.975 ns (0.5 required), port register skew within bounds
   ir_bist: VDD worst drop 20.800 mV, 1.733% of 1.20 V, limit 2%, worst cell clkbuf_2_2_0_u_datapath.u_hfilter.newest_clk at (1184, 2200) um
   ir_bist: VSS worst drop 28.900 mV, 2.408% of 1.20 V, limit 2%, worst cell clkbuf_3_0_0_u_datapath.u_dog.tail_clk at (372, 487) um
   ir_bist: FAIL 1 misses, first: VSS drops 2.408% under BIST activity, the limit is 2%
   pin_table: PASS 228 signal pins in order: pixel, keypoint, APB north to south on the west edge, clocks, resets, scan and TAP on the south edge, each bus LSB first
   port_timing: PASS in each of func, bist, shift and capture at slow and fast: 408 port checks within 0.050 ns of the layout

Utilization now passes, and setup and hold come out with more margin than on run 33's layout
(+0.0745 ns and +0.0156 ns against +0.0296 ns and +0.000368 ns). Two items miss, each by a small
margin.

Port skew. Sign-off holds the registers on clk's port paths within 0.5 ns of the clock's mean
arrival over all its registers (4.616 ns at slow). Seven of the pixel input's beat registers in
the north-west corner arrive at up to 5.12 ns, 4 ps over. The tree is later and wider than on
run 33's layout: at the tree stage clk's mean is 4.470 ns and its spread 1.257 ns at slow,
against 4.124 ns and 0.905 ns. In that corner the leaves hang from level-7 buffers through a
repair buffer on the long wire and a buffer that pulls a leaf group to its registers (run 36's
record shows the path). The ECO's swap step found a partner for one of 51 registers outside its
0.45 ns window, because every plain leaf within 150 um was as late. The project's
``clock_offset`` check passed the same layout at +0.459 ns, because it measures against another
mean; the two figures were not reconciled here.

IR under BIST. VSS is over 2% at five cells only, from x 365 to 372 um at y 487 um, where the
Metal1 VSS rail of that row ends at the logic strip's east end (375.36 um). The rail's last via
stack is under the VSS TopMetal1 strap at x 360.4 um, and the strap at the end of the strip is
VDD, so the last 15 um of the VSS rail is fed from one side. Two ``sg13g2_buf_8`` clock buffers of
``u_dog`` (``clkbuf_3_0_0_u_datapath.u_dog.tail_clk`` and the word-start gate's) were placed at
x 369 um on that stub. The next worst VSS cells read 1.92%. Run 33's layout, whose strip was
9.6 um wider, read 1.719%.

Not done in this run: ``make port_timing-bad`` was not run again on this layout (its figures in
the integration notes are run 31's), and no fix of either miss was built.

.. image:: 35_final.png
   :width: 300

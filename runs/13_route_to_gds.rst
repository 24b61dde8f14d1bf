Routing to GDS, the first full sign-off, and TopMetal1 tracks
=============================================================

Run 12's H (global routing with TopMetal1 derated by 0.5 and Metal5 by 0.15, f364e84) was taken
through detailed routing, the finishing stage, the routed ECO and GDS in its own clone, with the
back end's routing bounds added on top (e4515bd, b579283, 92ee863). The databases of the stages
before detailed routing are run 12's.

Detailed routing of H
---------------------

Fourteen threads, passes 0 to 12 (``-droute_end_iter 12``), 58 minutes in all:

=====  ==========  ==========
Pass   Violations  Time (min)
=====  ==========  ==========
0      52,743      16.0
1      24,934      12.7
2      22,873      13.4
3      1,303       8.1
4      411         1.5
5      302         0.8
6      276         0.8
7      261         0.8
8      248         0.9
9      233         0.8
10     205         0.8
11     187         0.7
12     180         0.7
=====  ==========  ==========

G, the same database without the TopMetal1 and Metal5 derating, had 3,179 after pass 3 and 1,792
after pass 11. The first pass repeated run 12's figure (52,743) to the unit. Wire length
5,900,214 um, 77,331 um of it on TopMetal1. What was left:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 180.
   Viol/Layer      Metal5 To..a1 To..l1
   Metal Spacing        5      0    121
   Short               29      1     24

121 of the 180 are TopMetal1 spacing markers, 92 between two signal wires and 29 against a supply
strap, almost all over the east macro column (x 1,600 to 2,000 um, y 1,000 to 2,500 um). Each is
0.64 um wide between wires on neighbouring tracks, for example x 1,614.42, 1,616.70, 1,618.98 and
1,621.26 um. The technology LEF gives TopMetal1 a pitch of 2.28 um with a width of 1.64 um and a
spacing of 1.64 um, so two wires on neighbouring tracks are always 1 um too close: the grid that
the router works on holds more TopMetal1 wires than can be drawn. Global routing counts the same
tracks, which is why the full layer stalled G, and why derating it by half helped H.

Change (745b88e): the floorplan lays TopMetal1 tracks at 3.28 um, width plus spacing, and global
routing derates TopMetal1 by 0.3, which keeps H's capacity of about 0.22 tracks a micron. This
moves the floorplan and every stage after it; it is judged in I below.

Finishing (antennas and fill)
-----------------------------

check_antennas on the routed database found 156 nets (182 pins); the first round put in 332
diodes and routed again (passes 0 to 8: 4,528, 528, 426, 202, 196, 192, 182, 169, 155), the second
put 20 more for 11 nets and left 295 violations (923 after its first pass). Three antenna nets are
left. The stage took 38 minutes. A round on the routed database reworks only where markers or
changed nets are, so the stage's rounds now go on while antennas or violations are left, up to
four (b579283); the result above comes from the earlier rule of at most two antenna rounds.

Routed ECO
----------

Extracted timing of the finished layout, func mode:

.. code-block:: text

   sift_fe: routed func mode: setup WNS -0.977 ns, TNS -11.74 ns at slow, hold WNS -0.128 ns at fast
   sift_fe: routed clock clk    slow      4.342    3.869    4.840    0.970   10978  5%/50%/95%: 3.967 4.462 4.668
   sift_fe: routed clock clk    fast      2.098    1.825    2.446    0.622   10978  5%/50%/95%: 1.866 2.199 2.310

The worst setup endpoints are the extremum stage's ``pick`` and ``test_q`` registers (-0.98 and
-0.91 ns), the BIST failure address registers of dog_mem_0 and dog_mem_1 (-0.50 to -0.24 ns) and
a horizontal filter window register (-0.37 ns). Global routing had estimated -0.161 ns.
Each macro's clock still leads its register leaves by at least 1.894 ns at slow and 0.769 ns at
fast on the extracted layout.

The first ECO attempt stopped in setup repair:

.. code-block:: text

   [WARNING RSZ-0075] makeBufferedNet failed for driver _190679_/X
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_datapath.u_vfilter.out_center\[1\]$_DFF_PN0_/Q' and net 'u_datapath.u_hfilter.in_center\[1\]' at grid (234000, 2113200): found route to 1 pins, expected 7

The net has seven pins and no diode. Rebuffering builds a net's tree from its global route, which
the routed database does not give back whole. Setup repair in the ECO now sizes, swaps pins and
clones but does not rebuffer (92ee863). The second attempt:

.. code-block:: text

       final |       0 |      23 |        0 |      0 |    33 |    +0.0% |    0.013 |     -191.4 |        0.0 |      0 | u_datapath.u_hfilter.window\[10\]$_DFFE_PN0P_/D
   [INFO RSZ-0032] Inserted 40 hold buffers.

23 cells sized up and 33 pin swaps took setup to +0.013 ns on the extracted parasitics; 40 hold
buffers took hold to +0.031 ns.

The routing that followed ran three times in func mode, once after the repair and twice after
antenna repairs of four nets each, and each call began again from the router's first pass: the
295 violations that the finishing stage left became 125, then 247, then 367. Capture mode needed
13 hold buffers (hold -0.249 ns before) and its single routing call left 120 violations, with no
antenna left; shift mode needed nothing (hold +0.009 ns). The ECO took 93 minutes and the GDS
24 seconds. That layout, with 120 routing violations, is the flow's final database of this run;
its picture:

.. image:: 13_routed.png
   :width: 480

The flow's own timing figures above come from the kit's nominal extraction rules, while sign-off
times its slow corner with that capacitance times 1.12 and its fast corner times 0.88; sign-off
read the finishing-stage layout at -1.650 ns where the flow read -0.977 ns (next section).

H2: the ECO against sign-off's corners
--------------------------------------

The ECO now writes one SPEF a corner, scaling the extracted capacitance by 1.12 for slow and 0.88
for fast (``adjust_rc``, which scales from the nominal values each time it is called: a test on the
finished layout gave ratios of 1.1200 and 0.7857 for factors 1.12 and then 0.7857). It also
repairs slew and capacitance before setup and hold, and it puts diodes in on the global routes
ahead of a single routing call that ends after pass 20 (c8e642f). H2 is H's finished layout with
that ECO:

.. code-block:: text

   sift_fe: routed func mode: setup WNS -1.650 ns, TNS -106.62 ns at slow, hold WNS -0.097 ns at fast
   sift_fe: routed func mode: 84 pins over their slew limit, 77 over their capacitance limit
   [INFO RSZ-0038] Inserted 87 buffers in 153 nets.
       final |       0 |      56 |        0 |      0 |    60 |    +0.0% |   -0.288 |     -194.3 |       -0.3 |      1 | u_datapath.u_hfilter.window\[10\]$_DFFE_PN0P_/D
   [INFO RSZ-0032] Inserted 31 hold buffers.
   sift_fe: 378 nets lose their wires for rerouting

The flow's reading now equals sign-off's, to the picosecond for setup (-1.650 ns) and hold
(-0.097 ns), and its counts of pins over their slew and capacitance limits equal sign-off's (84
and 77). repair_design put 87 buffers into 153 nets; setup repair, sizing 56 cells and swapping
pins on 60, left one endpoint at -0.288 ns, a horizontal filter window register; 31 hold buffers
took hold to +0.031 ns. In H's ECO the same step reported 0 nets losing their wires, although 40
hold buffers went in; that count was not looked into.

H2's detailed routing was still running when the machine that held this run's databases was
replaced. Its databases, and those of H, I and the sign-off run below, went with it, so no figure
of H2 after the routing call exists.

Sign-off of the finishing-stage layout
--------------------------------------

Sign-off ran on H's finishing-stage layout (10_finish, before the routed ECO), with that layout's
GDS, DEF and netlist put where the configuration reads the final ones: ``signoff run
signoff/sift_fe.toml -j 6`` at c8e642f's configuration, not recorded. This layout is not the flow's
final one, so the run stands for the first full sign-off only. Passing: lock, design, size,
structure, bench (17 of 17), crossings, placement, grid, equiv, coverage, parasitics, corners,
power, exceptions, constrained, sdc, macros, ir (2 of 2), gatesim (24 of 24), rtl (7 of 7) and
mutants; rebuilt and frozen had nothing to judge (N/A). Failing:

- antenna: 3 nets, the three that the finishing stage left.
- electrical (13 of 37 items passed): at slow 84 pins over their slew limit (an SRAM's A_BIST_DIN
  up to 1.405 ns against 0.5952 ns) and 77 over their capacitance limit (u_dog.req_addr[9]'s
  register, 413 fF against 300 fF); at typical 4 and 41; at fast 4 and 11.
- slack (72 of 84 items passed): setup in func and bist at slow -1.650 ns on 292 endpoints, worst
  u_dog.out_phase[4] to u_extremum.pick[1]; hold in func at fast -0.097 ns and at typical
  -0.055 ns; hold in shift and capture -0.204 ns at fast and -0.168 ns at slow, from
  u_ring_mem_2's din_q[26] register to its rdata[26] register.
- clocks: clock-pin slew at typical 225.87 ps against 150 ps on 11 tck register pins (worst
  u_tap.state[2]), in all four modes.
- lvs: 5 shorts.
- routing (4 of 10 items passed): TopMetal1 spacing 99, TopMetal1 shorts 33, Metal5 shorts 15,
  Metal5 spacing 3, one TopVia1 cut short, and 23 shorts.

Its notes say that the RC corners are the kit's nominal rules with the capacitance times 1.12 at
slow and 0.88 at fast, which is where the flow's and sign-off's readings above parted, and that the
exceptions check takes the project's proof or assertion for the two exceptions at lines 92 and 94
of the flow's block constraints. drc was still running after 2 hours 10 minutes, beside two
detailed routing runs of 8 threads each, when the machine was replaced; no drc figure and no
verdict line exist. The run's report went with the machine. The figures above were read off its
console while it ran and stand in ``signoff/pending`` as run 13's.

I: TopMetal1 tracks at 3.28 um
------------------------------

I is the flow at 745b88e from the floorplan on, synthesis kept. Global routing:

.. code-block:: text

   TopMetal1          87493          8991           10.28%             0 /  0 /  0
   sift_fe: global route overflow 0
   sift_fe: global route func mode: setup WNS -0.973 ns, TNS -53.83 ns at slow, hold WNS -0.297 ns at fast
   sift_fe: global route repaired func mode: setup WNS -0.644 ns, TNS -6.39 ns at slow, hold WNS -0.193 ns at fast

No overflow after the extra passes; TopMetal1 resources 87,493 (H: 93,958). After repair on the
global routes setup is -0.644 ns and hold -0.193 ns, against H's -0.161 ns and -0.029 ns: the new
tracks also moved the placement, whose routability pass reads the global router's capacity.

I's detailed routing (8 threads) was running when the machine was replaced, and went with it: no
figure of I after global routing exists. The next run starts again from synthesis with the flow as
committed, the 3.28 um TopMetal1 tracks included.

A slip
------

The ECO was first started with eight routing threads in place of fourteen. Stage stamps hash the
command line, so the detailed routing stage started again; it was stopped after two minutes, before
any pass, and its stamp was written back from the unchanged database and the fourteen-thread
command. Every later stage in H was run with fourteen routing threads.

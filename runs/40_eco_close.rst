The status reset's layout: ECO, closing sweep and sign-off (runs 40 to 42)
==========================================================================

Main's RTL holds 7303fec (the status registers' own reset). Run 39 had routed its layout and
was stopped in the ECO. These runs took that build folder on, in the clone of runs 37 to 39,
with the committed thread counts; every stage up to the finishing stage was kept by its stamp
("inputs unchanged"), so synthesis to timing repair are run 37's (4341c2e) and global routing to
the finishing stage run 39's (cbad1a1).

Run 40: the ECO, views and sign-off of fd6753b
----------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` of fd6753b, 01:52 to 04:34 (UTC). The ECO started from
the finishing stage's database and repeated run 39's rounds exactly as far as run 39 had gone,
then ran to its end:

.. code-block:: text

   capture    02:05:45  hold -0.093 ns before repair; 4 of 300 clk port registers outside
                        +/-0.45 ns swapped onto a nearer leaf
   shift      02:13:15  hold -0.068 ns before repair
   func 1     02:27:26  setup -0.371 ns, TNS -3.64 ns; 142 drivers over a limit sized,
                        23 slow drivers (18 sized, 5 buffered)
   func 2     02:49:36  setup -0.178 ns, hold -0.092 ns; 38 drivers sized
   func 3     02:58:46  setup -0.008 ns, hold +0.021 ns; 2 slew, 8 capacitance pins
   func 4     03:17:54  setup -0.004 ns, hold -0.001 ns; 2 capacitance pins
   func 5     03:26:15  setup +0.041 ns, hold +0.028 ns; 1 capacitance pin, sized;
                        "the last func round still repaired; its result is not checked"
   GDS, views, picture  03:26:39 to 03:36:35
   sign-off   about 03:37 to 04:34 (3,422 s), make checks beside it

Every routing call of the ECO ended with 0 violations. Cell area 1,454,755 um2 (64.4% of the
rows), hold cells 16,395 um2 (1.1%). The clk port registers stayed within -0.271 to +0.415 ns of
the flow's mean at slow in every round.

Sign-off, as printed (the group lines that passed are listed by name only):

.. code-block:: text

   PASS  design, size, structure, equiv, crossings, antenna, placement, lvs, bench, coverage,
         grid, power, routing, parasitics, corners, macros, ir, gatesim, constrained,
         exceptions, sdc, rtl, mutants, drc, goals
   FAIL  electrical   33 of 37 items passed, 2060 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place23193/X 300.4 fF (at most 300)
           [the same in bist, shift and capture]
   FAIL  slack        82 of 84 items passed, 2063 s
           fail hold/shift/fast_1p32V_m40C: -0.002202 ns (at least 0), u_grad_mem_5/din_q[5]$_DFF_PN0_/Q to u_grad_mem_5/rdata[5]$_DFF_PN0_/D; 1 of 24587 endpoints miss, by 0.002202 ns in all
           fail hold/capture/fast_1p32V_m40C: -0.0022 ns (at least 0), [the same path]
   FAIL  clocks       44 of 45 items passed, 2504 s
           fail pending/*: nothing fails under the pending row sift_fe:clocks: remove the row
   SIGNOFF FAIL sift_fe (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

   figures: ... cell_area_um2=1.4548e+06 wire_length_um=5.8759e+06 power_mw=103.65 period_ns=9.26 setup_slack_ns=0.041501 hold_slack_ns=-0.002202 ...

``make checks`` on run 40's final layout, as printed:

.. code-block:: text

   scan_sim: PASS 51272 bits compared, 16 chains flushed, 14 of 14 macros observed through their read-data registers
   xprop_sim: PASS 76403 control output samples, none unknown
   hold_share: PASS hold share 2.07% (limit 10%)
   scan_chains: PASS lengths 762 to 763 (0.13%), 3 lockup latches, each where the clock changes, no chain ends on a synchronizer's first stage
   utilization: PASS starting utilization 52.83% (target 53 +/- 1%)
   clock_offset: PASS slow corner: macro clock offset at least 1.844 ns (1.0 required), port register skew within bounds
   clock_offset: PASS fast corner: macro clock offset at least 0.790 ns (0.5 required), port register skew within bounds
   ir_bist: VDD worst drop 22.414 mV, 1.868% of 1.20 V, limit 2%, worst cell FILLER_232_1315 at (646, 900) um
   ir_bist: VSS worst drop 22.716 mV, 1.893% of 1.20 V, limit 2%, worst cell FILLER_459_972 at (482, 1758) um
   ir_bist: PASS worst static drop 1.893% of 1.20 V under BIST activity (limit 2% a rail)
   pin_table: PASS 228 signal pins in order: ...
   port_timing: PASS in each of func, bist, shift and capture at slow and fast: 408 port checks within 0.050 ns of the layout

Both items that missed on run 35 pass on this layout: the clk port skew (sign-off's clocks
group fails only on the pending row that no longer has a miss under it) and the IR drop under
BIST (VSS 1.893% against run 35's 2.408%). The tree and the placement are run 37's, not run
35's. The pending rows were dropped in 6c83d9f.

Two items missed, both left by the ECO's order. The hold misses in shift and capture are on a
path that the capture and shift rounds had repaired before the five func rounds sized and
buffered around it; the ECO does not time the test modes again after func. The capacitance miss
is a driver that no extraction after the fifth func round saw.

Run 41: a closing sweep of every mode (c9c2ed2)
-----------------------------------------------

c9c2ed2 adds ``flow/scripts/eco_close.tcl``, a stage after the ECO that sweeps capture, shift
and func once more on the ECO's result, each on a new extraction with ``eco.tcl``'s own extract
and repair steps, until a whole sweep needs no repair, and writes the hand-off database to
``build/back/handoff``. The ECO keeps writing ``build/back/final``, so its stamp held.

``make signoff SIGNOFF_FLAGS=--record`` of c9c2ed2, from 04:19: the closing stage took 1,108 s.
Sweep 1: capture read hold -0.002 ns and repaired it (8 nets changed, hold cells 16,428 um2);
shift read hold +0.028 ns and func setup +0.041 ns, hold +0.030 ns, 0 pins over a limit, and
needed no repair. Sweep 2 needed no repair in any mode. The run was stopped at 04:51, after the
views, as its sign-off started: func's step had counted 0 pins over a limit, and a probe on the
same database read place23193/X at 300.4 fF with ``report_check_types -max_capacitance
-verbose`` (slack -0.0004 pF, VIOLATED), while ``sta::max_capacitance_violation_count`` and
``report_check_types -violators`` in that session gave none. The ECO's repair steps count and
size with these two commands, so no round could see this pin.

Run 42: the closing stage sizes drivers by the checks' slack (7cdfd5a)
----------------------------------------------------------------------

7cdfd5a gives the closing stage a limits step after its sweeps. A session with the func
constraints on the last sweep's extraction reads the worst pin of ``report_check_types
-max_capacitance -verbose`` and then ``-max_slew -verbose``, sizes its driver up (twice, else four
times the strength), and repeats until both checks are met, at most 20 drivers. It legalizes only
the sized cells, drops the wires of the nets on every cell that changed or moved, routes with
passes to 20, and writes the routing violation count. A new extraction and a second limits
session check the result; the second session may not size anything.

``make signoff SIGNOFF_FLAGS=--record`` of 7cdfd5a in the same clone, from 04:52 (UTC). Every
stage up to the ECO was kept. The closing stage took 1,561 s:

.. code-block:: text

   sweep 1   capture: setup +2.357 ns, hold -0.002 ns; hold repaired, 8 nets changed,
             0 routing violations
             shift: hold +0.028 ns, no repair; func: setup +0.041 ns, hold +0.030 ns,
             0 pins over a limit by the ECO's count, no repair
   sweep 2   no mode needed repair
   limits    place23193/X (sg13g2_buf_1) over a limit by -0.000367 pF; now sg13g2_buf_2;
             2 nets rerouted, 0 routing violations after the limits step
   check     on a new extraction: "no driver over a limit"
   hand-off  cell area 1,454,822 um2 (64.4% of the rows) before the sizing; hold cells
             16,428 um2 (1.1%)

GDS, views and picture took about 12 minutes (05:17 to 05:29), and sign-off 05:29 to 06:29 (3,590 s),
with ``make checks`` beside it.

Sign-off (``signoff run signoff/sift_fe.toml -j 8 --record``, ``build/signoff/full``), the group
lines and the verdict as printed:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         [no locked limits beside the clone, so nothing was compared; the tool's wording shortened]
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  structure    7 of 7 items passed, 57 s
   PASS  equiv        6 of 6 items passed, 188 s
   PASS  placement    3 of 3 items passed, 315 s
   PASS  antenna      1 of 1 items passed, 404 s
   PASS  bench        17 of 17 items passed, 734 s
   PASS  crossings    13 of 13 items passed, 738 s
   PASS  grid         7 of 7 items passed, 781 s
   PASS  macros       7 of 7 items passed, 1506 s
   PASS  coverage     3 of 3 items passed, 1608 s
   PASS  parasitics   3 of 3 items passed, 1962 s
   PASS  electrical   37 of 37 items passed, 1963 s
   PASS  routing      6 of 6 items passed, 1965 s
   PASS  corners      18 of 18 items passed, 1966 s
   PASS  slack        84 of 84 items passed, 1967 s
   PASS  power        5 of 5 items passed, 2065 s
   PASS  lvs          10 of 10 items passed, 2072 s
   PASS  gatesim      24 of 24 items passed, 2208 s
   PASS  rtl          7 of 7 items passed, 2282 s
   PASS  ir           2 of 2 items passed, 2296 s
   PASS  exceptions   3 of 3 items passed, 2436 s
   PASS  clocks       44 of 44 items passed, 2436 s
   PASS  constrained  33 of 33 items passed, 2437 s
   PASS  sdc          44 of 44 items passed, 2437 s
   PASS  mutants      2 of 2 items passed, 2860 s
   PASS  drc          3 of 3 items passed, 3590 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_frame_cycles=1.3818e+06 bench_sensor_frame_cycles=1.5539e+06 bench_bist_cycles=10443 synth_cells=67148 die_area_um2=6.4781e+06 core_area_um2=6.3079e+06 cell_area_um2=1.4548e+06 wire_length_um=5.8759e+06 power_mw=103.65 period_ns=9.26 setup_slack_ns=0.041501 hold_slack_ns=0.027821 timed_endpoints=1.5185e+05 exceptions=26 excepted_endpoints=50334 max_delays_ns=9.26 multicycles=3
   SIGNOFF PASS sift_fe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``make checks`` on run 42's final layout (``build/checks``), as printed: the same lines as run
40's above, figure for figure (scan_sim 51272 bits, hold share 2.07%, utilization 52.83%,
clock_offset at least 1.844 ns slow and 0.790 ns fast with clk port registers within +0.367 ns
at slow and +0.242 ns at fast, ir_bist VSS 1.893% and VDD 1.868%, pin_table, and port_timing
in each mode and corner with 408 port checks), each a PASS.

Noticed and left alone
----------------------

- The ECO's own repair steps still count violations with ``sta::max_capacitance_violation_count``
  and ``report_check_types -violators``, and ``size_overloaded_drivers`` in
  ``flow/scripts/back_common.tcl`` lists drivers with the latter. The closing stage catches what
  they pass; changing them would build every back-end stage again. For the same reason the
  limits step repeats ``eco.tcl``'s lines that lock the other cells, legalize and route
  (``duplicates`` lists the pair).
- The ECO's result stays in ``build/back/final`` and the hand-off moved to
  ``build/back/handoff``, so that the ECO's stamp held.
- The limits step's sizing is not followed by a timing sweep; sign-off's slack group passed on
  the result.
- Placed func WNS -0.462 ns against -0.46 ns is run 37's placement, which runs 40 to 42 reuse.
- ``make port_timing-bad`` was not run on this layout (its figures in the integration notes are
  run 31's).

.. image:: 42_final.png
   :width: 300

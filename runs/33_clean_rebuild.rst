Clean rebuild of 29c48da in one run (run 33)
============================================

Run 33 is the one uninterrupted ``make signoff`` that issue 10 asks for: a fresh clone of
29c48da, a build folder that was empty at the start, the committed thread counts (8 for the flow
and the back end, 14 for the detailed route, the finishing stage and the ECO), and
``SIGNOFF_FLAGS=--record`` given on make's command line, so that the clone holds no change. It
ran from 14:59:48 to 20:21:11 (UTC), with run 34 beside it (at nice 5 up to its global route, then nice 19) until 17:18, when run 34 was
stopped so that run 33 had the machine.
The commits after 29c48da change documents and run records only; the flow's inputs are those of
29c48da.

Stage times, from the stage files' dates:

.. code-block:: text

   start                    14:59:48
   synthesis                15:00:22   (34 s)
   floorplan to placement   15:04:48
   scan stitching, trees
   and repair               15:11:40
   global route             15:20:06
   detailed route           17:43:47   (8,621 s; passes 9, 15 and 16 took 16, 19 and 28 min)
   finishing stage          18:32:55   (2,948 s)
   ECO                      19:40:29   (4,054 s)
   GDS, views, picture      19:46:32
   sign-off and checks      20:21:11

Reproduction. Run 31 built the same content in two parts (259e710 through the global route,
562d35c after it). Every ``sift_fe:`` line that run 33's stages printed, from synthesis to the
ECO, is the same as run 31's (``diff`` of the two logs of each stage: 17 logs, 0 lines differ), and the final
netlist is the same file (SHA-256 93c823b1ada35dbd for both). The figures of run 31's record therefore
describe this layout too; they are repeated here from run 33's own logs.

.. code-block:: text

   synthesis        67,368 cells (1,103,790 um2); 56,311 without buffers and ties; 12,201 flops
   placement        1,296,251 um2, 55.9% of the rows beside the macros;
                    func WNS -0.029 ns at slow with ideal clocks
   tree stage       func setup +0.096 ns, hold +0.050 ns after the repair rounds;
                    hold cells 9,145 um2 (0.6%); 4,216 clock cells
   global route     0 overflow; func setup -0.859 ns before repair, +0.051 ns after;
                    hold -0.069 ns (left to the ECO)
   detailed route   12 violations after pass 20
   finishing stage  0 routing violations after each of its 3 rounds, 0 antenna violations
   ECO              capture: hold -0.137 ns; shift: hold -0.128 ns
                    func 1: setup -0.580 ns; 10 slow drivers on failing paths, 5 sized up,
                            5 buffered
                    func 2: setup -0.199 ns, hold -0.138 ns
                    func 3: setup +0.032 ns, hold +0.019 ns
                    func 4: setup +0.029 ns, hold 0.000 ns
                    func 5: setup +0.029 ns, hold 0.000 ns: "func mode needs no repair"
                    final cell area 1,459,093 um2 (62.9%), hold cells 14,795 um2 (1.0%)

Sign-off run (``signoff run signoff/sift_fe.toml -j 8 --record``, ``build/signoff/full``), the
group lines and the verdict as printed:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         [no locked limits beside the clone, so nothing was compared; the tool's wording shortened]
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 86 s
   PASS  equiv        6 of 6 items passed, 138 s
   PASS  crossings    13 of 13 items passed, 164 s
   PASS  antenna      1 of 1 items passed, 288 s
   PASS  placement    3 of 3 items passed, 465 s
   PASS  bench        17 of 17 items passed, 538 s
   PASS  parasitics   3 of 3 items passed, 558 s
   PASS  electrical   37 of 37 items passed, 559 s
   PASS  corners      18 of 18 items passed, 559 s
   PASS  slack        84 of 84 items passed, 560 s
   PASS  grid         7 of 7 items passed, 599 s
   PASS  coverage     3 of 3 items passed, 736 s
   PASS  power        5 of 5 items passed, 870 s
   PASS  lvs          10 of 10 items passed, 876 s
   PASS  routing      6 of 6 items passed, 950 s
   PASS  macros       7 of 7 items passed, 963 s
   PASS  clocks       44 of 44 items passed, 977 s
   PASS  constrained  33 of 33 items passed, 978 s
   PASS  sdc          44 of 44 items passed, 978 s
   PASS  exceptions   3 of 3 items passed, 978 s
   PASS  ir           2 of 2 items passed, 1104 s
   PASS  gatesim      24 of 24 items passed, 1207 s
   PASS  rtl          7 of 7 items passed, 1299 s
   PASS  mutants      2 of 2 items passed, 1586 s
   PASS  drc          3 of 3 items passed, 2078 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sift_fe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

figures: bench_frame_cycles=1.3818e+06 bench_sensor_frame_cycles=1.5539e+06 bench_bist_cycles=10443 synth_cells=67368 die_area_um2=6.4781e+06 cell_area_um2=1.4591e+06 wire_length_um=5.8938e+06 power_mw=103.61 setup_slack_ns=0.02956 hold_slack_ns=0.000368 port_skew_ns=0.41756 ir_drop_pct=0.62725 drc_violations=0


``make checks`` on the final layout (``build/checks``), as printed:

.. code-block:: text

   scan_sim: PASS 51281 bits compared, 16 chains flushed, 14 of 14 macros observed through their read-data registers
   xprop_sim: PASS 76403 control output samples, none unknown
   hold_share: PASS hold share 2.12% (limit 10%)
   scan_chains: PASS lengths 762 to 763 (0.13%), 3 lockup latches, each where the clock changes, no chain ends on a synchronizer's first stage
   utilization: MISS starting utilization 51.49% is outside 53 +/- 1%
   clock_offset: PASS slow corner: macro clock offset at least 1.841 ns (1.0 required), port register skew within bounds
   clock_offset: PASS fast corner: macro clock offset at least 0.805 ns (0.5 required), port register skew within bounds
   ir_bist: VDD worst drop 19.000 mV, 1.583% of 1.20 V, limit 2%, worst cell FILLER_515_770 at (380, 1958) um
   ir_bist: VSS worst drop 20.630 mV, 1.719% of 1.20 V, limit 2%, worst cell place18765 at (405, 1757) um
   ir_bist: PASS worst static drop 1.719% of 1.20 V under BIST activity (limit 2% a rail)
   pin_table: PASS 228 signal pins in order: pixel, keypoint, APB north to south on the west edge, clocks, resets, scan and TAP on the south edge, each bus LSB first
   port_timing: PASS in each of func, bist, shift and capture at slow and fast: 408 port checks within 0.050 ns of the layout

Each check printed the same lines as on run 31's final layout. Utilization is the one miss; it
stays in ``signoff/pending`` (design review D19; run 34 shows the outline derived again).

.. image:: 33_final.png
   :width: 300

The final layout (``flow/scripts/picture.tcl`` on the final database, written by ``make
signoff``).

The sign-off command's verdict is SIGNOFF PASS. ``runs/signoff.csv``, rewritten by this run's
``--record``, is byte for byte the committed one from run 31. Lock is not applicable because the
clone has no locked limits beside it; ``signoff lock`` and CI's runs compare them. ``make
signoff`` itself ended with make's error, because ``make checks`` failed on utilization
(``scripts/checks.mk`` target utilization, exit 1).

Against issue 10's done-when, run 33 meets every item but one: one ``make signoff`` from a clean
checkout with an empty build folder, SIGNOFF PASS with setup and hold met in func, bist, shift and
capture at slow, typical and fast, electrical, DRC, LVS, antennas and IR clean, and the project's
checks scan_sim, xprop_sim, scan_chains, hold_share, clock_offset and ir_bist passing. Starting
utilization misses (51.49% against 53 +/- 1%). It stays in ``signoff/pending`` with its cause, so
the design is not signed off.

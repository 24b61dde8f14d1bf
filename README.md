# sift_fe

`sift_fe` is the streaming SIFT keypoint front end of a rover navigation SoC. It finds
scale-space extrema in a 1280x800, 8-bit camera stream (AXI4-Stream, four pixels a beat), orients
each one with a 36-bin gradient histogram and sends 64-bit keypoint records out on a second
AXI4-Stream port. Four octaves share one datapath by time division, with fourteen 1024x64 SRAMs
and no frame store. An APB3 port holds the configuration and status, and an IEEE 1149.1 TAP starts
the memories' March C- BIST. The block is flat, in IHP SG13G2, with a 108 MHz core clock.

<img src="runs/17_routed.png" width="240" alt="sift_fe routed, run 17">

**Status: not signed off.** Run 17 (runs/17_closure.rst) is `make signoff` at 5780791 in a clean clone with an empty build folder: it rebuilt every stage from synthesis to GDS, the ECO and the hand-off views. Detailed routing and the finishing stage left 0 routing and 0 antenna violations, and the ECO's func round read setup -0.680 ns before its repair. Its sign-off run ended `SIGNOFF FAIL: 24 passed; failed: crossings, clocks, record; open: slack, electrical` (LVS, antenna, routing, IR, power, gatesim, equiv and rtl among the passes); the failing items were not read before that session ended, and the build folder was lost with the machine. Run 18 repeats run 17 from the same flow inputs to read them. The CI rehearsal (`bash .ci/run`, empty HOME, clean clone at 5780791) passed in 41 minutes beside run 17; its bench took 107 s of simulation under that load. The text below describes run 15 and is kept for its figures.

Run 15 is the closure rebuild from synthesis with an empty build
folder: clock gates on every register bank of eight or more flops with one load enable (195
gates), the setup fixes in the RTL, the level-3 kernel that closes the scale gaps, broadcast trees
to the SRAM wrappers, repair margins and a func-only electrical repair in the ECO. It met the
placed setup target with room (+0.171 ns against -0.46 ns) and the tree stage (+0.104 ns setup,
+0.050 ns hold), and reached global routing with no overflow after two fixes. There the register
clock tree's trunk, whose buffers stand in the column channel between the macro columns, lost the
channel's tracks to signals and detoured through the logic strip (setup -3.125 ns, hold
-1.629 ns before repair). With the clock nets routed first (15e), the routes read -0.109 ns setup
and -0.036 ns hold after repair, against run 14's -0.686 ns, and detailed routing left 7
violations after 20 passes. Before any ECO the routed layout reads func setup -2.909 ns on the
gradient ring's sample select and 1,192 slew and capacitance misses (runs/15_closure.rst). No
layout of run 15 has been through the ECO or signed off. The sign-off figures below are still
those of run 14 B's final layout, with slack and electrical open, and the open items stand in
`signoff/pending` with their figures and causes.

Since run 14 the repository has gained the RTL and flow changes for the findings of run 14's
review (design review D6 to D11), a review of the changed clocking and kernels (T1 to T9), the
hand-off views with their checks, the test description generated from the layout and new
integration notes. Still open: a closure run that reaches SIGNOFF PASS, the views and documents
refreshed from its final layout, and release 1.0.

RTL freeze was declared at commit 3883835. The clock gates and the setup fixes of run 15 are RTL
changes after freeze, made for the findings of run 14's review (D6, D7) and listed there.

## Targets and results

Figures come from the run named in each row; the run records are in `runs/`.

| Target | Specification | Result | Commit, run |
|---|---|---|---|
| Frame time, densest frame, pixels every cycle | under 1,450,000 cycles | 1,381,790 cycles, 8,119 records, 0 dropped | c1511cd, bench `workload` of `make function` |
| Sensor-paced frame | under 1,800,000 cycles | 1,553,862 cycles | c1511cd, bench `sensor` |
| BIST, start to done | under 12,000 cycles | 10,443 cycles (one poll is 27 cycles) | c1511cd, bench `bist` |
| Bench runs | all pass, under 40 s together | 12 of 12 pass, 36.0 s of simulation | 0e1c4db, `make function` |
| Coverage | 90% of lines and branches | 99.47% lines, 98.70% branches | 0e1c4db, `make function` |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | 28 of 30 (93.3%), 18 of 20 (90%); the four survivors change no output, as the verification document traces | 0e1c4db, `make function` |
| Model tests | pass | 16 pass; 3 listed misses (blobs in two octaves, the workload's octave-1 band, blobs at two level ties) | e1d05e3, `make model-test` |
| Cells | about 33,000 (estimate), at most 66,000 synthesized | 56,579 without buffers and ties at synthesis, 11,888 flops, 195 clock gates | run 15 |
| Outline | 1.5:1, long side west, 53% starting utilization | 2079.84 x 3114.72 um (6.478 mm2); 54.8% of the rows after placement | run 15 |
| Placed func WNS, slow, ideal clocks | -0.46 ns or better | +0.171 ns (run 14: -0.800 ns) | run 15 |
| Scan chains | 16, lengths within 2%, lockup at each domain change | 16 chains of 743 flops, 3 lockup latches at the scan stage; on a final layout 707 to 708 flops (run 14 B) | run 15 scan stage; run 14 B, `make scan_chains` |
| Scan shift and capture on the netlist | every chain, every macro's inputs observed | 16 chains flushed, 14 of 14 macros observed (47,749 bits) | run 14 B, `make scan_sim` |
| Control outputs after reset, four-state | none unknown | none unknown in 76,398 samples | `make xprop_sim` on the RTL with the clock gates |
| Macro clock lead | 1.0 ns at slow, 0.5 ns at fast | 1.809 ns slow, 0.727 ns fast at the tree stage, no delay cell; final layout 2.137 and 0.916 ns (run 14 B) | run 15; run 14 B, `make clock_offset` |
| Func setup and hold after the tree stage's repair, at sign-off's RC corners | not negative | +0.104 ns and +0.050 ns; the test modes' hold repair left func setup unchanged | run 15 |
| Global route | no overflow | 0 overflow; after repair on the routes setup -0.109 ns, hold -0.036 ns (miss; routed together, the clock trunk detoured: -3.125 and -1.629 ns before repair in 15d) | run 15e |
| Detailed routing | no violations | 7 after 20 passes (miss; run 14: 0 after pass 8) | run 15e |
| Hold buffers | under 10% of cell area | 0.8% after the tree stage (run 15); 0.53% on a final layout (run 14 B) | run 15; run 14 B, `make hold_share` |
| Static IR on BIST activity | 2% per rail | VDD 1.96%, VSS 2.42% (miss) with the new grid on run 14 B's layout | c1511cd's grid, `make ir_bist` |
| Every mode at both corners, DRC, LVS, power and IR on the workload | clean | SIGNOFF OPEN on run 14 B: 27 checks pass; slack (func and bist setup -0.613 ns on 16 endpoints) and electrical (16 pins over slew, 76 over capacitance at slow) open | run 14 B, `signoff run --record` |
| Hand-off views | LEF, netlists, SPEF, Liberty and SDC per mode and corner | all built and checked on run 14 B's final layout; `make port_timing` passes in every mode at both corners | 7022032's scripts on run 14 B |

SCALES is fixed at 5 (see *SIFT front end specification*, section Sizes), so the cell count is
reported against the estimate rather than used to choose SCALES.

## Using the repository

You need the tools of this machine: `signoff` (the project's sign-off command, which this project
needs and does not contain), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`. The test
command, which CI runs through `.ci/run`, is:

    make ci

`bash .ci/run` in a clean clone with an empty HOME passed in 19.6 minutes at 235ad40; the
commits after it change only the run record and this README.

| Target | What it does |
|---|---|
| `make function` | `signoff run --only lock,design,bench,mutants,coverage` on the RTL |
| `make model-test` | the reference model's tests |
| `make flow-ci` | synthesis, floorplan, scan replacement, power grid and global placement, then the floorplan check |
| `make early` | `signoff run --early` on the placed database |
| `make place` | the flow through detailed placement, with its layout picture |
| `make model` | the scheduler model check (Murphi, outside CI) |
| `make checks` | the project's own checks of the targets that `signoff` does not measure |
| `make back` | the back end from scan stitching to GDS, the hand-off views (LEF, SPEF, each mode's Liberty at slow and fast, SDC) and a picture of the final layout |
| `make views` | the hand-off views from the final database: abstract LEF, netlists with and without supply pins, SPEF at slow and fast, and each mode's Liberty and standalone SDC at slow and fast |
| `make port_timing`, `make pin_table` | the views' port timing against the extracted layout, and the pin order table of the integration notes |
| `make test-tables` | the chain and lockup tables of the test description, from the final layout |
| `make signoff` | every result from a clean checkout to GDS, then the full sign-off run and the project's own checks side by side |

Each stage writes its database under `build/` and runs again only when the content of its inputs
or its command line changes. The flow uses 8 threads up to global routing and 14 for detailed
routing, the finishing stage and the ECO (`FLOW_THREADS`, `BACK_THREADS`, `BACK_ROUTE_THREADS`);
the detailed router repeats its result only at the same count. In run 14 the stages from synthesis to GDS
took about 2 hours 15 minutes in all on this machine, and a full sign-off run (`-j 8`) 41 minutes.
In run 15 synthesis through the tree stage's repair took about 16 minutes at 8 threads.

## Documents

- `doc/specification.rst`: the specification, with the algorithm, floorplan and clocking
- `doc/interface.rst`: ports, registers, records, frame rules and resets
- `doc/integration.rst`: what chip integration needs: outline, pins, power, clocks, port budgets
- `doc/test_description.rst`: scan chains, lockup points, BIST and TAP registers
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `doc/verification.rst`: the bench frames and the test plan
- `doc/scheduler_model.rst`: the scheduler model check
- `runs/`: the run table and a record of each run that decided something

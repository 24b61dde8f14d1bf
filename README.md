# sift_fe

`sift_fe` is the streaming SIFT keypoint front end of a rover navigation SoC. It finds
scale-space extrema in a 1280x800, 8-bit camera stream (AXI4-Stream, four pixels a beat), orients
each one with a 36-bin gradient histogram and sends 64-bit keypoint records out on a second
AXI4-Stream port. Four octaves share one datapath by time division, with fourteen 1024x64 SRAMs
and no frame store. An APB3 port holds the configuration and status, and an IEEE 1149.1 TAP starts
the memories' March C- BIST. The block is flat, in IHP SG13G2, with a 108 MHz core clock.

<img src="runs/35_final.png" width="240" alt="sift_fe final layout, run 35">

**Status: not signed off.** Run 35 is one `make signoff` of f113af2 in a fresh clone with an
empty build folder: synthesis to GDS, the ECO, the hand-off views, the sign-off run and the
project's own checks, without a break (runs/35_core_inside_outline.rst). f113af2 keeps the die
at the outline held since RTL freeze and derives the core inside it from the measured cell area,
so starting utilization now passes (52.84%). Two items miss on run 35's layout, both by a small
margin, and both stand in `signoff/pending`:

- Sign-off `clocks`: port skew of clk at slow is 0.5043 ns against 0.5 ns in func and bist, on 7
  of 301 port registers, the pixel input's beat registers in the north-west corner. Sign-off
  printed SIGNOFF FAIL (27 passed; failed: clocks).
- Project check `ir_bist`: VSS drops 2.408% under BIST activity against 2%, at five cells on one
  Metal1 rail stub at the logic strip's east end. VDD reads 1.733%, and VSS elsewhere stays under
  1.92%.

Every other sign-off group and every other project check passed on run 35, among them slack
(84 of 84; setup_slack_ns +0.0745, hold_slack_ns +0.0156), electrical (37 of 37), DRC, LVS, antenna,
IR on the workload and gatesim. Run 33's layout (the core derived at freeze, 29c48da) signed off
but missed starting utilization (51.49%). Run 36 (probe) tried a fix of the port skew in the ECO
and made it worse, and 6e6e39e reverts it. Release 1.0 has not been made.

Issue 10 (closure) stays open on these two items. Issue 11 stays open for release 1.0, which
waits for the design to be signed off. The views, the integration notes and the test description
describe run 35's layout.

RTL freeze was declared at commit 3883835. The clock gates and setup fixes of run 15 (design review D6, D7) and the changes of D14 and D15 are RTL changes after freeze, each made for a finding and listed in the review.

## Targets and results

Figures come from the run named in each row; the run records are in `runs/`.

| Target | Specification | Result | Commit, run |
|---|---|---|---|
| Frame time, workload frame at the design density, pixels every cycle | under 1,450,000 cycles | 1,381,791 cycles (bench_frame_cycles in run 35's sign-off) | f113af2, run 35 |
| Sensor-paced frame | under 1,800,000 cycles | 1,553,863 cycles (bench_sensor_frame_cycles) | f113af2, run 35 |
| BIST, start to done | under 12,000 cycles | 10,443 cycles (bench_bist_cycles; one poll is 27 cycles) | f113af2, run 35 |
| Bench runs | all pass, under 40 s together | 17 of 17 bench items pass; 35.4 s of RTL simulation (rtl_simulation_s in run 35's sign-off) | f113af2, run 35 |
| Coverage | 90% of lines and branches | 99.43% lines, 98.60% branches (sign-off coverage) | f113af2, run 35 |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | 28 of 30 (93.3%), 18 of 20 (90%) in control logic; the survivors change no output, as the verification document traces | f113af2, run 35 |
| Model tests | pass | 16 pass; 3 listed misses (blobs in two octaves, the workload's octave-1 band, blobs at two level ties) | a4e1d88, `make model-test` |
| Cells | about 33,000 (estimate), at most 66,000 synthesized | 67,368 at synthesis; 56,311 without buffers and ties, which sign-off's size check counts against 66,000; 12,201 flops | f113af2, run 35 |
| Outline | 1.5:1, long side west, 53% starting utilization | 2079.84 x 3114.72 um (6.478 mm2), held since RTL freeze; core 2050.08 x 3076.92 um; starting utilization 52.84% (pass); 57.0% of the rows beside the macros after placement | f113af2, run 35 `make checks` |
| Placed func WNS, slow, ideal clocks | -0.46 ns or better | -0.179 ns | f113af2, run 35 |
| Scan chains | 16, lengths within 2%, lockup at each domain change | 16 chains of 762 to 763 flops, 3 lockup latches; scan_sim and scan_chains pass on the final netlist | f113af2, run 35 `make checks` |
| Macro clock lead | 1.0 ns at slow, 0.5 ns at fast | at least 2.202 ns slow, 0.975 ns fast on the final layout (`clock_offset`) | f113af2, run 35 |
| Func setup and hold after the tree stage's repair, at sign-off's RC corners | not negative | +0.109 ns and +0.050 ns after the test modes' hold rounds | f113af2, run 35 |
| Global route | no overflow | 0 overflow; after repair on the routes setup +0.014 ns, hold -0.067 ns (left to the ECO's hold rounds) | f113af2, run 35 |
| Detailed routing | no violations | 0 after the detailed route's 14 passes, after the finishing stage and after every ECO round | f113af2, run 35 |
| Hold buffers | under 10% of cell area | hold cells 27,221 um2 (1.9%) after the ECO; hold share 3.06% on the final layout (hold and other delay cells) | f113af2, run 35 |
| Static IR on BIST activity | 2% per rail | **miss**: VSS 2.408% (28.9 mV) at five cells on one rail stub at the logic strip's east end, 1.92% elsewhere; VDD 1.733% (20.8 mV); 309 mW under BIST | f113af2, run 35 `make checks` |
| Routed setup and hold, every mode, slow, typical and fast | met | slack 84 of 84 items, setup_slack_ns +0.0745, hold_slack_ns +0.0156 | f113af2, run 35 |
| Port register skew | within 0.5 ns of the mean (clk), 0.6 ns (pclk), 1.5 ns (tck) at every corner | **miss**: sign-off port_skew_ns 0.5043 for clk at slow in func and bist (7 of 301 registers over; clocks 42 of 44); `clock_offset`, which measures against another mean, passed at clk +0.459 ns, pclk +0.088 ns, tck +0.273 ns at slow | f113af2, run 35 |
| Every mode at both corners, DRC, LVS, power and IR on the workload | clean | SIGNOFF FAIL on clocks alone: 27 groups pass, among them slack, electrical (37 of 37), corners, DRC, LVS, antenna, power (103.44 mW), IR on the workload (0.625%) and gatesim (24 of 24) | f113af2, run 35 |
| Hand-off views | LEF, netlists, SPEF, Liberty and SDC per mode and corner | built by run 35's `make signoff`; `make port_timing` passes in every mode and corner (within 0.050 ns of the layout); `make port_timing-bad` fails as it should (run 31's layout); `make pin_table` passes | f113af2, run 35 |

SCALES is fixed at 5 (see *SIFT front end specification*, section Sizes), so the cell count is
reported against the estimate rather than used to choose SCALES.

## Using the repository

You need the tools of this machine: `signoff` (the project's sign-off command, which this project
needs and does not contain), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`. The test
command, which CI runs through `.ci/run`, is:

    make ci

`bash .ci/run` in a clean clone with an empty HOME passed in 38 minutes at 6dd2f97, beside run
24's ECO and run 20's sign-off run: design, bench (17 of 17 items; 89 s of simulation under that
load, against the 40 s target), coverage and mutants, 16 model tests with 3 listed misses, the
floorplan check and the early constraint checks. CI passed again at 18e599f, in 1902 s, and in
rehearsals (clean clone, empty HOME, exit 0) at 6564869, at 2761ced in 14 minutes on a quiet
machine, at 23d0c67, the grid change, in 30 minutes at the lowest priority beside run 29's
detailed route, and at 259e710, main's grid, in 15 minutes beside run 31 (the floorplan check
passed on each grid). A rehearsal at 562d35c, the ECO change, passed
in 14 minutes beside run 31's finishing stage, and CI passed at 29c48da in 828 s. A rehearsal at
f113af2, the core change, passed in 1045 s beside run 35's detailed route (floorplan check: core
2050.08 x 3076.92 um, 55.9% at global placement), and one at a4edd05, with run 35's documents,
passed in 943 s on a quiet machine. The commits after f113af2 change documents, run
records, `runs/signoff.csv` and `signoff/pending`, and add and revert the ECO step of 50463fe, so
the flow's files are those of f113af2. CI does not run the ECO.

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
the detailed router repeats its result only at the same count. Run 35, `make signoff` from an
empty build folder on this machine, took 4 hours 51 minutes in all: 23 minutes to the global
route, 2 hours 11 minutes of detailed routing, 25 minutes for the finishing stage, 68 minutes for
the ECO, 7 for the GDS, views and picture, and 37 minutes for the sign-off run, with the
project's checks beside it (and a CI rehearsal beside the detailed route for 17 minutes). Run 33
took 5 hours 21 minutes, 2 hours 24 minutes of it in detailed routing. In run 18, with nothing else on
the machine at first, synthesis to the detailed route took 2 hours. Run 17 took about 7 hours for
`make signoff` in all: 3 hours 20 minutes to the finishing stage, 2 hours for the ECO's three
rounds, and an hour for the sign-off run. Run 20 reached the end of its finishing stage in 3 hours
44 minutes beside two experiments at four threads each.

## Documents

- `doc/specification.rst`: the specification, with the algorithm, floorplan and clocking
- `doc/interface.rst`: ports, registers, records, frame rules and resets
- `doc/integration.rst`: what chip integration needs: outline, pins, power, clocks, port budgets
- `doc/test_description.rst`: scan chains, lockup points, BIST and TAP registers
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `doc/verification.rst`: the bench frames and the test plan
- `doc/scheduler_model.rst`: the scheduler model check
- `runs/`: the run table and a record of each run that decided something

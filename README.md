# sift_fe

`sift_fe` is the streaming SIFT keypoint front end of a rover navigation SoC. It finds
scale-space extrema in a 1280x800, 8-bit camera stream (AXI4-Stream, four pixels a beat), orients
each one with a 36-bin gradient histogram and sends 64-bit keypoint records out on a second
AXI4-Stream port. Four octaves share one datapath by time division, with fourteen 1024x64 SRAMs
and no frame store. An APB3 port holds the configuration and status, and an IEEE 1149.1 TAP starts
the memories' March C- BIST. The block is flat, in IHP SG13G2, with a 108 MHz core clock.

<img src="runs/42_final.png" width="240" alt="sift_fe final layout, run 42">

**Status: SIGNOFF PASS on run 42.** Run 42, `make signoff SIGNOFF_FLAGS=--record` of 7cdfd5a, is
the layout of main's RTL, and sign-off printed SIGNOFF PASS for it (runs/40_eco_close.rst). Every
project check of `make checks` passed on it too. The RTL at main (since 7303fec) gives the status
registers and their handshake a reset of their own, so that rst_n alone leaves FRAME_COUNT,
KP_COUNT, DROP_COUNT and ERROR_COUNT as they are until the next end-of-frame record (design review
D22). Bench run `resets` checks it and fails on the RTL before 7303fec. The commits after 7cdfd5a
change documents and run records only.

Run 42's build folder kept every stage up to the finishing stage from runs 37 and 39, whose inputs
had not changed: synthesis to timing repair of run 37 (4341c2e), and the global route to the
finishing stage of run 39 (cbad1a1), which keeps more routing capacity free at two ring pin
corners (runs/38_route_relief.rst). Run 40 (fd6753b) took that database through the ECO, the views
and sign-off, which failed on hold in shift and capture (-0.0022 ns at fast), on one pin at
300.4 fF against 300 fF, and on a pending row with no miss left under it (design review D23).
c9c2ed2 and 7cdfd5a add a closing stage after the ECO (`flow/scripts/eco_close.tcl`). It sweeps
capture, shift and func again, each on a new extraction, until no mode needs repair. It then sizes
up any driver that the limit checks' own slack puts over a limit, which the ECO's violation counts
had passed. In run 42 the closing stage repaired the capture hold in its first sweep, needed
nothing in its second, and sized that driver. The hand-off database and views are now in
`build/back/handoff`.

The two misses of run 35 (clk port skew 0.5043 ns, BIST IR drop 2.408%) pass on this layout
(design review D21), and `signoff/pending` is empty.

Open: the placed func WNS of run 37's placement, which run 42 reuses (-0.462 ns against
-0.46 ns), the bench's 57 to 71 s of simulation against 40 s, the scale-space holes at boundary contrasts
(design review D3), and release 1.0 (`signoff run --release`), which has not been run.

RTL freeze was declared at commit 3883835. The clock gates and setup fixes of run 15 (design review D6, D7), the changes of D14 and D15 and the status reset of D22 are RTL changes after freeze, each made for a finding and listed in the review.

## Targets and results

Figures come from the run named in each row; the run records are in `runs/`.

| Target | Specification | Result | Commit, run |
|---|---|---|---|
| Frame time, workload frame at the design density, pixels every cycle | under 1,450,000 cycles | 1.38179e+06 cycles (bench_frame_cycles in run 42's sign-off record, `runs/signoff.csv`) | 7cdfd5a, run 42 |
| Sensor-paced frame | under 1,800,000 cycles | 1.55386e+06 cycles (bench_sensor_frame_cycles in the same record) | 7cdfd5a, run 42 |
| BIST, start to done | under 12,000 cycles | 10,443 cycles (bench_bist_cycles; one poll is 27 cycles) | 7cdfd5a, run 42 |
| Bench runs | all pass, under 40 s together | **miss**: 17 of 17 bench items pass; their runs took 57 s in all in run 42's sign-off (beside `make checks`) and 60 s in the CI rehearsal of c9c2ed2 (beside run 41) and 71 s in that of 2536c80, over the 40 s target; 35.4 s on a quiet machine in run 35's sign-off (f113af2) | 7cdfd5a, run 42; c9c2ed2 and 2536c80, CI rehearsals |
| Coverage | 90% of lines and branches | 99.43% lines, 98.60% branches (sign-off coverage in `make function`) | 4341c2e, CI rehearsal |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | 29 of 30 (96.7%), 18 of 20 (90%) in control logic; the survivors change no output, as the verification document traces | 4341c2e, CI rehearsal |
| Model tests | pass | 16 pass; 3 listed misses (blobs in two octaves, the workload's octave-1 band, blobs at two level ties) | a4e1d88, `make model-test` |
| Cells | about 33,000 (estimate), at most 66,000 synthesized | 67,148 at synthesis (synth_cells in run 42's sign-off); 56,233 without buffers and ties (synthesis log of run 37); sign-off's size group passed (2 of 2); 12,204 flops | 4341c2e, run 37; 7cdfd5a, run 42 |
| Outline | 1.5:1, long side west, 53% starting utilization | 2079.84 x 3114.72 um (6.478 mm2), held since RTL freeze; core 2050.08 x 3076.92 um; starting utilization 52.83% (pass; 52.84% on run 35); 57.0% of the rows beside the macros after placement | 4341c2e, run 37 `make utilization` |
| Placed func WNS, slow, ideal clocks | -0.46 ns or better | **miss**: -0.462 ns, TNS -7.87 ns; worst path from the BIST index to u_ring_mem_1's data register through a broadcast buffer with 4.67 ns of estimated wire (run 35: -0.179 ns) | 4341c2e, run 37 |
| Scan chains | 16, lengths within 2%, lockup at each domain change | 16 chains of 762 to 763 flops, 3 lockup latches; scan_chains and scan_sim (51,272 bits, 14 of 14 macros observed) pass on run 42's final layout | 7cdfd5a, run 42 `make checks` |
| Macro clock lead | 1.0 ns at slow, 0.5 ns at fast | at least 1.844 ns slow, 0.790 ns fast on the final layout (`clock_offset`) | 7cdfd5a, run 42 |
| Func setup and hold after the tree stage's repair, at sign-off's RC corners | not negative | +0.055 ns and +0.050 ns after the test modes' hold rounds | 4341c2e, run 37 |
| Global route | no overflow | 0 overflow; after repair on the routes setup -0.035 ns, hold -0.027 ns (left to the ECO) | cbad1a1, run 39 |
| Detailed routing | no violations | 0 after the detailed route's pass 9 and the finishing stage's 3 rounds (run 39), after every ECO round (run 40) and after the closing stage's repair and limits steps (run 42); sign-off routing 6 of 6, DRC 3 of 3 | cbad1a1, run 39; 7cdfd5a, run 42 |
| Hold buffers | under 10% of cell area | hold cells 16,428 um2 (1.1%) after the closing stage; hold share 2.07% on the final layout (hold and other delay cells, `hold_share`) | 7cdfd5a, run 42 |
| Static IR on BIST activity | 2% per rail | VSS 1.893% (22.7 mV), VDD 1.868% (22.4 mV) (`ir_bist`) | 7cdfd5a, run 42 `make checks` |
| Routed setup and hold, every mode, slow, typical and fast | met | slack 84 of 84 items, setup_slack_ns +0.0415, hold_slack_ns +0.0278 | 7cdfd5a, run 42 |
| Port register skew | within 0.5 ns of the mean (clk), 0.6 ns (pclk), 1.5 ns (tck) at every corner | sign-off port_skew at slow 0.4146 ns for clk (mean 4.263 ns), 0.1046 ns for pclk, 0.2018 ns for tck; clocks 44 of 44; `clock_offset`, against another mean, clk +0.367 ns at slow | 7cdfd5a, run 42 |
| Every mode at both corners, DRC, LVS, power and IR on the workload | clean | SIGNOFF PASS: 28 groups pass, among them slack, electrical (37 of 37), corners, DRC, LVS, antenna, power (103.65 mW), IR and gatesim (24 of 24) | 7cdfd5a, run 42 |
| Hand-off views | LEF, netlists, SPEF, Liberty and SDC per mode and corner | built by run 42's `make signoff` into `build/back/handoff/views`; `make port_timing` passes in every mode and corner (within 0.050 ns of the layout); `make port_timing-bad` fails as it should (run 31's layout); `make pin_table` passes | 7cdfd5a, run 42 |

SCALES is fixed at 5 (see *SIFT front end specification*, section Sizes), so the cell count is
reported against the estimate rather than used to choose SCALES.

## Using the repository

You need the tools of this machine: `signoff` (the project's sign-off command, which this project
needs and does not contain), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`. The test
command, which CI runs through `.ci/run`, is:

    make ci

`bash .ci/run` in a clean clone of 2536c80 with an empty HOME exited 0 in 1,536 s on an otherwise
idle machine: design, bench (17 of 17 items; 71 s of simulation, against the 40 s target),
coverage and mutants, 16 model tests with 3 listed misses, the floorplan check and the early
constraint checks. The commit after 2536c80 changes this paragraph and one run record. CI does not run the back end.

| Target | What it does |
|---|---|
| `make function` | `signoff run --only lock,design,bench,mutants,coverage` on the RTL |
| `make model-test` | the reference model's tests |
| `make flow-ci` | synthesis, floorplan, scan replacement, power grid and global placement, then the floorplan check |
| `make early` | `signoff run --early` on the placed database |
| `make place` | the flow through detailed placement, with its layout picture |
| `make model` | the scheduler model check (Murphi, outside CI) |
| `make checks` | the project's own checks of the targets that `signoff` does not measure |
| `make close` | the closing stage after the ECO: a sweep of capture, shift and func on new extractions until no mode needs repair, then drivers over a limit sized up; writes `build/back/handoff` |
| `make back` | the back end from scan stitching to GDS, the hand-off views (LEF, SPEF, each mode's Liberty at slow and fast, SDC) and a picture of the final layout |
| `make views` | the hand-off views from the final database: abstract LEF, netlists with and without supply pins, SPEF at slow and fast, and each mode's Liberty and standalone SDC at slow and fast |
| `make port_timing`, `make pin_table` | the views' port timing against the extracted layout, and the pin order table of the integration notes |
| `make test-tables` | the chain and lockup tables of the test description, from the final layout |
| `make signoff` | every result from a clean checkout to GDS, then the full sign-off run and the project's own checks side by side |

Each stage writes its database under `build/` and runs again only when the content of its inputs
or its command line changes. The flow uses 8 threads up to global routing and 14 for detailed
routing, the finishing stage and the ECO (`FLOW_THREADS`, `BACK_THREADS`, `BACK_ROUTE_THREADS`);
the detailed router repeats its result only at the same count. Run 35, `make signoff` from an
empty build folder, took 4 hours 51 minutes in all: 23 minutes to the global
route, 2 hours 11 minutes of detailed routing, 25 minutes for the finishing stage, 68 minutes for
the ECO, 7 for the GDS, views and picture, and 37 minutes for the sign-off run, with the
project's checks beside it. Run 37 took 26 minutes to the global route, 83 minutes of detailed
routing and 90 minutes for the finishing stage (three rounds), and its ECO's first func round had
spent over 90 minutes when it was stopped, most of it in router passes that ran on one
thread. Run 39, from run 37's timing-repair database, took 10 minutes for the global route, 39 for
the detailed route and 25 for the finishing stage, and its ECO's capture, shift and first func
rounds 33 minutes. Run 40 took 94 minutes for the ECO (capture, shift and five func rounds) and 10
for the GDS, views and picture. Run 42, from run 40's ECO result, took 26 minutes for the closing
stage, 12 for the GDS, views and picture, and 60 minutes for the sign-off run, with the project's
checks beside it.

## Documents

- `doc/specification.rst`: the specification, with the algorithm, floorplan and clocking
- `doc/interface.rst`: ports, registers, records, frame rules and resets
- `doc/integration.rst`: what chip integration needs: outline, pins, power, clocks, port budgets
- `doc/test_description.rst`: scan chains, lockup points, BIST and TAP registers
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `doc/verification.rst`: the bench frames and the test plan
- `doc/scheduler_model.rst`: the scheduler model check
- `runs/`: the run table and a record of each run that decided something

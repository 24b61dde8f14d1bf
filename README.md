# sift_fe

`sift_fe` is the streaming SIFT keypoint front end of a rover navigation SoC. It finds
scale-space extrema in a 1280x800, 8-bit camera stream (AXI4-Stream, four pixels a beat), orients
each one with a 36-bin gradient histogram and sends 64-bit keypoint records out on a second
AXI4-Stream port. Four octaves share one datapath by time division, with fourteen 1024x64 SRAMs
and no frame store. An APB3 port holds the configuration and status, and an IEEE 1149.1 TAP starts
the memories' March C- BIST. The block is flat, in IHP SG13G2, with a 108 MHz core clock.

<img src="runs/35_final.png" width="240" alt="sift_fe final layout, run 35">

**Status: not signed off.** The RTL at main (since 7303fec) has been laid out into the ECO and
has not been through the sign-off run. 7303fec gives the status registers and their handshake a
reset of their own, so that rst_n alone leaves FRAME_COUNT, KP_COUNT, DROP_COUNT and ERROR_COUNT
as they are until the next end-of-frame record (design review D22). Bench run `resets` checks it
and fails on the RTL before 7303fec.

Run 37, one `make signoff` of 4341c2e from an empty build folder, was stopped in the ECO's first
func round, whose routing call stalled on one thread (runs/37_status_reset.rst). Its routing
markers had gathered at the corner where the logic strip meets the channel under u_ring_mem_2.
7d92319 and cbad1a1 keep more global-routing capacity free at that corner and at u_ring_mem_1's
north-west corner, in every session that routes globally (runs/38_route_relief.rst). Run 39,
`make signoff` of cbad1a1 that took run 37's stages up to timing repair as they were (their inputs
had not changed), routed with 0 violations after pass 9 of the detailed route (36 minutes; run 37
left 8 after 20 passes in 80), took 25 minutes for the finishing stage and routed its ECO's capture,
shift and first two func rounds clean; the extraction after the second func round read setup
-0.008 ns and hold +0.021 ns, with 2 pins over their slew limit and 8 over their capacitance
limit left to the next round. It was stopped in the ECO at the end of this session's
time, before the GDS, the views, the sign-off run and the project's checks; its figures are in
the table below. The hand-off views, the integration notes and the test description still
describe run 35's layout, of f113af2, which does not hold 7303fec's status reset.

Run 35, one `make signoff` of f113af2 in a fresh clone with an empty build folder
(runs/35_core_inside_outline.rst), is the last layout that went through sign-off. Two items missed
on it, both by a small margin, and both stand in `signoff/pending`:

- Sign-off `clocks`: port skew of clk at slow is 0.5043 ns against 0.5 ns in func and bist, on 7
  of 301 port registers, the pixel input's beat registers in the north-west corner. Sign-off
  printed SIGNOFF FAIL (27 passed; failed: clocks).
- Project check `ir_bist`: VSS drops 2.408% under BIST activity against 2%, at five cells on one
  Metal1 rail stub at the logic strip's east end. VDD reads 1.733%, and VSS elsewhere stays under
  1.92%.

Every other sign-off group and every other project check passed on run 35, among them slack
(84 of 84; setup_slack_ns +0.0745, hold_slack_ns +0.0156), electrical (37 of 37), DRC, LVS, antenna,
IR on the workload and gatesim. Run 36 (probe) tried a fix of the port skew in the ECO and made it
worse, and 6e6e39e reverts it.

Open: the end of the layout and the sign-off of main's RTL, the two misses above, the placed
func WNS of runs 37 and 39 (-0.462 ns against -0.46 ns), the scale-space holes at boundary contrasts (design review D3), and
release 1.0, which waits for the design to be signed off.

RTL freeze was declared at commit 3883835. The clock gates and setup fixes of run 15 (design review D6, D7), the changes of D14 and D15 and the status reset of D22 are RTL changes after freeze, each made for a finding and listed in the review.

## Targets and results

Figures come from the run named in each row; the run records are in `runs/`.

| Target | Specification | Result | Commit, run |
|---|---|---|---|
| Frame time, workload frame at the design density, pixels every cycle | under 1,450,000 cycles | 1,381,791 cycles (bench_frame_cycles in run 35's sign-off) | f113af2, run 35 |
| Sensor-paced frame | under 1,800,000 cycles | 1,553,863 cycles (bench_sensor_frame_cycles) | f113af2, run 35 |
| BIST, start to done | under 12,000 cycles | 10,443 cycles (bench_bist_cycles; one poll is 27 cycles) | f113af2, run 35 |
| Bench runs | all pass, under 40 s together | 17 of 17 bench items pass at 4341c2e (CI rehearsal; 54 s of simulation beside run 37, over the target under that load); 35.4 s of RTL simulation on a quiet machine (rtl_simulation_s in run 35's sign-off, f113af2) | 4341c2e, CI rehearsal; f113af2, run 35 |
| Coverage | 90% of lines and branches | 99.43% lines, 98.60% branches (sign-off coverage in `make function`) | 4341c2e, CI rehearsal |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | 29 of 30 (96.7%), 18 of 20 (90%) in control logic; the survivors change no output, as the verification document traces | 4341c2e, CI rehearsal |
| Model tests | pass | 16 pass; 3 listed misses (blobs in two octaves, the workload's octave-1 band, blobs at two level ties) | a4e1d88, `make model-test` |
| Cells | about 33,000 (estimate), at most 66,000 synthesized | 67,148 at synthesis; 56,233 without buffers and ties (synthesis log; run 35's sign-off size check counted 56,311 against 66,000); 12,204 flops | 4341c2e, run 37 |
| Outline | 1.5:1, long side west, 53% starting utilization | 2079.84 x 3114.72 um (6.478 mm2), held since RTL freeze; core 2050.08 x 3076.92 um; starting utilization 52.83% (pass; 52.84% on run 35); 57.0% of the rows beside the macros after placement | 4341c2e, run 37 `make utilization` |
| Placed func WNS, slow, ideal clocks | -0.46 ns or better | **miss**: -0.462 ns, TNS -7.87 ns; worst path from the BIST index to u_ring_mem_1's data register through a broadcast buffer with 4.67 ns of estimated wire (run 35: -0.179 ns) | 4341c2e, run 37 |
| Scan chains | 16, lengths within 2%, lockup at each domain change | 16 chains of 762 to 763 flops, 3 lockup latches; scan_chains passes on run 37's finishing-stage database; scan_sim passed on run 35's final netlist and was not run on run 37 | 4341c2e, run 37 `make scan_chains`; f113af2, run 35 |
| Macro clock lead | 1.0 ns at slow, 0.5 ns at fast | at least 2.202 ns slow, 0.975 ns fast on the final layout (`clock_offset`) | f113af2, run 35 |
| Func setup and hold after the tree stage's repair, at sign-off's RC corners | not negative | +0.055 ns and +0.050 ns after the test modes' hold rounds | 4341c2e, run 37 |
| Global route | no overflow | 0 overflow; after repair on the routes setup -0.035 ns, hold -0.027 ns (left to the ECO) | cbad1a1, run 39 |
| Detailed routing | no violations | 0 after the detailed route's pass 9, 0 after the finishing stage's 3 rounds, 0 after each ECO round that ran (capture, shift, func 1 and 2); the ECO was stopped before its end | cbad1a1, run 39 |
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

`bash .ci/run` in a clean clone with an empty HOME passed at 4341c2e in 1312 s, beside run 37's
synthesis, placement, tree stage and global route: design, bench (17 of 17 items; 54 s of
simulation under that load, against the 40 s target), coverage and mutants, 16 model tests with 3
listed misses, the floorplan check and the early constraint checks. The commits after 4341c2e
change documents, run records, and the global route and ECO scripts with their stamps in
`flow/back.mk` (7d92319, cbad1a1), which CI does not run. `bash .ci/run` in a clean clone of f7d5a32 with an
empty HOME exited 0 in about 1,480 s on an otherwise idle machine; its bench note read 65 s of
simulation in all, over the 40 s target. CI does not run the ECO.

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
empty build folder, took 4 hours 51 minutes in all: 23 minutes to the global
route, 2 hours 11 minutes of detailed routing, 25 minutes for the finishing stage, 68 minutes for
the ECO, 7 for the GDS, views and picture, and 37 minutes for the sign-off run, with the
project's checks beside it. Run 37 took 26 minutes to the global route, 83 minutes of detailed
routing and 90 minutes for the finishing stage (three rounds), and its ECO's first func round had
spent over 90 minutes when it was stopped, most of it in router passes that ran on one
thread. Run 39, from run 37's timing-repair database, took 10 minutes for the global route, 39 for
the detailed route and 25 for the finishing stage, and its ECO's capture, shift and first func
rounds 33 minutes.

## Documents

- `doc/specification.rst`: the specification, with the algorithm, floorplan and clocking
- `doc/interface.rst`: ports, registers, records, frame rules and resets
- `doc/integration.rst`: what chip integration needs: outline, pins, power, clocks, port budgets
- `doc/test_description.rst`: scan chains, lockup points, BIST and TAP registers
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `doc/verification.rst`: the bench frames and the test plan
- `doc/scheduler_model.rst`: the scheduler model check
- `runs/`: the run table and a record of each run that decided something

# sift_fe

`sift_fe` is the streaming SIFT keypoint front end of a rover navigation SoC. It finds
scale-space extrema in a 1280x800, 8-bit camera stream (AXI4-Stream, four pixels a beat), orients
each one with a 36-bin gradient histogram and sends 64-bit keypoint records out on a second
AXI4-Stream port. Four octaves share one datapath by time division, with fourteen 1024x64 SRAMs
and no frame store. An APB3 port holds the configuration and status, and an IEEE 1149.1 TAP starts
the memories' March C- BIST. The block is flat, in IHP SG13G2, with a 108 MHz core clock.

<img src="runs/31_final.png" width="240" alt="sift_fe final layout, run 31">

**Status: not signed off.** Run 31 built main's grid from an empty build folder to GDS, with the
ECO of 562d35c (runs/32_eco_drivers.rst). Its sign-off run printed SIGNOFF FAIL: 26 passed;
failed: slack, electrical. Both failed only on their pending rows (run 29's misses), which the
rule fails once nothing under them fails; every slack and electrical item passed. Those rows and
ir_bist's are removed in this commit, and the sign-off run has not been repeated without them,
so no run has printed SIGNOFF PASS on this layout. Starting utilization stays pending.

- Run 31 (`make signoff` of 259e710 from an empty build folder, resumed at 562d35c from its
  global route; the content stamps kept the earlier stages): detailed route 12 violations, the
  finishing stage 0, ECO five func rounds, the last finding nothing to repair. Sign-off:
  setup_slack_ns +0.0296, hold_slack_ns +0.000368, power 103.61 mW, DRC, LVS, antenna, IR,
  gatesim 24 of 24, clocks 44 of 44, mutants pass; `runs/signoff.csv` comes from this run
  (`--record`, at 562d35c). `make checks` on run 31: ir_bist (VSS 1.719%, VDD 1.583%),
  scan_sim, xprop_sim, scan_chains, hold_share (2.12%), clock_offset (1.841 ns slow, 0.805 ns
  fast), pin_table and port_timing pass; utilization misses (51.49%).
- 562d35c: the ECO buffers a driver that the extraction keeps over a limit, and sizes up or
  buffers each driver over 0.6 ns of slew on a path that misses setup (design review D20). Run
  32 tried it on run 29's round-4 layout: 0 pins over a limit and setup +0.018 ns on the next
  extraction, where run 29 signed off at -0.039 ns with 7 electrical misses.
- Earlier full builds: run 26 (5d919fb) passed the sign-off command (SIGNOFF PASS at 5f69021)
  but missed ir_bist (VSS 2.092%); run 29 (23d0c67) passed ir_bist (1.625%) and failed slack
  (-0.039 ns) and electrical (runs/28_grid_pitch.rst).
- Open item in `signoff/pending`: utilization, 51.49% starting utilization against 53 +/- 1%,
  on the outline held since RTL freeze (design review D19).

Issue 10 (closure) stays open for a sign-off run that prints SIGNOFF PASS and for utilization.
Issue 11 (hand-off views, documents and release 1.0) stays open: the views were built by run
31's `make signoff`, but the integration notes and test description were not regenerated from
its layout in this commit, and release 1.0 has not been made.

RTL freeze was declared at commit 3883835. The clock gates and setup fixes of run 15 (design review D6, D7) and the changes of D14 and D15 are RTL changes after freeze, each made for a finding and listed in the review.

## Targets and results

Figures come from the run named in each row; the run records are in `runs/`.

| Target | Specification | Result | Commit, run |
|---|---|---|---|
| Frame time, densest frame, pixels every cycle | under 1,450,000 cycles | 1,381,791 cycles (bench_frame_cycles 1.3818e+06 in run 26's sign-off) | a4e1d88, bench `workload` of `make function`; run 26 |
| Sensor-paced frame | under 1,800,000 cycles | 1,553,863 cycles | a4e1d88, bench `sensor` |
| BIST, start to done | under 12,000 cycles | 10,443 cycles (one poll is 27 cycles) | a4e1d88, bench `bist` |
| Bench runs | all pass, under 40 s together | 12 of 12 pass; 104.6 s of simulation beside run 19 and the CI rehearsal's own jobs (miss under that load; 36.0 s on a quiet machine at 0e1c4db) | a4e1d88, `make function` in the CI rehearsal |
| Coverage | 90% of lines and branches | 99.43% lines, 98.60% branches | a4e1d88, `make function` |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | 28 of 30 (93.3%), 18 of 20 (90%); the four survivors change no output, as the verification document traces | a4e1d88, `make function` |
| Model tests | pass | 16 pass; 3 listed misses (blobs in two octaves, the workload's octave-1 band, blobs at two level ties) | a4e1d88, `make model-test` |
| Cells | about 33,000 (estimate), at most 66,000 synthesized | 67,368 at synthesis; 56,311 without buffers and ties, which sign-off's size check counts against 66,000; 12,201 flops | run 26 at 5d919fb (run 20 the same) |
| Outline | 1.5:1, long side west, 53% starting utilization | 2079.84 x 3114.72 um (6.478 mm2); starting utilization 51.49% (miss: outside 53 +/- 1%, design review D19); 55.7% of the rows beside the macros after placement | run 26, `make checks` |
| Placed func WNS, slow, ideal clocks | -0.46 ns or better | +0.033 ns with 23d0c67's grid; +0.266 ns in run 26 (run 18: -0.336 ns, on the horizontal filter) | run 29; run 26 |
| Scan chains | 16, lengths within 2%, lockup at each domain change | 16 chains of 762 to 763 flops, 3 lockup latches; scan_sim and scan_chains pass on the final netlist | run 26, `make checks` |
| Macro clock lead | 1.0 ns at slow, 0.5 ns at fast | 1.707 ns slow, 0.749 ns fast on the final layout (`clock_offset`); 1.708 and 0.693 ns at the tree stage, no delay cell | run 26 |
| Func setup and hold after the tree stage's repair, at sign-off's RC corners | not negative | +0.055 ns and +0.050 ns after the test modes' hold rounds | run 26 |
| Global route | no overflow | 0 overflow; after repair on the routes setup -0.043 ns, hold +0.050 ns (run 26: -0.009 ns and -0.211 ns, the hold left to the ECO's hold rounds) | run 29; run 26 |
| Detailed routing | no violations | run 26: 0 violations (5,660 s), finishing stage clean after 3 rounds, 0 after every ECO round; run 29: 9 after 21 passes (3,584 s), 0 after the finishing stage, 24 after its ECO's first func round and 0 after the later rounds | run 26; run 29 |
| Hold buffers | under 10% of cell area | 1.0% hold cells after the ECO; hold share 2.17% on the final layout (hold and other delay cells) | run 26, `make checks` |
| Static IR on BIST activity | 2% per rail | VSS 1.719%, VDD 1.583% on run 31's final layout (main's grid, 4604285); run 29 (23d0c67's grid) 1.625%; run 26 (050bd04's grid) VSS 2.092% (miss) | run 31 `make checks`; run 29; run 26 |
| Routed setup and hold, every mode, slow, typical and fast | met | run 31: every slack item passes at sign-off, setup_slack_ns +0.0296, hold_slack_ns +0.000368 (the slack group failed only on its stale pending row); run 29: setup -0.039 ns (miss) | run 31 at 562d35c; run 29 |
| Port register skew, clk | within 0.5 ns of the mean at every corner | 0.454 ns at slow, 0.305 ns typical, 0.223 ns fast at sign-off (`clock_offset`: 0.404 ns) | run 26 |
| Every mode at both corners, DRC, LVS, power and IR on the workload | clean | 28 groups pass at sign-off, among them slack, electrical (37 of 37), clocks, corners, DRC, LVS, antenna, power (102.7 mW), IR and gatesim (24 of 24); record failed only on its stale pending row, now removed | run 26 (`make signoff SIGNOFF_FLAGS=--record` at b2e8fb0) |
| Hand-off views | LEF, netlists, SPEF, Liberty and SDC per mode and corner | built by `make signoff` on run 26's final layout; `make port_timing` passes in every mode and corner (within 0.050 ns of the layout), `make port_timing-bad` fails as it should, `make pin_table` passes | run 26 |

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
in 14 minutes beside run 31's finishing stage; the commits after it change documents, run
records, `runs/signoff.csv` and `signoff/pending`. CI does not run the ECO.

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
the detailed router repeats its result only at the same count. In run 18, with nothing else on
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

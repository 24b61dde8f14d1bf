# sift_fe

`sift_fe` is the streaming SIFT keypoint front end of a rover navigation SoC. It finds
scale-space extrema in a 1280x800, 8-bit camera stream (AXI4-Stream, four pixels a beat), orients
each one with a 36-bin gradient histogram and sends 64-bit keypoint records out on a second
AXI4-Stream port. Four octaves share one datapath by time division, with fourteen 1024x64 SRAMs
and no frame store. An APB3 port holds the configuration and status, and an IEEE 1149.1 TAP starts
the memories' March C- BIST. The block is flat, in IHP SG13G2, with a 108 MHz core clock.

<img src="runs/26_final.png" width="240" alt="sift_fe final layout, run 26">

**Status: not signed off.** No layout of the current commit has been built to the end. The two
last full builds each missed something:

- Run 26 (`make signoff` of 5d919fb from an empty build folder, runs/26_clean_rebuild.rst) passed
  the sign-off command (SIGNOFF PASS in a second run at 5f69021, record compared) but missed
  static IR under BIST (VSS 2.092% against 2%) and starting utilization.
- Run 29 (`make signoff` of 23d0c67, runs/28_grid_pitch.rst) built a new power grid: TopMetal1
  straps at a 40 um pitch with one centred on every rail end, and Metal5 straps in every fourth
  row. `make checks` passed ir_bist on its final layout at VSS 1.625% and VDD 1.419%. Its sign-off
  run printed SIGNOFF FAIL: 25 passed; failed: ir, slack, electrical. Slack: setup -0.039 ns at
  slow, 2 of 26,755 endpoints. Electrical: 5 pins over their slew limit, 2 over their capacitance
  limit. IR: the configuration's source points were the old grid's pins (fixed in 259e710); with
  run 29's own points given locally, `signoff run --only ir` passed at 6.938 mV (0.578%). Its
  ECO's first round left routing shorts over the east macros, where the closer pitch took
  TopMetal1 tracks from the signals that cross them, and two of its five rounds went on those.
- Main (259e710) keeps the 40 um pitch over the rows, puts TopMetal1 back to 50 um over the macro
  columns (b764fd0), and pulls the strap next to each rail end inside the core to 15 um from the
  end strap (4604285), after run 30's tree stage read VSS 2.450% at the logic strip's east end.
  On run 30's tree stage that grid reads VSS 1.529%, and on its own build, run 31 (`make signoff`
  of 259e710 from an empty build folder), VSS 1.620% and VDD 1.442% at the tree stage. Its global
  route had no overflow, setup +0.051 ns and hold -0.069 ns after repair. Run 31 was in its
  detailed route when this commit was made.

Figures below come from run 26 unless a row names another run. Its sign-off run and
`runs/signoff.csv` come from `make signoff SIGNOFF_FLAGS=--record` at b2e8fb0, with 5d919fb's
stages. Issue 10 (closure) and issue 11 (hand-off views, documents and release 1.0) stay open.
Release 1.0 has not been made: `signoff run --release` admits nothing open.

- Run 26's sign-off run passed 28 groups (slack 84 of 84, electrical 37 of 37, clocks with clk
  port skew 0.454 ns against 0.5, DRC, LVS, antenna, IR on the workload, gatesim 24 of 24,
  mutants 28 of 30) and failed only on a stale pending row; the second run printed SIGNOFF PASS:
  29 passed; not applicable: lock, frozen, rebuilt, levels, faults (no locked limits beside the
  clone; nothing listed). `make checks` on run 26: scan_sim, xprop_sim, hold_share (2.17%),
  scan_chains, clock_offset, pin_table and port_timing pass; ir_bist and utilization miss.
- Run 29's sign-off run passed design, size, structure, equiv, placement, grid, antenna,
  crossings, bench, parasitics, corners, coverage, macros, LVS, clocks, constrained, exceptions,
  sdc, power, routing, gatesim (24 of 24), rtl, mutants, DRC and goals. Its `make checks`:
  ir_bist, scan_sim, xprop_sim, hold_share (1.58%), scan_chains, clock_offset (macro clock lead at
  least 1.789 ns slow, 0.742 ns fast), pin_table and port_timing pass; utilization misses (51.48%).
- Open items in `signoff/pending`:
  - ir_bist: not yet measured on a final layout of 4604285's grid (run 29's 23d0c67 grid passed
    at 1.625%).
  - utilization: 51.48% starting utilization against 53 +/- 1%, on the outline held since RTL
    freeze (design review D19).
  - sift_fe:slack and sift_fe:electrical: run 29's misses, above.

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
| Static IR on BIST activity | 2% per rail | VSS 1.625%, VDD 1.419% on run 29's final layout (23d0c67's grid); 4604285's grid read VSS 1.620% at run 31's tree stage, no final layout yet; run 26's final layout with 050bd04's grid: VSS 2.092% (miss) | run 29 `make checks`; run 26 |
| Routed setup and hold, every mode, slow, typical and fast | met | run 26: slack 84 of 84 at sign-off, setup_slack_ns +0.010, hold_slack_ns +0.017; run 29: 82 of 84, setup -0.039 ns at slow in func and bist (miss) | run 26; run 29 |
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
passed on each grid). The commits since 259e710 change documents, run records and
`signoff/pending`. The ECO's change (ebafb0c) is not run by CI.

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

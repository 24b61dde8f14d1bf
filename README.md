# sift_fe

`sift_fe` is the streaming SIFT keypoint front end of a rover navigation SoC. It finds
scale-space extrema in a 1280x800, 8-bit camera stream (AXI4-Stream, four pixels a beat), orients
each one with a 36-bin gradient histogram and sends 64-bit keypoint records out on a second
AXI4-Stream port. Four octaves share one datapath by time division, with fourteen 1024x64 SRAMs
and no frame store. An APB3 port holds the configuration and status, and an IEEE 1149.1 TAP starts
the memories' March C- BIST. The block is flat, in IHP SG13G2, with a 108 MHz core clock.

<img src="runs/17_routed.png" width="240" alt="sift_fe routed, run 17">

**Status: not signed off.** No layout of the current RTL has been through sign-off yet. Run 20 (runs/20_rebuild.rst) is `make signoff` from a clean clone at 4bc2e88, fast-forwarded to b34e98f before its ECO. It is the first layout with the wrapper copies of `bist_active` (design review D14), the horizontal filter's registered folds (D15) and the corrected crossings entry (D16). It has placed func setup at +0.266 ns with ideal clocks and the global route with no overflow, at -0.009 ns after repair. The detailed route and finishing stage came out clean. This README was written while the run's ECO was still running, so no sign-off verdict of it is here. The last verdict is run 17's (runs/17_closure.rst, at 5780791): `SIGNOFF FAIL: 24 passed; failed: crossings, clocks, record; open: slack, electrical`. Crossings has passed 13 of 13 since D16. What remains, by item:

- Clocks: the port skew of clk at slow (run 18: 0.570 ns against 0.5 ns). Run 20 keeps one tree. Its port registers reach +0.805 ns on its global routes and +0.568 ns on the ECO's extraction of its finishing-stage layout, so it is expected to fail again. A separate port-register tree balanced with delay cells at the tree stage (run 21, branch `port-tree`, not merged) was within ±0.17 ns on the tree estimate but reached +0.362 ns on the global routes. The balance has to be made on routed clock wires (D17).
- Electrical and slack: the ECO's func round times what it changes on the placement estimate. On run 18's layout, the next extraction after one round read 65 slew and 35 capacitance misses and setup -0.295 ns where the round had counted none. After a second round it read 3, 7 and -0.165 ns (run 22, runs/22_eco_rounds.rst). The ECO now repeats the func round on each new extraction, up to three rounds (b34e98f), and run 20 is the first layout with it.
- Record fails until a full sign-off run of the current commit is recorded (`signoff run --record`).
- IR under BIST has not been measured on a layout since run 14 B.

RTL freeze was declared at commit 3883835. The clock gates and setup fixes of run 15 (design review D6, D7) and the changes of D14 and D15 are RTL changes after freeze, each made for a finding and listed in the review.

## Targets and results

Figures come from the run named in each row; the run records are in `runs/`.

| Target | Specification | Result | Commit, run |
|---|---|---|---|
| Frame time, densest frame, pixels every cycle | under 1,450,000 cycles | 1,381,791 cycles (one cycle more than before D15) | a4e1d88, bench `workload` of `make function` |
| Sensor-paced frame | under 1,800,000 cycles | 1,553,863 cycles | a4e1d88, bench `sensor` |
| BIST, start to done | under 12,000 cycles | 10,443 cycles (one poll is 27 cycles) | a4e1d88, bench `bist` |
| Bench runs | all pass, under 40 s together | 12 of 12 pass; 104.6 s of simulation beside run 19 and the CI rehearsal's own jobs (miss under that load; 36.0 s on a quiet machine at 0e1c4db) | a4e1d88, `make function` in the CI rehearsal |
| Coverage | 90% of lines and branches | 99.43% lines, 98.60% branches | a4e1d88, `make function` |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | 28 of 30 (93.3%), 18 of 20 (90%); the four survivors change no output, as the verification document traces | a4e1d88, `make function` |
| Model tests | pass | 16 pass; 3 listed misses (blobs in two octaves, the workload's octave-1 band, blobs at two level ties) | a4e1d88, `make model-test` |
| Cells | about 33,000 (estimate), at most 66,000 synthesized | 56,311 without buffers and ties at synthesis, 12,201 flops | run 20 at 4bc2e88 |
| Outline | 1.5:1, long side west, 53% starting utilization | 2079.84 x 3114.72 um (6.478 mm2); 55.7% of the rows beside the macros after placement | run 20 |
| Placed func WNS, slow, ideal clocks | -0.46 ns or better | +0.266 ns (run 18: -0.336 ns, on the horizontal filter) | run 20 |
| Scan chains | 16, lengths within 2%, lockup at each domain change | 16 chains of 762 to 763 flops, 3 lockup latches at the scan stage | run 20 |
| Macro clock lead | 1.0 ns at slow, 0.5 ns at fast | 1.708 ns slow, 0.693 ns fast at the tree stage, no delay cell | run 20 |
| Func setup and hold after the tree stage's repair, at sign-off's RC corners | not negative | +0.055 ns and +0.050 ns after the test modes' hold rounds | run 20 |
| Global route | no overflow | 0 overflow; after repair on the routes setup -0.009 ns (u_extremum.asymmetry[27]), hold -0.211 ns, left to the ECO's hold rounds (run 19: -0.182 and +0.022 ns) | run 20 |
| Detailed routing | no violations | 0 after 14 iterations; finishing stage clean after 3 rounds | run 20 |
| Hold buffers | under 10% of cell area | 0.6% after the tree stage, 0.8% after the global route's repair | run 20 |
| Static IR on BIST activity | 2% per rail | VDD 1.96%, VSS 2.42% (miss) with the current grid on run 14 B's layout | c1511cd's grid, `make ir_bist` |
| Every mode at both corners, DRC, LVS, power and IR on the workload | clean | SIGNOFF FAIL on run 17's final layout: 24 checks pass; crossings (fixed since), clocks and record fail; slack and electrical open | run 17 at 5780791 |
| Hand-off views | LEF, netlists, SPEF, Liberty and SDC per mode and corner | built on run 17's final layout, not checked with `make port_timing`; last checked on run 14 B | run 17; 7022032's scripts on run 14 B |

SCALES is fixed at 5 (see *SIFT front end specification*, section Sizes), so the cell count is
reported against the estimate rather than used to choose SCALES.

## Using the repository

You need the tools of this machine: `signoff` (the project's sign-off command, which this project
needs and does not contain), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`. The test
command, which CI runs through `.ci/run`, is:

    make ci

`bash .ci/run` in a clean clone with an empty HOME passed in 45 minutes at fa6f74c, beside run 20's
ECO: design, bench (17 of 17 items), coverage and mutants, 16 model tests with 3 listed misses, the
floorplan check and the early constraint checks. The commits after it change only run records.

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

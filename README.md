# sift_fe

`sift_fe` is the streaming SIFT keypoint front end of a rover navigation SoC. It finds
scale-space extrema in a 1280x800, 8-bit camera stream (AXI4-Stream, four pixels a beat), orients
each one with a 36-bin gradient histogram and sends 64-bit keypoint records out on a second
AXI4-Stream port. Four octaves share one datapath by time division, with fourteen 1024x64 SRAMs
and no frame store. An APB3 port holds the configuration and status, and an IEEE 1149.1 TAP starts
the memories' March C- BIST. The block is flat, in IHP SG13G2, with a 108 MHz core clock.

<img src="runs/20_final.png" width="240" alt="sift_fe final layout, run 20">

**Status: not signed off.** The figures below come from main up to 80861ac; the RTL and the flow's stages ahead of the ECO are those of 2fdf29f. Issues 10 (closure) and 11 (hand-off views, documents and release 1.0) are both open.

- Run 26 (runs/26_clean_rebuild.rst) is the clean run of main: `make signoff` from an empty build folder. It has passed synthesis, placement, the tree, repair, the global route (0 overflow), detailed routing and finishing (0 violations). At this writing its ECO was in the func rounds, so its sign-off verdict and `make checks` are not yet read. Its result will be the closure run's figures, and the run that `signoff run --record` is taken from.
- Run 24 (runs/24_eco_port_leaves.rst) is the latest layout with a complete sign-off reading: run 20's finishing layout through the ECO of b26a010. Its sign-off ran in two parts. The groups read passed, apart from the pending rows they made stale: slack 84 of 84, electrical with no pin over a limit, and clocks with port skew 0.442 ns against 0.5. DRC, LVS, gatesim (24 of 24), mutants and IR on the workload also passed. Record stays open. Goals was judged by neither part, and lock, frozen, rebuilt, levels and faults were in neither. The pending rows for slack, electrical and clocks are now removed.
- Open items in `signoff/pending`:
  - ir_bist: VSS 3.02% on run 20's and run 24's grid (c1511cd). The west-end straps of main (050bd04) read 2.09% when rebuilt on that layout (run 25). A grid with a strap at every rail end (branch grid-rail-ends, b08a439) read 2.002% (run 27, runs/27_grid_rail_ends.rst). It stays on its branch: any grid change needs the back end rebuilt from the grid stage, and it does not meet the limit.
  - utilization: 51.49% starting utilization against 53 +/- 1%, on the outline held since RTL freeze (design review D19).
  - record: `runs/signoff.csv` still holds run 14 B's figures.
- `make checks` on run 24's layout: scan_sim, xprop_sim, hold_share, scan_chains, pin_table, port_timing and clock_offset pass (+0.395 ns at slow). ir_bist and utilization fail.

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
| Outline | 1.5:1, long side west, 53% starting utilization | 2079.84 x 3114.72 um (6.478 mm2); starting utilization 51.49% (miss: outside 53 +/- 1%, design review D19); 55.7% of the rows beside the macros after placement | run 20, `make checks` |
| Placed func WNS, slow, ideal clocks | -0.46 ns or better | +0.266 ns (run 18: -0.336 ns, on the horizontal filter) | run 20 |
| Scan chains | 16, lengths within 2%, lockup at each domain change | 16 chains of 762 to 763 flops, 3 lockup latches at the scan stage | run 20 |
| Macro clock lead | 1.0 ns at slow, 0.5 ns at fast | 1.708 ns slow, 0.693 ns fast at the tree stage, no delay cell | run 20 |
| Func setup and hold after the tree stage's repair, at sign-off's RC corners | not negative | +0.055 ns and +0.050 ns after the test modes' hold rounds | run 20 |
| Global route | no overflow | 0 overflow; after repair on the routes setup -0.009 ns (u_extremum.asymmetry[27]), hold -0.211 ns, left to the ECO's hold rounds (run 19: -0.182 and +0.022 ns) | run 20 |
| Detailed routing | no violations | 0 after 14 iterations; finishing stage clean after 3 rounds | run 20 |
| Hold buffers | under 10% of cell area | 0.6% after the tree stage, 0.8% after the global route's repair; hold share 2.16% on the final layout (hold and other delay cells) | run 20, `make checks` |
| Static IR on BIST activity | 2% per rail | VDD 1.77%, VSS 3.02% (miss) on run 20's and run 24's grid; rebuilt on run 20's layout, 050bd04's grid VSS 2.09% (miss) and branch grid-rail-ends VSS 2.002% (miss), VDD 1.842% | run 20 `make checks`; runs 25 and 27 |
| Routed setup and hold, every mode, slow, typical and fast | met | slack 84 of 84 at sign-off (ECO estimate setup +0.020 ns, hold +0.020 ns) | run 24 |
| Port register skew, clk | within 0.5 ns of the mean at every corner | 0.442 ns at sign-off on run 24's final layout (run 20: 0.561 ns, a miss) | run 24 sign-off (ECO of b26a010) |
| Every mode at both corners, DRC, LVS, power and IR on the workload | clean | run 24, read in two parts: every group read passes but for stale pending rows (clocks, electrical, since removed); record open; goals, lock, frozen, rebuilt, levels and faults not read on it; DRC and LVS clean | run 24 (stages of 4bc2e88, ECO of b26a010) |
| Hand-off views | LEF, netlists, SPEF, Liberty and SDC per mode and corner | built on run 20's final layout; `make port_timing` passes in every mode and corner (within 0.050 ns of the layout) and `make pin_table` passes; not a released layout | run 20, `make checks` |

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
floorplan check and the early constraint checks. CI passed again at 18e599f, in 1902 s. The commits
since then change documents, run records, `signoff/pending`, and `scripts/ir_bist.tcl`, which CI
does not run. The ECO's change (ebafb0c) is not run by CI either.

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

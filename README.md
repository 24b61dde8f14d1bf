# sift_fe

`sift_fe` is the streaming SIFT keypoint front end of a rover navigation SoC. It finds
scale-space extrema in a 1280x800, 8-bit camera stream (AXI4-Stream, four pixels a beat), orients
each one with a 36-bin gradient histogram and sends 64-bit keypoint records out on a second
AXI4-Stream port. Four octaves share one datapath by time division, with fourteen 1024x64 SRAMs
and no frame store. An APB3 port holds the configuration and status, and an IEEE 1149.1 TAP starts
the memories' March C- BIST. The block is flat, in IHP SG13G2, with a 108 MHz core clock.

<img src="runs/20_final.png" width="240" alt="sift_fe final layout, run 20">

**Status: not signed off.** Run 20 (runs/20_rebuild.rst) is the first layout of the current RTL through sign-off: `make signoff` from a clean clone at 4bc2e88, with the ECO script of b34e98f. Its verdict is `SIGNOFF FAIL: 25 passed; failed: slack; open: clocks, electrical, record`. Slack is met in every mode and corner (setup +0.016 ns, hold +0.006 ns); the slack group failed only because its pending row no longer covered a failure, and the row is gone (6dd2f97). DRC, LVS, antennas, IR on the workload, power, gate-level simulation and equivalence pass. What remains, by item:

- Clocks: the port skew of clk at slow, 0.561 ns against 0.5 ns (`u_ring_mem_1/din_q[0]`, 3 of 300 port registers over). The ECO now moves such a register onto a nearer clock leaf by trading clock pins with a plain register of its domain (7a58e52, design review D17). On run 20's finishing layout that took clk's port registers from +0.568 to +0.442 ns on the next extraction (run 23, runs/23_port_leaves.rst).
- Electrical: one pin, `place23169/X` at 300.3 fF against 300 fF at slow. The ECO saw it on its third round's extraction but lost it from its count after `repair_design`. It now sizes such drivers before `repair_design` (b26a010) and runs up to five func rounds (25acf80).
- Record: `runs/signoff.csv` still holds run 14 B's figures. It needs `signoff run --record` on a full run of the final commit.
- The project's own checks on run 20: scan_sim, xprop_sim, hold_share, scan_chains, pin_table and port_timing pass. clock_offset fails on the same register (+0.513 ns by its own mean). ir_bist fails: VSS reads 3.02%, worst on the logic strip's west edge. The grid now has straps at that edge (050bd04); rebuilt on run 20's layout it read 2.09% (run 25, runs/25_grid_west_end.rst). Utilization fails: 51.49% starting utilization against 53 +/- 1%, on the outline held since RTL freeze (design review D19).

Run 24 (runs/24_eco_port_leaves.rst) is run 20's finishing layout through the ECO of b26a010, with the port-leaf swaps and the sizing ahead of `repair_design`. When this was written its sign-off run had read slack 84 of 84 and electrical clean (that group failed only on its pending row, removed since); its clocks, DRC and LVS items and verdict were not yet read. Its `make checks` passed clock_offset (+0.395 ns at slow). The grid change of 050bd04 needs a rebuild from the power grid stage, and run 26, `make signoff` of 2fdf29f from an empty build folder, was at its detailed route when this was written; it does not have ebafb0c's ECO change (drivers sized on the extraction kept from `repair_design`).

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
| Static IR on BIST activity | 2% per rail | VDD 1.77%, VSS 3.02% (miss) on run 20's final layout; with 050bd04's grid rebuilt on that layout VSS 2.09% (miss), VDD 1.77% | run 20 `make checks`; run 25 |
| Routed setup and hold, every mode, slow, typical and fast | met | setup +0.016 ns, hold +0.006 ns at sign-off | run 20 |
| Port register skew, clk | within 0.5 ns of the mean at every corner | 0.561 ns at slow (miss); +0.442 ns on the ECO's extraction after 7a58e52's swaps on run 20's finishing layout | run 20 sign-off; run 23 |
| Every mode at both corners, DRC, LVS, power and IR on the workload | clean | SIGNOFF FAIL on run 20's final layout: 25 checks pass, DRC and LVS among them; slack fails only on its stale pending row; clocks, electrical (one pin at 300.3 fF) and record open | run 20 at 4bc2e88 (ECO of b34e98f) |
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
floorplan check and the early constraint checks. The commits after it change only documents and
run records.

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

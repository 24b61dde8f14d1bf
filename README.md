# sift_fe

`sift_fe` is the streaming SIFT keypoint front end of a rover navigation SoC. It finds
scale-space extrema in a 1280x800, 8-bit camera stream (AXI4-Stream, four pixels a beat), orients
each one with a 36-bin gradient histogram and sends 64-bit keypoint records out on a second
AXI4-Stream port. Four octaves share one datapath by time division, with fourteen 1024x64 SRAMs
and no frame store. An APB3 port holds the configuration and status, and an IEEE 1149.1 TAP starts
the memories' March C- BIST. The block is flat, in IHP SG13G2, with a 108 MHz core clock.

<img src="runs/17_routed.png" width="240" alt="sift_fe routed, run 17">

**Status: not signed off.** No layout of the current RTL has been routed. The last complete rebuild, run 17 (runs/17_closure.rst), is `make signoff` at 5780791 from a clean clone: it rebuilt every stage to GDS, the ECO and the views, and its sign-off run ended `SIGNOFF FAIL: 24 passed; failed: crossings, clocks, record; open: slack, electrical`. Run 18 (runs/18_failing_items.rst) repeated it from the same flow inputs, with the same figures stage by stage, and read the failing items on its own databases with sign-off runs limited to single checks:

- Crossings named a TAP register that takes no clk signal. The entry is corrected, and crossings passes 13 of 13 (design review D16).
- Setup at slow in func and bist read -0.671 ns on the routed layout before the ECO, behind one `bist_active` register that selected the port inputs of all fourteen SRAM wrappers. Each wrapper now keeps its own copy (D14).
- On the global routes the horizontal filter's weighting path was the worst (-0.372 ns after repair). The filter now registers its folds a cycle ahead of the weights (D15). Run 19's placement of that RTL reads func setup +0.372 ns with ideal clocks, against run 18's -0.336 ns.
- Electrical fails at every corner, worst on a single-strength repair buffer that drives a ring write data net past a macro. Clocks fails on the port skew of clk at slow (0.570 ns against 0.5 ns, D17). Both stay open with their causes in `signoff/pending`.
- Record fails until a full sign-off run of the current commit is recorded.

Run 18 was stopped in the ECO to free the cores, so it has no final layout. Run 19 (runs/19_hfilter_stage.rst) took the filter change to the global route, where setup after repair reads -0.182 ns on one vertical filter endpoint against run 18's -0.372 ns. The next step is one `make signoff` of this commit from a clean clone, which took about seven hours on this machine in run 17.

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
| Cells | about 33,000 (estimate), at most 66,000 synthesized | 56,242 without buffers and ties at synthesis, 12,187 flops (278e964); 56,805 and 11,952 before D14 and D15 | run 19; run 18 |
| Outline | 1.5:1, long side west, 53% starting utilization | 2079.84 x 3114.72 um (6.478 mm2); 51.2% after scan replacement | run 19 |
| Placed func WNS, slow, ideal clocks | -0.46 ns or better | +0.372 ns (run 18: -0.336 ns, on the horizontal filter) | run 19 at 278e964 |
| Scan chains | 16, lengths within 2%, lockup at each domain change | 16 chains of 761 to 762 flops, 3 lockup latches at the scan stage | run 19 |
| Macro clock lead | 1.0 ns at slow, 0.5 ns at fast | 1.789 ns slow, 0.725 ns fast at the tree stage, no delay cell | run 19 |
| Func setup and hold after the tree stage's repair, at sign-off's RC corners | not negative | +0.089 ns and +0.050 ns; the test modes' hold repair left func setup at +0.008 ns or better | run 19 |
| Global route | no overflow | 0 overflow; after repair on the routes setup -0.182 ns on one endpoint (u_vfilter.high_q[9]), hold +0.022 ns (run 18: -0.372 and -0.014 ns) | run 19 |
| Detailed routing | no violations | 0 after 10 passes | run 18 at 1045481 |
| Hold buffers | under 10% of cell area | 0.9% after the tree stage | run 19 |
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

`bash .ci/run` in a clean clone with an empty HOME passed in 38 minutes at a4e1d88, beside run 19;
the commits after it change only documents, run records and the pending list's text.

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
rounds, and an hour for the sign-off run.

## Documents

- `doc/specification.rst`: the specification, with the algorithm, floorplan and clocking
- `doc/interface.rst`: ports, registers, records, frame rules and resets
- `doc/integration.rst`: what chip integration needs: outline, pins, power, clocks, port budgets
- `doc/test_description.rst`: scan chains, lockup points, BIST and TAP registers
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `doc/verification.rst`: the bench frames and the test plan
- `doc/scheduler_model.rst`: the scheduler model check
- `runs/`: the run table and a record of each run that decided something

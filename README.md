# sift_fe

`sift_fe` is the streaming SIFT keypoint front end of a rover navigation SoC. It finds
scale-space extrema in a 1280x800, 8-bit camera stream (AXI4-Stream, four pixels a beat), orients
each one with a 36-bin gradient histogram and sends 64-bit keypoint records out on a second
AXI4-Stream port. Four octaves share one datapath by time division, with fourteen 1024x64 SRAMs
and no frame store. An APB3 port holds the configuration and status, and an IEEE 1149.1 TAP starts
the memories' March C- BIST. The block is flat, in IHP SG13G2, with a 108 MHz core clock.

<img src="runs/10_place.png" width="240" alt="sift_fe placed, run 10">

**Status: not signed off.** The RTL and its testbench pass. The design is placed on its final
outline, scan-stitched, clock-tree built, repaired in every mode and globally routed with no
overflow (runs 10 and 11). Detailed routing has not yet converged (run 11), so GDS, the hand-off views and
the full sign-off run are the open work. RTL freeze was declared at commit 3883835. One RTL change
followed it, for a routing report: ed13d33 sends the BIST words to the SRAM wrappers as a kind and
an index (design review D5, run 10).

## Targets and results

Figures come from the commit named in each row; the run records are in `runs/`.

| Target | Specification | Result | Commit, run |
|---|---|---|---|
| Frame time, densest frame, pixels every cycle | under 1,450,000 cycles | 1,381,614 cycles, 8,019 records, 0 dropped | 340e5c2, bench `workload` |
| Sensor-paced frame | under 1,800,000 cycles | 1,553,862 cycles | 340e5c2, bench `sensor` |
| BIST, start to done | under 12,000 cycles | 10,443 cycles (one poll is 27 cycles) | 340e5c2, bench `bist` |
| Bench runs | all pass, under 40 s together | 12 of 12 pass | 340e5c2, `bash .ci/run` in a clean clone |
| Coverage | 90% of lines and branches | 99.4% lines, 98.8% branches | 340e5c2, `bash .ci/run` in a clean clone |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | 26 of 30 (86.7%), 17 of 20 (85%) | 340e5c2, `bash .ci/run` in a clean clone |
| Cells | about 33,000 (estimate), at most 99,000 synthesized | 67,221 without buffers and ties | ed13d33, run 10 |
| Outline | 1.5:1, long side west, 53% starting utilization | 2071.20 x 3099.60 um from the cell area at freeze; 54.15% starting utilization with the later RTL change (miss) | ed13d33, run 10, `make utilization` |
| Placed func WNS, slow, ideal clocks | -0.46 ns or better | -0.713 ns (miss) | ed13d33, run 10 |
| Scan chains | 16, lengths within 2%, lockup at each domain change | 16 chains of 707 to 708 flops (0.14%), 3 lockup latches | ed13d33, run 10 database after global route, `make scan_chains` |
| Scan shift and capture on the netlist | every chain, every macro's inputs observed | 16 chains flushed, 14 of 14 macros observed | ed13d33, run 10 database after global route, `make scan_sim` |
| Control outputs after reset, four-state | none unknown | none unknown in 76,398 samples | ed13d33, `make xprop_sim` on the RTL |
| Macro clock lead | 1.0 ns at slow, 0.5 ns at fast | at least 1.945 ns slow, 0.840 ns fast | ed13d33, run 10, `make clock_offset` |
| Port-register skew | within 500 ps of the mean with macros | within bounds at both corners | ed13d33, run 10 repaired database, `make clock_offset` |
| Func setup and hold after repair, placement estimate | not negative | setup +0.058 ns slow, hold +0.051 ns fast | ed13d33, run 10 |
| Global route | no overflow | 0 overflow. After repair on the routes, setup -0.132 ns and hold -0.161 ns (miss) with Metal2 and Metal3 derated, or -0.199 ns and +0.036 ns without derating | 193d17a, run 11; ed13d33, run 10 |
| Hold buffers | under 10% of cell area | 0.34% | ed13d33, run 10 repaired database, `make hold_share` |
| Static IR on BIST activity | 2% per rail | 1.80% on VDD, 2.83% on VSS (miss) | ed13d33, run 10 repaired database, `make ir_bist` |
| Detailed routing | no violations | not converged: 98,692 violations after the first pass and 64,676 after the third with no layer derated; 68,633 after the first and 38,904 after the second with Metal2 and Metal3 derated | 949d485 and 193d17a, run 11 |
| Every mode at both corners, DRC, LVS, power and IR on the workload | clean | not yet run: no routed layout | |

SCALES is fixed at 5 (see *SIFT front end specification*, section Sizes), so the cell count is
reported against the estimate rather than used to choose SCALES.

Open items stand in `signoff/pending`, each with its figure and cause. The logic checks of
`signoff` (size, structure, equivalence with the synthesized netlist, comparison with the RTL,
crossings) pass on run 10's repaired database, and gatesim passed on run 08's, each given to
`signoff run --only` in place of the final layout. They are not a sign-off of the final layout.

## Using the repository

You need the tools of this machine: `signoff` (the project's sign-off command, which this project
needs and does not contain), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`. The test
command, which CI runs through `.ci/run`, is:

    make ci

| Target | What it does |
|---|---|
| `make function` | `signoff run --only lock,design,bench,mutants,coverage` on the RTL |
| `make model-test` | the reference model's tests |
| `make flow-ci` | synthesis, floorplan, scan replacement, power grid and global placement, then the floorplan check |
| `make early` | `signoff run --early` on the placed database |
| `make place` | the flow through detailed placement, with its layout picture |
| `make model` | the scheduler model check (Murphi, outside CI) |
| `make checks` | the project's own checks of the targets that `signoff` does not measure |
| `make back` | the back end from scan stitching to GDS, and the hand-off views (LEF, SPEF, each mode's Liberty at slow and fast, SDC) |
| `make signoff` | every result from a clean checkout to GDS, then the full sign-off run |

Each stage writes its database under `build/` and runs again only when the content of its inputs
changes.

## Documents

- `doc/specification.rst`: the specification, with the algorithm, floorplan and clocking
- `doc/interface.rst`: ports, registers, records, frame rules and resets
- `doc/integration.rst`: what chip integration needs: outline, pins, power, clocks, port budgets
- `doc/test_description.rst`: scan chains, lockup points, BIST and TAP registers
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `doc/verification.rst`: the bench frames and the test plan
- `doc/scheduler_model.rst`: the scheduler model check
- `runs/`: the run table and a record of each run that decided something

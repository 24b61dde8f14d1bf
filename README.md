# sift_fe

`sift_fe` is the streaming SIFT keypoint front end of a rover navigation SoC. It finds
scale-space extrema in a 1280x800, 8-bit camera stream (AXI4-Stream, four pixels a beat), orients
each one with a 36-bin gradient histogram and sends 64-bit keypoint records out on a second
AXI4-Stream port. Four octaves share one datapath by time division, with fourteen 1024x64 SRAMs
and no frame store. An APB3 port holds the configuration and status, and an IEEE 1149.1 TAP starts
the memories' March C- BIST. The block is flat, in IHP SG13G2, with a 108 MHz core clock.

<img src="runs/12_place.png" width="240" alt="sift_fe placed, run 12">

**Status: not signed off.** The RTL and its testbench pass. The design is placed on an outline
derived again from the cell area after the last RTL change, scan-stitched, clock-tree built,
repaired in every mode and globally routed with no overflow (run 12). Detailed routing has not yet
converged: the last complete attempt (run 12, G) fell to 1,792 violations in twelve passes, most
of them on TopMetal1 and Metal5 over the two macro pairs that stand back to back, and then gained
about 2% a pass. Global routing now derates TopMetal1 and Metal5 (f364e84, run 12, H), whose
detailed routing had only begun at this stop. GDS, the routed ECO, the hand-off views and the full
sign-off run are therefore still open. RTL freeze was declared at commit 3883835. One RTL change
followed it, for a routing report: ed13d33 sends the BIST words to the SRAM wrappers as a kind and
an index (design review D5, run 10). The flow's figures come from 59cb855 (run 12, F), 5206dcf
(G, which adds a Metal4 blockage for detailed routing over the macros) and f364e84 (H); later
commits change only records and documents.

## Targets and results

Figures come from the commit named in each row; the run records are in `runs/`.

| Target | Specification | Result | Commit, run |
|---|---|---|---|
| Frame time, densest frame, pixels every cycle | under 1,450,000 cycles | 1,381,614 cycles, 8,019 records, 0 dropped | 6248e37, bench `workload` in `bash .ci/run` in a clean clone |
| Sensor-paced frame | under 1,800,000 cycles | 1,553,862 cycles | 6248e37, bench `sensor` |
| BIST, start to done | under 12,000 cycles | 10,443 cycles (one poll is 27 cycles) | 6248e37, bench `bist` |
| Bench runs | all pass, under 40 s together | 12 of 12 pass | 6248e37, `bash .ci/run` in a clean clone |
| Coverage | 90% of lines and branches | 99.4% lines, 98.8% branches | 6248e37, `bash .ci/run` in a clean clone |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | 26 of 30 (86.7%), 17 of 20 (85%) | 6248e37, `bash .ci/run` in a clean clone |
| Cells | about 33,000 (estimate), at most 99,000 synthesized | 67,221 without buffers and ties | ed13d33, run 10; unchanged in run 12 |
| Outline | 1.5:1, long side west, 53% starting utilization | 2079.84 x 3114.72 um (6.478 mm2) from 1,243,393 um2 of cells; 52.82% starting utilization | 59cb855, run 12, `make utilization` |
| Placed func WNS, slow, ideal clocks | -0.46 ns or better | -0.687 ns (miss) | 59cb855, run 12 |
| Scan chains | 16, lengths within 2%, lockup at each domain change | 16 chains of 707 to 708 flops (0.14%), 3 lockup latches | 5206dcf, run 12 global-route database, `make scan_chains` |
| Scan shift and capture on the netlist | every chain, every macro's inputs observed | 16 chains flushed, 14 of 14 macros observed | 5206dcf, run 12 global-route database, `make scan_sim` |
| Control outputs after reset, four-state | none unknown | none unknown in 76,398 samples | 5206dcf, `make xprop_sim` on the RTL |
| Macro clock lead | 1.0 ns at slow, 0.5 ns at fast | at least 1.903 ns slow, 0.814 ns fast | 5206dcf, run 12 global-route database, `make clock_offset` |
| Port-register skew | within 500 ps of the mean with macros | within bounds at both corners | 5206dcf, run 12 global-route database, `make clock_offset` |
| Func setup and hold after repair, placement estimate | not negative | setup +0.033 ns slow, hold +0.051 ns fast | 59cb855, run 12 |
| Global route | no overflow | 0 overflow after two extra passes; after repair on the routes setup +0.040 ns, hold -0.016 ns (miss). With TopMetal1 and Metal5 derated: 0 overflow after five, setup -0.161 ns, hold -0.029 ns (miss) | 59cb855, run 12 F; f364e84, run 12 H |
| Hold buffers | under 10% of cell area | 0.24% | 5206dcf, run 12 global-route database, `make hold_share` |
| Static IR on BIST activity | 2% per rail | 14.67% on VDD, 2.61% on VSS (miss; the VDD figure is under investigation, see run 12) | 5206dcf, run 12 global-route database, `make ir_bist` |
| Detailed routing | no violations | not converged: 2,338 violations after 17 passes (F), 1,792 after 12 passes (G), both stopped; H had begun at this stop | 59cb855, 5206dcf and f364e84, run 12 |
| Every mode at both corners, DRC, LVS, power and IR on the workload | clean | not yet run: no routed layout | |

SCALES is fixed at 5 (see *SIFT front end specification*, section Sizes), so the cell count is
reported against the estimate rather than used to choose SCALES.

Open items stand in `signoff/pending`, each with its figure and cause. Since no routed layout
exists yet, the list holds the project's own misses only. `signoff run --only
size,structure,equiv,rtl,crossings,placement,macros,grid` passed on run 12's repaired global-route
database (F), given in place of the final layout; that is no sign-off of the final layout.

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
| `make back` | the back end from scan stitching to GDS, the hand-off views (LEF, SPEF, each mode's Liberty at slow and fast, SDC) and a picture of the final layout |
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

# sift_fe

`sift_fe` is the streaming SIFT keypoint front end of a rover navigation SoC. It finds
scale-space extrema in a 1280x800, 8-bit camera stream (AXI4-Stream, four pixels a beat), orients
each one with a 36-bin gradient histogram and sends 64-bit keypoint records out on a second
AXI4-Stream port. Four octaves share one datapath by time division, with fourteen 1024x64 SRAMs
and no frame store. An APB3 port holds the configuration and status, and an IEEE 1149.1 TAP starts
the memories' March C- BIST. The block is flat, in IHP SG13G2, with a 108 MHz core clock.

<img src="runs/14_routed.png" width="240" alt="sift_fe routed, run 14">

**Status: not signed off.** Run 14 built every stage again from synthesis, since the machine that
held run 13's databases was replaced, and reached a routed GDS with no routing violation.
`signoff run` ran in full on it: `SIGNOFF OPEN`, 27 checks passed, drc, lvs, routing, antenna,
clocks, rtl and ir among them. Two checks stay open, each in `signoff/pending`: slack (func and bist
setup misses by 0.613 ns on 16 endpoints at slow; hold is met everywhere) and electrical (16 pins
over their slew limit and 76 over their capacitance limit at slow). The project's own misses there
are the placed WNS (-0.800 ns against -0.46 ns) and static IR under BIST (4.20% against 2%).

RTL freeze was declared at commit 3883835; one RTL change followed it, ed13d33, for a routing report
(design review D5, run 10). Run 14 ran the back end through the finishing stage at f995bf1; its
final layout (B) comes from the routed ECO of 0809e3d on that finishing-stage layout, in a side
build. An earlier ECO of the same run (A, 21d1cfc) read -0.911 ns at sign-off. 2030cc2's
clock-tree split was tested on the tree stage alone, so no run has yet taken the committed flow
from synthesis to GDS in one go. Later commits change only records and documents.

Issue 3 (first full pass to GDS and sign-off) is closed at this stop; what is still open stands in
`signoff/pending`.

## Targets and results

Figures come from the run named in each row; the run records are in `runs/`.

| Target | Specification | Result | Commit, run |
|---|---|---|---|
| Frame time, densest frame, pixels every cycle | under 1,450,000 cycles | 1,381,614 cycles, 8,019 records, 0 dropped | 6248e37, bench `workload` in `bash .ci/run` in a clean clone |
| Sensor-paced frame | under 1,800,000 cycles | 1,553,862 cycles | 6248e37, bench `sensor` |
| BIST, start to done | under 12,000 cycles | 10,443 cycles (one poll is 27 cycles) | 6248e37, bench `bist` |
| Bench runs | all pass, under 40 s together | 12 of 12 pass | 6248e37, `bash .ci/run` in a clean clone |
| Coverage | 90% of lines and branches | 99.4% lines, 98.8% branches | 6248e37, `bash .ci/run` in a clean clone |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | 26 of 30 (86.7%), 17 of 20 (85%) | 6248e37, `bash .ci/run` in a clean clone |
| Cells | about 33,000 (estimate), at most 99,000 synthesized | 67,223 without buffers and ties after scan stitching | run 14 |
| Outline | 1.5:1, long side west, 53% starting utilization | 2079.84 x 3114.72 um (6.478 mm2) from 1,243,393 um2 of cells; 52.82% starting utilization | 59cb855, run 12, `make utilization`; 52.82% again in run 14 |
| Placed func WNS, slow, ideal clocks | -0.46 ns or better | -0.800 ns (miss) | run 14 |
| Scan chains | 16, lengths within 2%, lockup at each domain change | 16 chains of 707 to 708 flops (0.14%), 3 lockup latches | run 14 B, `make scan_chains` on the final layout |
| Scan shift and capture on the netlist | every chain, every macro's inputs observed | 16 chains flushed, 14 of 14 macros observed (47,749 bits) | run 14 B, `make scan_sim` on the final netlist |
| Control outputs after reset, four-state | none unknown | none unknown in 76,398 samples | `make xprop_sim` on the RTL, run 14's session |
| Macro clock lead | 1.0 ns at slow, 0.5 ns at fast | at least 2.137 ns slow, 0.916 ns fast; port-register skew within bounds | run 14 B, `make clock_offset` on the final layout |
| Clock-pin slew at typical | at most 150 ps | clocks check passes (run 13: 225.87 ps on tck pins) | run 14 B, `signoff run` |
| Func setup and hold after repair, placement estimate at sign-off's RC corners | not negative | setup -0.049 ns slow before the last repair, +0.050 ns after; hold +0.050 ns fast | run 14 |
| Global route | no overflow | 0 overflow; after repair on the routes setup -0.686 ns (8 endpoints, miss), hold +0.049 ns | run 14 |
| Detailed routing | no violations | 0 after pass 8 (37 minutes, 14 threads); finishing stage 0 violations, 1 antenna net; final layout 0 violations, no antenna net | run 14 |
| Routed ECO | setup and hold met | func setup -1.139 ns before its repair, -0.115 ns after on the ECO's estimate, -0.613 ns at sign-off (16 endpoints, miss); 0 routing violations | run 14 B |
| Hold buffers | under 10% of cell area | 0.53% | run 14 B, `make hold_share` on the final layout |
| Static IR on BIST activity | 2% per rail | 4.20% on VDD, 2.42% on VSS (miss) | run 14 B, `make ir_bist` on the final layout |
| Every mode at both corners, DRC, LVS, power and IR on the workload | clean | SIGNOFF OPEN: 27 checks pass, drc with 0 markers, lvs, routing, antenna, clocks, rtl, power (121.9 mW on the workload) and ir (0.77%) among them; slack (func and bist setup -0.613 ns on 16 endpoints, hold met everywhere) and electrical (16 pins over slew, 76 over capacitance at slow) open | run 14 B, `signoff run --record` |

SCALES is fixed at 5 (see *SIFT front end specification*, section Sizes), so the cell count is
reported against the estimate rather than used to choose SCALES.

Open items stand in `signoff/pending`, each with its figure and cause.

## Using the repository

You need the tools of this machine: `signoff` (the project's sign-off command, which this project
needs and does not contain), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`. The test
command, which CI runs through `.ci/run`, is:

    make ci

`bash .ci/run` in a clean clone with an empty HOME passed in 16.1 minutes at 826ea9f.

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
or its command line changes. The flow uses 8 threads up to global routing and 14 for detailed
routing, the finishing stage and the ECO (`FLOW_THREADS`, `BACK_THREADS`, `BACK_ROUTE_THREADS`);
the detailed router repeats its result only at the same count. In run 14 the stages from synthesis to GDS
took about 2 hours 15 minutes in all on this machine, and a full sign-off run (`-j 8`) 41 minutes.

## Documents

- `doc/specification.rst`: the specification, with the algorithm, floorplan and clocking
- `doc/interface.rst`: ports, registers, records, frame rules and resets
- `doc/integration.rst`: what chip integration needs: outline, pins, power, clocks, port budgets
- `doc/test_description.rst`: scan chains, lockup points, BIST and TAP registers
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `doc/verification.rst`: the bench frames and the test plan
- `doc/scheduler_model.rst`: the scheduler model check
- `runs/`: the run table and a record of each run that decided something

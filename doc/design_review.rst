Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the
requirements and the plan. They worked concrete cases through it and recomputed its budgets. A
second review of the plan followed (cases S1 to S6), and the implementation added its own findings
(D1 onwards). Each row gives the failing case, its severity, the fix or the reason for none, and
the test or run that covers it. The status of each test is in the README's results table.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A candidate waits about three octave rows for its 9x9 gradient window (about 5,300 cycles
       in octave 0). An 8-entry queue drops candidates above 2.7 per 1280-pixel row while the
       engine idles most of the time.
     - high
     - Queues of 32, 16, 8 and 8 entries hold four octave rows at the design density of 8, 4, 2
       and 2 candidates a row. The engine needs about 130 cycles a keypoint.
     - Bench run ``workload`` (dropped count 0 on the workload frame at the design density) and ``dense_band`` (a row
       band denser than a queue: drops counted, every record in the model's set)
   * - R2
     - With a base scale near 1 pixel the level-4 kernel is cut at 1.3 sigma by the 11-row window
       and comes out at 2.9 instead of 4, so blobs are found one level too fine or one octave
       early.
     - high
     - Base scale 0.6. Each kernel is designed for its second moment; the specification lists
       the taps and each level's effective scale.
     - Model test ``test_level2_blob`` (a blob at level 2's scale is found at level 2 only);
       ``test_no_blob_in_two_octaves`` is a listed miss since D3
   * - R3
     - Back to back, the next frame's first beat is accepted long before the current frame
       drains, so its configuration or a BIST start corrupts the current frame, and its records
       can overtake the end-of-frame record.
     - high
     - One frame in flight: pix_tready stays low from a frame's last beat until its end-of-frame
       record has left; configuration and BIST start are taken only then.
     - Bench run ``frames`` (back-to-back frames with a size change and kp_tready stalls)
   * - R4
     - Configuration taken at frame start cannot be both writable at any time and stable.
     - medium
     - Staging registers, a commit into a shadow set, taken at the next frame start. A commit
       while one is pending is refused with PSLVERR; staging registers read back.
     - Bench run ``commit``
   * - R5
     - BIST drives only the BIST ports and scan disables the macros, so the macros' functional
       inputs are never observed.
     - medium
     - In test_mode each read-data register takes the exclusive OR of its macro's data input with
       its address and enables.
     - The project's scan simulation (``make scan_sim``), which captures every macro's functional
       inputs into its read-data register
   * - R6
     - trst_n released through a synchronizer holds the TAP in Test-Logic-Reset for two tck edges,
       so a TMS sequence from the first edge misses Shift-IR.
     - medium
     - trst_n resets the TAP controller and instruction register directly; its release is a
       recovery check against tck.
     - Bench run ``bist`` (TMS from the first tck edge after trst_n)
   * - R7
     - The histogram engine in the east column's middle channel needs more area than the channel
       has.
     - high
     - The engine sits in the west logic strip at mid-height beside the kp_* pins; each gradient
       channel keeps only its macros' registers.
     - The placement runs (run 04 and its layout picture)
   * - R8
     - An early macro clock of 0.7 ns leaves A_DIN hold at slow at about -0.15 ns on 1,036
       endpoints.
     - medium
     - The macro clock offset is a tree target of at least 1.0 ns at slow and 0.5 ns at fast;
       about 15,000 um2 of channel area is kept for hold cells.
     - The clock-tree and repair runs (runs 06 and 07 report the lead and the hold slack at every
       macro pin at both corners), ``make clock_offset`` and ``make hold_share``
   * - R9
     - BIST makes all fourteen macros access every cycle, 2.5 times the workload's macro power,
       and logic power was under-counted.
     - medium
     - Power re-derived from the clock-pin energy; the grid is sized for BIST's current.
     - Sign-off power and IR on the workload, and the project's IR run on the BIST activity
       (``make ir_bist``)
   * - R10
     - At the sensor's pace, octave 0's input alone takes 1,536,000 cycles, over the frame limit.
     - medium
     - The frame time is measured with pixels offered every cycle; a sensor-paced frame is held to
       1,800,000 cycles.
     - Bench runs ``workload`` (FIGURE frame_cycles) and ``sensor``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With kp_tready held low, the engine stops while steps y+4 and y+5 of octave 0 may still
       start. At the design density their candidates find the queue full and are dropped, so the
       output depends on kp_tready timing.
     - high
     - Scheduling rule 4: no row step starts while the keypoint output FIFO is full.
     - Bench run ``stall``; the scheduler model check
   * - S2
     - An open via on a functional pin of a macro passes scan (which observes the branch before
       the pin) and March C- (which uses the BIST port), so every functional access fails in the
       field.
     - high
     - A functional-port pass after March C- drives the functional input registers with
       walking-one data and power-of-two addresses with the BIST ports deselected.
     - Bench run ``bist_fail`` with a stuck functional data pin in the memory model
   * - S3
     - A camera frame that loses a line hangs the block: the scheduler waits for a row that never
       comes, and only rst_n recovers it.
     - high
     - An early tuser is held while the missing pixels are filled with zeros; the frame closes
       with the error flag. Short lines are padded, excess beats and beats before tuser discarded.
     - Bench run ``malformed``
   * - S4
     - Choosing SCALES from the cell count breaks scale coverage: 4 leaves a scale gap between
       octaves, 6 reports blobs twice and needs a kernel that 11 taps cannot give.
     - medium
     - SCALES is fixed at 5. The cell count is reported against the estimate.
     - Model test ``test_level2_blob``; the synthesis cell count in the README
   * - S5
     - Capture pulses clk, pclk and tck together, but their pins are fed by separate networks with
       no skew bound, so a hold-critical crossing path captures a new value on good parts.
     - medium
     - Each capture cycle pulses only one of the three clocks; shifting keeps the common clock.
       The test description states it.
     - Capture-mode constraints, which bound the crossings with no hold check; the scan
       simulation, which pulses one clock per capture cycle and checks that the others' flops hold
   * - S6
     - preset_n asserted while the clk domain takes a pending shadow set clears the shadow bits as
       they are sampled, so a frame runs on a mixed or metastable configuration.
     - medium
     - The shadow data registers have no reset; preset_n clears only the request, the staging
       registers and the status copies.
     - Bench run ``resets`` (preset_n during a pending commit at a frame start)

Implementation findings
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Octave 0's input is the camera image, with a blur of about 0.5 pixel, while the kernels
       assume the octaves' input scale of 0.6. Octave 0's levels come out slightly finer.
     - low
     - None: the difference is at most 0.1 pixel at level 0 and 0.03 at level 4. The
       specification lists octave 0's effective scales.
     - Model test ``test_level2_blob``
   * - D2
     - Records of different octaves are produced in the order their windows complete, not in
       raster order, so a neighbour that expects raster order would misread them.
     - low
     - The interface states that the order within a frame is free and that the end-of-frame
       record comes last.
     - Bench runs compare each frame's records as a set
   * - D3
     - The reference model's blob sweep found a blob at level 2's scale at level 2 in exactly one
       octave, but blobs with sigma of about 1.55 to 1.67, 2.90 to 3.16 and 5.74 to 6.32 octave-0
       pixels in no octave, in floating point as well. Level 3's variance of 2.469 fell 3.7% short
       of var_2 + 4 var_1 = 2.5625, so level 3 of each octave was 1.6 to 1.9% finer than level 1
       of the next octave, and each octave's upper limit lay about 9% below the next octave's lower
       limit.
     - medium
     - Level 3 taps 0 4 11 29 52 64 52 29 11 4 0 (variance 2.586) in the model and in the RTL's
       constants, so adjacent octaves overlap for the test's blob (amplitude 160 on 64). In steps
       of 2^(1/64) from 1.00 to 12.78 only sigma 1.31 is found nowhere, at a tie of DoG levels 1
       and 2; a finer probe finds holes of the same kind at 1.314 to 1.316 and 4.692 to 4.732
       (listed miss ``test_blob_found_at_level_ties``). Weaker blobs leave holes at octave
       boundaries as well (100 on 60: 6.42 to 6.47; 40 on 120: 1.73 to 1.77, 1.86, 3.25 to 3.29
       and 6.34 to 6.35), measured misses listed in the verification document's scale test. D3
       stays open for the ties and the boundary holes. Blobs of 1.69 to
       1.71, 3.20 to 3.27, 6.19 and 6.39 to 6.46 are found in two octaves. The model tests
       ``test_no_blob_in_two_octaves`` (sigma 6.35 in octaves 2 and 3) and ``test_densities``
       (17 candidates in four octave-1 rows of the workload frame) now fail and are listed.
     - Model tests ``test_every_blob_found`` and ``test_coverage_check_fails_on_bad_input``; bench
       runs with the new expected records
   * - D4
     - With 110 um pair channels, a 60 um column channel and the SRAM grid's Metal5 straps taking
       45% of the only horizontal layer over the macros, global routing of the final outline
       leaves 2,587 overflow at the channel mouths. With 160 um pair channels it falls to 17, but
       the router then sends nets between channel rows up to 2 mm round the macros, and setup at
       global route reads -7.4 ns.
     - high
     - Pair channels of 175 um, a column channel of 100 um and Metal5 straps of 3 um every 40 um
       over the macros, within the same outline.
     - Runs 08 to 10 (global-route overflow and setup at global route)
   * - D5
     - The BIST engine sends two 64-bit words (write data and expected data) to all fourteen
       wrappers. These 128 nets join every channel row and are among the most frequent nets in
       the overflowed routing cells over the macros.
     - medium
     - The engine sends a 2-bit kind and a 6-bit index for each word, and each wrapper expands
       them, which cuts the 128 nets to 16. This is an RTL change after freeze, made for this
       finding.
     - Bench runs ``bist`` and ``bist_fail``; run 10 (overflow after five routing passes: 397
       without the change, 1 with it)
   * - D6
     - Setup was left to the routed ECO, which only resizes. Run 14 placed func at -0.800 ns
       (the orientation histogram, add_bin to every bin), and sign-off of its final layout failed
       on u_vfilter.out_center[0] to u_hfilter.window[10] (-0.613 ns), window[3], out_deriv[11]
       and u_dog.out_phase to u_extremum.pick, and in run 14 A on u_bist.cmp_index to the
       wrappers' fail_addr (-0.911 ns). The window registers had a load mux in front of every D
       pin.
     - high
     - The histogram bin is read a stage earlier with a bypass for back-to-back updates of one
       bin. Both filters weight one cycle earlier from the next window, with a first-column flag
       kept for each level. The extremum test runs a cycle later on extra window columns. Each
       wrapper registers the BIST compare bundle. The drop count is precomputed per increment
       and the gradient ring's sample select is one-hot.
     - Run 15 (placed func WNS +0.171 ns at slow with ideal clocks, against -0.800 ns in run 14);
       run 26 (placed +0.266 ns; sign-off slack 84 of 84, setup_slack_ns +0.010)
   * - D7
     - The keypoint side's 119 clock gates and the SRAM read-data register's gate had become
       register enables, about 7,000 cells, after a simulation hang that was traced to writes
       with a variable index.
     - medium
     - The clock-gate wrapper is back on sg13g2_slgcp_1, with test_mode on its scan enable and
       the gate open during reset. Every register bank of eight or more flops with one load
       enable is gated (195 gates in run 15's synthesis). Gated writes use constant indices.
       Banks whose enable comes from a port or from an arbitration grant keep their enables,
       each with its reason.
     - Bench, mutants and coverage; run 15 (cells and clock tree); run 26's sign-off power on the
       workload 102.7 mW (run 14 B: 121.9 mW), with 196 gates on the final layout
   * - D8
     - After each routed repair the next extraction still put about 77 pins over their
       capacitance limit and 16 over their slew limit at slow. Limits were not the cause: flow
       and sign-off read the same Liberty. The failing nets route 1.5 to 1.9 times their Steiner
       length, so the estimate put their wire at about half the extracted figure, and the ECO's
       repair_design, with no estimator source set, changed none of them.
     - high
     - repair_design works to the limits less 20% at the tree stage and in the ECO. The ECO
       keeps the extraction for untouched nets and estimates the changed ones, and sizes up any
       driver still over a limit. The BIST engine's 42 broadcast nets get a buffer per macro
       pair before the placement repair.
     - Run 22 on run 18's layout: after one func round, whose own estimate read 0 pins over a
       limit and setup +0.020 ns, the next extraction read 65 pins over their slew limit, 35 over
       their capacitance limit and setup -0.295 ns, and after a second round 3, 7 and -0.165 ns.
       The ECO now repeats the func round on each new extraction, up to three rounds (b34e98f).
       Run 20's sign-off read one pin over a limit in four modes: place23169/X at 300.3 fF
       against 300 fF at slow. The third round's extraction had the same wire; after
       repair_design the round's count no longer held the pin, so it was not sized up, and no
       round followed. The ECO now sizes drivers over a limit on the extraction before
       repair_design as well (b26a010) and runs up to five rounds (25acf80); run 24 is the first
       layout with both. Run 24's and run 26's sign-off: electrical passes, no pin over a limit
       (run 26: 37 of 37 items, five func rounds, the last with nothing to repair). Closed
   * - D9
     - In run 14 B the capture and shift rounds of the ECO took func setup from -0.925 ns to
       -1.139 ns. The cause was the capture round's repair_design, which put a sg13g2_buf_1 with
       1.7 ns of output slew behind the BIST compare index's broadcast buffer. Hold repair was not
       the cause: at the tree stage of run 14 func setup read -0.049 ns before and after the test
       modes.
     - medium
     - Slew and capacitance are repaired in the ECO's func round only, where setup repair
       follows and sizes what it added.
     - Run 15 (func setup -0.005 ns before and after the test-mode rounds at the tree stage);
       run 26's ECO: capture and shift rounds left func setup to the func rounds, which met it
       (+0.010 ns on their extraction; sign-off slack 84 of 84)
   * - D10
     - Static IR under BIST read 4.20% on VDD and 2.42% on VSS in run 14 B, against 2%. The
       grid solver's map puts the excess on Metal1 rails: east of the logic strip's last VDD via
       stack a rail step of 29 mV where a cell pin overlaps the rail, and on VSS the same kind of
       step midway between two stacks 50 um apart. TopMetal1 and Metal5 set a background of
       about 16 mV (VDD) and 18 mV (VSS).
     - medium
     - A 5 um VDD strap at the rows' east end. Straps of 12.5 um in place of 10 um gave 3.98% and
       2.20% and were not kept. VSS stays over the limit (pending row ir_bist).
     - ``make ir_bist`` on run 14 B's layout with each grid; continued in D18
   * - D11
     - Three results of run 14 were not explained: the rtl check on the finishing-stage netlist
       (96 registers without partner, kp_tlast and entry_last among them), the net named
       kp_tlast that joined an output flop to its port, and DRT-1231 access-point stops after
       diodes were put in on the global routes.
     - low
     - kp_tlast and kp_tdata[63] come from one register, because the record's bit 63 equals
       tlast in every record and synthesis merges equal registers; the ECO's write step renames
       a net that takes a port's name. The other 95 registers and DRT-1231 were not traced. The
       ECO now puts diodes in after routing and retries routing on DRT-1231.
     - Run 26's sign-off: the rtl check passed (7 of 7) on the final layout's netlist, with 51 of
       40,941 compare points resting on random cycles; the 95 registers of run 14 and DRT-1231
       were still not traced
   * - D12
     - Routed run 15e read func setup -2.909 ns on the gradient ring's smp_data before any ECO.
       The pick of one 16-bit sample out of six gradient SRAMs' read data took three hops of
       about 800 um in one cycle (select register to the macro pair, the AND-OR across the pairs,
       the sample register), on nets of 0.3 to 0.5 pF behind single-strength cells.
     - high
     - Each macro pair's pick is registered beside its pair, and the three results are merged a
       cycle later. Valid, weight and last are delayed with them, so the orientation engine sees
       the same sample stream one cycle later. The select registers then stood beside their
       macros, behind the per-cycle sum and modulo of the macro index (-0.626 ns at placement),
       so the macro of each group of four positions is now decoded once a window (c139ee0).
     - Bench, mutants and coverage at 1d0059a; bench at c139ee0; run 16
   * - D13
     - With the clock nets routed first (run 15e), the signal pass of the global route did not
       count the clocks' tracks. Signal nets then routed longer in detail than on the global
       routes (0.290 pF against 0.512 pF extracted on one gradient ring net), and the detailed
       router took 20 passes.
     - medium
     - The signal pass runs in a session of its own, with a one-wire obstruction along each
       clock guide on Metal4 and above, removed before the database is saved. On run 15e's
       placement the global routes then read -2.231 ns before repair and -0.371 ns after, with
       the gradient ring's smp_data worst, as the routed layout had shown.
     - Run 16
   * - D14
     - Sign-off on run 18's routed layout, before the ECO, read func and bist setup at -0.671 ns at the slow corner on 27
       endpoints, worst from u_bist.bist_active to u_dog_mem_3's din_q[35]. That one register
       selected the port inputs of all fourteen SRAM wrappers, 95 cell inputs in each after
       synthesis, through a broadcast tree across the die.
     - high
     - The engine sends the next value of bist_active, and each wrapper registers it into a copy
       of its own with the same reset, so the copies equal the engine's register in every cycle
       and the long wire ends at fourteen flop D pins. The engine's register still feeds the
       pixel input. This is an RTL change after freeze, made for this finding.
     - Bench, mutants and coverage; synthesis (fourteen copies). No bench run reaches the claim's
       back-off, so a proof of sfe_bist alone against the engine before the change, outside the
       project's checks (Yosys induction, a latch model of the address clock gate), found every
       output equal. Setup on a layout not yet measured
   * - D15
     - On run 18's global routes the horizontal filter's part_q registers were 35 of the 91
       failing endpoints before repair, and the three left after repair (-0.372 ns). Their path
       ran about 40 logic levels in one cycle, from the first-column flag through the window
       select, the fold adder and the Gaussian weights, and routing detours in the column channel
       took the rest of its margin.
     - high
     - The folds of the next window are registered, and the weights are taken from them a cycle
       later. The level-4 outer pair is folded as before and held for the final add. The output
       stream is unchanged and one cycle later, so the level delay, the row store's lead and the
       drain count each grow by one. This is an RTL change after freeze, made for this finding.
     - Bench, mutants and coverage (frame 1,381,791 cycles); run 19's placement (func setup at
       slow with ideal clocks +0.372 ns against run 18's -0.336 ns) and global route
   * - D16
     - The crossings check failed on run 17 and on run 18's tree-stage database: the BIST result
       entry named the TAP's first data bit, which captures the synchronized done since the
       clock gate change and takes no clk signal.
     - low
     - The entry names only the data register's other bits.
     - Crossings 13 of 13 on run 18's tree-stage database
   * - D17
     - On run 18's routed layout the port registers of clk reach 0.570 ns after the mean clock
       arrival at the slow corner, against 0.5 ns, 19 of 298 over. They are the pixel input and
       stream control registers in the logic strip's north-west corner, on the tree's last leaves,
       behind an inserted wire buffer and a leaf pull buffer. The tree stage's estimate puts the
       worst of them 0.29 ns after the mean, and routing adds about 0.25 ns.
     - medium
     - Tried, not merged (branch port-tree, 4cba8e1): the port registers without a clock gate,
       and the gates whose registers are at least half port registers, get a tree of their own
       from a buffer at the port, and the tree stage puts delay cells in front of its roots and
       early leaves until their registers sit at clk's mean arrival. The balance has to be made
       on routed clock wires instead.
     - Run 21, from run 19's scan database to the global route: port registers at the tree stage
       from -0.168 to +0.164 ns against the mean at slow (run 20, one tree: -0.209 to
       +0.346 ns), but on the global routes from -0.197 to +0.362 ns against run 19's -0.290 to
       +0.380 ns. Run 20's sign-off read 0.561 ns (u_ring_mem_1/din_q[0], 3 of 300 over), as
       the ECO's own extraction did. Kept (7a58e52): the ECO's first round trades the clock pin
       nets of each port register outside 0.45 ns with a plain register of the same clock
       domain within 150 um whose leaf is at least 0.08 ns nearer the mean. Run 23, on run 20's
       finishing layout: +0.568 ns before, +0.442 ns on the next extraction, 5 swaps. Run 24 is
       the first full ECO with it. Sign-off read 0.442 ns on run 24 and 0.454 ns on run 26 (0
       of 300 over). Closed
   * - D18
     - On run 20's final layout ir_bist read VSS 3.02% under BIST activity, worst on the logic
       strip's west edge. The straps' pattern is set from the strip's east end, so the first VSS
       strap lies 70 um in from the west edge, and the VSS rails' first 70 um reach a via stack
       only at their east end.
     - medium
     - Kept (050bd04): a 5 um VSS strap where the pattern puts the next one west, and a 5 um VDD
       strap midway between it and the core edge.
     - Run 25, the grid rebuilt on run 20's layout: VSS 2.09% and VDD 1.77%, the worst of each
       in the column channel. The further VSS strap at the channel's east end was dropped by
       pdngen without a message (run 27), so that trial measured the same grid. Run 27: a strap
       at every rail end, with a VDD strap centred on the channel's east end (branch
       grid-rail-ends, not on main), read VSS 2.002% and VDD 1.842%, the worst VSS cells a
       vertical filter adder on 20 um of rail between two straps. Run 26, built with 050bd04's
       grid: VSS 2.092% and VDD 1.767%, the worst VSS cell at the channel's east rows end
       (1257, 2385) um. Run 28 traced most of the drop to the spread from the six taps, with
       Metal5 carrying it east and west at about nine times TopMetal1's resistance. 23d0c67
       (branch grid-pitch) puts the TopMetal1 straps at 40 um with one centred on every rail
       end and the Metal5 straps in every fourth row: VSS 1.545% and VDD 1.336% at the tree
       stage of its own build (run 29), where 050bd04's grid read 1.992% and run 26's final
       layout 0.10% more. Run 29's final layout passed ir_bist at VSS 1.625% and VDD 1.419%,
       but its ECO lost two rounds to routing shorts over the east macros, where the closer
       pitch left TopMetal1 fewer signal tracks, and sign-off failed slack and electrical.
       b764fd0 keeps 50 um over the macro columns (VSS 1.629% on run 29's tree stage), and on
       its own build (run 30) the VSS rails 15 um past their last strap at the logic strip's end
       read 2.450% at the tree stage. 4604285 puts the other net's strap 15 um from each end
       strap: 1.529% on run 30's tree stage. Run 31, main's grid built from an empty build
       folder: ir_bist passed on its final layout at VSS 1.719% and VDD 1.583%. Closed
   * - D19
     - The starting utilization on run 20's placement is 51.49% against the specification's
       53%, outside the project's 1-point tolerance. The outline was derived at RTL freeze, and
       the RTL changes after it (D7's clock gates in place of register enables, D14, D15) took
       cell area out.
     - low
     - f113af2: the die stays at the outline held since freeze, and the core inside it is
       derived from run 31's starting cell area (1,211,958 um2) at 53% by the same formulas.
       The rest of the outline is a wider core margin (14.88 um west and east, 18.90 um north
       and south), so the logic strip narrows from 380.16 to 370.56 um and the north gap from
       33.98 to 18.86 um. The supply pins and the sign-off IR source points move with the core.
     - make checks on run 20, run 26, run 31 and run 33 read 51.49%. Run 34 (probe) derived a
       smaller outline from the same figure and read 52.85%. Run 35, one ``make signoff`` of
       f113af2 from an empty build folder: utilization 52.84% (PASS), and two new misses on its
       layout (D21). Closed
   * - D20
     - Run 29's sign-off failed 5 slew and 2 capacitance pins and setup at 2 endpoints (-0.039 ns)
       that its ECO's last two rounds had seen and left. The 4 drivers over a limit had no
       stronger variant that the flow may use (two ``sg13g2_sdfrbpq_2``, a ``sg13g2_o21ai_1``, a
       ``sg13g2_nand2_2``), and ``repair_design`` saw their nets within the limits on the
       placement estimate. ``repair_timing``, which does not buffer in the ECO, met setup on the
       estimate by pin swaps that each extraction took back; the worst path had an
       ``sg13g2_o21ai_1`` driving 121 fF at a 1.82 ns slew.
     - medium
     - 562d35c: a driver that the extraction keeps over a limit after sizing drives a
       ``sg13g2_buf_8`` beside it; in func, each driver over 0.6 ns of slew on a path that misses
       setup is sized up or, with no stronger variant, buffered, before ``repair_timing``; a
       layout left with routing violations is routed again.
     - Run 32, on run 29's round-4 layout: the next extraction read 0 pins over a limit, setup
       +0.018 ns and hold +0.028 ns, and the round after found nothing to repair. Run 31's ECO (main's grid, from an empty build
       folder) sized 5 and buffered 5 slow drivers in its first func round, and its fifth
       round found nothing to repair; its sign-off run passed every slack and electrical item
       but the stale pending rows (setup +0.0296 ns, hold +0.000368 ns). Closed
   * - D21
     - Run 35, the first layout on the core of D19, misses two items by a small margin. Sign-off's
       port skew of clk at slow is 0.5043 ns against 0.5 ns (7 of the pixel input's beat
       registers in the north-west corner, whose leaves hang from level-7 buffers through a
       repair buffer on the long wire and a pull buffer). ir_bist reads VSS 2.408% against 2% at
       five cells on the last 15 um of one VSS rail at the logic strip's east end, where two
       ``sg13g2_buf_8`` clock buffers were placed beyond the rail's last via stack.
     - medium
     - None made. Run 36 (probe) moved the late leaves one stage up the tree in the ECO, which the
       round's estimate put at +0.428 ns and its extraction at +0.801 ns, so 6e6e39e reverts it.
       The layout of runs 40 and 42 (run 37's placement and tree) passes both items on the same
       core.
     - Run 42's sign-off (clocks 44 of 44) and ``make checks`` (ir_bist VSS 1.893%, VDD 1.868%;
       clock_offset's clk port registers within +0.367 ns at slow); the pending rows were dropped
       in 6c83d9f. Closed
   * - D22
     - A pulse of rst_n alone after an odd number of frames cleared FRAME_COUNT, KP_COUNT,
       DROP_COUNT and ERROR_COUNT. rst_n reset the status toggle with the status words, and when
       the toggle was 1 its reset reached the pclk side as a toggle edge, which copied the cleared
       words.
     - high
     - The status words and their toggle take a clk reset of their own, asserted only while
       rst_n and preset_n are both asserted. rst_n sets a restart flag, so the next end-of-frame
       record writes the counts since rst_n. The other crossings (commit request and acknowledge,
       BIST start and done) are levels whose reset starts nothing on the other side.
     - Bench run ``resets`` (status registers across rst_n alone after one and two frames, and
       during a status update), which fails on the earlier RTL. Run 42, the layout of main's RTL:
       SIGNOFF PASS. Closed
   * - D23
     - Run 40's sign-off failed hold in shift and capture at -0.0022 ns (u_grad_mem_5's din_q[5]
       to rdata[5]) and one pin at 300.4 fF against 300 fF (place23193/X) in every mode. The ECO
       repairs capture and shift before its func rounds, which then size and buffer around those
       paths, and its last func round is not timed again. The ECO's counts
       (``sta::max_capacitance_violation_count``, ``report_check_types -violators``) passed the
       pin, which ``report_check_types -verbose`` in the same session put at -0.0004 pF of slack.
     - medium
     - c9c2ed2: a closing stage after the ECO sweeps capture, shift and func on new extractions
       until no mode needs repair (at most three sweeps). 7cdfd5a: it then sizes up each driver
       over a capacitance or slew limit by the verbose report's slack, and checks the result on
       a new extraction. The hand-off database moves to ``build/back/handoff``.
     - Run 41 (closing sweep: capture hold repaired in sweep 1, nothing in sweep 2) and run 42
       (place23193 sized to ``sg13g2_buf_2``; sign-off electrical 37 of 37, slack 84 of 84).
       Closed

Review of the changed clocking and kernels
------------------------------------------

The clock gates of D7, the level-3 kernel of D3 and the timing changes of D6 were reviewed once
more as a changed plan, by working cases through the RTL and the model (cases T1 to T9).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The tree builder does not balance gated against ungated flops of one clock. A gate adds
       0.29 to 0.40 ns at slow, so a gated bank may lag by 0.3 to 0.8 ns, and paths that leave a
       gated bank (the horizontal filter's newest column) lose that much.
     - high
     - None in the tree builder: its level balancing option is obsolete in this OpenROAD
       (CTS-0132). The spread is measured at the tree stage and setup repair works on it.
     - Run 15: clk arrival 4.011 to 4.467 ns at slow (5% to 95%) after the tree, against 4.155 to
       4.459 ns in run 14; run 26: setup met at sign-off (slack 84 of 84)
   * - T2
     - Where an ungated flop feeds a gated one, hold can fail by about 0.2 ns at fast: the read
       data registers in capture (896 endpoints), fail_record in func, and chain links into
       gated flops in shift.
     - medium
     - Hold repair in each mode, within the hold-cell share.
     - Run 15: hold met in every mode after the tree stage's repair with 0.8% of the area in hold
       cells; run 26: hold met at sign-off in every mode and corner, hold share 2.17%
   * - T3
     - The macro clock lead and the port-register skew are measured against the mean arrival of
       all registers of a clock, which gated banks now move later.
     - medium
     - The specification states both against the mean. Sign-off times hold at the macro pins
       directly, and ``make clock_offset`` reports each port register against its bound.
     - Run 26: sign-off slack passes at the macro pins; ``make clock_offset`` passes (macro lead
       1.707 ns slow, 0.749 ns fast; clk port registers within 0.404 ns of the mean)
   * - T4
     - With test_mode on every gate's scan enable, capture does not test the gates' enable
       inputs or logic that feeds only them.
     - medium
     - None: the specification holds every gate open in test mode. The test description states
       the coverage that this leaves out.
     - Test description, section Clock gates in test mode. Open: the coverage is not measured
   * - T5
     - A finer blob sweep finds no octave for sigma 1.314 to 1.316 and 4.692 to 4.732, at ties
       between DoG levels, which the 2% coverage sweep passes over.
     - medium
     - None within the architecture yet.
     - Listed miss ``test_blob_found_at_level_ties`` (D3)
   * - T6
     - With the new kernel the workload frame holds 17 candidates in four octave-1 rows against a
       queue of 16. The workload run drops none, but a kp_tready stall at that band could drop
       one, where the interface promises that a stall only delays records.
     - medium
     - None yet: retune the workload texture to the design density or deepen the octave-1 queue.
     - Open; listed miss ``test_densities``
   * - T7
     - Gating saves about 12 to 14 mW of clock power on the workload, which does not close the gap
       between run 14's 121.9 mW and the plan's estimate of about 90 mW, and BIST power falls by
       about 5%.
     - low
     - The estimate is taken from sign-off's power figure.
     - Run 26: sign-off power on the workload 102.7 mW
   * - T8
     - The output FIFO's gate enables come from kp_tready, an input with a 3.7 ns budget, through
       the pop logic.
     - low
     - None: sign-off times the path to the gate.
     - Run 26: sign-off slack passes in every mode and corner; the gate's own endpoint in its
       reports was not read
   * - T9
     - The documents lagged the change: the level-3 variance text, the covering tests of R2 and
       S4, the workload record count and the test description's list of what test_mode does.
     - low
     - Documents updated.
     - This table

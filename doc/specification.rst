SIFT front end specification
============================

``sift_fe`` finds scale-space extrema in a 1280x800, 8-bit camera stream and gives each one an
orientation. Four octaves share one datapath by time division, one octave row at a time. There is
no frame store: each octave keeps only the rows that its filters still need, in fourteen IHP
``RM_IHPSG13_1P_1024x64_c2_bm_bist`` single-port SRAMs. The block is flat, in IHP SG13G2, with a
108 MHz core clock. Descriptors are computed outside the block.

What is seen at the ports and registers is in *SIFT front end interface*. This document gives the
algorithm to the bit, the pipeline, the memories, the scheduling rules, clocking and test, and the
floorplan. The reference model implements the algorithm sections exactly, and the testbench
compares the design's records with it.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Frame (octave 0)
     - W x H, W a multiple of 64 from 128 to 1280, H a multiple of 8 from 96 to 800
   * - Octave k (k = 0..3)
     - W_k = W >> k columns, H_k = H >> k rows
   * - Gaussian levels per octave (SCALES)
     - 5 (levels 0 to 4), so 4 DoG levels (0 to 3)
   * - Extremum test
     - DoG levels 1 and 2
   * - Window
     - 11 rows by 11 columns (radius 5)
   * - Orientation window
     - 9 x 9 gradient samples, 36 bins

SCALES is fixed at 5. With 4 the step of 2^(1/2) leaves one tested level per octave, so blobs
between levels 1 and 3 of one octave would be found in none; with 6 the third tested level has the
scale of the next octave's first one, so blobs would be reported twice, and its kernel would need a
variance that an 11-tap kernel cannot reach. The cell count is reported against the 33,000-cell
estimate rather than used to choose SCALES.

A frame holds 1,360,000 pyramid pixels at full size (1,024,000 + 256,000 + 64,000 + 16,000) in
1,500 row steps.

Algorithm
---------

All arithmetic is on integers. ``>>`` is an arithmetic shift (floor division by a power of two).
Pixel values are 8-bit. Gaussian images are 12-bit unsigned in 8.4 fixed point.

Scale space
^^^^^^^^^^^

The base scale is sigma_0 = 0.6 octave pixels. Level s (s = 0..4) of every octave has the target
scale sigma_0 * 2^(s/2) relative to the octave's input. Octaves 1 to 3 take as input every second
pixel of every second row of the previous octave's level 2, whose scale is 2 sigma_0, so their input
already carries sigma_0. Every level is therefore made directly from the octave's input by a kernel
of variance sigma_0^2 (2^s - 1): 0, 0.36, 1.08, 2.52 and 5.40. Level 0 needs no filter. Octave 0's
input is the camera image, whose own blur is about 0.5 pixel, so octave 0's effective scales are
sqrt(var + 0.25) instead of sqrt(var + 0.36).

Each kernel is 11 taps, symmetric, summing to 256, and is designed for its second moment rather
than truncated from a Gaussian (the widest one, level 4, has sigma 2.32 and would otherwise lose
part of its variance at radius 5). Taps g_s[i] for i = -5..5:

.. list-table::
   :header-rows: 1

   * - Level
     - Taps, i = -5 .. 5
     - Second moment
     - Effective scale, octaves 1-3 (octave 0)
   * - 0
     - delta (no filter)
     - 0
     - 0.60 (0.50)
   * - 1
     - 0 0 0 1 43 168 43 1 0 0 0
     - 0.367
     - 0.85 (0.78)
   * - 2
     - 0 0 2 15 62 98 62 15 2 0 0
     - 1.094
     - 1.20 (1.15)
   * - 3
     - 0 4 11 29 52 64 52 29 11 4 0
     - 2.586
     - 1.72 (1.68)
   * - 4
     - 6 12 21 30 38 42 38 30 21 12 6
     - 5.383
     - 2.40 (2.37)

Adjacent octaves must meet on the scale axis. At a blob's centre, octave k finds the blob while its
DoG level 2 is stronger than DoG level 3, and octave k+1 finds it while its DoG level 1 is stronger
than DoG level 0. The two limits fall at the same scale when levels 2, 3 and 4 of octave k have the
scales of levels 0, 1 and 2 of octave k+1. In octave-k pixels this needs
var_3 = var_2 + 4 var_1 = 2.5625 and var_4 = 5 var_2 = 5.469, with the variances of levels 1 and 2
in the table. At exactly these values rounding decides whether a blob at the limit is found, so
level 3 is given 2.586, above both its nominal 2.52 and the 2.5625 that the meeting needs. The two
limits then lie close together, but their order depends on the blob. The DoG values at the centre
are integers, and one rounding step can move both limits at once, so where each limit falls
depends on the blob's contrast as well as on the taps. A strong blob (amplitude 160 on a background
of 64) near a limit is found in two octaves, while weaker blobs leave narrow holes at some
boundaries, where a blob is found in no octave. The limits are measured (section Scale test of
*SIFT front end verification*) rather than derived. More variance at level 4 would lower the upper
limit, so level 4 stays at 5.383.

The vertical derivative kernel gives d/dy of level 2 from the same window:
dg[i] = g_2[i-1] - g_2[i+1], which is ``0 -2 -15 -60 -83 0 83 60 15 2 0`` for i = -5..5.

Row step
^^^^^^^^

A row step (k, r) makes row r of every level of octave k. Row indices outside the octave are
clamped: P[j] means input row min(max(j, 0), H_k - 1), and column indices are clamped the same way
to [0, W_k - 1]. For each column x:

- Vertical pass, s = 1..4: V_s[x] = (sum over i of g_s[i] P[r+i][x] + 8) >> 4 (0 to 4080).
- Vertical derivative: V_d[x] = (sum over i of dg[i] P[r+i][x] + 8) >> 4 (signed, -2550 to 2550).
- Horizontal pass, s = 1..4: L_s[x] = (sum over j of g_s[j] V_s[x+j] + 128) >> 8.
- Level 0: L_0[x] = P[r][x] << 4.
- Vertical gradient: DY[x] = (sum over j of g_2[j] V_d[x+j] + 128) >> 8 (signed).
- Horizontal gradient: DX[x] = L_2[x+1] - L_2[x-1] (signed, clamped columns).
- DoG, l = 0..3: D_l[x] = L_(l+1)[x] - L_l[x], saturated to the 12-bit signed range -2048..2047.

Decimation: a step of octave k < 3 with even r also makes row r/2 of octave k+1's input:
pixel x/2 for even x is (L_2[x] + 8) >> 4, saturated to 255.

Gradient samples
^^^^^^^^^^^^^^^^

Each column of level 2 gives one 16-bit gradient sample: a 10-bit magnitude M and a 6-bit angle
bin b.

- m = max(|DX|, |DY|) + (min(|DX|, |DY|) >> 1); M = min(1023, m >> 2).
- The vector is turned by quarter turns into the first quadrant: q = 0 and (a, c) = (DX, DY) if
  DX > 0 and DY >= 0; q = 1 and (a, c) = (DY, -DX) if DX <= 0 and DY > 0; q = 2 and
  (a, c) = (-DX, -DY) if DX < 0 and DY <= 0; q = 3 and (a, c) = (-DY, DX) if DX >= 0 and DY < 0.
  For DX = DY = 0 the bin is 0.
- n = the number of k in 1..8 with 256 c >= T_k a, where T = 45, 93, 148, 215, 305, 443, 703, 1452
  (256 tan(10k degrees), rounded).
- b = 9 q + n, from 0 to 35. The angle counts from +x towards +y, and y grows downwards.

Extremum detection
^^^^^^^^^^^^^^^^^^

Step r tests row y = r - 1 of DoG levels 1 and 2 at every column x with 5 <= x <= W_k - 6, when
5 <= y <= H_k - 6. Keypoints closer than 5 pixels to an edge of their octave are not tested. Let
v = D_l[y][x]. The point is a candidate when all of these hold:

- it is a strict extremum: v is greater than all 26 neighbours D_l'[y+j][x+i] (l' = l-1, l, l+1;
  i, j = -1, 0, 1; not the point itself), or smaller than all of them;
- contrast: |v| >= T_c, the contrast threshold register;
- edge: with Dxx = D_l[y][x+1] + D_l[y][x-1] - 2v, Dyy = D_l[y+1][x] + D_l[y-1][x] - 2v,
  Dxy4 = D_l[y+1][x+1] - D_l[y+1][x-1] - D_l[y-1][x+1] + D_l[y-1][x-1],
  Tr = Dxx + Dyy and Det16 = 16 Dxx Dyy - Dxy4^2, the point is kept when Det16 > 0 and
  160 Tr^2 < 121 Det16. This is the usual principal-curvature test with an edge ratio of 10,
  scaled to integers.

A point can be a candidate at both levels. It is then two candidates, level 1 first.

Orientation
^^^^^^^^^^^

A candidate (k, l, x, y) is oriented from the level-2 gradient samples of octave k at rows y-4..y+4
and columns x-4..x+4, whatever its level. For the sample at offset (i, j) (row y+j, column x+i):

- the weight is w[|i|][|j|] from the table below (255 exp(-(i^2+j^2)/8), rounded);
- the weighted magnitude is (M w) >> 8;
- it is added to bin b of a 36-bin histogram h that starts at zero (17-bit bins).

.. list-table:: Weight w[|i|][|j|]
   :header-rows: 1

   * - 
     - 0
     - 1
     - 2
     - 3
     - 4
   * - 0
     - 255
     - 225
     - 155
     - 83
     - 35
   * - 1
     - 225
     - 199
     - 136
     - 73
     - 30
   * - 2
     - 155
     - 136
     - 94
     - 50
     - 21
   * - 3
     - 83
     - 73
     - 50
     - 27
     - 11
   * - 4
     - 35
     - 30
     - 21
     - 11
     - 5

The histogram is then smoothed circularly, s[b] = h[b-1] + 2 h[b] + h[b+1] with indices modulo 36,
and the orientation is the lowest b with the largest s[b]. The record carries b and s[b].

Pipeline
--------

A row step processes one row of one octave from left to right at one pixel per cycle. The octave
scheduler picks the octave of the next row step.

.. list-table::
   :header-rows: 1

   * - Unit
     - Work
   * - Pixel input
     - AXI4-Stream slave, 4 pixels a beat, frame and line checks, packs 8 pixels into a ring word
   * - Octave scheduler
     - Chooses the next row step from row dependencies, ring occupancy and pending keypoints
   * - Ring control
     - Writes input and decimated rows, gathers the 11-row window from four macros and puts it in
       row order
   * - Gaussian datapath
     - Vertical then horizontal 11-tap filters, levels 1 to 4 and the derivative channel, decimation
   * - DoG and extremum detector
     - Four DoG levels, two stored rows each, the 3x3x3 test with contrast and edge rejection
   * - Gradient unit
     - DX, DY, magnitude and angle bin of level 2; writes the gradient ring
   * - Candidate queues
     - One per octave, 32, 16, 8 and 8 entries; a candidate that finds its queue full is dropped
       and counted
   * - Orientation histogram engine
     - Reads the 9x9 gradient window, one bin update per cycle, smoothing and peak search, record
   * - Keypoint output
     - Four-record FIFO and AXI4-Stream master; the end-of-frame record closes each frame
   * - APB registers
     - Staging registers, commit into a shadow set, status (pclk domain)
   * - Test logic
     - IEEE 1149.1 TAP, March C- BIST with a functional-port pass, scan support

A column of levels leaves the Gaussian datapath nine cycles after its input column enters: one
cycle in the vertical filter and eight in the horizontal filter, which folds, weights and adds the
taps in separate register stages. The DoG row store issues its reads from a copy of the column
stream delayed by five cycles, four cycles ahead of the levels. The gradient sample of column x is
written into the gradient ring 18 to 21 cycles after input column x enters (21, 20, 19 and 18
cycles for x mod 4 = 0 to 3), because the horizontal difference waits for column x+1 and four
samples are written as one word.

Keypoint density
^^^^^^^^^^^^^^^^

A candidate found in DoG row y waits until gradient row y+4 is written, about three row steps of
its octave (about 5,300 cycles in octave 0). The queues hold four octave rows of candidates at the
design density of 8, 4, 2 and 2 candidates per row of octaves 0 to 3. The engine needs at most
about 130 cycles a keypoint, so it keeps up with that density (octave 0's row step takes about
1,290 cycles). A record leaves within 160 cycles of the last gradient sample of its window (row
y+4, column x+4) being written, when no other keypoint is waiting or being oriented and kp_tready
is high. The workload run reports the dropped count on the workload frame, which is at the
design density.

Frame time
^^^^^^^^^^

The frame time is counted from a frame's first pixel beat to its end-of-frame record, with pixels
offered at four a beat on every cycle and pix_tready the only throttle. A row step costs its width
in cycles plus a gap of at least 8 cycles, in which the horizontal filter drains with clamped
columns. 1,360,000 pixel cycles, 1,500 gaps and the first rows' fill fit in 1,450,000 cycles with
about 50,000 cycles left for keypoint stalls. The figure holds for content at or below the design
density of section Keypoint density. Denser content stalls the row steps under scheduling rule 3
and takes longer (a lattice with a candidate at every fourth pixel, 1280 x 800, took 1,647,901
cycles). The sensor's own pace (1.5 clk cycles a pixel) would
take 1,536,000 cycles for octave 0 alone, so the vision interconnect buffers lines ahead of the
block, and a sensor-paced frame is held only to the 60 frames/s period of 1,800,000 cycles.

One frame is in flight at a time. After a frame's last pixel beat, pix_tready stays low until that
frame's end-of-frame record has left. Configuration and a BIST start are taken only at that point.

Memories
--------

Every macro is ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` inside the wrapper ``sfe_sram``. Writes use
whole words, so the bit masks are tied high. A_DLY is tied to 1. The wrapper registers every
request, so a read requested in cycle t has its data in the wrapper's read-data register in cycle
t+2.

.. list-table::
   :header-rows: 1

   * - Group
     - Macros
     - Contents
     - Packing
     - Words used
   * - Input ring
     - 4 (ring0..ring3)
     - 12 rows of each octave
     - 8 pixels of 8 bits, pixel x at bits 8(x mod 8) + 7 .. 8(x mod 8)
     - 900 of 1024
   * - DoG rows
     - 4 (dog0..dog3, one per DoG level)
     - 2 rows of each octave
     - 5 values of 12 bits, value x at bits 12(x mod 5) + 11 .. 12(x mod 5), bits 63..60 zero
     - 960 of 1024
   * - Gradient ring
     - 6 (grad0..grad5)
     - 10 rows of each octave, level 2
     - 4 samples of 16 bits (magnitude in 15..6, bin in 5..0), sample x at bits 16(x mod 4) + 15
       .. 16(x mod 4)
     - 1020 of 1024

The layout is fixed for the largest width, so a smaller frame leaves words unused.

.. list-table:: Addresses (word w of a row, row j of octave k)
   :header-rows: 1

   * - Group
     - Macro
     - Address
     - Per-octave constants, k = 0..3
   * - Input ring
     - (j mod 12) mod 4
     - RB_k + ((j mod 12) >> 2) RW_k + w
     - RW = 160, 80, 40, 20; RB = 0, 480, 720, 840
   * - DoG level l
     - dog l
     - DB_k + (j mod 2) DW_k + w
     - DW = 256, 128, 64, 32; DB = 0, 512, 768, 896
   * - Gradient ring
     - w mod 6
     - GB_k + (j mod 10) GL_k + (w div 6)
     - GL = 54, 27, 14, 7; GB = 0, 540, 810, 950

At one pixel per cycle each ring macro serves at most three window reads every eight cycles, plus
input writes of at most one every two cycles and decimated-row writes of one every sixteen. Each
DoG macro serves two reads and one write every five cycles: the stored rows y-1 and y-2 are read
and row y replaces row y-2 in its slot. The gradient ring takes one write every four cycles.
Because the ring interleaves words over the six macros, the three words that hold one row of a
keypoint's window lie in three different macros. The orientation engine reads 27 words a keypoint
and yields to the gradient writes, which are never delayed.

Scheduling
----------

Octave k may start row step r when all of these hold:

#. its ring holds input rows up to min(r + 5, H_k - 1);
#. if the step writes a decimated row (r even, k < 3), octave k+1's ring has a free slot for row
   r/2;
#. no candidate of octave k found before this step is still pending (queued or being oriented)
   with y <= r - 5. This keeps gradient row r, which replaces row r - 10, out of every pending
   window (which needs y - 4 > r - 10), and it bounds each queue to four octave rows of candidates:
   rows r - 4 to r - 1 after the step's own row r - 1 is added;
#. the keypoint output FIFO is not full.

A row j of octave k may be written into its ring slot only when j <= p_k + 6, where p_k is the row
of octave k's executing step, or of its next step when none executes, so that the row it replaces,
j - 12, is older than every window that still needs it. The pixel input writes octave 0's rows
under the same rule.

Among ready octaves the highest one goes first. One step executes at a time. Rule 3 is one row
stricter than the gradient window alone needs (y <= r - 6), because with five rows of candidates
waiting an octave-0 queue of 32 entries would overflow at the design density whenever the engine
falls behind. The extra blocking costs about 30,000 cycles a frame. Rule 3 alone
keeps a kp_tready stall from dropping candidates, because step y+5 waits for every candidate of
row y. Rule 4 stops row steps as soon as the output FIFO is full, so that the datapath does not run
ahead of a stalled neighbour. Only kp_tready drains the FIFO, so the rule cannot deadlock.

The rules are model-checked (see *Scheduler model check*) for rows never overwritten inside a
window, rows consumed in order, and freedom from deadlock.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Domain
   * - clk
     - 108 MHz (9.26 ns)
     - Everything but APB and TAP
   * - pclk
     - 50 MHz
     - APB registers
   * - tck
     - 20 MHz
     - TAP and its data registers

The three clocks are asynchronous in functional use. Configuration moves from pclk to clk as held
registers taken at frame start behind a synchronized request, status moves back the same way, and
BIST start and results cross between tck and clk the same way. Each domain has its own active-low
reset. rst_n and preset_n are asserted asynchronously and released through a synchronizer. The
status words and their toggle, which cross to pclk, have a clk synchronizer of their own that is
asserted only while rst_n and preset_n are both asserted, and rst_n alone restarts the counts that
the next end-of-frame record writes. trst_n
resets the TAP controller and instruction register directly, and its release is timed as a
recovery check against tck, because JTAG has no wait state and a synchronized release would lose
the first TMS edges.

.. list-table::
   :header-rows: 1

   * - Mode
     - clk
     - pclk
     - tck
     - test_mode
     - scan_en
   * - func
     - 9.26 ns
     - 20 ns
     - 50 ns
     - 0
     - 0
   * - bist
     - 9.26 ns
     - 20 ns
     - 50 ns
     - 0
     - 0
   * - shift
     - 40 ns
     - 40 ns
     - 40 ns
     - 1
     - 1
   * - capture
     - 40 ns
     - 40 ns
     - 40 ns
     - 1
     - 0

In shift mode the tester drives all three clock pins with one 25 MHz clock, and the constraints time
the three as related clocks. In capture, only one of clk, pclk and tck is pulsed in each capture
cycle, with the other two held still, because the three pins are fed by separate networks on the
chip and their skew is not bounded. The bist mode times the macros' BIST ports at full speed.

Test
----

Scan uses 16 chains, ordered by placement, with lengths within 2% of each other. A lockup latch sits
wherever a chain changes clock domain, and no chain ends on a synchronizer's first stage. With
test_mode high, clock gates are open, reset synchronizers are bypassed and the macros are disabled.
In test_mode each macro's read-data register takes, through a test multiplexer, the exclusive OR
of the macro's data input with its address and enables, so scan observes every path into a macro
and controls every path out of it.

The BIST runs March C- on all fourteen macros at once through their BIST ports on clk, 10,240
operations for 1024 words. A functional-port pass follows with the BIST ports deselected: the BIST
drives each macro's functional input registers with walking-one data at addresses 0 to 63 and with
a distinct word at address 0 and at every power-of-two address, and reads them back. This pass
tests the functional address, data and enable pins and the macro's own port selection, which
neither March C- through the BIST port nor scan reaches. The whole run must finish in under 12,000
cycles.

The engine's claim on the memories, bist_active, selects the source of every wrapper's port input
registers, about 95 cell inputs in each wrapper. Each wrapper registers its own copy of the claim
from the engine's next value, with the same reset, so that every copy changes in the same cycle as
the engine's register and the wire across the die ends at one flop in each wrapper.

Timing budgets
--------------

The macros' clock-to-DOUT is 7.27 to 7.5 ns at the slow corner, 7.7 ns with 5% derate, against
8.98 ns of usable period. Read data is therefore captured in a register placed at the macro, with
only the test multiplexer in between. The macros' clock pins take the clock from the tree ahead of
the register leaves, at least 1.0 ns early at the slow corner and 0.5 ns at the fast corner,
measured at each macro. This gives the read path that much more time and covers the macros' input
hold requirement (A_DIN up to 1.05 ns and A_ADDR up to 0.97 ns at slow, 0.48 ns at fast, plus 50 ps
of uncertainty and the derate), so their input pins need no hold buffers. About 15,000 um2 of the
channels is kept free for hold cells in case the offset falls short.

Pixel inputs are registered at the pins and keypoint outputs leave from registers.

Floorplan
---------

The first outline is about 1.95 mm wide and 2.93 mm tall, long side west. The macros stand in two
columns of seven, unrotated, so their pins stay on a long edge on Metal2. In each column, pairs face
each other (R0 above MX) across a shared horizontal channel of about 110 um, and the seventh macro
faces a channel along the south core edge. A vertical channel of about 60 um separates the columns.
A logic strip of about 280 um runs down the west side, next to the pins.

.. list-table::
   :header-rows: 1

   * - Column
     - North to south
   * - West, beside the logic strip
     - ring0 and ring1, ring2 and ring3, dog0 and dog1, dog2
   * - East
     - grad0 and grad1, grad2 and grad3, grad4 and grad5, dog3

The outline is derived from the measured cell area at 53% utilization. At RTL freeze it was
2071.20 um wide by 3099.60 um tall. The BIST broadcast change after freeze (design review D5) added
about 28,000 um2 of cells, so the outline was derived again from the starting cell area of
1,243,393 um2: 2079.84 um wide by 3114.72 um tall, 6.478 mm2. That outline is held. The RTL changes
made after it (design review D7, D14 and D15) brought the starting cell area down to 1,211,958 um2,
so the core is derived from that figure at 53% (2050.08 um by 3076.92 um), and the rest of the
outline is a margin of 14.88 um on the west and east and 18.90 um on the north and south. The
channels were sized for routing rather than for cells. Each pair channel is 175 um tall, because it
carries the pins of four macros and the wires that every wrapper shares, and the column channel is
100 um wide, because nets that join channels on different rows can only run north and south there
or in the logic strip. The south channel is 100 um, the logic strip keeps the rest of the width
(370.56 um), and a strip of about 19 um is left along the north edge of the core. The SRAM grid's Metal5 straps are 3 um wide every 40 um, which
leaves most of Metal5 over the macros to signals.

Each macro's input registers and read-data register sit in its channel. The orientation engine
sits in the logic strip at mid-height, beside the kp_* pins that it feeds. Signals route on Metal2
to TopMetal1. The grid has Metal1 rails, Metal5 straps and TopMetal1 straps running north to south,
with Metal5 stripes across the macros' Metal4 supply pins. Each rail is fed by six TopMetal1 pins,
three on the north edge and three on the south edge. The TopMetal1 straps are 10 um wide and
alternate between VDD and VSS about every 20 um over the logic strip and the column channel, and
every 25 um over the macro columns, where TopMetal1 alone carries signals north and south. Each
span between two places where rows start or end (the core's edges, the logic strip's east end
and the column channel's two ends) takes a whole number of such steps, with a strap centred on
each end. The next strap, of the other rail, sits 15 um from it, 5 um clear, so that both rails
have a strap within 10 um of the strip's and the channel's ends. At the core's edges the strap
lies inside the core, and the other rail's nearest strap is 20 um (west) and 25 um (east) from
the rows' end. The Metal5 straps in the rows are 2.5 um wide, in the middle of every second row,
VDD and VSS in turn. Most of the drop under BIST is taken spreading out from the six taps, across
on Metal5 and along on TopMetal1, so each rail takes about a quarter of TopMetal1 over the rows,
a fifth over the macros, and a sixth of Metal5 in the rows. Each rail crossing under a TopMetal1
strap takes a via stack four cuts wide rather than the strap's full 10 um, which leaves Metal2 to
Metal4 under the straps to signals.

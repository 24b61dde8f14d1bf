SIFT front end verification
===========================

The testbench drives ``sift_fe`` with frames that it computes itself, pixel by pixel, from the
integer formulas below. For every frame it compares the keypoint records that leave the block with
the records that the reference model computes for the same pixels and registers. Records of a frame
may arrive in any order, so the testbench compares them as a set. The model implements section
Algorithm of *SIFT front end specification* to the bit, and its expected records are stored in
``tests/cases`` as plain hex files that the testbench loads with ``$readmemh``.

Reference model
---------------

``model/sift_model.py`` takes an 8-bit image and the contrast threshold and returns the keypoint
records of the frame. It also keeps the intermediate arrays of every octave for debugging: the
octave input, levels 0 to 4, the four saturated DoG levels, DX, DY, the gradient magnitude and angle
bin, and the candidates as (level, x, y, v) in row order with level 1 first. The arrays are indexed
[row, column] in octave pixels.

The model is vectorized with numpy and takes about 3.5 s for a 1280x800 frame.
``model/test_model.py`` holds a second, literal implementation that follows the row-step text of the
specification pixel by pixel, with its own copy of the specification's tables. The tests compare
every intermediate array and every record of the two on three 128x96 frames.

Run the model tests from the repository root::

   python3 -m pytest model/test_model.py
   python3 model/test_model.py

The second form runs the same tests without pytest and prints one line per test. Both take about
25 s. Regenerate the expected files after any change to the model or the frames::

   python3 model/gen_cases.py

The script prints, for every case, the record count, the candidates per octave, the largest count
in any four and any five consecutive rows of each octave, and a timing sketch (see Workload). Its
output is deterministic, and the model tests fail when a file in ``tests/cases`` differs from what
the model gives.

Bench frames
------------

Every frame but rings (below) is the sum of a mid-grey base, a hash noise and a few layers of
blobs, clamped to 0..255. All arithmetic is on integers. Every operand of ``/`` and ``mod`` is
non-negative, so the usual truncating division of SystemVerilog gives the same results as the
floor division of the model.

Noise
^^^^^

For pixel (x, y), with 32-bit unsigned arithmetic that wraps::

   h = x * 0x9E3779B1 + y * 0x85EBCA6B
   h = h ^ (h >> 15)
   h = h * 0x2C1B3C6D
   h = h ^ (h >> 12)
   noise = (h >> 30) - 2

The noise is -2 to 1. For (1000, 300) the four values of h are 0xF90490CC, 0xF90562C5, 0x913839E1
and 0x91312A62, and the noise is 0.

Blob layer
^^^^^^^^^^

A layer places biquadratic blobs on a staggered lattice. It has cell width CW, cell height CH, phase
step S, column offset X, two squared radii R2S and R2L, and amplitude A. Its term at pixel (x, y)
is::

   u  = x + X
   i  = u / CW                      strip index
   p  = (i * S) mod CH              row phase of the strip
   dx = (u mod CW) - CW / 2
   t  = y + CH + CH / 2 - p
   dy = (t mod CH) - CH / 2
   r2 = R2L if (t / CH) is odd, else R2S
   d2 = dx * dx + dy * dy
   b  = A * (r2 - d2) * (r2 - d2) / (r2 * r2)   if d2 < r2, else 0
   term = -b if i is odd, else b

Blob centres lie at column i CW + CW/2 - X and at the rows that are p modulo CH. Every value fits
in a 32-bit signed integer.

Patterns
^^^^^^^^

The pixel is::

   pixel = clamp(128 + noise + sum of the layer terms, 0, 255)

where the layer terms are added only on the pattern's rows and the noise is added on every row.

.. list-table::
   :header-rows: 1

   * - Pattern
     - Rows with layers
     - CW
     - CH
     - S
     - X
     - R2S
     - R2L
     - A
   * - texture, layer 0
     - all
     - 16
     - 10
     - 3
     - 0
     - 6
     - 10
     - 32
   * - texture, layer 1
     - all
     - 32
     - 24
     - 2
     - 16
     - 26
     - 36
     - 32
   * - texture, layer 2
     - all
     - 64
     - 40
     - 12
     - 16
     - 100
     - 160
     - 32
   * - texture, layer 3
     - all
     - 64
     - 80
     - 24
     - 48
     - 380
     - 620
     - 28
   * - dots
     - all
     - 8
     - 5
     - 0
     - 0
     - 6
     - 6
     - 48
   * - band
     - 40 to 55
     - 6
     - 4
     - 0
     - 0
     - 6
     - 6
     - 48

Texture layer k is sized for octave k, and its two blob sizes are found at DoG levels 1 and 2 of
that octave. The texture never reaches the clamp, and its pixels lie between 72 and 183. Dots is a
grid of small blobs with a row of blobs every fifth row. Band is a denser grid, with a row of blobs
every fourth row, on rows 40 to 55 only.

Use these pixels to check an implementation of the formulas:

.. list-table::
   :header-rows: 1

   * - Pattern
     - x
     - y
     - Noise
     - Layer terms
     - Pixel
   * - texture
     - 0
     - 0
     - -2
     - 0, 32, 0, 9
     - 167
   * - texture
     - 8
     - 10
     - -1
     - 32, 0, 0, 0
     - 159
   * - texture
     - 24
     - 3
     - 0
     - -32, 0, 9, 0
     - 105
   * - texture
     - 16
     - 2
     - -1
     - 0, 0, 30, 0
     - 157
   * - texture
     - 169
     - 0
     - 0
     - 25, 0, 0, -13
     - 140
   * - texture
     - 416
     - 0
     - -2
     - 0, -25, 0, -6
     - 95
   * - texture
     - 728
     - 7
     - 0
     - -11, 0, -6, 0
     - 111
   * - texture
     - 700
     - 345
     - 1
     - 0, 0, 0, -16
     - 113
   * - texture
     - 1279
     - 799
     - -1
     - 0, 27, 0, 11
     - 165
   * - dots
     - 4
     - 0
     - 0
     - 48
     - 176
   * - dots
     - 5
     - 1
     - -1
     - 21
     - 148
   * - dots
     - 12
     - 5
     - 1
     - -48
     - 81
   * - band
     - 3
     - 36
     - 0
     - (outside the rows)
     - 128
   * - band
     - 3
     - 40
     - -2
     - 48
     - 174
   * - band
     - 9
     - 44
     - -2
     - -48
     - 78

Rings
^^^^^

A point is a candidate at both levels only when its DoG values at levels 0 to 3 go low, high, low,
high, or the reverse. No blob layer gives that, and no frame above has such a point. The rings
pattern has no noise and no layers. It places a target every 128 columns on row 48, the first at
column 64, and its pixel is::

   dx = (x mod 128) - 64
   dy = y - 48
   r  = floor(sqrt(dx * dx + dy * dy))
   pixel = P[r] if r < 46, else 128

The 46 ring pixels P come from ``tests/cases/rings.hex``. ``model/ring_profile.py`` measures how
each ring moves octave 3's DoG values around the target, fits the rings so that the centre is a
level-1 maximum above a level-2 minimum with the largest margin it can find, and writes the file.
Run it again only if the model's kernels change, then run ``model/gen_cases.py``. In a 128 x 96
frame the target gives octave 3's only candidates, level 1 with v = 29 and level 2 with v = -33,
both at (8, 6).

Cases
-----

Each case is one frame with its configuration. The expected end-of-frame record carries the error
flag and the counts below. Its frame number depends on the run.

.. list-table::
   :header-rows: 1

   * - Case
     - Pattern
     - W x H
     - CONTRAST
     - Stream
     - Error flag
     - Records
     - Dropped
   * - workload
     - texture
     - 1280 x 800
     - 0x050
     - whole
     - 0
     - 8019
     - 0
   * - texture_128x96
     - texture
     - 128 x 96
     - 0x050
     - whole
     - 0
     - 79
     - 0
   * - texture_192x104
     - texture
     - 192 x 104
     - 0x050
     - whole
     - 0
     - 132
     - 0
   * - texture_192x104_c070
     - texture
     - 192 x 104
     - 0x070
     - whole
     - 0
     - 102
     - 0
   * - dots_256x96
     - dots
     - 256 x 96
     - 0x050
     - whole
     - 0
     - 540
     - 0
   * - band_256x96
     - band
     - 256 x 96
     - 0x050
     - whole
     - 0
     - 135 minus dropped
     - more than 0
   * - short_128x96
     - texture
     - 128 x 96
     - 0x050
     - line 40 ends after 20 beats
     - 1
     - 78
     - 0
   * - cut_128x96
     - texture
     - 128 x 96
     - 0x050
     - lines 72 to 95 missing
     - 1
     - 59
     - 0
   * - texture_1280x304_c010
     - texture
     - 1280 x 304
     - 0x010
     - whole
     - 0
     - 4493 minus dropped
     - more than 0
   * - rings_128x96
     - rings
     - 128 x 96
     - 0x008
     - whole
     - 0
     - 38
     - 0

Note that after rst_n the active configuration is 1280 x 800 with contrast 0x040, so you must
commit FRAME_SIZE and CONTRAST before the first frame of a case.

Malformed streams
^^^^^^^^^^^^^^^^^

The repaired frames are sent as follows, and their expected records are those of the frame that
the pixel input builds by filling with zero pixels.

- short_128x96: line 40 carries its first 20 beats (pixels 0 to 79), the 20th with pix_tlast. Pixels
  80 to 127 of line 40 are 0. Every other line is whole.
- cut_128x96: lines 0 to 71 are whole. The next beat is the pix_tuser beat of the following frame,
  so lines 72 to 95 are 0. Send texture_128x96 as that following frame, which must close without
  the error flag.
- Long line: send texture_128x96 with line 20 carrying 35 beats. Beat 32 (the last of the line) has
  no pix_tlast, and the three extra beats carry any data with pix_tlast on the last. The pixels are
  unchanged, so the expected records are those of texture_128x96, with the error flag set.
- Beats without pix_tuser while the block is idle are discarded and leave no trace in the records.

Expected files
--------------

``tests/cases/<case>.hex`` holds the keypoint records of one case. Its first line is a comment that
names the generator, and two more comment lines give the case and the layout. Then follow one
word with the record count N and N keypoint records in ascending order, each as 16 hex digits.
End-of-frame records are not in the file. ::

   // texture_128x96: generated by model/gen_cases.py, do not edit
   // texture 128x96 contrast 0x050
   // count, then keypoint records in ascending order
   000000000000004f
   001002a3f7700099
   ...

Load a file into a ``logic [63:0]`` array with ``$readmemh``. Word 0 is N, and words 1 to N are the
records. For the band case, N is the model's candidate count, so the records received plus the
dropped count of the end-of-frame record must equal N. The same holds for texture_1280x304_c010,
which ``model/gen_cases.py`` lists apart from the other cases because its queues overflow.
``tests/cases/rings.hex`` is not a record file. It holds the ring pixels of the rings pattern, one
byte a line after two comment lines.

Workload
--------

The workload frame loads the candidate queues up to the design density of section Keypoint density
of the specification and no further. The texture's layer k gives octave k its candidates on a
staggered lattice, so every octave-0 row holds at most 8 of them and no row band is denser than the
rest.

.. list-table::
   :header-rows: 1

   * - Octave
     - Candidates
     - Largest in 4 rows (first row)
     - Queue
     - Largest in 5 rows
   * - 0
     - 6251
     - 32 (row 8)
     - 32
     - 40
   * - 1
     - 1236
     - 16 (row 132)
     - 16
     - 19
   * - 2
     - 361
     - 8 (row 5)
     - 8
     - 10
   * - 3
     - 171
     - 8 (row 5)
     - 8
     - 10

The contrast threshold is 0x050. With the reset value 0x040, octaves 2 and 3 pick up extra
candidates from the overlap of the coarse layers and exceed 8 in some bands.

With kp_tready held at 1 the workload frame must close with a dropped count of 0. The four-row
limit holds, but a queue can only stay within it if the engine orients each row's candidates while
the next rows are found. The timing sketch in ``model/gen_cases.py`` plays the scheduling rules of
the specification with a row step of W_k + 8 cycles and a fixed engine time per keypoint. It is a
rough check, not part of the bit-exact model.

.. list-table::
   :header-rows: 1

   * - Engine cycles a keypoint
     - Queue peaks, octaves 0 to 3
     - Dropped
     - Frame cycles
   * - 130
     - 26, 13, 7, 7
     - 0
     - 1,373,936
   * - 150
     - 26, 13, 7, 8
     - 0
     - 1,373,936
   * - 170
     - 28, 14, 8, 8
     - 36 (octaves 2 and 3)
     - 1,382,219

The octave 2 and 3 queues are the ones with the least margin. At one beat every 6 cycles (the
sensor run) the sketch gives the same peaks and 1,553,392 cycles.

Small frames
^^^^^^^^^^^^

Scheduling rule 3 keeps every pending candidate of octave k at y >= r - 4 while step r runs, so a
queue never holds more than four consecutive rows of candidates. In every case but band, no four
consecutive rows hold more candidates than the queue of their octave, so no candidate can be
dropped whatever the stalls on kp_tready. dots_256x96 comes closest, which keeps the octave-0
queue nearly full and the orientation engine busy for most of the frame.

In band_256x96 a single row holds 41 candidates. None of them can be oriented before gradient row
y + 4 is written, so that row alone overflows the 32-entry queue and the frame always drops
candidates. The timing sketch drops 54 of them.

Scale test
----------

The scale test checks that every blob from the smallest scale that octave 0 finds to the top of
octave 3 is found in at least one octave, that a blob at level 2's scale is found at level 2 in one
octave, and that no blob is found in two octaves. Each test frame is 512 x 384 with one Gaussian
blob, pixel = round(64 + 160 exp(-d^2 / (2 sigma^2))), centred at (256, 192), with contrast 0x040.
A blob is found in an octave when that octave gives a record at the blob's centre.

.. list-table::
   :header-rows: 1

   * - Blob sigma (octave-0 pixels)
     - Records
   * - 1.45
     - one, octave 0, level 2, at (256, 192)
   * - 2.7
     - one, octave 1, level 2, at (128, 96)
   * - 5.3
     - one, octave 2, level 2, at (64, 48)
   * - 10.6
     - one, octave 3, level 2, at (32, 24)

The model tests sweep sigma as follows:

.. list-table::
   :header-rows: 1

   * - Test
     - Sigma (octave-0 pixels)
     - Requirement
   * - ``test_every_blob_found``
     - 1.02^n, n = 0 to 125 (1.00 to 11.9)
     - Every blob is found in at least one octave
   * - ``test_coverage_check_fails_on_bad_input``
     - the same sweep with the level-3 taps 0 3 11 29 53 64 53 29 11 3 0, and a frame without a blob
     - The coverage check fails on both
   * - ``test_no_blob_in_two_octaves``
     - 2^(i/6), i = 0 to 21 (1.00 to 11.3)
     - No blob is found in two octaves

With the level-3 taps above, which the design used before finding D3 of *Design review*, the
coverage sweep misses 20 of its 126 blobs. A finer sweep, in steps of 2^(1/64), gives the scales
that each tested level finds, in octave-0 pixels, for both sets of taps:

.. list-table::
   :header-rows: 1

   * - Octave
     - Level 1
     - Level 2
     - Level 1, before D3
     - Level 2, before D3
   * - 0
     - 1.00 to 1.30
     - 1.33 to 1.71
     - 1.00 to 1.37
     - 1.39 to 1.53
   * - 1
     - 1.69 to 2.41
     - 2.44 to 3.27
     - 1.69 to 2.52
     - 2.55 to 2.87
   * - 2
     - 3.20 to 4.67
     - 4.72 to 6.46
     - 3.20 to 4.93
     - 5.04 to 5.67
   * - 3
     - 6.19 to 9.34, except 6.25 to 6.32
     - 9.44 to 12.78
     - 6.19 to 9.86, except 6.25 to 6.32
     - 9.96 to 11.22

Before D3 the sweep found blobs of 1.55 to 1.67, 2.90 to 3.16 and 5.74 to 6.32 (except 6.19) in no
octave, and a blob of 4.98, where DoG levels 1 and 2 of octave 2 are equal at the centre. Nearly the
same gaps appear in floating point. With the current taps adjacent octaves overlap for this blob,
and blobs of 1.69 to 1.71, 3.20 to 3.27, 6.19 and 6.39 to 6.46 are found in two octaves. In that sweep the only blob
found nowhere is 1.31, where DoG levels 1 and 2 of octave 0 are both -549 at the centre, so
neither is a strict extremum. A finer probe finds two such holes at ties between DoG levels, sigma
1.314 to 1.316 and 4.692 to 4.732 (about 0.9% wide), which the coverage sweep of 2% steps passes
over. Such a tie can occur wherever two tested levels meet. A blob near 1.1 pixels also gives records on a ring 3 pixels
from its centre, and one of 1.34 on a ring 4 pixels from it, all in octave 0.

The blob of the tests above is a strong one. A sweep of the reference model at commit 7303fec
with two weaker blobs, and the test's blob again, in steps of 0.001 from 1.0 to 12 (0.0001 around
each hole, 0.0002 over every boundary and tie region), finds holes at the octave boundaries as well
as at the level ties. It is not one of the model tests. Blobs of the following sigma are found in
no octave:

.. list-table::
   :header-rows: 1

   * - Blob
     - At octave boundaries
     - At level ties within an octave
   * - 160 on 64 (the tests' blob)
     - none
     - 1.313 to 1.317, 2.413 to 2.415, 2.422 to 2.428, 4.690 to 4.733 (three pieces), 9.498 to
       9.500
   * - 100 on 60
     - 6.416 to 6.473 (octaves 2 and 3)
     - 1.303 to 1.313, 1.318 to 1.323, 4.669 to 4.734, 9.401 to 9.525 (three pieces)
   * - 40 on 120
     - 1.730 to 1.769 and 1.855 to 1.864 (octaves 0 and 1), 3.248 to 3.292 (octaves 1 and 2),
       6.338 to 6.352 (octaves 2 and 3)
     - 1.004 to 1.010, 1.311 to 1.318, 2.444 to 2.446, 4.729 to 4.808, 9.464 to 9.580

At a boundary hole octave k's level 2 has lost to its level 3, and octave k+1's level 1 ties with
or loses to its level 0, both within one rounding step of the DoG values at the centre. These holes
are measured misses, and design review D3 stays open for them and for the ties. The level-tie
holes near 2.42 and 9.50 of the tests' blob are narrower than the coverage sweep's 2% steps and are
not in ``test_blob_found_at_level_ties`` either.

Three model tests fail with the current taps and are kept as listed misses:

- ``test_blob_found_at_level_ties`` finds no octave for the blobs of sigma 1.314 to 1.316 and
  4.692 to 4.732.

- ``test_no_blob_in_two_octaves`` finds the blob of sigma 6.35 in octaves 2 and 3, which lies in
  the overlap.
- ``test_densities`` counts 17 candidates in four consecutive octave-1 rows of the workload frame
  (rows 240 to 243), one more than the octave-1 queue. The extra candidate is a level-2 blob at
  x = 400, y = 241 of octave 1 that the earlier taps missed. The timing sketch still gives an octave-1 queue peak of
  14 and no drops, and bench run ``workload`` passes.

Test plan
---------

The testbench has one run for each line. Each run checks its end-of-frame records and, unless the
table says otherwise, that the records of every frame equal the expected file as a set.

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
     - What it shows
     - Finding
   * - workload
     - workload, pixels offered every cycle, kp_tready always 1
     - Every record of the workload frame at the design density, no drops, frame cycles (goal
       1,450,000). It is also the power workload
     -
   * - sensor
     - workload, one beat every 6 cycles
     - The sensor-paced frame closes within the 1,800,000-cycle frame period
     - R10
   * - frames
     - texture_192x104, then texture_128x96 after a commit, random kp_tready stalls
     - Back-to-back frames with a size change, no interleaving of frames, records only delayed by
       stalls
     - R3
   * - commit
     - texture_128x96 with a commit of 192 x 104 and 0x070 during the frame, then
       texture_192x104_c070
     - The frame in flight keeps its configuration and the next frame takes the new one.
       Register reads, PSLVERR cases
     - R4
   * - dense_band
     - band_256x96, then rings_128x96 after a commit
     - Dropped count above 0, every record in the expected set, records plus dropped equal N.
       Then a point found at both levels, whose level-2 candidate the extremum sends a cycle late
       with its column counted back by one more, gives both records
     - R1
   * - stall
     - dots_256x96, kp_tready low for stretches of two octave-0 row steps or more
     - A full queue and a full output FIFO stall the row steps without dropping candidates
     -
   * - malformed
     - short_128x96, the long line, cut_128x96, texture_128x96, beats before pix_tuser
     - Repairs close each frame with the error flag and the next good frame is processed correctly
     -
   * - low_contrast
     - texture_1280x304_c010
     - Thousands of candidates, many of them within a few units of the 26-neighbour compare or of
       the edge test's limit, so that one wrong bit adds or loses a candidate. Every record in the
       expected set, records plus dropped equal N
     -
   * - resets
     - texture_128x96, texture_192x104, short_128x96, band_256x96
     - Each reset alone in mid-traffic, and an access in the first cycle after its release. With
       test_mode high, apb_pready and pix_tready rise fewer cycles after preset_n and rst_n than
       with it low, because the reset synchronizers are bypassed, and apb_pready falls at once.
       The four status registers keep their values across rst_n alone after one frame (a
       repaired one, so ERROR_COUNT is 1) and after two (the second with drops), each read 20
       pclk cycles after the pulse and again once the next frame has started. The next frame's
       record then shows the counts since rst_n. An rst_n pulse 2 clk cycles after an
       end-of-frame record leaves still lets that record's counts reach the registers
     - Weaknesses: the registers are read at those points, not watched throughout the frame,
       and the pulse during a status update is tried at one offset. A pulse after one frame
       holds a nonzero ERROR_COUNT, and DROP_COUNT is nonzero only across the pulse after two
       frames. rst_n with preset_n, preset_n around an end-of-frame record, and the counters'
       saturation and wrap are not tried
   * - bist
     - none
     - March C- and the functional-port pass through the TAP, BIST cycles (goal 11,999). TMS is
       driven from the first tck edge after trst_n rises
     - R6
   * - bist_fail
     - none
     - A stuck bit in grad3 gives pass 0 and the fail bit and first failing address of that macro
     -
   * - model tests
     - scale test frames, three 128 x 96 frames against the literal reference
     - Every blob of the coverage sweep is found in at least one octave, a blob at level 2's scale
       is found at level 2 in one octave; the tests of blobs in two octaves and at the level ties
       are listed misses
     - R2, D3

The findings that the plan covers are:

.. list-table::
   :header-rows: 1

   * - Finding
     - Subject
   * - R1
     - A candidate that finds its queue full is dropped and counted
   * - R2
     - Five scales per octave, so that a blob is found at one tested level of one octave
   * - R3
     - Back-to-back frames with a size change and kp_tready stalls
   * - R4
     - A commit during a frame takes effect at the next frame
   * - R6
     - TMS is honoured from the first tck edge after trst_n rises
   * - R10
     - A sensor-paced frame finishes within the 60 frames/s period

Mutants that survive
--------------------

The sign-off command's mutants check (the checks of ``make function``), run on the RTL of 7303fec
with the bench that checks the status registers in run ``resets``, caught 29 of 30 mutants over all modules
and 18 of 20 in control logic, above the bars of 26 and 14. The check proved one more mutant
equivalent and set aside 27, the horizontal filter's level register without its reset, by its own
rule and without proof. The survivors 28, 91 and 96 are the same changes as 27, 91 and 96 of the
draw at a4e1d88, where 26 was the mutant now set aside. Traced through the RTL, none of them
changes an output of the block, so no run of the testbench can catch them. Only 91 is backed by a
proof, run on the BIST engine as it was before D14. The engine after D14 was proved equal to that
one on every output, but the mutant itself was not proved again. 27, 28 and 96 rest on the trace
below:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no run catches it
   * - 27 (set aside)
     - The horizontal filter's level register loses its reset (rtl/sfe_hfilter.sv)
     - The register loads on every clk edge, and while the reset holds it loads 0, because the
       part sums and the held outer pair of level 4 that it adds are all reset. The core reset is
       released two clk edges after rst_n rises, so the register is 0 at release with or without
       its reset. Only with test_mode high, which bypasses the reset synchronizer, can an rst_n
       pulse between two clk edges leave an old value for one cycle, and no valid flag is set then
   * - 28
     - The DoG unit's tail term stuck at 0 in ``in_valid || tail`` (rtl/sfe_dog.sv)
     - The term lets the unit count on through the short last word of a row (the last W_k mod 5
       columns) and write it to the row store. Without it that word keeps an older row's values.
       The extremum tests columns 5 to W_k - 6 and reads at most one column to the right, so it
       never uses a column of the short word and no record changes
   * - 91
     - The BIST engine's CLAIM case match inverted, in the logic of ``element``
       (rtl/sfe_bist.sv)
     - ``element`` is then no longer cleared in CLAIM but at count 2 of SWITCH and of DRAIN.
       Every March pass ends in SWITCH, so ``element`` is 0 whenever MARCH begins, and only MARCH
       reads it. A proof of sfe_bist alone, outside the project's checks, found every output equal
       from a start of zeros (the mutant written out as RTL, the address clock gate as an enable,
       ABC's pdr). With the clear in SWITCH removed as well, the same proof found a difference at
       cycle 10,412, in a second BIST run
   * - 96
     - The second-entry load of octave 3's queue entry 5 stuck at 0 (rtl/sfe_cand_queue.sv)
     - A second-entry load needs two candidates pushed in one cycle. The extremum sends the two
       candidates of a point found at both levels in separate cycles, because ``cand_valid`` has
       at most one bit set, so no queue ever takes two entries at once. rings_128x96 has such a
       point, and the bench checks both of its records

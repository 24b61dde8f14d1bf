SIFT front end interface
========================

This document states what you see at the ports and registers of ``sift_fe``, fully enough to
verify the block from. The algorithm that turns pixels into records is in *SIFT front end
specification*, section Algorithm.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - clk
     - in
     - 1
     -
     - Core clock, 108 MHz
   * - rst_n
     - in
     - 1
     - async
     - Core reset, active low
   * - pclk
     - in
     - 1
     -
     - APB clock, 50 MHz
   * - preset_n
     - in
     - 1
     - async
     - APB reset, active low
   * - tck
     - in
     - 1
     -
     - TAP clock, 20 MHz
   * - trst_n
     - in
     - 1
     - async
     - TAP reset, active low
   * - tms, tdi
     - in
     - 1
     - tck rising
     - TAP mode select and data in
   * - tdo, tdo_en
     - out
     - 1
     - tck falling
     - TAP data out and its enable
   * - test_mode
     - in
     - 1
     - static
     - Scan test mode, 0 in functional use
   * - scan_en
     - in
     - 1
     -
     - Scan shift enable, 0 in functional use
   * - scan_in, scan_out
     - in, out
     - 16 each
     -
     - Scan chains (see *Test description*)
   * - pix_tdata
     - in
     - 32
     - clk
     - Four pixels, pixel 4n in bits 7..0, pixel 4n+3 in bits 31..24
   * - pix_tvalid, pix_tuser, pix_tlast
     - in
     - 1
     - clk
     - Beat valid, first beat of a frame, last beat of a line
   * - pix_tready
     - out
     - 1
     - clk
     - Beat accepted when tvalid and tready are high at a rising clk edge
   * - kp_tdata
     - out
     - 64
     - clk
     - Keypoint or end-of-frame record
   * - kp_tvalid, kp_tlast
     - out
     - 1
     - clk
     - Record valid, end-of-frame record
   * - kp_tready
     - in
     - 1
     - clk
     - Record taken when tvalid and tready are high at a rising clk edge
   * - apb_paddr
     - in
     - 12
     - pclk
     - Byte address; bits 1..0 are ignored
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1
     - pclk
     - APB3 control
   * - apb_pwdata, apb_prdata
     - in, out
     - 32 each
     - pclk
     - Write and read data
   * - apb_pready, apb_pslverr
     - out
     - 1
     - pclk
     - Ready and error

The AXI4-Stream ports follow the AXI4-Stream rules: a source holds its data stable while valid is
high and tready low, and valid never waits for ready.

Pixel stream
------------

A frame is H lines of W/4 beats, where W and H are the active frame size. The first beat of a
frame carries pix_tuser = 1 and the last beat of each line carries pix_tlast = 1. Pixels are
8-bit, left to right in each beat and each line.

Normal operation: while the block is idle, it accepts the beat that carries tuser as the first
beat of the frame and takes the active configuration (see Commit) before it processes that beat.
pix_tready is driven from a register, so it never depends on the beat offered in the same cycle. It then accepts beats as fast as
its row storage allows, up to one a cycle. After the frame's last beat, pix_tready stays low until
that frame's end-of-frame record has left on the keypoint stream. One frame is in flight at a time.

Malformed streams are repaired so that every frame closes and the next good frame is processed
correctly. Each repaired frame closes with the error flag in its end-of-frame record.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A beat without tuser while idle
     - Accepted and discarded (no error)
   * - A line ends (tlast) before W/4 beats
     - The rest of the line is filled with zero pixels; error
   * - A line has no tlast on beat W/4
     - The line ends there; the following beats are accepted and discarded up to and including the
       next beat with tlast; error. On the frame's last line the following beats are excess beats
       (last row). A beat with tuser among them is an early tuser
   * - tuser on a beat before the frame's last line is complete
     - The beat is accepted and held inside the block, and pix_tready goes low. The missing pixels
       of the frame are filled with zeros, the frame closes with the error flag, and the held beat
       then starts the next frame. No further beat is accepted until that end-of-frame record has
       left
   * - Excess beats after the frame's last beat
     - Held by pix_tready low until the end-of-frame record leaves, then discarded as beats without
       tuser while idle

While a BIST run is in progress, or rst_n is asserted, pix_tready is low. Up to two beats accepted
as a run starts are held, and their frame starts when the run has ended.

Keypoint stream
---------------

Each frame gives its keypoint records, in any order, each keypoint exactly once unless its
candidate was dropped, then exactly one end-of-frame record with kp_tlast = 1. Records of one frame
never interleave with another frame's.

.. list-table:: Keypoint record (kp_tlast = 0)
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - 0
   * - 62..61
     - Octave k
   * - 60
     - DoG level: 0 for level 1, 1 for level 2
   * - 59..49
     - x, column in octave k
   * - 48..38
     - y, row in octave k
   * - 37..32
     - Orientation bin, 0 to 35
   * - 31..20
     - DoG value v, 12-bit signed, 8.4 fixed point
   * - 19..0
     - Smoothed histogram peak s[b]

.. list-table:: End-of-frame record (kp_tlast = 1)
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - 1
   * - 62
     - Error flag: the frame was repaired (see Pixel stream)
   * - 61..48
     - 0
   * - 47..32
     - Candidates dropped in this frame, saturating at 65,535
   * - 31..16
     - Keypoint records of this frame, saturating at 65,535
   * - 15..0
     - Frame number, counting from 0 after rst_n, wrapping

A candidate is dropped when its octave's queue is full (32, 16, 8 and 8 entries for octaves 0 to
3). A stall on kp_tready only delays records, because no row step starts while the output FIFO is
full.

Registers
---------

The registers are in the pclk domain. Accesses have no wait states. apb_pready is low while
preset_n is asserted and during its synchronized release.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x53464501
     - Block identifier
   * - 0x004
     - CTRL
     - W, R
     - 0
     - Write bit 0 = 1 to commit the staging set. Read bit 0: commit pending
   * - 0x008
     - FRAME_SIZE
     - RW
     - 1280, 800
     - Bits 10..0 width W, bits 25..16 height H
   * - 0x00C
     - CONTRAST
     - RW
     - 0x040
     - Bits 11..0 contrast threshold T_c on abs(DoG), 8.4 fixed point
   * - 0x010
     - FRAME_COUNT
     - RO
     - 0
     - Bits 15..0 frames completed, wrapping
   * - 0x014
     - KP_COUNT
     - RO
     - 0
     - Bits 15..0 keypoint records of the last completed frame
   * - 0x018
     - DROP_COUNT
     - RO
     - 0
     - Bits 15..0 candidates dropped in the last completed frame
   * - 0x01C
     - ERROR_COUNT
     - RO
     - 0
     - Bits 7..0 frames closed with the error flag, saturating at 255

Unused bits read as 0. apb_pslverr is set, and nothing changes, for an unmapped address (which
reads 0), a write to a read-only register, a FRAME_SIZE write whose width is not a multiple of 64
in 128..1280 or whose height is not a multiple of 8 in 96..800, and a commit while one is pending.

Commit
^^^^^^

FRAME_SIZE and CONTRAST are staging registers, written at any time, and read back what was written.
A commit copies them into the shadow set and makes the commit pending. The core takes the shadow
set when the next frame starts, before it processes that frame's first beat, and the commit then
stops being pending. A frame therefore runs on one configuration, the one committed before it started.
A commit completed at least one clk cycle before a frame's first beat is accepted is taken by
that frame, and one completed after that beat is accepted is not. One completed in between can be
taken or not. A held first beat (an early tuser, or beats held over a BIST run) starts its frame
when the frame or run that held it has ended. That frame takes a commit completed at least one clk
cycle before then, and none completed more than two clk cycles after.

The status registers are updated when a frame's end-of-frame record leaves, and reach the pclk
domain within one clk cycle and four pclk cycles.

Resets
------

Each reset acts on its own domain only.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - rst_n
     - The frame in flight is abandoned without an end-of-frame record. Queues, FIFO and counters
       clear, and the active configuration returns to 1280 x 800 and contrast 0x040. A BIST run
       stops and its result clears. pix_tready and kp_tvalid are low while rst_n is asserted and
       until its synchronized release. A pending commit stays pending and is taken at the next
       frame start. A commit that a frame took fewer than five pclk cycles before rst_n can stay
       pending, and the next frame then takes it again. The status registers keep their values
       until the next end-of-frame record, which shows the counts since rst_n.
   * - preset_n
     - Staging registers return to their reset values, a pending commit is withdrawn, and the
       status copies clear and stay 0 until the next end-of-frame record, also when one left while
       preset_n was asserted. The shadow set keeps its contents, so a core that is taking it at that
       moment takes a whole committed set. apb_pready is low while preset_n is asserted.
   * - trst_n
     - The TAP controller goes to Test-Logic-Reset and IDCODE is selected. The BIST start request
       clears, which does not start or stop a run. TMS is honoured from the first rising tck edge
       after trst_n rises.

The first access after a reset ends is served normally: a pixel beat, a keypoint handshake, an APB
transfer or a TAP edge in the first cycle after the release.

TAP
---

IEEE 1149.1 with a 4-bit instruction register. TDO changes on the falling edge of tck, and tdo_en
is high only in Shift-IR and Shift-DR.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0001 (after reset)
     - 32 bits, 0x15F1E001
   * - BYPASS
     - 1111, and every code not listed
     - 1 bit
   * - BIST_CTRL
     - 0010
     - 1 bit, the BIST start request. A run starts when the request goes from 0 to 1 and no frame
       is in flight; a request made during a frame waits for its end. A request made during a
       frame starts a run at the frame's end even if it is cleared before then. A request that
       rises during a run starts nothing
   * - BIST_STATUS
     - 0011
     - 156 bits, shifted out from bit 0: bit 0 done, bit 1 pass, bits 2..15 fail of macros 0 to 13,
       bits 16+10i to 25+10i the first failing address of macro i. Zero until done

Capture-IR loads 0101. Capture-DR loads the IDCODE value, the current start request for
BIST_CTRL, the result for BIST_STATUS and 0 for BYPASS. Reaching Test-Logic-Reset through TMS has
the same effect as trst_n. Macros are numbered ring0..ring3 (0 to 3), dog0..dog3 (4 to 7) and
grad0..grad5 (8 to 13). A run takes under 12,000 clk cycles from its start to done, and pix_tready
is low while it runs. The memories' contents are lost, which frames do not depend on.

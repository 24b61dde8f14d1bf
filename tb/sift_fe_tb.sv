// SIFT front end testbench

module sift_fe_tb;

    // Clocks
    localparam real PCLK_PERIOD_NS = 20.0;
    localparam real TCK_PERIOD_NS = 50.0;

    // Inputs change this long after the edge, because Verilator runs a task's nonblocking
    // assignment as a blocking one and the design would see it at the same edge
    localparam real DRIVE_SKEW_NS = 0.5;

    real  clk_period_ns = 9.26;
    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic tck = 1'b0;

    initial begin
        void'($value$plusargs("period_ns=%f", clk_period_ns));
        forever #(clk_period_ns / 2.0) clk = ~clk;
    end

    // Runs park tck, and the full-frame runs pclk too, while they wait for frames, because every
    // edge costs Verilator a time step. An APB or TAP access starts its clock again. pclk keeps
    // running elsewhere, as the status copies cross into its domain at the end of every frame.
    bit pclk_run = 1'b1;
    bit tck_run = 1'b1;

    // Start pclk and tck out of phase with clk, as the three are asynchronous
    initial begin
        #3.1;
        forever begin
            #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
            if (!pclk && !pclk_run)
                wait (pclk_run);
        end
    end

    initial begin
        #7.7;
        forever begin
            #(TCK_PERIOD_NS / 2.0) tck = ~tck;
            if (!tck && !tck_run)
                wait (tck_run);
        end
    end

    // Design
    logic        rst_n = 1'b0;
    logic        preset_n = 1'b0;
    logic        trst_n = 1'b0;
    logic        tms = 1'b1;
    logic        tdi = 1'b0;
    logic        tdo;
    logic        tdo_en;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [15:0] scan_in = '0;
    logic [15:0] scan_out;
    logic [31:0] pix_tdata = '0;
    logic        pix_tvalid = 1'b0;
    logic        pix_tuser = 1'b0;
    logic        pix_tlast = 1'b0;
    logic        pix_tready;
    logic [63:0] kp_tdata;
    logic        kp_tvalid;
    logic        kp_tlast;
    logic        kp_tready = 1'b1;
    logic [11:0] apb_paddr = '0;
    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite = 1'b0;
    logic [31:0] apb_pwdata = '0;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;

    sift_fe dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .pclk        (pclk),
        .preset_n    (preset_n),
        .tck         (tck),
        .trst_n      (trst_n),
        .tms         (tms),
        .tdi         (tdi),
        .tdo         (tdo),
        .tdo_en      (tdo_en),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out),
        .pix_tdata   (pix_tdata),
        .pix_tvalid  (pix_tvalid),
        .pix_tuser   (pix_tuser),
        .pix_tlast   (pix_tlast),
        .pix_tready  (pix_tready),
        .kp_tdata    (kp_tdata),
        .kp_tvalid   (kp_tvalid),
        .kp_tlast    (kp_tlast),
        .kp_tready   (kp_tready),
        .apb_paddr   (apb_paddr),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr)
    );

    // Registers, instructions and constants of the interface
    localparam logic [11:0] REG_ID          = 12'h000;
    localparam logic [11:0] REG_CTRL        = 12'h004;
    localparam logic [11:0] REG_FRAME_SIZE  = 12'h008;
    localparam logic [11:0] REG_CONTRAST    = 12'h00C;
    localparam logic [11:0] REG_FRAME_COUNT = 12'h010;
    localparam logic [11:0] REG_KP_COUNT    = 12'h014;
    localparam logic [11:0] REG_DROP_COUNT  = 12'h018;
    localparam logic [11:0] REG_ERROR_COUNT = 12'h01C;

    localparam logic [31:0] BLOCK_ID = 32'h5346_4501;
    localparam logic [31:0] IDCODE_VALUE = 32'h15F1_E001;
    localparam logic [3:0]  IR_IDCODE = 4'b0001;
    localparam logic [3:0]  IR_BIST_CTRL = 4'b0010;
    localparam logic [3:0]  IR_BIST_STATUS = 4'b0011;
    localparam logic [3:0]  IR_BYPASS = 4'b1111;
    localparam logic [3:0]  IR_CAPTURE = 4'b0101;
    localparam int          STATUS_BITS = 156;
    localparam int          MACROS = 14;

    // Run state
    string  test_name = "workload";
    longint cycle = 0;
    longint watchdog_cycles = 0;
    int     errors = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    function automatic void fail(string message);
        errors++;
        if (errors <= 40)
            $display("BENCH FAIL %s at %0.1f ns (clk cycle %0d): %s", test_name, $realtime, cycle,
                     message);
    endfunction

    function automatic void note(string message);
        $display("[%0.1f ns, cycle %0d] %s", $realtime, cycle, message);
    endfunction

    task automatic finish_run();
        repeat (4) @(posedge clk);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %s: %0d errors", test_name, errors);
        end
        $finish;
    endtask

    // Stop a run that hangs
    always @(posedge clk) begin
        if (watchdog_cycles > 0 && cycle >= watchdog_cycles) begin
            errors++;
            $display("BENCH FAIL %s: watchdog expired after %0d clk cycles", test_name, cycle);
            $finish;
        end
    end

    // ------------------------------------------------------------------
    // Keypoint stream monitor
    // ------------------------------------------------------------------

    typedef struct packed {
        int          first;
        int          last;
        logic [63:0] eof;
        longint      eof_cycle;
    } closed_frame_t;

    logic [63:0]   records [$];
    closed_frame_t closed_frames [$];
    int            open_frame_first = 0;
    int            abandoned_records = 0;
    int            eof_count = 0;

    logic          kp_stalled = 1'b0;
    logic [63:0]   kp_held_data;
    logic          kp_held_last;
    logic          rst_n_seen = 1'b0;
    longint        tail_from_cycle = -1;
    bit            tail_cut = 1'b0;
    longint        held_beat_cycle = -1;
    int            beats_taken = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            if (kp_tvalid)
                fail("kp_tvalid high while rst_n is asserted");
            if (pix_tready)
                fail("pix_tready high while rst_n is asserted");
            if (records.size() > open_frame_first)
                abandoned_records += records.size() - open_frame_first;
            open_frame_first = records.size();
            kp_stalled <= 1'b0;
        end else begin
            if (!rst_n_seen) begin
                if (kp_tvalid)
                    fail("kp_tvalid high in the first cycle after rst_n release");
                if (pix_tready)
                    fail("pix_tready high in the first cycle after rst_n release");
            end

            // Check the stream holds a stalled record
            if (kp_stalled && !(kp_tvalid && kp_tdata == kp_held_data && kp_tlast == kp_held_last))
                fail($sformatf("keypoint record changed while stalled: %016h -> %016h (valid %0d)",
                               kp_held_data, kp_tdata, kp_tvalid));

            if (kp_tvalid && kp_tready) begin
                if (kp_tlast) begin
                    closed_frames.push_back('{first: open_frame_first, last: records.size(),
                                              eof: kp_tdata, eof_cycle: cycle});
                    open_frame_first = records.size();
                    eof_count++;
                end else begin
                    records.push_back(kp_tdata);
                end
            end
            kp_stalled <= kp_tvalid && !kp_tready;
            kp_held_data <= kp_tdata;
            kp_held_last <= kp_tlast;
        end
        rst_n_seen <= rst_n;
        if (rst_n && pix_tvalid && pix_tready)
            beats_taken++;

        // Check one frame in flight: nothing is taken between a last beat and its end-of-frame record
        // A cut frame's next first beat may be taken and held once; nothing else until the record
        if (!rst_n || (kp_tvalid && kp_tready && kp_tlast)) begin
            tail_from_cycle = -1;
            tail_cut = 1'b0;
        end else if (pix_tvalid && pix_tready && tail_from_cycle >= 0 && cycle > tail_from_cycle) begin
            if (tail_cut && pix_tuser) begin
                tail_cut = 1'b0;
                held_beat_cycle = cycle;
            end else begin
                fail($sformatf("beat accepted %0d cycles after a frame's last beat, before its end-of-frame record",
                               cycle - tail_from_cycle));
            end
        end
    end

    // Keypoint stream ready: a share of cycles, or held low by the run
    int ready_percent = 100;
    bit ready_hold_low = 1'b0;

    always @(posedge clk) begin
        if (ready_hold_low)
            kp_tready <= 1'b0;
        else if (ready_percent >= 100)
            kp_tready <= 1'b1;
        else
            kp_tready <= ($urandom_range(99) < ready_percent);
    end

    // ------------------------------------------------------------------
    // APB master
    // ------------------------------------------------------------------

    task automatic apb_transfer(input bit write, input logic [11:0] address,
                                input logic [31:0] write_data, output logic [31:0] read_data,
                                output bit error, input bit allow_wait = 1'b0);
        int waits;

        pclk_run = 1'b1;
        @(posedge pclk);
        #(DRIVE_SKEW_NS);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = write_data;

        @(posedge pclk);
        #(DRIVE_SKEW_NS);
        apb_penable = 1'b1;

        waits = 0;
        @(posedge pclk);
        while (!apb_pready && waits < 1000) begin
            waits++;
            @(posedge pclk);
        end
        if (!apb_pready)
            fail($sformatf("APB %s of 0x%03h never completed", write ? "write" : "read", address));
        else if (waits > 0 && !allow_wait)
            fail($sformatf("APB %s of 0x%03h took %0d wait states", write ? "write" : "read",
                           address, waits));
        read_data = apb_prdata;
        error = apb_pslverr;
        #(DRIVE_SKEW_NS);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data,
                             input bit expect_error = 1'b0);
        logic [31:0] unused;
        bit          error;
        apb_transfer(1'b1, address, data, unused, error);
        if (error != expect_error)
            fail($sformatf("APB write 0x%08h to 0x%03h: PSLVERR %0d, expected %0d", data, address,
                           error, expect_error));
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] data,
                            input bit expect_error = 1'b0);
        bit error;
        apb_transfer(1'b0, address, 32'h0, data, error);
        if (error != expect_error)
            fail($sformatf("APB read of 0x%03h: PSLVERR %0d, expected %0d", address, error,
                           expect_error));
    endtask

    task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected,
                              input string what);
        logic [31:0] data;
        apb_read(address, data);
        if (data !== expected)
            fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, data,
                           expected));
    endtask

    function automatic logic [31:0] size_word(int width, int height);
        return (32'(height) << 16) | 32'(width);
    endfunction

    // Stage a configuration and commit it
    task automatic commit_config(int width, int height, int contrast);
        apb_write(REG_FRAME_SIZE, size_word(width, height));
        apb_write(REG_CONTRAST, 32'(contrast));
        apb_write(REG_CTRL, 32'h1);
        note($sformatf("committed %0dx%0d, contrast 0x%03h", width, height, contrast));
    endtask

    // Poll CTRL until the commit is no longer pending
    task automatic wait_commit_taken(string what);
        logic [31:0] data;
        int          polls;
        polls = 0;
        do begin
            apb_read(REG_CTRL, data);
            polls++;
        end while (data[0] && polls < 200);
        if (data[0])
            fail($sformatf("%s: commit still pending", what));
    endtask

    // ------------------------------------------------------------------
    // TAP master
    // ------------------------------------------------------------------

    longint tap_update_cycle;
    longint tap_capture_cycle;

    // Drive TMS and TDI for one tck edge and sample TDO at it
    task automatic tap_step(input bit mode_select, input bit data_in, output bit data_out);
        tck_run = 1'b1;
        @(negedge tck);
        tms = mode_select;
        tdi = data_in;
        @(posedge tck);
        data_out = tdo;
    endtask

    task automatic tap_move(input bit mode_select);
        bit unused;
        tap_step(mode_select, 1'b0, unused);
    endtask

    // Shift a register from Select-xx-Scan to Update and back to Run-Test/Idle
    task automatic tap_shift(input int length, input logic [255:0] data_in,
                             output logic [255:0] data_out, input bit stay_selected = 1'b0);
        bit bit_out;
        data_out = '0;
        tap_move(1'b0);
        tap_move(1'b0);
        tap_capture_cycle = cycle;
        for (int i = 0; i < length; i++) begin
            tap_step(i == length - 1, data_in[i], bit_out);
            if (tdo_en !== 1'b1)
                fail($sformatf("tdo_en low while shifting bit %0d", i));
            data_out[i] = bit_out;
        end
        tap_move(1'b1);
        tap_update_cycle = cycle;
        tap_move(stay_selected);
    endtask

    task automatic tap_instruction(input logic [3:0] code);
        logic [255:0] captured;
        tap_move(1'b1);
        tap_move(1'b1);
        tap_shift(4, 256'(code), captured);
        if (captured[3:0] !== IR_CAPTURE)
            fail($sformatf("Capture-IR gave %04b, expected 0101", captured[3:0]));
    endtask

    task automatic tap_data(input int length, input logic [255:0] data_in,
                            output logic [255:0] data_out);
        tap_move(1'b1);
        tap_shift(length, data_in, data_out);
    endtask

    // Walk to Test-Logic-Reset and then Run-Test/Idle
    task automatic tap_reset_by_tms();
        repeat (5) tap_move(1'b1);
        tap_move(1'b0);
    endtask

    // Release trst_n half a tck period before a rising edge that already sees TMS low
    task automatic tap_release_reset();
        @(negedge tck);
        tms = 1'b0;
        trst_n = 1'b1;
        @(posedge tck);
    endtask

    task automatic tap_check_idcode(string what);
        logic [255:0] captured;
        tap_data(32, '0, captured);
        if (captured[31:0] !== IDCODE_VALUE)
            fail($sformatf("%s: IDCODE reads 0x%08h, expected 0x%08h", what, captured[31:0],
                           IDCODE_VALUE));
        else
            note($sformatf("%s: IDCODE 0x%08h", what, captured[31:0]));
        @(negedge tck);
        if (tdo_en !== 1'b0)
            fail("tdo_en high in Run-Test/Idle");
    endtask

    // Shift IR and IDCODE across Pause-IR and Pause-DR, which must keep both registers
    task automatic tap_check_pauses();
        logic [31:0] value;
        logic [3:0]  captured;
        bit          bit_out;

        tap_move(1'b1);
        tap_move(1'b1);
        tap_move(1'b0);
        tap_move(1'b0);
        for (int i = 0; i < 4; i++) begin
            tap_step(i == 1 || i == 3, IR_IDCODE[i], bit_out);
            captured[i] = bit_out;
            if (i == 1) begin
                tap_move(1'b0);
                tap_move(1'b0);
                tap_move(1'b1);
                tap_move(1'b0);
            end
        end
        tap_move(1'b1);
        tap_move(1'b0);
        if (captured !== IR_CAPTURE)
            fail($sformatf("Capture-IR across Pause-IR gave %04b, expected 0101", captured));

        tap_move(1'b1);
        tap_move(1'b0);
        tap_move(1'b0);
        for (int i = 0; i < 32; i++) begin
            tap_step(i == 12 || i == 31, 1'b0, bit_out);
            value[i] = bit_out;
            if (i == 12) begin
                tap_move(1'b0);
                tap_move(1'b0);
                tap_move(1'b1);
                tap_move(1'b0);
            end
        end
        tap_move(1'b1);
        tap_move(1'b0);
        if (value !== IDCODE_VALUE)
            fail($sformatf("IDCODE across Pause-DR reads 0x%08h", value));
    endtask

    // Update-IR straight after Capture-IR loads 0101, which is not listed and so selects BYPASS
    task automatic tap_capture_only_instruction();
        tap_move(1'b1);
        tap_move(1'b1);
        tap_move(1'b0);
        tap_move(1'b1);
        tap_move(1'b1);
        tap_move(1'b0);
    endtask

    // ------------------------------------------------------------------
    // BIST through the TAP
    // ------------------------------------------------------------------

    logic [STATUS_BITS-1:0] bist_status;
    longint                 bist_start_cycle;
    longint                 bist_done_cycle;
    longint                 bist_poll_period;

    task automatic bist_request(input bit value);
        logic [255:0] unused;
        tap_instruction(IR_BIST_CTRL);
        tap_data(1, 256'(value), unused);
    endtask

    // Start a run and remember the cycle of the Update-DR edge
    task automatic bist_start();
        logic [255:0] unused;
        tap_instruction(IR_BIST_CTRL);
        tap_move(1'b1);
        tap_shift(1, 256'(1), unused);
        bist_start_cycle = tap_update_cycle;
        note("BIST start request");
    endtask

    // Poll bit 0 of BIST_STATUS with one-bit scans until it is set
    int bist_polls;

    task automatic bist_wait_done(input int max_polls, output bit done);
        logic [255:0] captured;
        longint       previous_capture;
        int           polls;

        tap_instruction(IR_BIST_STATUS);
        tap_move(1'b1);
        done = 1'b0;
        polls = 0;
        previous_capture = cycle;
        while (!done && polls < max_polls) begin
            previous_capture = tap_capture_cycle;
            tap_shift(1, '0, captured, 1'b1);
            done = captured[0];
            polls++;
        end
        bist_done_cycle = tap_capture_cycle;
        bist_poll_period = tap_capture_cycle - previous_capture;
        bist_polls = polls;

        // Return to Run-Test/Idle through Capture-DR, Exit1-DR and Update-DR
        tap_move(1'b0);
        tap_move(1'b1);
        tap_move(1'b1);
        tap_move(1'b0);
    endtask

    task automatic bist_read_status();
        logic [255:0] captured;
        tap_instruction(IR_BIST_STATUS);
        tap_data(STATUS_BITS, '0, captured);
        bist_status = captured[STATUS_BITS-1:0];
    endtask

    function automatic int bist_fail_address(int macro);
        return int'(bist_status[16 + 10 * macro +: 10]);
    endfunction

    // ------------------------------------------------------------------
    // Pixel stream source
    // ------------------------------------------------------------------

    typedef struct packed {
        logic [31:0] data;
        logic        user;
        logic        last;
        logic        tail;
        logic        cut;
    } beat_t;

    // Beats wait here until the source offers them; tail marks the last beat before an end-of-frame record
    beat_t  beat_queue [$];
    int     beat_spacing = 1;
    longint offer_cycle = -1;
    longint first_beats [$];

    // Offer queued beats, at most one every beat_spacing cycles, holding each until it is taken
    always @(posedge clk) begin
        bit taken;
        taken = pix_tvalid && pix_tready && beat_queue.size() > 0;
        if (taken) begin
            if (beat_queue[0].user)
                first_beats.push_back(cycle);
            if (beat_queue[0].tail) begin
                tail_from_cycle = cycle;
                tail_cut = beat_queue[0].cut;
            end
            void'(beat_queue.pop_front());
        end
        if (pix_tvalid && !taken && beat_queue.size() > 0) begin
            pix_tvalid <= 1'b1;
        end else if (beat_queue.size() > 0 && (offer_cycle < 0 || cycle + 1 >= offer_cycle + beat_spacing)) begin
            pix_tdata <= beat_queue[0].data;
            pix_tuser <= beat_queue[0].user;
            pix_tlast <= beat_queue[0].last;
            pix_tvalid <= 1'b1;
            offer_cycle = cycle + 1;
        end else begin
            pix_tvalid <= 1'b0;
            pix_tuser <= 1'b0;
            pix_tlast <= 1'b0;
        end
    end

    function automatic void queue_beat(logic [31:0] data, bit user, bit last, bit tail = 1'b0);
        beat_queue.push_back('{data: data, user: user, last: last, tail: tail, cut: 1'b0});
    endfunction

    function automatic void mark_tail(bit cut = 1'b0);
        beat_queue[beat_queue.size() - 1].tail = 1'b1;
        beat_queue[beat_queue.size() - 1].cut = cut;
    endfunction

    task automatic wait_beats_sent();
        while (beat_queue.size() > 0)
            @(posedge clk);
    endtask

    // Bench frames: mid-grey, hash noise and layers of biquadratic blobs
    typedef enum int {TEXTURE, DOTS, BAND, RINGS} pattern_t;

    // Ring targets every 128 columns on row 48, the first at column 64
    int ring_levels [0:63];
    int ring_count = 0;

    task automatic load_rings();
        foreach (ring_levels[i])
            ring_levels[i] = -1;
        $readmemh("tests/cases/rings.hex", ring_levels);
        while (ring_count < 64 && ring_levels[ring_count] >= 0)
            ring_count++;
        if (ring_count == 0)
            fail("cannot read the ring pixels from tests/cases/rings.hex");
    endtask

    function automatic logic [7:0] ring_pixel(int x, int y);
        int dx;
        int dy;
        int radius;
        dx = x % 128 - 64;
        dy = y - 48;
        radius = 0;
        while (radius < ring_count && (radius + 1) * (radius + 1) <= dx * dx + dy * dy)
            radius++;
        return (radius < ring_count) ? 8'(ring_levels[radius]) : 8'd128;
    endfunction

    function automatic int noise_at(int x, int y);
        logic [31:0] h;
        h = 32'(x) * 32'h9E37_79B1 + 32'(y) * 32'h85EB_CA6B;
        h = h ^ (h >> 15);
        h = h * 32'h2C1B_3C6D;
        h = h ^ (h >> 12);
        return int'(h >> 30) - 2;
    endfunction

    function automatic int blob_term(int x, int y, int cell_width, int cell_height, int phase_step,
                                     int offset, int small_radius2, int large_radius2,
                                     int amplitude);
        int u;
        int strip;
        int phase;
        int dx;
        int t;
        int dy;
        int radius2;
        int distance2;
        int value;

        u = x + offset;
        strip = u / cell_width;
        phase = (strip * phase_step) % cell_height;
        dx = (u % cell_width) - cell_width / 2;
        t = y + cell_height + cell_height / 2 - phase;
        dy = (t % cell_height) - cell_height / 2;
        radius2 = ((t / cell_height) % 2 == 1) ? large_radius2 : small_radius2;
        distance2 = dx * dx + dy * dy;
        value = 0;
        if (distance2 < radius2)
            value = amplitude * (radius2 - distance2) * (radius2 - distance2) / (radius2 * radius2);
        return (strip % 2 == 1) ? -value : value;
    endfunction

    function automatic int layer_term(pattern_t pattern, int layer, int x, int y);
        case (pattern)
            TEXTURE:
                case (layer)
                    0: return blob_term(x, y, 16, 10, 3, 0, 6, 10, 32);
                    1: return blob_term(x, y, 32, 24, 2, 16, 26, 36, 32);
                    2: return blob_term(x, y, 64, 40, 12, 16, 100, 160, 32);
                    default: return blob_term(x, y, 64, 80, 24, 48, 380, 620, 28);
                endcase
            DOTS:
                return blob_term(x, y, 8, 5, 0, 0, 6, 6, 48);
            default:
                return (y >= 40 && y <= 55) ? blob_term(x, y, 6, 4, 0, 0, 6, 6, 48) : 0;
        endcase
    endfunction

    function automatic logic [7:0] pixel_value(pattern_t pattern, int x, int y);
        int value;
        if (pattern == RINGS)
            return ring_pixel(x, y);
        value = 128 + noise_at(x, y);
        for (int layer = 0; layer < ((pattern == TEXTURE) ? 4 : 1); layer++)
            value += layer_term(pattern, layer, x, y);
        return (value < 0) ? 8'd0 : (value > 255) ? 8'd255 : 8'(value);
    endfunction

    function automatic logic [31:0] pixel_beat(pattern_t pattern, int x, int y);
        return {pixel_value(pattern, x + 3, y), pixel_value(pattern, x + 2, y),
                pixel_value(pattern, x + 1, y), pixel_value(pattern, x, y)};
    endfunction

    // Check the formulas against the pixels that the verification document lists
    task automatic check_patterns();
        int points [15][4] = '{
            '{TEXTURE, 0, 0, 167}, '{TEXTURE, 8, 10, 159}, '{TEXTURE, 24, 3, 105},
            '{TEXTURE, 16, 2, 157}, '{TEXTURE, 169, 0, 140}, '{TEXTURE, 416, 0, 95},
            '{TEXTURE, 728, 7, 111}, '{TEXTURE, 700, 345, 113}, '{TEXTURE, 1279, 799, 165},
            '{DOTS, 4, 0, 176}, '{DOTS, 5, 1, 148}, '{DOTS, 12, 5, 81},
            '{BAND, 3, 36, 128}, '{BAND, 3, 40, 174}, '{BAND, 9, 44, 78}};
        foreach (points[i])
            if (int'(pixel_value(pattern_t'(points[i][0]), points[i][1], points[i][2])) != points[i][3])
                fail($sformatf("pattern %0d pixel (%0d, %0d) is %0d, expected %0d", points[i][0],
                               points[i][1], points[i][2],
                               pixel_value(pattern_t'(points[i][0]), points[i][1], points[i][2]),
                               points[i][3]));
        if (noise_at(1000, 300) != 0)
            fail("noise at (1000, 300) is not 0");
    endtask

    // Queue one line: its first beats, with tlast where asked
    function automatic void queue_line(pattern_t pattern, int y, int beats, int tlast_beat,
                                       bit user_first);
        for (int beat = 0; beat < beats; beat++)
            queue_beat(pixel_beat(pattern, 4 * beat, y), user_first && beat == 0, beat == tlast_beat);
    endfunction

    function automatic void queue_rows(pattern_t pattern, int width, int first_row, int last_row);
        for (int y = first_row; y <= last_row; y++)
            queue_line(pattern, y, width / 4, width / 4 - 1, y == 0);
    endfunction

    function automatic void queue_frame(pattern_t pattern, int width, int height);
        queue_rows(pattern, width, 0, height - 1);
        mark_tail();
    endfunction

    // ------------------------------------------------------------------
    // Record checks
    // ------------------------------------------------------------------

    typedef struct {
        string    name;
        pattern_t pattern;
        int       width;
        int       height;
        int       contrast;
    } frame_case_t;

    function automatic frame_case_t case_named(string name);
        case (name)
            "workload":             return '{name, TEXTURE, 1280, 800, 12'h050};
            "texture_128x96":       return '{name, TEXTURE, 128, 96, 12'h050};
            "texture_192x104":      return '{name, TEXTURE, 192, 104, 12'h050};
            "texture_192x104_c070": return '{name, TEXTURE, 192, 104, 12'h070};
            "dots_256x96":          return '{name, DOTS, 256, 96, 12'h050};
            "band_256x96":          return '{name, BAND, 256, 96, 12'h050};
            "short_128x96":         return '{name, TEXTURE, 128, 96, 12'h050};
            "cut_128x96":           return '{name, TEXTURE, 128, 96, 12'h050};
            "texture_1280x304_c010": return '{name, TEXTURE, 1280, 304, 12'h010};
            "rings_128x96":         return '{name, RINGS, 128, 96, 12'h008};
            default: begin
                fail($sformatf("no case %s", name));
                return '{name, TEXTURE, 128, 96, 12'h050};
            end
        endcase
    endfunction

    logic [63:0] expected_words [0:16383];
    int          expected_count [logic [63:0]];
    int          expected_total;

    // Load a case's records as a multiset
    task automatic load_expected(string case_name);
        string path;
        path = {"tests/cases/", case_name, ".hex"};
        expected_words[0] = 64'hFFFF_FFFF_FFFF_FFFF;
        $readmemh(path, expected_words);
        expected_count.delete();
        expected_total = 0;
        if (expected_words[0] > 64'd16383) begin
            fail($sformatf("cannot read a record count from %s", path));
            return;
        end
        expected_total = int'(expected_words[0]);
        for (int i = 1; i <= expected_total; i++) begin
            if (expected_count.exists(expected_words[i]))
                expected_count[expected_words[i]]++;
            else
                expected_count[expected_words[i]] = 1;
        end
    endtask

    function automatic string record_text(logic [63:0] record);
        return $sformatf("%016h (octave %0d, level %0d, x %0d, y %0d, bin %0d, v %0d, s %0d)",
                         record, record[62:61], record[60] + 1, record[59:49], record[48:38],
                         record[37:32], $signed(record[31:20]), record[19:0]);
    endfunction

    // Compare the records of a closed frame with a case and return the mismatches
    function automatic int compare_frame(int frame, string case_name, bit allow_drops, bit report);
        closed_frame_t closed;
        int            mismatches;
        int            shown;
        closed = closed_frames[frame];
        mismatches = 0;
        shown = 0;
        for (int i = closed.first; i < closed.last; i++) begin
            if (expected_count.exists(records[i]) && expected_count[records[i]] > 0) begin
                expected_count[records[i]]--;
            end else begin
                mismatches++;
                shown++;
                if (report && shown <= 5)
                    fail($sformatf("frame %0d (%s): unexpected record %s", frame, case_name,
                                   record_text(records[i])));
            end
        end
        if (!allow_drops)
            foreach (expected_count[value])
                if (expected_count[value] > 0) begin
                    mismatches += expected_count[value];
                    shown++;
                    if (report && shown <= 10)
                        fail($sformatf("frame %0d (%s): missing record %s", frame, case_name,
                                       record_text(value)));
                end
        return mismatches;
    endfunction

    // Check the end-of-frame record of a closed frame
    task automatic check_eof(int frame, int frame_number, bit expect_error, bit allow_drops);
        closed_frame_t closed;
        int            received;
        closed = closed_frames[frame];
        received = closed.last - closed.first;
        if (!closed.eof[63] || closed.eof[61:48] != 0)
            fail($sformatf("frame %0d: malformed end-of-frame record %016h", frame, closed.eof));
        if (closed.eof[62] != expect_error)
            fail($sformatf("frame %0d: error flag %0d, expected %0d", frame, closed.eof[62],
                           expect_error));
        if (int'(closed.eof[31:16]) != received)
            fail($sformatf("frame %0d: end-of-frame record counts %0d records, %0d were received",
                           frame, closed.eof[31:16], received));
        if (int'(closed.eof[15:0]) != (frame_number & 'hFFFF))
            fail($sformatf("frame %0d: frame number %0d, expected %0d", frame, closed.eof[15:0],
                           frame_number));
        if (!allow_drops && closed.eof[47:32] != 0)
            fail($sformatf("frame %0d: %0d candidates dropped", frame, closed.eof[47:32]));
        for (int i = closed.first; i < closed.last; i++)
            if (records[i][63])
                fail($sformatf("frame %0d: keypoint record with bit 63 set: %016h", frame,
                               records[i]));
    endtask

    // Compare one closed frame with its case, as a set
    task automatic check_frame(int frame, string case_name, int frame_number,
                               bit expect_error = 1'b0, bit allow_drops = 1'b0);
        closed_frame_t closed;
        int            received;
        int            dropped;
        int            mismatches;

        if (frame >= closed_frames.size()) begin
            fail($sformatf("frame %0d (%s) never closed", frame, case_name));
            return;
        end
        closed = closed_frames[frame];
        received = closed.last - closed.first;
        dropped = int'(closed.eof[47:32]);
        load_expected(case_name);
        mismatches = compare_frame(frame, case_name, allow_drops, 1'b1);
        check_eof(frame, frame_number, expect_error, allow_drops);
        if (allow_drops && received + dropped != expected_total)
            fail($sformatf("frame %0d (%s): %0d records and %0d dropped, the model has %0d", frame,
                           case_name, received, dropped, expected_total));
        note($sformatf("frame %0d (%s): %0d records, model %0d, %0d dropped, %0d mismatches, error flag %0d",
                       frame, case_name, received, expected_total, dropped, mismatches,
                       closed.eof[62]));
    endtask

    // Wait until count frames have closed in all
    task automatic wait_frames(int count, longint limit_cycles);
        longint deadline;
        deadline = cycle + limit_cycles;
        tck_run = 1'b0;
        while (eof_count < count && cycle < deadline)
            @(posedge clk);
        if (eof_count < count)
            fail($sformatf("end-of-frame record of frame %0d missing after %0d cycles", count - 1,
                           limit_cycles));
    endtask

    // Wait until count beats have been taken since the run began
    task automatic wait_beats(int count);
        while (beats_taken < count)
            @(posedge clk);
    endtask

    // ------------------------------------------------------------------
    // Bring-up
    // ------------------------------------------------------------------

    // Release rst_n and preset_n off the clock edges, then trst_n, returning at the first tck edge
    task automatic release_resets();
        repeat (3) @(posedge clk);
        #1.3;
        rst_n = 1'b1;
        #2.9;
        preset_n = 1'b1;
        repeat (4) @(posedge pclk);
        tap_release_reset();
    endtask

    // ------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------

    task automatic commit_case(string name);
        frame_case_t frame_case;
        frame_case = case_named(name);
        commit_config(frame_case.width, frame_case.height, frame_case.contrast);
    endtask

    // Queue a case's frame, which streams while the run goes on
    task automatic queue_case(string name);
        frame_case_t frame_case;
        frame_case = case_named(name);
        note($sformatf("queueing %s", name));
        queue_frame(frame_case.pattern, frame_case.width, frame_case.height);
    endtask

    // Poll a status register until it holds a value
    task automatic wait_register(logic [11:0] address, logic [31:0] expected, string what);
        logic [31:0] data;
        int          polls;
        polls = 0;
        do begin
            apb_read(address, data);
            polls++;
        end while (data !== expected && polls < 50);
        if (data !== expected)
            fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, data,
                           expected));
    endtask

    // Check the status copies of the last frame
    task automatic check_status(int frames, int frame, int errors_seen, string what);
        closed_frame_t closed;
        closed = closed_frames[frame];
        wait_register(REG_FRAME_COUNT, 32'(frames), what);
        apb_expect(REG_KP_COUNT, 32'(closed.eof[31:16]), what);
        apb_expect(REG_DROP_COUNT, 32'(closed.eof[47:32]), what);
        apb_expect(REG_ERROR_COUNT, 32'(errors_seen), what);
    endtask

    // Read the four status registers once
    task automatic read_status_words(output logic [31:0] values [4]);
        logic [11:0] addresses [4] = '{REG_FRAME_COUNT, REG_KP_COUNT, REG_DROP_COUNT,
                                       REG_ERROR_COUNT};
        foreach (addresses[i])
            apb_read(addresses[i], values[i]);
    endtask

    // Read the four status registers once and compare each with its expected word
    task automatic expect_status_words(input logic [31:0] expected [4], input string what,
                                       output logic [31:0] values [4]);
        string names [4] = '{"FRAME_COUNT", "KP_COUNT", "DROP_COUNT", "ERROR_COUNT"};
        read_status_words(values);
        foreach (names[i])
            if (values[i] !== expected[i])
                fail($sformatf("%s: %s reads %0d (0x%08h), expected %0d (0x%08h)", what, names[i],
                               values[i], values[i], expected[i], expected[i]));
        note($sformatf("%s: FRAME_COUNT %0d, KP_COUNT %0d, DROP_COUNT %0d, ERROR_COUNT %0d (expected %0d, %0d, %0d, %0d)",
                       what, values[0], values[1], values[2], values[3], expected[0], expected[1],
                       expected[2], expected[3]));
    endtask

    // Status words of a closed frame, given the frames and error frames counted since rst_n
    function automatic void frame_status_words(int frame, int frames, int errors_seen,
                                               output logic [31:0] words [4]);
        words[0] = 32'(frames);
        words[1] = 32'(closed_frames[frame].eof[31:16]);
        words[2] = 32'(closed_frames[frame].eof[47:32]);
        words[3] = 32'(errors_seen);
    endfunction

    // One full frame, with pixels every cycle or at the sensor's pace
    task automatic run_full_frame(int spacing, longint limit_cycles, string figure);
        longint frame_cycles;

        watchdog_cycles = 2_100_000;
        release_resets();
        commit_case("workload");
        beat_spacing = spacing;
        queue_case("workload");
        while (first_beats.size() < 1)
            @(posedge clk);
        wait_commit_taken("frame start");
        pclk_run = 1'b0;
        tck_run = 1'b0;
        wait_beats_sent();
        note("last beat taken");
        wait_frames(1, limit_cycles);
        if (eof_count < 1)
            return;
        frame_cycles = closed_frames[0].eof_cycle - first_beats[0];
        check_frame(0, "workload", 0);
        $display("FIGURE %s %0d", figure, frame_cycles);
        note($sformatf("frame of %0d cycles from the first beat to the end-of-frame record, %0d candidates dropped",
                       frame_cycles, closed_frames[0].eof[47:32]));
        if (frame_cycles > limit_cycles)
            fail($sformatf("frame took %0d cycles, limit %0d", frame_cycles, limit_cycles));
    endtask

    task automatic run_workload();
        run_full_frame(1, 1_900_000, "frame_cycles");
    endtask

    task automatic run_sensor();
        run_full_frame(6, 1_800_000, "sensor_frame_cycles");
    endtask

    // Back-to-back frames with a size change under random stalls
    task automatic run_frames();
        string names [2] = '{"texture_192x104", "texture_128x96"};

        watchdog_cycles = 600_000;
        release_resets();
        ready_percent = 55;
        commit_case(names[0]);
        foreach (names[i])
            queue_case(names[i]);

        // Commit the second set once the first frame has taken its own
        while (first_beats.size() < 1)
            @(posedge clk);
        wait_commit_taken("first frame start");
        commit_case(names[1]);
        wait_beats_sent();
        wait_frames(2, 300_000);

        foreach (names[i]) begin
            check_frame(i, names[i], i);
            if (i > 0 && first_beats.size() > i && i - 1 < closed_frames.size()
                && first_beats[i] <= closed_frames[i - 1].eof_cycle)
                fail($sformatf("frame %0d started at cycle %0d, before frame %0d closed at %0d", i,
                               first_beats[i], i - 1, closed_frames[i - 1].eof_cycle));
        end
        check_status(2, 1, 0, "after both frames");
    endtask

    // Registers, and a commit during a frame
    task automatic run_commit();
        logic [31:0] data;

        watchdog_cycles = 400_000;
        release_resets();
        check_registers();

        commit_case("texture_128x96");
        apb_expect(REG_CTRL, 32'h1, "CTRL after a commit");
        apb_write(REG_CTRL, 32'h1, 1'b1);
        queue_case("texture_128x96");
        while (first_beats.size() < 1)
            @(posedge clk);
        wait_commit_taken("first frame start");

        // Commit mid-frame, then change the staging set behind the pending commit
        wait_beats(128 / 4 * 40);
        commit_case("texture_192x104_c070");
        apb_expect(REG_CTRL, 32'h1, "CTRL after a commit during a frame");
        apb_write(REG_FRAME_SIZE, size_word(128, 96));
        apb_write(REG_CONTRAST, 32'h050);
        apb_write(REG_CTRL, 32'h1, 1'b1);
        apb_expect(REG_CTRL, 32'h1, "CTRL after a refused commit");
        apb_expect(REG_FRAME_SIZE, size_word(128, 96), "staging FRAME_SIZE behind a pending commit");
        apb_expect(REG_CONTRAST, 32'h050, "staging CONTRAST behind a pending commit");

        queue_case("texture_192x104_c070");
        wait_frames(1, 100_000);
        check_frame(0, "texture_128x96", 0);
        check_status(1, 0, 0, "after the first frame");

        wait_frames(2, 100_000);
        if (first_beats.size() > 1 && first_beats[1] <= closed_frames[0].eof_cycle)
            fail("the second frame started before the first one closed");
        check_frame(1, "texture_192x104_c070", 1);
        apb_expect(REG_CTRL, 32'h0, "CTRL after the second frame took the commit");
        check_status(2, 1, 0, "after the second frame");
        apb_read(REG_FRAME_SIZE, data);
        if (data != size_word(128, 96))
            fail($sformatf("staging FRAME_SIZE changed to 0x%08h", data));
    endtask

    // A band that overflows the octave-0 queue, then a point found at both levels
    task automatic run_dense_band();
        watchdog_cycles = 200_000;
        release_resets();
        commit_case("band_256x96");
        queue_case("band_256x96");
        wait_frames(1, 100_000);
        check_frame(0, "band_256x96", 0, 1'b0, 1'b1);
        if (eof_count > 0 && closed_frames[0].eof[47:32] == 0)
            fail("no candidate dropped in the band");
        check_status(1, 0, 0, "after the band");

        // Send the ring target, whose centre is an octave-3 candidate at both levels
        // The extremum holds back the level-2 candidate of such a point for a cycle and takes one more
        // off its column, a path that no other frame's records pass.
        load_rings();
        commit_case("rings_128x96");
        queue_case("rings_128x96");
        wait_frames(2, 100_000);
        check_frame(1, "rings_128x96", 1);
        check_status(2, 1, 0, "after the ring target");
    endtask

    // Long kp_tready stalls on the densest small frame
    task automatic run_stall();
        int stretches;
        longint low_cycles;

        watchdog_cycles = 600_000;
        release_resets();
        commit_case("dots_256x96");
        queue_case("dots_256x96");

        // Hold kp_tready low for two to four octave-0 row steps at a time
        stretches = 0;
        low_cycles = 0;
        tck_run = 1'b0;
        while (eof_count < 1 && cycle < 500_000) begin
            int low;
            low = $urandom_range(1000, 560);
            ready_hold_low = 1'b1;
            repeat (low) @(posedge clk);
            low_cycles += low;
            stretches++;
            ready_hold_low = 1'b0;
            repeat ($urandom_range(600, 200)) @(posedge clk);
        end
        ready_hold_low = 1'b0;
        wait_frames(1, 100_000);
        note($sformatf("%0d stretches with kp_tready low, %0d cycles in all", stretches, low_cycles));
        check_frame(0, "dots_256x96", 0);
        check_status(1, 0, 0, "after the stalled frame");
    endtask

    // Repaired streams, each followed by a good frame
    task automatic run_malformed();
        watchdog_cycles = 400_000;
        release_resets();
        commit_case("texture_128x96");

        // Beats without pix_tuser while idle
        note("queueing beats before pix_tuser");
        for (int i = 0; i < 7; i++)
            queue_beat(32'hA5A5_0000 + i, 1'b0, i == 3 || i == 6);

        // Line 40 ends after 20 beats, then excess beats after the frame
        note("queueing short_128x96 and excess beats");
        queue_rows(TEXTURE, 128, 0, 39);
        queue_line(TEXTURE, 40, 20, 19, 1'b0);
        queue_rows(TEXTURE, 128, 41, 95);
        mark_tail();
        for (int i = 0; i < 5; i++)
            queue_beat(32'h5A5A_0000 + i, 1'b0, i == 4);

        // Line 20 runs three beats long
        note("queueing texture_128x96 with a long line 20");
        queue_rows(TEXTURE, 128, 0, 19);
        queue_line(TEXTURE, 20, 32, -1, 1'b0);
        for (int i = 0; i < 3; i++)
            queue_beat(32'hC3C3_0000 + i, 1'b0, i == 2);
        queue_rows(TEXTURE, 128, 21, 95);
        mark_tail();

        // Lines 72 to 95 missing: the next frame's first beat cuts the frame
        note("queueing cut_128x96, then texture_128x96");
        queue_rows(TEXTURE, 128, 0, 71);
        mark_tail(1'b1);
        queue_case("texture_128x96");

        wait_frames(4, 300_000);
        check_frame(0, "short_128x96", 0, 1'b1);
        check_frame(1, "texture_128x96", 1, 1'b1);
        check_frame(2, "cut_128x96", 2, 1'b1);
        check_frame(3, "texture_128x96", 3);
        if (first_beats.size() >= 4 && eof_count >= 3) begin
            if (held_beat_cycle != first_beats[3])
                fail($sformatf("the first beat after the cut was taken at cycle %0d, not held before the cut frame closed at %0d",
                               first_beats[3], closed_frames[2].eof_cycle));
            else
                note($sformatf("first beat after the cut taken and held at cycle %0d, cut frame closed at %0d",
                               first_beats[3], closed_frames[2].eof_cycle));
        end
        check_status(4, 3, 3, "after the repaired frames");
    endtask

    // Many candidates near the compare and edge-test limits, with queue overflow
    task automatic run_low_contrast();
        watchdog_cycles = 800_000;
        release_resets();
        commit_case("texture_1280x304_c010");
        queue_case("texture_1280x304_c010");
        while (first_beats.size() < 1)
            @(posedge clk);
        wait_commit_taken("frame start");
        pclk_run = 1'b0;
        tck_run = 1'b0;
        wait_frames(1, 700_000);
        check_frame(0, "texture_1280x304_c010", 0, 1'b0, 1'b1);
        check_status(1, 0, 0, "after the low-contrast frame");
    endtask

    // Each reset alone in mid-traffic, then an access in the first cycle after its release, then the
    // status registers across rst_n alone
    task automatic run_resets();
        bit          done;
        int          mismatches [2];
        longint      release_cycle;
        logic [31:0] data;
        logic [255:0] captured;
        int          preset_edges [2];
        int          core_edges [2];

        watchdog_cycles = 400_000;
        release_resets();
        tap_check_idcode("after trst_n");

        // rst_n during a frame, with the next frame's commit pending
        note("rst_n during texture_128x96");
        commit_case("texture_128x96");
        queue_case("texture_128x96");
        wait_beats(128 / 4 * 48);
        commit_case("texture_192x104");
        while (records.size() == 0)
            @(posedge clk);
        #2.7;
        rst_n = 1'b0;
        beat_queue.delete();
        apb_expect(REG_ID, BLOCK_ID, "ID during rst_n");
        apb_expect(REG_CTRL, 32'h1, "CTRL during rst_n");
        tap_check_idcode("during rst_n");
        queue_case("texture_192x104");
        repeat (5) @(posedge clk);
        #3.9;
        rst_n = 1'b1;
        note("rst_n released with the next frame's first beat waiting");
        wait_frames(1, 100_000);
        check_frame(0, "texture_192x104", 0);
        wait_commit_taken("frame after rst_n");
        note($sformatf("%0d records of the abandoned frame were received before rst_n",
                       abandoned_records));

        // preset_n while the core takes a pending commit at a frame start
        note("preset_n at a frame start with a commit pending");
        commit_case("texture_192x104_c070");
        queue_case("texture_192x104");
        repeat (3) @(posedge clk);
        #1.9;
        preset_n = 1'b0;
        repeat (4) begin
            @(posedge pclk);
            if (apb_pready !== 1'b0)
                fail("apb_pready high while preset_n is asserted");
        end
        #6.1;
        preset_n = 1'b1;
        begin
            bit error;
            apb_transfer(1'b0, REG_FRAME_SIZE, 32'h0, data, error, 1'b1);
            if (error || data != size_word(1280, 800))
                fail($sformatf("first read after preset_n: FRAME_SIZE 0x%08h, error %0d", data, error));
        end
        apb_expect(REG_CONTRAST, 32'h040, "CONTRAST after preset_n");
        apb_expect(REG_CTRL, 32'h0, "CTRL after preset_n");
        apb_expect(REG_FRAME_COUNT, 32'h0, "FRAME_COUNT after preset_n");
        apb_expect(REG_KP_COUNT, 32'h0, "KP_COUNT after preset_n");
        apb_expect(REG_DROP_COUNT, 32'h0, "DROP_COUNT after preset_n");
        apb_expect(REG_ERROR_COUNT, 32'h0, "ERROR_COUNT after preset_n");
        wait_frames(2, 100_000);

        // The frame runs on one whole set, the old or the committed one
        if (eof_count >= 2) begin
            load_expected("texture_192x104");
            mismatches[0] = compare_frame(1, "texture_192x104", 1'b0, 1'b0);
            load_expected("texture_192x104_c070");
            mismatches[1] = compare_frame(1, "texture_192x104_c070", 1'b0, 1'b0);
            check_eof(1, 1, 1'b0, 1'b0);
            if (mismatches[0] != 0 && mismatches[1] != 0)
                fail($sformatf("frame 1 matches neither texture_192x104 (%0d mismatches) nor texture_192x104_c070 (%0d)",
                               mismatches[0], mismatches[1]));
            else
                note($sformatf("frame 1 ran on the %s set", mismatches[0] == 0 ? "old" : "committed"));
            check_status(2, 1, 0, "after the frame at preset_n");
        end

        // trst_n during a scan and a frame
        note("trst_n during an IDCODE scan and texture_128x96");
        commit_case("texture_128x96");
        queue_case("texture_128x96");
        wait_beats(128 / 4 * 30);
        tap_move(1'b1);
        tap_move(1'b0);
        tap_move(1'b0);
        repeat (10) tap_move(1'b0);
        #7.0;
        trst_n = 1'b0;
        repeat (3) begin
            @(negedge tck);
            #1.0;
            if (tdo_en !== 1'b0)
                fail("tdo_en high while trst_n is asserted");
        end
        tap_release_reset();
        tap_check_idcode("first scan after trst_n");
        wait_frames(3, 100_000);
        check_frame(2, "texture_128x96", 2);

        // trst_n during a BIST run neither stops it nor leaves the request set
        note("trst_n during a BIST run");
        bist_start();
        repeat (2000) @(posedge clk);
        @(posedge tck);
        #11.0;
        trst_n = 1'b0;
        repeat (3) @(posedge tck);
        tap_release_reset();
        tap_check_idcode("after trst_n during BIST");
        bist_wait_done(600, done);
        if (!done)
            fail("BIST did not finish after trst_n");
        bist_check_pass("run across trst_n");

        // A new request starts a new run, since trst_n cleared the old one
        bist_start();
        tap_instruction(IR_BIST_STATUS);
        tap_data(1, '0, captured);
        if (captured[0])
            fail("BIST_STATUS still done after a new request: trst_n did not clear the request");

        // rst_n stops the run and clears its result
        note("rst_n during a BIST run");
        repeat (3000) @(posedge clk);
        #4.4;
        rst_n = 1'b0;
        repeat (12) @(posedge clk);
        #2.2;
        rst_n = 1'b1;
        release_cycle = cycle;
        while (!pix_tready && cycle < release_cycle + 200)
            @(posedge clk);
        if (!pix_tready)
            fail("pix_tready still low 200 cycles after rst_n ended a BIST run");
        repeat (9000) @(posedge clk);
        bist_read_status();
        if (bist_status != 0)
            fail($sformatf("BIST_STATUS %039h after rst_n stopped the run, expected 0", bist_status));

        // Time both resets with and without their synchronizers
        note("preset_n and rst_n pulses with test_mode low, then high");
        preset_pulse(preset_edges[0]);
        core_reset_pulse(core_edges[0]);
        test_mode = 1'b1;
        repeat (2) @(posedge pclk);
        #0.1;
        if (apb_pready !== 1'b1)
            fail("apb_pready low with test_mode high and preset_n released");
        apb_expect(REG_ID, BLOCK_ID, "ID with test_mode high");
        preset_pulse(preset_edges[1]);
        core_reset_pulse(core_edges[1]);
        note($sformatf("apb_pready rose %0d pclk edges after preset_n with test_mode low, %0d with it high",
                       preset_edges[0], preset_edges[1]));
        note($sformatf("pix_tready rose %0d clk edges after rst_n with test_mode low, %0d with it high",
                       core_edges[0], core_edges[1]));
        if (preset_edges[1] >= preset_edges[0])
            fail("preset_n release not sooner with test_mode high: its synchronizer is not bypassed");
        if (core_edges[1] >= core_edges[0])
            fail("rst_n release not sooner with test_mode high: its synchronizer is not bypassed");
        test_mode = 1'b0;
        apb_expect(REG_ID, BLOCK_ID, "ID after test_mode fell");

        check_status_across_rst_n();
    endtask

    // Pulse preset_n and count pclk edges from its release to apb_pready
    task automatic preset_pulse(output int edges);
        pclk_run = 1'b1;
        @(posedge pclk);
        #3.3;
        preset_n = 1'b0;
        #1.0;
        if (apb_pready !== 1'b0)
            fail($sformatf("apb_pready high 1 ns after preset_n fell (test_mode %0d)", test_mode));
        repeat (2) @(posedge pclk);
        #4.1;
        preset_n = 1'b1;
        edges = 0;
        while (apb_pready !== 1'b1 && edges < 10) begin
            @(posedge pclk);
            #0.1;
            edges++;
        end
        if (apb_pready !== 1'b1)
            fail($sformatf("apb_pready low 10 pclk edges after preset_n rose (test_mode %0d)", test_mode));
    endtask

    // Pulse rst_n while idle and count clk edges from its release to pix_tready
    task automatic core_reset_pulse(output int edges);
        @(posedge clk);
        #2.3;
        rst_n = 1'b0;
        #1.0;
        if (pix_tready !== 1'b0)
            fail($sformatf("pix_tready high 1 ns after rst_n fell (test_mode %0d)", test_mode));
        repeat (3) @(posedge clk);
        #2.1;
        rst_n = 1'b1;
        edges = 0;
        while (pix_tready !== 1'b1 && edges < 200) begin
            @(posedge clk);
            #0.1;
            edges++;
        end
        if (pix_tready !== 1'b1)
            fail($sformatf("pix_tready low 200 clk edges after rst_n rose (test_mode %0d)", test_mode));
    endtask

    // Pulse rst_n alone off the clk edge, with no beat offered and the APB idle
    task automatic core_reset_alone(int low_cycles);
        if (beat_queue.size() > 0 || pix_tvalid)
            fail("a pixel beat is offered at the rst_n pulse");
        if (!preset_n || !trst_n)
            fail("preset_n or trst_n low at the rst_n pulse");
        @(posedge clk);
        #2.3;
        rst_n = 1'b0;
        repeat (low_cycles) @(posedge clk);
        #2.1;
        rst_n = 1'b1;
        note($sformatf("rst_n pulsed alone for %0d clk cycles", low_cycles));
    endtask

    // Status registers across rst_n alone: after one frame, after two frames, and while a frame's
    // update is still crossing to pclk. Each frame after an rst_n has a record count unlike the frame
    // before it, so that a stale KP_COUNT shows.
    task automatic check_status_across_rst_n();
        int          first;
        int          started;
        longint      handshake_cycle;
        logic [31:0] expected [4];
        logic [31:0] held [4];
        logic [31:0] values [4];

        first = eof_count;
        started = first_beats.size();

        // Start from an rst_n of its own
        // Take the words as they stand as the reference: test_mode high above opened the status
        // clock gates, so they hold no frame's counts.
        note("status registers across rst_n alone");
        read_status_words(held);
        core_reset_alone(3);
        repeat (20) @(posedge pclk);
        expect_status_words(held, "20 pclk cycles after rst_n alone, before this part's frames", values);

        // Send a repaired frame
        note("queueing short_128x96");
        commit_case("short_128x96");
        queue_rows(TEXTURE, 128, 0, 39);
        queue_line(TEXTURE, 40, 20, 19, 1'b0);
        queue_rows(TEXTURE, 128, 41, 95);
        mark_tail();
        wait_frames(first + 1, 100_000);
        check_frame(first, "short_128x96", 0, 1'b1);
        repeat (20) @(posedge pclk);
        frame_status_words(first, 1, 1, expected);
        expect_status_words(expected, "after a repaired frame", held);

        // Pulse rst_n after one frame
        core_reset_alone(3);
        repeat (20) @(posedge pclk);
        expect_status_words(held, "20 pclk cycles after rst_n alone, one frame before it", values);

        // Send a clean frame, then a dense one
        commit_case("texture_192x104");
        queue_case("texture_192x104");
        queue_case("band_256x96");
        while (first_beats.size() < started + 2)
            @(posedge clk);
        wait_commit_taken("first frame after rst_n");
        expect_status_words(held, "first frame after rst_n started", values);
        commit_case("band_256x96");
        wait_frames(first + 2, 100_000);
        check_frame(first + 1, "texture_192x104", 0);
        repeat (20) @(posedge pclk);
        frame_status_words(first + 1, 1, 0, expected);
        expect_status_words(expected, "after one clean frame since rst_n", values);

        // Wait for the dense frame
        wait_frames(first + 3, 100_000);
        check_frame(first + 2, "band_256x96", 1, 1'b0, 1'b1);
        repeat (20) @(posedge pclk);
        frame_status_words(first + 2, 2, 0, expected);
        if (expected[2] == 0)
            fail("no candidate dropped in the band, so DROP_COUNT is not tried across rst_n");
        expect_status_words(expected, "after two frames since rst_n", held);

        // Pulse rst_n after two frames
        core_reset_alone(6);
        repeat (20) @(posedge pclk);
        expect_status_words(held, "20 pclk cycles after rst_n alone, two frames before it", values);

        // Send one more frame
        commit_case("texture_128x96");
        queue_case("texture_128x96");
        while (first_beats.size() < started + 4)
            @(posedge clk);
        wait_commit_taken("frame after the second rst_n");
        expect_status_words(held, "frame after the second rst_n started", values);

        // Pulse rst_n while its status crosses to pclk
        // Look for the end-of-frame handshake at the falling edge, where it is stable, so that rst_n
        // falls 2.3 ns after the second rising edge that follows the one taking the record.
        tck_run = 1'b0;
        do
            @(negedge clk);
        while (!(kp_tvalid && kp_tready && kp_tlast));
        handshake_cycle = cycle;
        repeat (2) @(posedge clk);
        core_reset_alone(3);
        if (eof_count != first + 4 || closed_frames[first + 3].eof_cycle != handshake_cycle)
            fail("the handshake before the rst_n pulse was not the end-of-frame record of texture_128x96");
        else
            note($sformatf("rst_n fell 2 clk cycles after the end-of-frame record left at cycle %0d",
                           handshake_cycle));
        check_frame(first + 3, "texture_128x96", 0);
        repeat (20) @(posedge pclk);
        frame_status_words(first + 3, 1, 0, expected);
        expect_status_words(expected, "20 pclk cycles after rst_n alone during the status update",
                            values);
    endtask

    // Macro index of an instance name, as BIST_STATUS numbers them
    function automatic int macro_index(string name);
        string groups [3] = '{"ring", "dog", "grad"};
        int    bases [3] = '{0, 4, 8};
        int    counts [3] = '{4, 4, 6};
        for (int g = 0; g < 3; g++)
            for (int i = 0; i < counts[g]; i++)
                if (name == $sformatf("u_%s_mem_%0d", groups[g], i))
                    return bases[g] + i;
        return -1;
    endfunction

    function automatic string macro_name(int index);
        if (index < 4)
            return $sformatf("ring%0d", index);
        if (index < 8)
            return $sformatf("dog%0d", index - 4);
        return $sformatf("grad%0d", index - 8);
    endfunction

    // Run March C- from the TAP and report its duration
    task automatic bist_measured_run(output bit done);
        longint high_cycles [$];
        longint last_busy_capture;
        bit     watching;
        longint elapsed;

        bist_start();
        watching = 1'b1;
        fork
            while (watching) begin
                @(posedge clk);
                if (pix_tready)
                    high_cycles.push_back(cycle);
            end
        join_none
        bist_wait_done(400, done);
        watching = 1'b0;
        last_busy_capture = bist_done_cycle - bist_poll_period;
        if (!done) begin
            fail("BIST not done after 400 polls");
            return;
        end

        // Ready may rise once done has been set, which the TAP sees a few tck cycles later
        foreach (high_cycles[i])
            if (high_cycles[i] > bist_start_cycle + 20 && high_cycles[i] < last_busy_capture - 20) begin
                fail($sformatf("pix_tready high at cycle %0d while BIST runs", high_cycles[i]));
                break;
            end

        elapsed = bist_done_cycle - bist_start_cycle;
        note($sformatf("BIST done between %0d and %0d clk cycles after the Update-DR edge (one poll is %0d clk cycles)",
                       last_busy_capture - bist_start_cycle, elapsed, bist_poll_period));
        $display("FIGURE bist_cycles %0d", elapsed);
        if (elapsed >= 12000)
            fail($sformatf("BIST took %0d clk cycles, limit 12,000", elapsed));
        if (last_busy_capture - bist_start_cycle < 10240)
            fail($sformatf("BIST done after at most %0d clk cycles, March C- alone needs 10,240",
                           last_busy_capture - bist_start_cycle));
    endtask

    task automatic check_bypass(logic [3:0] code);
        tap_instruction(code);
        check_bypass_selected($sformatf("instruction %04b", code));
    endtask

    task automatic check_bypass_selected(string what);
        logic [255:0] captured;
        logic [15:0]  pattern;
        pattern = 16'hB38D;
        tap_data(17, 256'(pattern), captured);
        if (captured[16:1] !== pattern || captured[0] !== 1'b0)
            fail($sformatf("%s: bypass gives %05h for %04h", what, captured[16:0], pattern));
    endtask

    task automatic run_bist();
        bit done;
        watchdog_cycles = 200_000;
        release_resets();

        // TMS from the first tck edge: IDCODE is read with no idle edges in front
        tap_check_idcode("after trst_n");
        check_bypass(IR_BYPASS);
        check_bypass(4'b0111);
        tap_instruction(IR_IDCODE);
        tap_check_idcode("IDCODE loaded");

        tap_check_pauses();
        tap_capture_only_instruction();
        check_bypass_selected("0101 from Capture-IR");

        // Five TMS ones reach Test-Logic-Reset, which selects IDCODE again
        tap_instruction(IR_BYPASS);
        tap_reset_by_tms();
        tap_check_idcode("after Test-Logic-Reset");

        bist_measured_run(done);
        bist_check_pass("first run");

        // A request during a frame waits for its end-of-frame record
        commit_case("texture_128x96");
        queue_case("texture_128x96");
        wait_beats(128 / 4 * 30);
        bist_request(1'b0);
        bist_start();
        wait_frames(1, 100_000);
        check_frame(0, "texture_128x96", 0);
        bist_wait_done(800, done);
        if (!done)
            fail("BIST requested during a frame never finished");
        else if (bist_polls == 1)
            fail("BIST_STATUS showed done at the first poll of a new run");
        if (eof_count > 0 && bist_done_cycle < closed_frames[0].eof_cycle + 10240)
            fail($sformatf("BIST done by cycle %0d, less than 10,240 cycles after the frame closed at %0d",
                           bist_done_cycle, closed_frames[0].eof_cycle));
        note($sformatf("BIST requested at cycle %0d during the frame, frame closed at %0d, done by %0d",
                       bist_start_cycle, eof_count > 0 ? closed_frames[0].eof_cycle : -1,
                       bist_done_cycle));
        bist_check_pass("run requested during a frame");
    endtask

    task automatic bist_check_pass(string what);
        bist_read_status();
        note($sformatf("%s: BIST_STATUS %039h", what, bist_status));
        if (!bist_status[0] || !bist_status[1] || bist_status[15:2] != 0 || bist_status[155:16] != 0)
            fail($sformatf("%s: BIST_STATUS done %0d pass %0d fail %014b, expected a clean pass", what,
                           bist_status[0], bist_status[1], bist_status[15:2]));
    endtask

    task automatic run_bist_fail();
        bit          done;
        string       setting;
        string       instance_name;
        int          cell_macro;
        int          cell_address;
        int          pin_macro;
        int          pin_bit;
        logic [13:0] expected_fails;

        watchdog_cycles = 200_000;
        cell_macro = -1;
        pin_macro = -1;
        if ($value$plusargs("sram_fault=%s", setting)) begin
            instance_name = setting.substr(0, setting.len() - 1);
            for (int i = 0; i < setting.len(); i++)
                if (setting[i] == ":") begin
                    instance_name = setting.substr(0, i - 1);
                    cell_address = setting.substr(i + 1, setting.len() - 1).atoi();
                    break;
                end
            cell_macro = macro_index(instance_name);
        end
        if ($value$plusargs("sram_pin_fault=%s", setting)) begin
            for (int i = 0; i < setting.len(); i++)
                if (setting[i] == ":") begin
                    pin_macro = macro_index(setting.substr(0, i - 1));
                    pin_bit = setting.substr(i + 1, setting.len() - 1).atoi();
                    break;
                end
        end
        if (cell_macro < 0 && pin_macro < 0)
            fail("bist_fail needs +sram_fault=u_<group>_mem_<n>:<address>:<bit> or +sram_pin_fault");

        release_resets();
        tap_check_idcode("after trst_n");
        bist_start();
        bist_wait_done(400, done);
        if (!done)
            fail("BIST not done after 400 polls");
        bist_read_status();
        note($sformatf("BIST_STATUS %039h", bist_status));

        expected_fails = '0;
        if (cell_macro >= 0)
            expected_fails[cell_macro] = 1'b1;
        if (pin_macro >= 0)
            expected_fails[pin_macro] = 1'b1;
        if (!bist_status[0])
            fail("done not set");
        if (bist_status[1])
            fail("pass set with a stuck bit in a macro");
        if (bist_status[15:2] != expected_fails)
            fail($sformatf("fail bits %014b, expected %014b", bist_status[15:2], expected_fails));

        // A stuck cell is first read wrong by the first ascending read element, at its own address
        if (cell_macro >= 0) begin
            if (bist_fail_address(cell_macro) != cell_address)
                fail($sformatf("%s: first failing address %0d, expected %0d", macro_name(cell_macro),
                               bist_fail_address(cell_macro), cell_address));
            else
                note($sformatf("%s: first failing address %0d as expected", macro_name(cell_macro),
                               cell_address));
        end

        // A stuck data pin is seen only by the functional-port pass, at a walking-one or power-of-two address
        if (pin_macro >= 0) begin
            int address;
            address = bist_fail_address(pin_macro);
            if (!(address < 64 || (address & (address - 1)) == 0))
                fail($sformatf("%s: first failing address %0d is not one the functional pass writes",
                               macro_name(pin_macro), address));
            else
                note($sformatf("%s: A_DIN[%0d] stuck, first failing address %0d",
                               macro_name(pin_macro), pin_bit, address));
        end
        for (int i = 0; i < MACROS; i++)
            if (!expected_fails[i] && bist_fail_address(i) != 0)
                fail($sformatf("%s: failing address %0d set for a passing macro", macro_name(i),
                               bist_fail_address(i)));
    endtask

    // Register file after reset, access errors and size checks
    task automatic check_registers();
        logic [31:0] data;
        int          bad_sizes [6][2] = '{'{1000, 800}, '{64, 96}, '{1344, 800}, '{128, 88},
                                          '{1280, 804}, '{1280, 808}};
        logic [11:0] unmapped [3] = '{12'h020, 12'h100, 12'hFFC};

        apb_expect(REG_ID, BLOCK_ID, "ID");
        apb_expect(REG_CTRL, 32'h0, "CTRL after reset");
        apb_expect(REG_FRAME_SIZE, size_word(1280, 800), "FRAME_SIZE after reset");
        apb_expect(REG_CONTRAST, 32'h040, "CONTRAST after reset");
        apb_expect(REG_FRAME_COUNT, 32'h0, "FRAME_COUNT after reset");
        apb_expect(REG_KP_COUNT, 32'h0, "KP_COUNT after reset");
        apb_expect(REG_DROP_COUNT, 32'h0, "DROP_COUNT after reset");
        apb_expect(REG_ERROR_COUNT, 32'h0, "ERROR_COUNT after reset");

        // Address bits 1..0 are ignored
        apb_expect(REG_ID | 12'h3, BLOCK_ID, "ID at offset 3");

        // Unmapped addresses read 0 with an error, and writes change nothing
        foreach (unmapped[i]) begin
            apb_read(unmapped[i], data, 1'b1);
            if (data != 0)
                fail($sformatf("unmapped address 0x%03h reads 0x%08h", unmapped[i], data));
            apb_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
        end

        // Read-only registers refuse writes
        apb_write(REG_ID, 32'h0, 1'b1);
        apb_write(REG_FRAME_COUNT, 32'h1234, 1'b1);
        apb_write(REG_KP_COUNT, 32'h1234, 1'b1);
        apb_write(REG_DROP_COUNT, 32'h1234, 1'b1);
        apb_write(REG_ERROR_COUNT, 32'h12, 1'b1);
        apb_expect(REG_ID, BLOCK_ID, "ID after a write");
        apb_expect(REG_FRAME_COUNT, 32'h0, "FRAME_COUNT after a write");
        apb_expect(REG_KP_COUNT, 32'h0, "KP_COUNT after a write");
        apb_expect(REG_DROP_COUNT, 32'h0, "DROP_COUNT after a write");
        apb_expect(REG_ERROR_COUNT, 32'h0, "ERROR_COUNT after a write");

        // Sizes out of range or off the grid are refused
        foreach (bad_sizes[i]) begin
            apb_write(REG_FRAME_SIZE, size_word(bad_sizes[i][0], bad_sizes[i][1]), 1'b1);
            apb_expect(REG_FRAME_SIZE, size_word(1280, 800),
                       $sformatf("FRAME_SIZE after refusing %0dx%0d", bad_sizes[i][0],
                                 bad_sizes[i][1]));
        end

        // Unused bits are dropped and read as 0
        apb_write(REG_FRAME_SIZE, 32'hFC60_F880);
        apb_expect(REG_FRAME_SIZE, size_word(128, 96), "FRAME_SIZE with unused bits written");
        apb_write(REG_FRAME_SIZE, size_word(1280, 800));
        apb_expect(REG_FRAME_SIZE, size_word(1280, 800), "FRAME_SIZE at the largest size");
        apb_write(REG_CONTRAST, 32'hFFFF_F123);
        apb_expect(REG_CONTRAST, 32'h123, "CONTRAST with unused bits written");
        apb_write(REG_CONTRAST, 32'h040);

        // A CTRL write without bit 0 commits nothing
        apb_write(REG_CTRL, 32'hFFFF_FFFE);
        apb_expect(REG_CTRL, 32'h0, "CTRL after writing bit 0 low");
    endtask

    initial begin
        void'($value$plusargs("test=%s", test_name));
        $display("sift_fe_tb: run %s, clk period %0.3f ns", test_name, clk_period_ns);
        check_patterns();
        case (test_name)
            "workload": run_workload();
            "sensor": run_sensor();
            "frames": run_frames();
            "commit": run_commit();
            "dense_band": run_dense_band();
            "stall": run_stall();
            "malformed": run_malformed();
            "resets": run_resets();
            "low_contrast": run_low_contrast();
            "bist": run_bist();
            "bist_fail": run_bist_fail();
            default: fail($sformatf("unknown run %s", test_name));
        endcase
        finish_run();
    end

endmodule

// SIFT keypoint front end

module sift_fe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        preset_n,
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  input  logic [31:0] pix_tdata,
  input  logic        pix_tvalid,
  input  logic        pix_tuser,
  input  logic        pix_tlast,
  output logic        pix_tready,

  output logic [63:0] kp_tdata,
  output logic        kp_tvalid,
  output logic        kp_tlast,
  input  logic        kp_tready,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr
);

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Core reset
  logic core_rst_n;

  sfe_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // Status reset
  // The status handshake to pclk resets only while both rst_n and preset_n are asserted, as at power-up.
  logic status_rst_n;

  sfe_reset_sync u_status_reset (
    .clk       (clk),
    .rst_n_in  (rst_n | preset_n),
    .test_mode (test_mode),
    .rst_n_out (status_rst_n)
  );

  // Configuration and status
  logic        commit_req;
  logic        commit_ack;
  logic [10:0] shadow_width;
  logic [9:0]  shadow_height;
  logic [11:0] shadow_contrast;
  logic        status_toggle;
  logic [15:0] status_frame_count;
  logic [15:0] status_kp_count;
  logic [15:0] status_drop_count;
  logic [7:0]  status_error_count;

  sfe_apb_regs u_apb_regs (
    .pclk               (pclk),
    .preset_n           (preset_n),
    .test_mode          (test_mode),
    .apb_paddr          (apb_paddr),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .commit_req         (commit_req),
    .shadow_width       (shadow_width),
    .shadow_height      (shadow_height),
    .shadow_contrast    (shadow_contrast),
    .commit_ack         (commit_ack),
    .status_toggle      (status_toggle),
    .status_frame_count (status_frame_count),
    .status_kp_count    (status_kp_count),
    .status_drop_count  (status_drop_count),
    .status_error_count (status_error_count)
  );

  logic        cfg_take;
  logic [10:0] cfg_width;
  logic [9:0]  cfg_height;
  logic [11:0] cfg_contrast;
  logic        eof_sent;
  logic [15:0] eof_kp_count;
  logic [15:0] eof_drop_count;
  logic        eof_error;

  sfe_config u_config (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .status_rst_n       (status_rst_n),
    .test_mode          (test_mode),
    .commit_req         (commit_req),
    .shadow_width       (shadow_width),
    .shadow_height      (shadow_height),
    .shadow_contrast    (shadow_contrast),
    .take               (cfg_take),
    .active_width       (cfg_width),
    .active_height      (cfg_height),
    .active_contrast    (cfg_contrast),
    .commit_ack         (commit_ack),
    .eof                (eof_sent),
    .eof_kp_count       (eof_kp_count),
    .eof_drop_count     (eof_drop_count),
    .eof_error          (eof_error),
    .status_toggle      (status_toggle),
    .status_frame_count (status_frame_count),
    .status_kp_count    (status_kp_count),
    .status_drop_count  (status_drop_count),
    .status_error_count (status_error_count)
  );

  // TAP and BIST
  logic         bist_start_req;
  logic         bist_done;
  logic         bist_pass;
  logic [13:0]  bist_fail;
  logic [139:0] bist_fail_addr;

  sfe_tap u_tap (
    .tck            (tck),
    .trst_n         (trst_n),
    .test_mode      (test_mode),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .tdo_en         (tdo_en),
    .bist_start_req (bist_start_req),
    .bist_done      (bist_done),
    .bist_pass      (bist_pass),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr)
  );

  logic        core_idle;
  logic        bist_active;
  logic        bist_active_next;
  logic        bist_port_sel;
  logic        bist_en;
  logic        bist_we;
  logic [9:0]  bist_addr;
  logic [1:0]  bist_kind;
  logic [5:0]  bist_index;
  logic        cmp_en;
  logic [1:0]  cmp_kind;
  logic [5:0]  cmp_index;
  logic [9:0]  cmp_addr;
  logic        cmp_clear;

  sfe_bist u_bist (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .start_req        (bist_start_req),
    .core_idle        (core_idle),
    .bist_active      (bist_active),
    .bist_active_next (bist_active_next),
    .bist_port_sel    (bist_port_sel),
    .bist_en          (bist_en),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_kind        (bist_kind),
    .bist_index       (bist_index),
    .cmp_en           (cmp_en),
    .cmp_kind         (cmp_kind),
    .cmp_index        (cmp_index),
    .cmp_addr         (cmp_addr),
    .cmp_clear        (cmp_clear),
    .fail             (bist_fail),
    .fail_addr        (bist_fail_addr),
    .done             (bist_done),
    .pass             (bist_pass)
  );

  // Memory request bundles, macro i at [W*i +: W]
  logic [3:0]   ring_req_en;
  logic [3:0]   ring_req_we;
  logic [39:0]  ring_req_addr;
  logic [255:0] ring_req_wdata;
  logic [255:0] ring_rdata;
  logic [3:0]   dog_req_en;
  logic [3:0]   dog_req_we;
  logic [39:0]  dog_req_addr;
  logic [255:0] dog_req_wdata;
  logic [255:0] dog_rdata;
  logic [5:0]   grad_req_en;
  logic [5:0]   grad_req_we;
  logic [59:0]  grad_req_addr;
  logic [383:0] grad_req_wdata;
  logic [383:0] grad_rdata;

  // Row steps between the units
  logic        col_valid;
  logic        col_first;
  logic        col_last;
  logic [1:0]  col_octave;
  logic [9:0]  col_row;
  logic [10:0] col_x;
  logic [10:0] col_width;
  logic [9:0]  col_height;
  logic [87:0] col_pix;
  logic        dec_valid;
  logic [1:0]  dec_octave;
  logic [9:0]  dec_row;
  logic [10:0] dec_x;
  logic [7:0]  dec_pix;
  logic        pipe_busy;
  logic        grad_valid;
  logic [1:0]  grad_octave;
  logic [9:0]  grad_row;
  logic [8:0]  grad_word;
  logic [63:0] grad_data;
  logic [1:0]  cand_valid;
  logic [1:0]  cand_octave;
  logic [10:0] cand_x;
  logic [9:0]  cand_y;
  logic [11:0] cand_value0;
  logic [11:0] cand_value1;
  logic [3:0]  pend_valid;
  logic [39:0] pend_y;
  logic        kp_fifo_full;
  logic        kp_idle;
  logic        frame_start;
  logic        frame_done;
  logic        frame_error;

  sfe_frontend u_frontend (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .pix_tdata      (pix_tdata),
    .pix_tvalid     (pix_tvalid),
    .pix_tuser      (pix_tuser),
    .pix_tlast      (pix_tlast),
    .pix_tready     (pix_tready),
    .cfg_width      (cfg_width),
    .cfg_height     (cfg_height),
    .cfg_take       (cfg_take),
    .bist_active    (bist_active),
    .core_idle      (core_idle),
    .ring_req_en    (ring_req_en),
    .ring_req_we    (ring_req_we),
    .ring_req_addr  (ring_req_addr),
    .ring_req_wdata (ring_req_wdata),
    .ring_rdata     (ring_rdata),
    .col_valid      (col_valid),
    .col_first      (col_first),
    .col_last       (col_last),
    .col_octave     (col_octave),
    .col_row        (col_row),
    .col_x          (col_x),
    .col_width      (col_width),
    .col_height     (col_height),
    .col_pix        (col_pix),
    .dec_valid      (dec_valid),
    .dec_octave     (dec_octave),
    .dec_row        (dec_row),
    .dec_x          (dec_x),
    .dec_pix        (dec_pix),
    .pipe_busy      (pipe_busy),
    .pend_valid     (pend_valid),
    .pend_y         (pend_y),
    .kp_fifo_full   (kp_fifo_full),
    .kp_idle        (kp_idle),
    .frame_start    (frame_start),
    .frame_done     (frame_done),
    .frame_error    (frame_error),
    .eof_sent       (eof_sent)
  );

  sfe_datapath u_datapath (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .cfg_contrast  (cfg_contrast),
    .col_valid     (col_valid),
    .col_first     (col_first),
    .col_last      (col_last),
    .col_octave    (col_octave),
    .col_row       (col_row),
    .col_x         (col_x),
    .col_width     (col_width),
    .col_height    (col_height),
    .col_pix       (col_pix),
    .dec_valid     (dec_valid),
    .dec_octave    (dec_octave),
    .dec_row       (dec_row),
    .dec_x         (dec_x),
    .dec_pix       (dec_pix),
    .pipe_busy     (pipe_busy),
    .dog_req_en    (dog_req_en),
    .dog_req_we    (dog_req_we),
    .dog_req_addr  (dog_req_addr),
    .dog_req_wdata (dog_req_wdata),
    .dog_rdata     (dog_rdata),
    .grad_valid    (grad_valid),
    .grad_octave   (grad_octave),
    .grad_row      (grad_row),
    .grad_word     (grad_word),
    .grad_data     (grad_data),
    .cand_valid    (cand_valid),
    .cand_octave   (cand_octave),
    .cand_x        (cand_x),
    .cand_y        (cand_y),
    .cand_value0   (cand_value0),
    .cand_value1   (cand_value1)
  );

  sfe_keypoint u_keypoint (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .grad_valid     (grad_valid),
    .grad_octave    (grad_octave),
    .grad_row       (grad_row),
    .grad_word      (grad_word),
    .grad_data      (grad_data),
    .cand_valid     (cand_valid),
    .cand_octave    (cand_octave),
    .cand_x         (cand_x),
    .cand_y         (cand_y),
    .cand_value0    (cand_value0),
    .cand_value1    (cand_value1),
    .grad_req_en    (grad_req_en),
    .grad_req_we    (grad_req_we),
    .grad_req_addr  (grad_req_addr),
    .grad_req_wdata (grad_req_wdata),
    .grad_rdata     (grad_rdata),
    .pend_valid     (pend_valid),
    .pend_y         (pend_y),
    .kp_fifo_full   (kp_fifo_full),
    .kp_idle        (kp_idle),
    .frame_start    (frame_start),
    .frame_done     (frame_done),
    .frame_error    (frame_error),
    .eof_sent       (eof_sent),
    .eof_kp_count   (eof_kp_count),
    .eof_drop_count (eof_drop_count),
    .eof_error      (eof_error),
    .kp_tdata       (kp_tdata),
    .kp_tvalid      (kp_tvalid),
    .kp_tlast       (kp_tlast),
    .kp_tready      (kp_tready)
  );

  // Memories: input ring, DoG rows, gradient ring
  logic [13:0]  mem_req_en;
  logic [13:0]  mem_req_we;
  logic [139:0] mem_req_addr;
  logic [895:0] mem_req_wdata;
  logic [895:0] mem_rdata;

  assign mem_req_en    = {grad_req_en, dog_req_en, ring_req_en};
  assign mem_req_we    = {grad_req_we, dog_req_we, ring_req_we};
  assign mem_req_addr  = {grad_req_addr, dog_req_addr, ring_req_addr};
  assign mem_req_wdata = {grad_req_wdata, dog_req_wdata, ring_req_wdata};
  assign ring_rdata    = mem_rdata[255:0];
  assign dog_rdata     = mem_rdata[511:256];
  assign grad_rdata    = mem_rdata[895:512];

  sfe_sram u_ring_mem_0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .req_en           (mem_req_en[0]),
    .req_we           (mem_req_we[0]),
    .req_addr         (mem_req_addr[9:0]),
    .req_wdata        (mem_req_wdata[63:0]),
    .rdata            (mem_rdata[63:0]),
    .bist_active_next (bist_active_next),
    .bist_port_sel    (bist_port_sel),
    .bist_en          (bist_en),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_kind        (bist_kind),
    .bist_index       (bist_index),
    .cmp_en           (cmp_en),
    .cmp_kind         (cmp_kind),
    .cmp_index        (cmp_index),
    .cmp_addr         (cmp_addr),
    .cmp_clear        (cmp_clear),
    .fail             (bist_fail[0]),
    .fail_addr        (bist_fail_addr[9:0])
  );

  sfe_sram u_ring_mem_1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .req_en           (mem_req_en[1]),
    .req_we           (mem_req_we[1]),
    .req_addr         (mem_req_addr[19:10]),
    .req_wdata        (mem_req_wdata[127:64]),
    .rdata            (mem_rdata[127:64]),
    .bist_active_next (bist_active_next),
    .bist_port_sel    (bist_port_sel),
    .bist_en          (bist_en),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_kind        (bist_kind),
    .bist_index       (bist_index),
    .cmp_en           (cmp_en),
    .cmp_kind         (cmp_kind),
    .cmp_index        (cmp_index),
    .cmp_addr         (cmp_addr),
    .cmp_clear        (cmp_clear),
    .fail             (bist_fail[1]),
    .fail_addr        (bist_fail_addr[19:10])
  );

  sfe_sram u_ring_mem_2 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .req_en           (mem_req_en[2]),
    .req_we           (mem_req_we[2]),
    .req_addr         (mem_req_addr[29:20]),
    .req_wdata        (mem_req_wdata[191:128]),
    .rdata            (mem_rdata[191:128]),
    .bist_active_next (bist_active_next),
    .bist_port_sel    (bist_port_sel),
    .bist_en          (bist_en),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_kind        (bist_kind),
    .bist_index       (bist_index),
    .cmp_en           (cmp_en),
    .cmp_kind         (cmp_kind),
    .cmp_index        (cmp_index),
    .cmp_addr         (cmp_addr),
    .cmp_clear        (cmp_clear),
    .fail             (bist_fail[2]),
    .fail_addr        (bist_fail_addr[29:20])
  );

  sfe_sram u_ring_mem_3 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .req_en           (mem_req_en[3]),
    .req_we           (mem_req_we[3]),
    .req_addr         (mem_req_addr[39:30]),
    .req_wdata        (mem_req_wdata[255:192]),
    .rdata            (mem_rdata[255:192]),
    .bist_active_next (bist_active_next),
    .bist_port_sel    (bist_port_sel),
    .bist_en          (bist_en),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_kind        (bist_kind),
    .bist_index       (bist_index),
    .cmp_en           (cmp_en),
    .cmp_kind         (cmp_kind),
    .cmp_index        (cmp_index),
    .cmp_addr         (cmp_addr),
    .cmp_clear        (cmp_clear),
    .fail             (bist_fail[3]),
    .fail_addr        (bist_fail_addr[39:30])
  );

  sfe_sram u_dog_mem_0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .req_en           (mem_req_en[4]),
    .req_we           (mem_req_we[4]),
    .req_addr         (mem_req_addr[49:40]),
    .req_wdata        (mem_req_wdata[319:256]),
    .rdata            (mem_rdata[319:256]),
    .bist_active_next (bist_active_next),
    .bist_port_sel    (bist_port_sel),
    .bist_en          (bist_en),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_kind        (bist_kind),
    .bist_index       (bist_index),
    .cmp_en           (cmp_en),
    .cmp_kind         (cmp_kind),
    .cmp_index        (cmp_index),
    .cmp_addr         (cmp_addr),
    .cmp_clear        (cmp_clear),
    .fail             (bist_fail[4]),
    .fail_addr        (bist_fail_addr[49:40])
  );

  sfe_sram u_dog_mem_1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .req_en           (mem_req_en[5]),
    .req_we           (mem_req_we[5]),
    .req_addr         (mem_req_addr[59:50]),
    .req_wdata        (mem_req_wdata[383:320]),
    .rdata            (mem_rdata[383:320]),
    .bist_active_next (bist_active_next),
    .bist_port_sel    (bist_port_sel),
    .bist_en          (bist_en),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_kind        (bist_kind),
    .bist_index       (bist_index),
    .cmp_en           (cmp_en),
    .cmp_kind         (cmp_kind),
    .cmp_index        (cmp_index),
    .cmp_addr         (cmp_addr),
    .cmp_clear        (cmp_clear),
    .fail             (bist_fail[5]),
    .fail_addr        (bist_fail_addr[59:50])
  );

  sfe_sram u_dog_mem_2 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .req_en           (mem_req_en[6]),
    .req_we           (mem_req_we[6]),
    .req_addr         (mem_req_addr[69:60]),
    .req_wdata        (mem_req_wdata[447:384]),
    .rdata            (mem_rdata[447:384]),
    .bist_active_next (bist_active_next),
    .bist_port_sel    (bist_port_sel),
    .bist_en          (bist_en),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_kind        (bist_kind),
    .bist_index       (bist_index),
    .cmp_en           (cmp_en),
    .cmp_kind         (cmp_kind),
    .cmp_index        (cmp_index),
    .cmp_addr         (cmp_addr),
    .cmp_clear        (cmp_clear),
    .fail             (bist_fail[6]),
    .fail_addr        (bist_fail_addr[69:60])
  );

  sfe_sram u_dog_mem_3 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .req_en           (mem_req_en[7]),
    .req_we           (mem_req_we[7]),
    .req_addr         (mem_req_addr[79:70]),
    .req_wdata        (mem_req_wdata[511:448]),
    .rdata            (mem_rdata[511:448]),
    .bist_active_next (bist_active_next),
    .bist_port_sel    (bist_port_sel),
    .bist_en          (bist_en),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_kind        (bist_kind),
    .bist_index       (bist_index),
    .cmp_en           (cmp_en),
    .cmp_kind         (cmp_kind),
    .cmp_index        (cmp_index),
    .cmp_addr         (cmp_addr),
    .cmp_clear        (cmp_clear),
    .fail             (bist_fail[7]),
    .fail_addr        (bist_fail_addr[79:70])
  );

  sfe_sram u_grad_mem_0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .req_en           (mem_req_en[8]),
    .req_we           (mem_req_we[8]),
    .req_addr         (mem_req_addr[89:80]),
    .req_wdata        (mem_req_wdata[575:512]),
    .rdata            (mem_rdata[575:512]),
    .bist_active_next (bist_active_next),
    .bist_port_sel    (bist_port_sel),
    .bist_en          (bist_en),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_kind        (bist_kind),
    .bist_index       (bist_index),
    .cmp_en           (cmp_en),
    .cmp_kind         (cmp_kind),
    .cmp_index        (cmp_index),
    .cmp_addr         (cmp_addr),
    .cmp_clear        (cmp_clear),
    .fail             (bist_fail[8]),
    .fail_addr        (bist_fail_addr[89:80])
  );

  sfe_sram u_grad_mem_1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .req_en           (mem_req_en[9]),
    .req_we           (mem_req_we[9]),
    .req_addr         (mem_req_addr[99:90]),
    .req_wdata        (mem_req_wdata[639:576]),
    .rdata            (mem_rdata[639:576]),
    .bist_active_next (bist_active_next),
    .bist_port_sel    (bist_port_sel),
    .bist_en          (bist_en),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_kind        (bist_kind),
    .bist_index       (bist_index),
    .cmp_en           (cmp_en),
    .cmp_kind         (cmp_kind),
    .cmp_index        (cmp_index),
    .cmp_addr         (cmp_addr),
    .cmp_clear        (cmp_clear),
    .fail             (bist_fail[9]),
    .fail_addr        (bist_fail_addr[99:90])
  );

  sfe_sram u_grad_mem_2 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .req_en           (mem_req_en[10]),
    .req_we           (mem_req_we[10]),
    .req_addr         (mem_req_addr[109:100]),
    .req_wdata        (mem_req_wdata[703:640]),
    .rdata            (mem_rdata[703:640]),
    .bist_active_next (bist_active_next),
    .bist_port_sel    (bist_port_sel),
    .bist_en          (bist_en),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_kind        (bist_kind),
    .bist_index       (bist_index),
    .cmp_en           (cmp_en),
    .cmp_kind         (cmp_kind),
    .cmp_index        (cmp_index),
    .cmp_addr         (cmp_addr),
    .cmp_clear        (cmp_clear),
    .fail             (bist_fail[10]),
    .fail_addr        (bist_fail_addr[109:100])
  );

  sfe_sram u_grad_mem_3 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .req_en           (mem_req_en[11]),
    .req_we           (mem_req_we[11]),
    .req_addr         (mem_req_addr[119:110]),
    .req_wdata        (mem_req_wdata[767:704]),
    .rdata            (mem_rdata[767:704]),
    .bist_active_next (bist_active_next),
    .bist_port_sel    (bist_port_sel),
    .bist_en          (bist_en),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_kind        (bist_kind),
    .bist_index       (bist_index),
    .cmp_en           (cmp_en),
    .cmp_kind         (cmp_kind),
    .cmp_index        (cmp_index),
    .cmp_addr         (cmp_addr),
    .cmp_clear        (cmp_clear),
    .fail             (bist_fail[11]),
    .fail_addr        (bist_fail_addr[119:110])
  );

  sfe_sram u_grad_mem_4 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .req_en           (mem_req_en[12]),
    .req_we           (mem_req_we[12]),
    .req_addr         (mem_req_addr[129:120]),
    .req_wdata        (mem_req_wdata[831:768]),
    .rdata            (mem_rdata[831:768]),
    .bist_active_next (bist_active_next),
    .bist_port_sel    (bist_port_sel),
    .bist_en          (bist_en),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_kind        (bist_kind),
    .bist_index       (bist_index),
    .cmp_en           (cmp_en),
    .cmp_kind         (cmp_kind),
    .cmp_index        (cmp_index),
    .cmp_addr         (cmp_addr),
    .cmp_clear        (cmp_clear),
    .fail             (bist_fail[12]),
    .fail_addr        (bist_fail_addr[129:120])
  );

  sfe_sram u_grad_mem_5 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .req_en           (mem_req_en[13]),
    .req_we           (mem_req_we[13]),
    .req_addr         (mem_req_addr[139:130]),
    .req_wdata        (mem_req_wdata[895:832]),
    .rdata            (mem_rdata[895:832]),
    .bist_active_next (bist_active_next),
    .bist_port_sel    (bist_port_sel),
    .bist_en          (bist_en),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_kind        (bist_kind),
    .bist_index       (bist_index),
    .cmp_en           (cmp_en),
    .cmp_kind         (cmp_kind),
    .cmp_index        (cmp_index),
    .cmp_addr         (cmp_addr),
    .cmp_clear        (cmp_clear),
    .fail             (bist_fail[13]),
    .fail_addr        (bist_fail_addr[139:130])
  );

endmodule

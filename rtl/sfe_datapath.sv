// Gaussian datapath

module sfe_datapath
  import sfe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [11:0]  cfg_contrast,

  input  logic         col_valid,
  input  logic         col_first,
  input  logic         col_last,
  input  logic [1:0]   col_octave,
  input  logic [9:0]   col_row,
  // The column index is counted inside, so col_x only documents the stream.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0]  col_x,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [10:0]  col_width,
  input  logic [9:0]   col_height,
  input  logic [87:0]  col_pix,

  output logic         dec_valid,
  output logic [1:0]   dec_octave,
  output logic [9:0]   dec_row,
  output logic [10:0]  dec_x,
  output logic [7:0]   dec_pix,

  output logic         pipe_busy,

  output logic [3:0]   dog_req_en,
  output logic [3:0]   dog_req_we,
  output logic [39:0]  dog_req_addr,
  output logic [255:0] dog_req_wdata,
  input  logic [255:0] dog_rdata,

  output logic         grad_valid,
  output logic [1:0]   grad_octave,
  output logic [9:0]   grad_row,
  output logic [8:0]   grad_word,
  output logic [63:0]  grad_data,

  output logic [1:0]   cand_valid,
  output logic [1:0]   cand_octave,
  output logic [10:0]  cand_x,
  output logic [9:0]   cand_y,
  output logic [11:0]  cand_value0,
  output logic [11:0]  cand_value1
);

  localparam int LEAD = 5;
  localparam int DRAIN = 25;

  logic        in_valid;
  logic        in_first;
  logic        in_last;
  logic [87:0] in_pix;
  logic        step_clk;
  logic        level_step_clk;
  logic        decimate_clk;
  logic [1:0]  step_octave;
  logic [9:0]  step_row;
  logic [10:0] step_width;
  logic [9:0]  step_height;
  logic [LEAD-1:0] lead_valid;
  logic [LEAD-1:0] lead_first;
  logic [4:0]  drain_count;

  logic        vertical_valid;
  logic        vertical_first;
  logic        vertical_last;
  logic [47:0] vertical_level;
  logic [12:0] vertical_deriv;
  logic [7:0]  vertical_center;

  logic        level_valid;
  logic        level_first;
  logic        level_last;
  logic [59:0] level;
  logic [12:0] level_deriv;

  logic        dog_valid;
  logic        dog_first;
  logic [47:0] dog_top;
  logic [47:0] dog_mid;
  logic [47:0] dog_bottom;
  logic [47:0] history_1;
  logic [47:0] history_2;
  logic [23:0] history_3;
  logic [11:0] history_4;

  logic [1:0]  level_octave;
  logic [9:0]  level_row;
  logic        decimate_row_kept;
  logic [10:0] decimate_count;
  logic [10:0] decimate_x;
  logic [8:0]  decimate_sum;

  // Take the column stream and latch the step
  // The ring control drives the stream from flops, so the stream is not registered again here.
  // The step registers change at the next step's first column, at least 9 cycles after this
  // step's last one. The row store reads them until 6 cycles after the last column, and the
  // other units latch them 5 to 10 cycles after the first one.
  assign in_valid = col_valid;
  assign in_first = col_valid && col_first;
  assign in_last = col_valid && col_last;
  assign in_pix = col_pix;

  sfe_clock_gate u_step_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (in_first),
    .test_mode (test_mode),
    .gclk      (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_octave <= '0;
      step_row <= '0;
      step_width <= '0;
      step_height <= '0;
    end else begin
      step_octave <= col_octave;
      step_row <= col_row;
      step_width <= col_width;
      step_height <= col_height;
    end
  end

  // Run the row store ahead of the data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_valid <= '0;
      lead_first <= '0;
    end else begin
      lead_valid <= {lead_valid[LEAD-2:0], in_valid};
      lead_first <= {lead_first[LEAD-2:0], in_first};
    end
  end

  // Hold busy until the last results of a step have left
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= '0;
      pipe_busy <= 1'b0;
    end else begin
      if (in_valid) begin
        drain_count <= 5'(DRAIN);
      end else if (drain_count != '0) begin
        drain_count <= drain_count - 5'd1;
      end
      pipe_busy <= in_valid || drain_count != '0;
    end
  end

  sfe_vfilter u_vfilter (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_first   (in_first),
    .in_last    (in_last),
    .in_pix     (in_pix),
    .out_valid  (vertical_valid),
    .out_first  (vertical_first),
    .out_last   (vertical_last),
    .out_level  (vertical_level),
    .out_deriv  (vertical_deriv),
    .out_center (vertical_center)
  );

  sfe_hfilter u_hfilter (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .in_valid  (vertical_valid),
    .in_first  (vertical_first),
    .in_last   (vertical_last),
    .in_level  (vertical_level),
    .in_deriv  (vertical_deriv),
    .in_center (vertical_center),
    .out_valid (level_valid),
    .out_first (level_first),
    .out_last  (level_last),
    .out_level (level),
    .out_deriv (level_deriv)
  );

  sfe_dog u_dog (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .lead_valid    (lead_valid[LEAD-1]),
    .lead_first    (lead_first[LEAD-1]),
    .step_octave   (step_octave),
    .step_row_odd  (step_row[0]),
    .in_valid      (level_valid),
    .in_first      (level_first),
    .in_last       (level_last),
    .in_level      (level),
    .history_1     (history_1),
    .history_2     (history_2),
    .history_3     (history_3),
    .history_4     (history_4),
    .dog_req_en    (dog_req_en),
    .dog_req_we    (dog_req_we),
    .dog_req_addr  (dog_req_addr),
    .dog_req_wdata (dog_req_wdata),
    .dog_rdata     (dog_rdata),
    .out_valid     (dog_valid),
    .out_first     (dog_first),
    .out_top       (dog_top),
    .out_mid       (dog_mid),
    .out_bottom    (dog_bottom)
  );

  sfe_extremum u_extremum (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .cfg_contrast (cfg_contrast),
    .step_octave  (step_octave),
    .step_row     (step_row),
    .step_width   (step_width),
    .step_height  (step_height),
    .in_valid     (dog_valid),
    .in_first     (dog_first),
    .in_top       (dog_top),
    .in_mid       (dog_mid),
    .in_bottom    (dog_bottom),
    .history_1    (history_1),
    .history_2    (history_2),
    .history_3    (history_3),
    .history_4    (history_4),
    .cand_valid   (cand_valid),
    .cand_octave  (cand_octave),
    .cand_x       (cand_x),
    .cand_y       (cand_y),
    .cand_value0  (cand_value0),
    .cand_value1  (cand_value1)
  );

  sfe_gradient u_gradient (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .octave      (level_octave),
    .row         (level_row),
    .in_valid    (level_valid),
    .in_first    (level_first),
    .in_level2   (level[24 +: 12]),
    .in_deriv    (level_deriv),
    .grad_valid  (grad_valid),
    .grad_octave (grad_octave),
    .grad_row    (grad_row),
    .grad_word   (grad_word),
    .grad_data   (grad_data)
  );

  // Latch the step behind the horizontal filter
  // The gradient unit and the decimation read these until a few cycles after the last column,
  // well before the next step's first column arrives here.
  sfe_clock_gate u_level_step_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (level_first),
    .test_mode (test_mode),
    .gclk      (level_step_clk)
  );

  always_ff @(posedge level_step_clk or negedge rst_n) begin
    if (!rst_n) begin
      level_octave <= '0;
      level_row <= '0;
      decimate_row_kept <= 1'b0;
    end else begin
      level_octave <= step_octave;
      level_row <= step_row;
      decimate_row_kept <= !step_row[0] && step_octave != 2'd3;
    end
  end

  // Decimate level 2 of even rows into the next octave
  assign decimate_x = level_first ? 11'd0 : decimate_count;
  assign decimate_sum = 9'((level[24 +: 12] + 12'd8) >> 4);

  sfe_clock_gate u_decimate_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (level_valid),
    .test_mode (test_mode),
    .gclk      (decimate_clk)
  );

  always_ff @(posedge decimate_clk or negedge rst_n) begin
    if (!rst_n) begin
      decimate_count <= '0;
    end else begin
      decimate_count <= decimate_x + 11'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_octave <= '0;
      dec_row <= '0;
      dec_x <= '0;
      dec_pix <= '0;
    end else begin
      dec_valid <= level_valid && !decimate_x[0]
                && (level_first ? !step_row[0] && step_octave != 2'd3 : decimate_row_kept);
      dec_octave <= (level_first ? step_octave : level_octave) + 2'd1;
      dec_row <= (level_first ? step_row : level_row) >> 1;
      dec_x <= decimate_x >> 1;
      dec_pix <= decimate_sum[8] ? 8'd255 : decimate_sum[7:0];
    end
  end

endmodule

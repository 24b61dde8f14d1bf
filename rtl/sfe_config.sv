// Frame configuration and status

module sfe_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        status_rst_n,
  input  logic        test_mode,

  input  logic        commit_req,
  input  logic [10:0] shadow_width,
  input  logic [9:0]  shadow_height,
  input  logic [11:0] shadow_contrast,
  input  logic        take,
  output logic [10:0] active_width,
  output logic [9:0]  active_height,
  output logic [11:0] active_contrast,
  output logic        commit_ack,

  input  logic        eof,
  input  logic [15:0] eof_kp_count,
  input  logic [15:0] eof_drop_count,
  input  logic        eof_error,
  output logic        status_toggle,
  output logic [15:0] status_frame_count,
  output logic [15:0] status_kp_count,
  output logic [15:0] status_drop_count,
  output logic [7:0]  status_error_count
);

  logic req_sync;
  logic load;
  logic active_clk;
  logic status_clk;
  logic restart;
  logic [7:0] error_next;

  // Synchronize the commit request
  sfe_sync #(.WIDTH(1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (commit_req),
    .q     (req_sync)
  );

  // Take the shadow set at a frame start
  assign load = take & req_sync & ~commit_ack;

  sfe_clock_gate u_active_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (load),
    .test_mode (test_mode),
    .gclk      (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_width <= 11'd1280;
      active_height <= 10'd800;
      active_contrast <= 12'h040;
    end else begin
      active_width <= shadow_width;
      active_height <= shadow_height;
      active_contrast <= shadow_contrast;
    end
  end

  // Acknowledge until the request drops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_ack <= 1'b0;
    end else if (!req_sync) begin
      commit_ack <= 1'b0;
    end else if (load) begin
      commit_ack <= 1'b1;
    end
  end

  // Restart the counts after rst_n
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b1;
    end else if (eof) begin
      restart <= 1'b0;
    end
  end

  // Count frames with errors, saturating
  assign error_next = restart ? {7'd0, eof_error}
                              : status_error_count + {7'd0, eof_error & (status_error_count != 8'hFF)};

  // Update the status at the end of a frame
  // The status words and their toggle cross to pclk, so they take only status_rst_n, which is asserted
  // while rst_n and preset_n are both asserted. A reset of either domain alone then changes nothing that
  // the other domain sees, and rst_n only restarts the counts that the next end-of-frame record shows.
  sfe_clock_gate u_status_gate (
    .clk       (clk),
    .rst_n     (status_rst_n),
    .enable    (eof),
    .test_mode (test_mode),
    .gclk      (status_clk)
  );

  always_ff @(posedge status_clk or negedge status_rst_n) begin
    if (!status_rst_n) begin
      status_toggle <= 1'b0;
      status_frame_count <= '0;
      status_kp_count <= '0;
      status_drop_count <= '0;
      status_error_count <= '0;
    end else begin
      status_toggle <= ~status_toggle;
      status_frame_count <= restart ? 16'd1 : status_frame_count + 16'd1;
      status_kp_count <= eof_kp_count;
      status_drop_count <= eof_drop_count;
      status_error_count <= error_next;
    end
  end

endmodule

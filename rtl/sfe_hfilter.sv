// Horizontal Gaussian filter

module sfe_hfilter
  import sfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [47:0] in_level,
  input  logic [12:0] in_deriv,
  input  logic [7:0]  in_center,

  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  output logic [59:0] out_level,
  output logic [12:0] out_deriv
);

  localparam int DELAY = 8;

  logic [11:0] window [1:4][10];
  logic [12:0] deriv_window [10];
  logic [47:0] newest_level;
  logic [12:0] newest_deriv;
  logic [11:0] newest [1:4];
  logic        first_level [1:4];
  logic        first_deriv;
  logic        newest_clk;
  logic [11:0] next_window [1:4][1:9];
  logic [12:0] next_deriv [1:9];
  logic [12:0] near [1:4][1:4];
  logic [13:0] deriv_near [1:3];
  logic [12:0] near_q [1:4][1:4];
  logic [13:0] deriv_near_q [1:3];
  logic [19:0] part [1:4][2];
  logic [20:0] deriv_part [2];
  logic [19:0] part_q [1:4][2];
  logic [20:0] deriv_part_q [2];
  logic [12:0] outer_near;
  logic [12:0] outer_near_q;
  logic [19:0] level_sum [1:4];
  logic [20:0] deriv_sum;
  logic [11:0] level_q [1:4];
  logic [7:0]  pixel_delay [DELAY];
  logic [DELAY-1:0] valid_delay;
  logic [DELAY-1:0] first_delay;
  logic [DELAY-1:0] last_delay;

  // Take the newest column
  sfe_clock_gate u_newest_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (in_valid),
    .test_mode (test_mode),
    .gclk      (newest_clk)
  );

  always_ff @(posedge newest_clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_level <= '0;
      newest_deriv <= '0;
    end else begin
      newest_level <= in_level;
      newest_deriv <= in_deriv;
    end
  end

  always_comb begin
    for (int s = 1; s <= 4; s++) begin
      newest[s] = newest_level[12*(s-1) +: 12];
    end
  end

  // Shift the column window
  // The newest column sits in position 10. The first column of a step is copied into positions
  // 4 to 8 in the next cycle, and the newest entry repeats after the last column, which clamps
  // the columns at both ends. Lower positions shift out before column 0 reaches the center, and
  // position 9 takes the first column by the shift itself.
  always_comb begin
    for (int s = 1; s <= 4; s++) begin
      for (int i = 1; i <= 8; i++) begin
        next_window[s][i] = first_level[s] && i >= 4 ? newest[s] : window[s][i+1];
      end
      next_window[s][9] = newest[s];
    end
    for (int i = 1; i <= 8; i++) begin
      next_deriv[i] = first_deriv && i >= 4 ? newest_deriv : deriv_window[i+1];
    end
    next_deriv[9] = newest_deriv;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 10; i++) begin
        for (int s = 1; s <= 4; s++) begin
          window[s][i] <= '0;
        end
        deriv_window[i] <= '0;
      end
    end else begin
      for (int s = 1; s <= 4; s++) begin
        window[s][0] <= window[s][1];
        for (int i = 1; i <= 9; i++) begin
          window[s][i] <= next_window[s][i];
        end
      end
      deriv_window[0] <= deriv_window[1];
      for (int i = 1; i <= 9; i++) begin
        deriv_window[i] <= next_deriv[i];
      end
    end
  end

  // Copy the first-column flag for each level
  // Each copy selects 61 window inputs ahead of the folds. The copies are kept apart, because one
  // merged flag took about 300 loads and its buffer tree set the worst path of the filter.
  for (genvar s = 1; s <= 4; s++) begin : g_first
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first_level[s] <= 1'b0;
      end else begin
        first_level[s] <= in_first;
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_deriv <= 1'b0;
    end else begin
      first_deriv <= in_first;
    end
  end

  // Fold columns x+j and x-j of the next window
  // The folds are taken from the window as it will be after the shift and registered, so that the
  // weights and the final add get a cycle each. Only the outer pair of level 4 uses position 10,
  // which is loaded from the vertical filter's adder, so that pair is folded a cycle later and
  // held for the final add.
  always_comb begin
    for (int s = 1; s <= 4; s++) begin
      for (int j = 1; j <= 4; j++) begin
        near[s][j] = 13'(next_window[s][5+j]) + 13'(next_window[s][5-j]);
      end
    end
    for (int j = 1; j <= 3; j++) begin
      deriv_near[j] = 14'($signed(next_deriv[5+j])) + 14'($signed(next_deriv[5-j]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= 4; s++) begin
        for (int j = 1; j <= 4; j++) begin
          near_q[s][j] <= '0;
        end
      end
      for (int j = 1; j <= 3; j++) begin
        deriv_near_q[j] <= '0;
      end
    end else begin
      for (int s = 1; s <= 4; s++) begin
        for (int j = 1; j <= 4; j++) begin
          near_q[s][j] <= near[s][j];
        end
      end
      for (int j = 1; j <= 3; j++) begin
        deriv_near_q[j] <= deriv_near[j];
      end
    end
  end

  // Weight the inner and outer taps apart
  // The center taps are read from window position 5, which already holds the next window's
  // center in the cycle after the folds, so they need no register of their own.
  always_comb begin
    for (int s = 1; s <= 4; s++) begin
      part[s][0] = 20'(gauss_sum(s, 24'd128, 24'(window[s][5]), 24'(near_q[s][1]),
                                 24'(near_q[s][2]), 24'd0, 24'd0, 24'd0));
      part[s][1] = 20'(gauss_sum(s, 24'd0, 24'd0, 24'd0, 24'd0, 24'(near_q[s][3]),
                                 24'(near_q[s][4]), 24'd0));
    end
    deriv_part[0] = 21'(gauss_sum(2, 24'd128, 24'($signed(deriv_window[5])),
                                  24'($signed(deriv_near_q[1])), 24'd0, 24'd0, 24'd0, 24'd0));
    deriv_part[1] = 21'(gauss_sum(2, 24'd0, 24'd0, 24'd0, 24'($signed(deriv_near_q[2])),
                                  24'($signed(deriv_near_q[3])), 24'd0, 24'd0));
  end

  // Fold the outer pair of level 4 beside the weights
  assign outer_near = 13'(newest[4]) + 13'(window[4][0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= 4; s++) begin
        part_q[s][0] <= '0;
        part_q[s][1] <= '0;
      end
      deriv_part_q[0] <= '0;
      deriv_part_q[1] <= '0;
      outer_near_q <= '0;
    end else begin
      for (int s = 1; s <= 4; s++) begin
        part_q[s][0] <= part[s][0];
        part_q[s][1] <= part[s][1];
      end
      deriv_part_q[0] <= deriv_part[0];
      deriv_part_q[1] <= deriv_part[1];
      outer_near_q <= outer_near;
    end
  end

  // Add the parts and the outer pair of level 4
  // The level is the sum's bits 19 to 8, and the derivative bits 20 to 8, so the parts are kept
  // only to those widths.
  always_comb begin
    for (int s = 1; s <= 3; s++) begin
      level_sum[s] = part_q[s][0] + part_q[s][1];
    end
    level_sum[4] = part_q[4][0] + part_q[4][1]
                 + 20'(gauss_sum(4, 24'd0, 24'd0, 24'd0, 24'd0, 24'd0, 24'd0, 24'(outer_near_q)));
    deriv_sum = deriv_part_q[0] + deriv_part_q[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= 4; s++) begin
        level_q[s] <= '0;
      end
      out_deriv <= '0;
    end else begin
      for (int s = 1; s <= 4; s++) begin
        level_q[s] <= 12'(level_sum[s] >> 8);
      end
      out_deriv <= 13'(deriv_sum >> 8);
    end
  end

  // Delay level 0 and the flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DELAY; i++) begin
        pixel_delay[i] <= '0;
      end
      valid_delay <= '0;
      first_delay <= '0;
      last_delay <= '0;
    end else begin
      pixel_delay[0] <= in_center;
      for (int i = 1; i < DELAY; i++) begin
        pixel_delay[i] <= pixel_delay[i-1];
      end
      valid_delay <= {valid_delay[DELAY-2:0], in_valid};
      first_delay <= {first_delay[DELAY-2:0], in_first};
      last_delay <= {last_delay[DELAY-2:0], in_last};
    end
  end

  assign out_level = {level_q[4], level_q[3], level_q[2], level_q[1], pixel_delay[DELAY-1], 4'b0};
  assign out_valid = valid_delay[DELAY-1];
  assign out_first = first_delay[DELAY-1];
  assign out_last = last_delay[DELAY-1];

endmodule

// Gradient ring control and window reader

module sfe_grad_ring
  import sfe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         frame_start,

  input  logic         grad_valid,
  input  logic [1:0]   grad_octave,
  input  logic [9:0]   grad_row,
  input  logic [8:0]   grad_word,
  input  logic [63:0]  grad_data,

  output logic [5:0]   grad_req_en,
  output logic [5:0]   grad_req_we,
  output logic [59:0]  grad_req_addr,
  output logic [383:0] grad_req_wdata,
  input  logic [383:0] grad_rdata,

  output logic [3:0]   prog_valid,
  output logic [39:0]  prog_row,
  output logic [35:0]  prog_word,

  input  logic         win_start,
  input  logic [1:0]   win_octave,
  input  logic [10:0]  win_x,
  input  logic [9:0]   win_y,
  output logic         win_read_last,
  output logic         smp_valid,
  output logic [15:0]  smp_data,
  output logic [7:0]   smp_weight,
  output logic         smp_last
);

  // Find the row slot, row mod 10
  function automatic logic [3:0] slot_of(input logic [9:0] row);
    logic [5:0] digits;
    logic [4:0] folded;
    logic [2:0] mod5;
    digits = 6'(row[3:0]) + 6'(row[7:4]) + 6'(row[9:8]);
    folded = 5'(digits[3:0]) + 5'(digits[5:4]);
    mod5 = 3'(folded % 5'd5);
    if (mod5[0] == row[0]) begin
      slot_of = {1'b0, mod5};
    end else begin
      slot_of = {1'b0, mod5} + 4'd5;
    end
  endfunction

  // Divide a word index by 6
  function automatic logic [5:0] quot_of(input logic [7:0] half);
    quot_of = 6'((15'(half) * 15'd171) >> 9);
  endfunction

  // Find the word's macro, word mod 6
  function automatic logic [2:0] macro_of(input logic [2:0] word, input logic [1:0] quot);
    logic [1:0] rest;
    rest = word[2:1] - quot - {quot[0], 1'b0};
    macro_of = {rest, word[0]};
  endfunction

  // Find a row's base address, GB + slot GL
  function automatic logic [9:0] base_of(input logic [1:0] octave, input logic [3:0] slot);
    case (octave)
      2'd0: base_of = GB[0 +: 10] + 10'(slot) * GL[0 +: 10];
      2'd1: base_of = GB[10 +: 10] + 10'(slot) * GL[10 +: 10];
      2'd2: base_of = GB[20 +: 10] + 10'(slot) * GL[20 +: 10];
      default: base_of = GB[30 +: 10] + 10'(slot) * GL[30 +: 10];
    endcase
  endfunction

  // Register the gradient words
  logic        in_valid;
  logic [1:0]  in_octave;
  logic [9:0]  in_row;
  logic [8:0]  in_word;
  logic [63:0] in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= grad_valid;
    end
  end

  // Hold the word until it is written, which needs at least three cycles between words
  logic in_clk;

  sfe_clock_gate u_in_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (grad_valid),
    .test_mode (test_mode),
    .gclk      (in_clk)
  );

  always_ff @(posedge in_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_octave <= '0;
      in_row <= '0;
      in_word <= '0;
      in_data <= '0;
    end else begin
      in_octave <= grad_octave;
      in_row <= grad_row;
      in_word <= grad_word;
      in_data <= grad_data;
    end
  end

  // Split the word index and the row
  logic        split_valid;
  logic [1:0]  split_octave;
  logic [9:0]  split_row;
  logic [8:0]  split_word;
  logic [3:0]  split_slot;
  logic [5:0]  split_quot;
  logic [5:0]  split_select;
  logic [5:0]  in_quot;

  assign in_quot = quot_of(in_word[8:1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      split_valid <= 1'b0;
      split_octave <= '0;
      split_row <= '0;
      split_word <= '0;
      split_slot <= '0;
      split_quot <= '0;
      split_select <= '0;
    end else begin
      split_valid <= in_valid;
      split_octave <= in_octave;
      split_row <= in_row;
      split_word <= in_word;
      split_slot <= slot_of(in_row);
      split_quot <= in_quot;
      split_select <= in_valid ? 6'(1) << macro_of(in_word[2:0], in_quot[1:0]) : 6'd0;
    end
  end

  // Register the write request
  logic [5:0]  write_select;
  logic [9:0]  write_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= '0;
      write_addr <= '0;
    end else begin
      write_select <= split_select;
      write_addr <= base_of(split_octave, split_slot) + 10'(split_quot);
    end
  end

  // Track the write progress of each octave
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prog_valid <= '0;
    end else if (frame_start) begin
      prog_valid <= '0;
    end else if (split_valid) begin
      for (int k = 0; k < 4; k++) begin
        if (split_octave == 2'(k)) begin
          prog_valid[k] <= 1'b1;
        end
      end
    end
  end

  // Gate each octave's position on its own, with constant part-selects
  // A simulation of the flattened netlist reads a variable part-select write back as zero.
  for (genvar k = 0; k < 4; k++) begin : g_prog
    logic       load;
    logic       prog_clk;
    logic [9:0] row;
    logic [8:0] word;

    assign load = !frame_start && split_valid && split_octave == 2'(k);

    sfe_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (load),
      .test_mode (test_mode),
      .gclk      (prog_clk)
    );

    always_ff @(posedge prog_clk or negedge rst_n) begin
      if (!rst_n) begin
        row <= '0;
        word <= '0;
      end else begin
        row <= split_row;
        word <= split_word;
      end
    end

    assign prog_row[10*k +: 10] = row;
    assign prog_word[9*k +: 9] = word;
  end

  // Set up the window from the held candidate
  logic [10:0] left_col;
  logic [9:0]  top_row;
  logic [8:0]  first_word;
  logic [1:0]  first_lane;
  logic [1:0]  setup_octave;
  logic [5:0]  first_quot;
  logic [2:0]  first_macro;
  logic [3:0]  first_slot;
  logic [1:0]  base_octave;
  logic [9:0]  first_addr;
  logic [9:0]  wrap_addr;
  logic [5:0]  read_mask;
  logic [5:0]  high_mask;
  logic [5:0]  setup_quot;
  logic [2:0]  setup_macro;
  logic [3:0]  setup_slot;

  assign left_col = win_x - 11'd4;
  assign top_row = win_y - 10'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_word <= '0;
      first_lane <= '0;
      setup_octave <= '0;
      first_slot <= '0;
    end else begin
      first_word <= left_col[10:2];
      first_lane <= left_col[1:0];
      setup_octave <= win_octave;
      first_slot <= slot_of(top_row);
    end
  end

  assign first_quot = quot_of(first_word[8:1]);
  assign first_macro = macro_of(first_word[2:0], first_quot[1:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_quot <= '0;
      setup_macro <= '0;
      setup_slot <= '0;
      base_octave <= '0;
    end else begin
      setup_quot <= first_quot;
      setup_macro <= first_macro;
      setup_slot <= first_slot;
      base_octave <= setup_octave;
    end
  end

  // Decode the macro of each group of four positions once a window
  // The select registers stand beside their macros, so the sum and modulo of the macro index are taken out of
  // the per-cycle select path. group_macro[g] is one-hot in (setup_macro + g) mod 6, loaded with setup_macro.
  logic [5:0] group_macro [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < 3; g++) begin
        group_macro[g] <= 6'(1) << g;
      end
    end else begin
      for (int g = 0; g < 3; g++) begin
        for (int m = 0; m < 6; m++) begin
          group_macro[g][m] <= (4'(first_macro) + 4'(g) == 4'(m)) || (4'(first_macro) + 4'(g) == 4'(m + 6));
        end
      end
    end
  end

  // Address three consecutive words, so three macros from the first one on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_addr <= '0;
      wrap_addr <= '0;
      read_mask <= '0;
      high_mask <= '0;
    end else begin
      first_addr <= base_of(base_octave, setup_slot) + 10'(setup_quot);
      wrap_addr <= base_of(base_octave, 4'd0) + 10'(setup_quot);
      for (int m = 0; m < 6; m++) begin
        read_mask[m] <= (3'(m) >= setup_macro) ? (3'(m) - setup_macro <= 3'd2) : (3'(m) + 3'd6 - setup_macro <= 3'd2);
        high_mask[m] <= 3'(m) < setup_macro;
      end
    end
  end

  // Read the window a row at a time
  // A read presented to the wrapper in cycle t is in its read data register from cycle t+3 on.
  localparam int READ_LATENCY = 3;

  logic [2:0]  setup_wait;
  logic        reading;
  logic [3:0]  rows_issued;
  logic [3:0]  row_slot;
  logic [9:0]  row_addr;
  logic [9:0]  row_step;
  logic        issue;
  logic        read_valid;
  logic [9:0]  read_addr_low;
  logic [9:0]  read_addr_high;
  logic [READ_LATENCY-1:1] read_flight;
  logic        arriving;
  logic        gen_active;
  logic [3:0]  gen_col;
  logic [3:0]  gen_row;
  logic [3:0]  rows_arrived;
  logic        write_next_hit;

  assign row_step = GL[10*base_octave +: 10];
  assign write_next_hit = (split_select & read_mask) != 6'd0;

  // Issue a row once the previous one has almost been consumed
  assign arriving = read_flight[READ_LATENCY-1];
  assign issue = reading && rows_issued != 4'd9 && !read_valid && read_flight == '0
                 && (!gen_active || gen_col >= 4'(9 - READ_LATENCY)) && !write_next_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_wait <= '0;
      reading <= 1'b0;
      read_valid <= 1'b0;
      read_flight <= '0;
      win_read_last <= 1'b0;
    end else begin
      read_valid <= issue;
      read_flight[1] <= read_valid;
      for (int i = 2; i < READ_LATENCY; i++) begin
        read_flight[i] <= read_flight[i - 1];
      end
      win_read_last <= issue && rows_issued == 4'd8;
      if (win_start) begin
        setup_wait <= 3'd3;
      end else if (setup_wait != 3'd0) begin
        setup_wait <= setup_wait - 3'd1;
      end
      if (setup_wait == 3'd1) begin
        reading <= 1'b1;
      end else if (issue && rows_issued == 4'd8) begin
        reading <= 1'b0;
      end
    end
  end

  // Step the row position at setup and at each issue
  logic setup_load;
  logic row_load;
  logic row_clk;
  logic addr_load;
  logic addr_clk;

  assign setup_load = setup_wait == 3'd1;
  assign row_load = setup_load || issue;
  assign addr_load = !setup_load && issue;

  sfe_clock_gate u_row_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (row_load),
    .test_mode (test_mode),
    .gclk      (row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_issued <= '0;
      row_slot <= '0;
      row_addr <= '0;
    end else if (setup_load) begin
      rows_issued <= '0;
      row_slot <= setup_slot;
      row_addr <= first_addr;
    end else begin
      rows_issued <= rows_issued + 4'd1;
      if (row_slot == 4'd9) begin
        row_slot <= '0;
        row_addr <= wrap_addr;
      end else begin
        row_slot <= row_slot + 4'd1;
        row_addr <= row_addr + row_step;
      end
    end
  end

  // Present the issued row to both halves of the macro set
  sfe_clock_gate u_addr_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (addr_load),
    .test_mode (test_mode),
    .gclk      (addr_clk)
  );

  always_ff @(posedge addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_addr_low <= '0;
      read_addr_high <= '0;
    end else begin
      read_addr_low <= row_addr;
      read_addr_high <= row_addr + 10'd1;
    end
  end

  // Merge the requests, writes first
  always_comb begin
    for (int m = 0; m < 6; m++) begin
      grad_req_en[m] = write_select[m] || (read_valid && read_mask[m]);
      grad_req_we[m] = write_select[m];
      if (write_select[m]) begin
        grad_req_addr[10*m +: 10] = write_addr;
      end else if (high_mask[m]) begin
        grad_req_addr[10*m +: 10] = read_addr_high;
      end else begin
        grad_req_addr[10*m +: 10] = read_addr_low;
      end
    end
  end

  assign grad_req_wdata = {6{in_data}};

  // Select the samples in window order
  logic [3:0]  gen_index;
  logic [3:0]  gen_position;
  logic [5:0]  position_macro;
  logic [2:0]  gen_col_dist;
  logic [2:0]  gen_row_dist;
  logic [3:0]  next_row;
  logic        gen_load;
  logic [23:0] select_word;
  logic [7:0]  select_weight;
  logic        select_valid;
  logic        select_last;

  assign gen_load = arriving || gen_active;
  assign gen_index = arriving ? 4'd0 : gen_col;
  assign next_row = arriving ? rows_arrived : gen_row;
  assign gen_position = 4'(first_lane) + gen_index;

  // Position 12 and above comes only with gen_load low
  always_comb begin
    case (gen_position[3:2])
      2'd0: position_macro = group_macro[0];
      2'd1: position_macro = group_macro[1];
      default: position_macro = group_macro[2];
    endcase
  end

  assign gen_col_dist = (gen_index >= 4'd4) ? 3'(gen_index - 4'd4) : 3'(4'd4 - gen_index);
  assign gen_row_dist = (next_row >= 4'd4) ? 3'(next_row - 4'd4) : 3'(4'd4 - next_row);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gen_active <= 1'b0;
      gen_col <= '0;
      gen_row <= '0;
      rows_arrived <= '0;
    end else begin
      if (win_start) begin
        rows_arrived <= '0;
      end else if (arriving) begin
        rows_arrived <= rows_arrived + 4'd1;
      end
      if (arriving) begin
        gen_active <= 1'b1;
        gen_col <= 4'd1;
        gen_row <= rows_arrived;
      end else if (gen_active) begin
        gen_col <= gen_col + 4'd1;
        if (gen_col == 4'd8) begin
          gen_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_last <= 1'b0;
      select_word <= '0;
      select_weight <= '0;
    end else begin
      select_valid <= gen_load;
      select_last <= gen_load && gen_index == 4'd8 && next_row == 4'd8;

      // Decode macro and lane together, so the pick is a single AND-OR level per bit
      for (int m = 0; m < 6; m++) begin
        for (int l = 0; l < 4; l++) begin
          select_word[4*m + l] <= gen_load && position_macro[m] && gen_position[1:0] == 2'(l);
        end
      end
      select_weight <= WEIGHT[8 * (5 * gen_col_dist + gen_row_dist) +: 8];
    end
  end

  // Pick the sample from the read data registers, one macro pair at a time
  // The gradient SRAMs stand in pairs across the channels of the east macro column, about 800 um apart, and a
  // pick over all six in one cycle took three such hops: routed run 15e read -2.909 ns on smp_data. Each pair's
  // pick is registered next to its pair, and the three are merged a cycle later. Valid, weight and last follow
  // with the same delay, so the sample stream keeps its order and its timing relative to itself.
  logic [15:0] pair_pick [3];
  logic [15:0] pair_q [3];
  logic        pair_valid;
  logic [7:0]  pair_weight;
  logic        pair_last;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      pair_pick[p] = '0;
      for (int h = 0; h < 2; h++) begin
        for (int l = 0; l < 4; l++) begin
          if (select_word[4*(2*p + h) + l]) begin
            pair_pick[p] = pair_pick[p] | grad_rdata[64*(2*p + h) + 16*l +: 16];
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_weight <= '0;
      pair_last <= 1'b0;
      for (int p = 0; p < 3; p++) begin
        pair_q[p] <= '0;
      end
    end else begin
      pair_valid <= select_valid;
      pair_weight <= select_weight;
      pair_last <= select_last;
      for (int p = 0; p < 3; p++) begin
        pair_q[p] <= pair_pick[p];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      smp_data <= '0;
      smp_weight <= '0;
      smp_last <= 1'b0;
    end else begin
      smp_valid <= pair_valid;
      smp_data <= pair_q[0] | pair_q[1] | pair_q[2];
      smp_weight <= pair_weight;
      smp_last <= pair_last;
    end
  end

endmodule

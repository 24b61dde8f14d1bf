// Memory BIST controller

module sfe_bist
  import sfe_pkg::BIST_ZEROS;
  import sfe_pkg::BIST_ONES;
  import sfe_pkg::BIST_WALK;
  import sfe_pkg::BIST_CODE;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         start_req,
  input  logic         core_idle,

  output logic         bist_active,
  output logic         bist_active_next,
  output logic         bist_port_sel,
  output logic         bist_en,
  output logic         bist_we,
  output logic [9:0]   bist_addr,
  output logic [1:0]   bist_kind,
  output logic [5:0]   bist_index,
  // The compare bundle leads the read data by a cycle, and each wrapper
  // registers it once more
  output logic         cmp_en,
  output logic [1:0]   cmp_kind,
  output logic [5:0]   cmp_index,
  output logic [9:0]   cmp_addr,
  output logic         cmp_clear,

  input  logic [13:0]  fail,
  // The TAP takes the failing addresses straight from the wrappers
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [139:0] fail_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         done,
  output logic         pass
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    CLAIM,
    MARCH,
    SWITCH,
    FUNC,
    DRAIN
  } state_t;

  // Functional pass steps
  localparam logic [1:0] WALK_WRITE = 2'd0;
  localparam logic [1:0] WALK_READ = 2'd1;
  localparam logic [1:0] CODE_WRITE = 2'd2;
  localparam logic [1:0] CODE_READ = 2'd3;

  state_t     state;
  logic [2:0] count;
  logic [2:0] element;
  logic       second;
  logic [9:0] address;
  logic [1:0] step;
  logic [5:0] index;

  logic       start_sync;
  logic [1:0] settle;
  logic       start_prev;
  logic       start_edge;

  logic       down;
  logic       two_ops;
  logic       march_read;
  logic       march_fill;
  logic       march_last;
  logic [9:0] march_next;
  logic [2:0] next_element;
  logic       code_step;
  logic       code_last;
  logic [9:0] code_address;
  logic       address_load;
  logic [9:0] address_next;
  logic       address_clk;

  logic       op_en;
  logic       op_we;
  logic [9:0] op_addr;
  logic [1:0] op_kind;
  logic [5:0] op_index;

  logic       read_1;
  logic [9:0] addr_1;
  logic [1:0] kind_1;
  logic [5:0] index_1;
  logic       read_2;
  logic [9:0] addr_2;
  logic [1:0] kind_2;
  logic [5:0] index_2;

  // Synchronize the start request
  sfe_sync #(.WIDTH(1)) u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_req),
    .q     (start_sync)
  );

  // Detect a rising request
  // The edge detector ignores the synchronizer for two cycles after reset, so
  // that a request level left high by the TAP never starts a run after rst_n.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
      start_prev <= 1'b1;
    end else begin
      settle <= {settle[0], 1'b1};
      start_prev <= settle[1] ? start_sync : 1'b1;
    end
  end

  assign start_edge = start_sync & ~start_prev;

  // Decode the March C- element
  assign down = element == 3'd3 || element == 3'd4;
  assign two_ops = element >= 3'd1 && element <= 3'd4;
  assign march_read = (two_ops && !second) || element == 3'd5;
  assign march_fill = march_read ? element == 3'd2 || element == 3'd4 : element == 3'd1 || element == 3'd3;
  assign march_last = down ? address == 10'd0 : address == 10'd1023;
  assign next_element = element + 3'd1;
  assign march_next = next_element == 3'd3 || next_element == 3'd4 ? 10'd1023 : 10'd0;

  // Decode the functional pass step
  assign code_step = step == CODE_WRITE || step == CODE_READ;
  assign code_last = index == 6'd10;
  assign code_address = index == 6'd0 ? 10'd0 : 10'd1 << (index - 6'd1);

  always_comb begin
    op_en = 1'b0;
    op_we = 1'b0;
    op_addr = '0;
    op_kind = BIST_ZEROS;
    op_index = index;
    if (state == MARCH) begin
      op_en = 1'b1;
      op_we = !march_read;
      op_addr = address;
      op_kind = march_fill ? BIST_ONES : BIST_ZEROS;
    end else if (state == FUNC) begin
      op_en = 1'b1;
      op_we = step == WALK_WRITE || step == CODE_WRITE;
      op_addr = code_step ? code_address : {4'd0, index};
      op_kind = code_step ? BIST_CODE : BIST_WALK;
    end
  end

  // Decide the next port claim
  // The engine and each SRAM wrapper register this value, so every wrapper's copy of
  // bist_active equals the engine's in every cycle.
  always_comb begin
    bist_active_next = bist_active;
    case (state)
      WAIT: begin
        if (core_idle) begin
          bist_active_next = 1'b1;
        end
      end
      CLAIM: begin
        if (count <= 3'd1 && !core_idle) begin
          bist_active_next = 1'b0;
        end
      end
      DRAIN: begin
        if (count == 3'd4) begin
          bist_active_next = 1'b0;
        end
      end
      default: begin
      end
    endcase
  end

  // Sequence the run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      element <= '0;
      second <= 1'b0;
      step <= WALK_WRITE;
      index <= '0;
      bist_active <= 1'b0;
      bist_port_sel <= 1'b0;
      cmp_clear <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
    end else begin
      bist_active <= bist_active_next;
      cmp_clear <= 1'b0;
      case (state)
        IDLE: begin
          if (start_edge) begin
            done <= 1'b0;
            pass <= 1'b0;
            state <= WAIT;
          end
        end

        WAIT: begin
          if (core_idle) begin
            count <= '0;
            state <= CLAIM;
          end
        end

        // Claim the memories, then select the BIST ports
        // A frame accepted alongside the claim shows in core_idle within two
        // cycles, and the claim then backs off until the frame ends. The macros
        // stay idle for a cycle either side of a change of A_BIST_EN, as the
        // macro requires.
        CLAIM: begin
          count <= count + 3'd1;
          if (count <= 3'd1 && !core_idle) begin
            state <= WAIT;
          end else if (count == 3'd1) begin
            bist_port_sel <= 1'b1;
            cmp_clear <= 1'b1;
          end else if (count == 3'd2) begin
            element <= '0;
            second <= 1'b0;
            state <= MARCH;
          end
        end

        MARCH: begin
          if (two_ops && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (march_last) begin
              if (element != 3'd5) begin
                element <= next_element;
              end else begin
                count <= '0;
                state <= SWITCH;
              end
            end
          end
        end

        // Hand the macros back to their functional ports
        SWITCH: begin
          count <= count + 3'd1;
          if (count == 3'd1) begin
            bist_port_sel <= 1'b0;
          end else if (count == 3'd2) begin
            step <= WALK_WRITE;
            index <= '0;
            state <= FUNC;
          end
        end

        FUNC: begin
          index <= index + 6'd1;
          case (step)
            WALK_WRITE: begin
              if (index == 6'd63) begin
                step <= WALK_READ;
              end
            end
            WALK_READ: begin
              if (index == 6'd63) begin
                index <= '0;
                step <= CODE_WRITE;
              end
            end
            CODE_WRITE: begin
              if (code_last) begin
                index <= '0;
                step <= CODE_READ;
              end
            end
            default: begin
              if (code_last) begin
                count <= '0;
                state <= DRAIN;
              end
            end
          endcase
        end

        // Wait for the last comparison
        DRAIN: begin
          count <= count + 3'd1;
          if (count == 3'd4) begin
            done <= 1'b1;
            pass <= fail == '0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Step the March address
  // The address also loads at the end of the last element, where it is no
  // longer used, so the gate enable needs no address compare.
  assign address_load = (state == MARCH && (second || !two_ops)) || (state == CLAIM && count == 3'd2);

  always_comb begin
    if (state != MARCH) begin
      address_next = '0;
    end else if (!march_last) begin
      address_next = down ? address - 10'd1 : address + 10'd1;
    end else begin
      address_next = march_next;
    end
  end

  sfe_clock_gate u_address_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (address_load),
    .test_mode (test_mode),
    .gclk      (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
    end else begin
      address <= address_next;
    end
  end

  // Register the operation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_we <= 1'b0;
      bist_addr <= '0;
      bist_kind <= BIST_ZEROS;
      bist_index <= '0;
    end else begin
      bist_en <= op_en;
      bist_we <= op_we;
      bist_addr <= op_addr;
      bist_kind <= op_kind;
      bist_index <= op_index;
    end
  end

  // Follow each read to its comparison
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_1 <= 1'b0;
      addr_1 <= '0;
      kind_1 <= BIST_ZEROS;
      index_1 <= '0;
      read_2 <= 1'b0;
      addr_2 <= '0;
      kind_2 <= BIST_ZEROS;
      index_2 <= '0;
      cmp_en <= 1'b0;
      cmp_addr <= '0;
      cmp_kind <= BIST_ZEROS;
      cmp_index <= '0;
    end else begin
      read_1 <= op_en & ~op_we;
      addr_1 <= op_addr;
      kind_1 <= op_kind;
      index_1 <= op_index;
      read_2 <= read_1;
      addr_2 <= addr_1;
      kind_2 <= kind_1;
      index_2 <= index_1;
      cmp_en <= read_2;
      cmp_addr <= addr_2;
      cmp_kind <= kind_2;
      cmp_index <= index_2;
    end
  end

endmodule

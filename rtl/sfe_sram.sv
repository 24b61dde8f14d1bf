// SRAM macro wrapper

module sfe_sram
  import sfe_pkg::bist_pattern;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        req_en,
  input  logic        req_we,
  input  logic [9:0]  req_addr,
  input  logic [63:0] req_wdata,
  output logic [63:0] rdata,

  input  logic        bist_active_next,
  input  logic        bist_port_sel,
  input  logic        bist_en,
  input  logic        bist_we,
  input  logic [9:0]  bist_addr,
  input  logic [1:0]  bist_kind,
  input  logic [5:0]  bist_index,
  input  logic        cmp_en,
  input  logic [1:0]  cmp_kind,
  input  logic [5:0]  cmp_index,
  input  logic [9:0]  cmp_addr,
  input  logic        cmp_clear,
  output logic        fail,
  output logic [9:0]  fail_addr
);

  logic [63:0] bist_wdata;
  logic [63:0] cmp_expect;

  logic        bist_active;
  logic        port_en;
  logic        port_we;
  logic [9:0]  port_addr;
  logic [63:0] port_wdata;
  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [9:0]  addr_q;
  logic [63:0] din_q;

  logic        bist_port_en;
  logic        bist_sel_q;
  logic        bist_men_q;
  logic        bist_wen_q;
  logic        bist_ren_q;
  logic [9:0]  bist_addr_q;
  logic [63:0] bist_din_q;

  logic        macro_men;
  logic        macro_bist_en;
  logic        macro_bist_men;
  logic [63:0] dout;
  logic        read_presented;
  logic        read_q;
  logic [63:0] observe;
  logic        rdata_clk;

  logic        bist_cmp_en_q;
  logic [1:0]  bist_cmp_kind_q;
  logic [5:0]  bist_cmp_index_q;
  logic [9:0]  bist_cmp_addr_q;
  logic        mismatch;
  logic        fail_record_load;
  logic        fail_record_clk;
  logic [9:0]  fail_record;

  // Expand the BIST words
  assign bist_wdata = bist_pattern(bist_kind, bist_index);

  // Copy the port claim at the macro
  // The claim is registered here from the engine's next value, so that the port selects load a
  // flop beside the macro instead of one register across the die. keep stops flat synthesis
  // from merging the fourteen copies.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
    end else begin
      bist_active <= bist_active_next;
    end
  end

  // Select the functional port source
  assign port_en = bist_active ? (bist_en & ~bist_port_sel) : req_en;
  assign port_we = bist_active ? bist_we : req_we;
  assign port_addr = bist_active ? bist_addr : req_addr;
  assign port_wdata = bist_active ? bist_wdata : req_wdata;

  // Functional port input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
      addr_q <= '0;
      din_q <= '0;
    end else begin
      men_q <= port_en;
      wen_q <= port_en & port_we;
      ren_q <= port_en & ~port_we;
      addr_q <= port_addr;
      din_q <= port_wdata;
    end
  end

  // BIST port input registers
  assign bist_port_en = bist_active & bist_port_sel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_sel_q <= 1'b0;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
      bist_addr_q <= '0;
      bist_din_q <= '0;
    end else begin
      bist_sel_q <= bist_port_en;
      bist_men_q <= bist_port_en & bist_en;
      bist_wen_q <= bist_port_en & bist_en & bist_we;
      bist_ren_q <= bist_port_en & bist_en & ~bist_we;
      bist_addr_q <= bist_addr;
      bist_din_q <= bist_wdata;
    end
  end

  // Disable both ports in test mode
  assign macro_men = men_q & ~test_mode;
  assign macro_bist_en = bist_sel_q & ~test_mode;
  assign macro_bist_men = bist_men_q & ~test_mode;

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (wen_q),
    .A_REN       (ren_q),
    .A_ADDR      (addr_q),
    .A_DIN       (din_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (macro_bist_en),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (bist_wen_q),
    .A_BIST_REN  (bist_ren_q),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  (bist_din_q),
    .A_BIST_BM   ({64{1'b1}})
  );

  // Track reads taken by the macro
  assign read_presented = macro_bist_en ? macro_bist_men & bist_ren_q : macro_men & ren_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= read_presented;
    end
  end

  // Compress the macro inputs for scan
  assign observe = din_q ^ {51'b0, ren_q, wen_q, men_q, addr_q};

  // Read data register
  // The register is clock gated rather than held by a feedback mux, because
  // A_DOUT arrives late in the cycle and leaves room for the test mux only.
  sfe_clock_gate u_rdata_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (read_q),
    .test_mode (test_mode),
    .gclk      (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= test_mode ? observe : dout;
    end
  end

  // Register the compare bundle at the macro
  // The controller sends the bundle a cycle early, because the broadcast to all
  // fourteen wrappers leaves no time for the compare in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_cmp_en_q <= 1'b0;
      bist_cmp_kind_q <= '0;
      bist_cmp_index_q <= '0;
      bist_cmp_addr_q <= '0;
    end else begin
      bist_cmp_en_q <= cmp_en;
      bist_cmp_kind_q <= cmp_kind;
      bist_cmp_index_q <= cmp_index;
      bist_cmp_addr_q <= cmp_addr;
    end
  end

  // Compare read data
  assign cmp_expect = bist_pattern(bist_cmp_kind_q, bist_cmp_index_q);
  assign mismatch = bist_cmp_en_q & (rdata != cmp_expect);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (cmp_clear) begin
      fail <= 1'b0;
    end else if (mismatch) begin
      fail <= 1'b1;
    end
  end

  // Record the address of every compare until the first failure
  // The record follows each compare while fail is low, and fail masks it at
  // the output, so the gate enable needs neither the read compare nor cmp_clear.
  assign fail_record_load = bist_cmp_en_q & ~fail;

  sfe_clock_gate u_fail_record_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (fail_record_load),
    .test_mode (test_mode),
    .gclk      (fail_record_clk)
  );

  always_ff @(posedge fail_record_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_record <= '0;
    end else begin
      fail_record <= bist_cmp_addr_q;
    end
  end

  assign fail_addr = fail ? fail_record : 10'd0;

endmodule

// fakeram7_64x256 wrapper with BIST and test bypass

module sbr_mem_64x256 #(
  parameter int AW = 6,
  parameter int DW = 256
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ce,
  input  logic          we,
  input  logic [AW-1:0] addr,
  input  logic [DW-1:0] wdata,
  output logic [DW-1:0] rdata,
  input  logic          bist_sel,
  input  logic          bist_ce,
  input  logic          bist_we,
  input  logic [7:0]    bist_addr,
  input  logic          bist_wbit,
  input  logic          bist_check,
  input  logic          bist_expect,
  input  logic          bist_clear,
  output logic          bist_fail,
  input  logic          test_mode,
  input  logic          scan_en
);

  localparam int DEPTH = 1 << AW;

  logic          bist_hit;
  logic          macro_ce;
  logic          macro_we;
  logic [AW-1:0] macro_addr;
  logic [DW-1:0] macro_wdata;
  logic [DW-1:0] macro_rdata;

  // select BIST or functional pins
  assign bist_hit    = bist_ce && (32'(bist_addr) < DEPTH);
  assign macro_ce    = bist_sel ? bist_hit : ce;
  assign macro_we    = bist_sel ? bist_we : we;
  assign macro_addr  = bist_sel ? bist_addr[AW-1:0] : addr;
  assign macro_wdata = bist_sel ? {DW{bist_wbit}} : wdata;

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
  );

  // gate the bypass clock
  logic          bypass_clk;
  logic [DW-1:0] bypass_q;
  logic [DW-1:0] observe;

  sbr_clock_gate u_bypass_gate (
    .clk         (clk),
    .enable      (test_mode),
    .test_enable (scan_en),
    .gated_clk   (bypass_clk)
  );

  // Fold the address and enables onto the low data bits so that every macro
  // input pin reaches a scan flop through XOR gates only.
  assign observe = macro_wdata ^ DW'({macro_we, macro_ce, macro_addr});

  // capture macro inputs in test mode
  always_ff @(posedge bypass_clk) begin
    bypass_q <= observe;
  end

  assign rdata = test_mode ? bypass_q : macro_rdata;

  // Register the reductions, not the word, so that the compare costs two flops
  // and its logic stays off the functional read path.
  logic bist_read_q;
  logic check_q;
  logic expect_q;
  logic all_ones_q;
  logic all_zeros_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_read_q <= 1'b0;
      check_q     <= 1'b0;
    end else begin
      bist_read_q <= bist_sel && bist_hit && !bist_we;
      check_q     <= bist_check && bist_read_q;
    end
  end

  always_ff @(posedge clk) begin
    expect_q    <= bist_expect;
    all_ones_q  <= &macro_rdata;
    all_zeros_q <= ~|macro_rdata;
  end

  // hold a mismatch until cleared
  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      bist_fail <= 1'b0;
    end else if (check_q && !(expect_q ? all_ones_q : all_zeros_q)) begin
      bist_fail <= 1'b1;
    end
  end

endmodule

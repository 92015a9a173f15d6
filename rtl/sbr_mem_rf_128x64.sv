// fakeregfile_128x64 wrapper with BIST and test bypass

module sbr_mem_rf_128x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        re,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        we,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        bist_sel,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_wbit,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail,
  input  logic        test_mode,
  input  logic        scan_en
);

  logic        bist_hit;
  logic        macro_re;
  logic [6:0]  macro_raddr;
  logic        macro_we;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata;

  // select BIST or functional pins
  assign bist_hit    = bist_ce && !bist_addr[7];
  assign macro_re    = bist_sel ? bist_hit && !bist_we : re;
  assign macro_raddr = bist_sel ? bist_addr[6:0] : raddr;
  assign macro_we    = bist_sel ? bist_hit && bist_we : we;
  assign macro_waddr = bist_sel ? bist_addr[6:0] : waddr;
  assign macro_wdata = bist_sel ? {64{bist_wbit}} : wdata;

  // Tie the write mask high because every write is a full word. The tied
  // pins carry no test and stay out of the observation fold.
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_re),
    .raddr_in  (macro_raddr),
    .rdata_out (macro_rdata),
    .wen_in    (macro_we),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}})
  );

  // gate the bypass clock
  logic        bypass_clk;
  logic [63:0] bypass_q;
  logic [63:0] observe;

  sbr_clock_gate u_bypass_gate (
    .clk         (clk),
    .enable      (test_mode),
    .test_enable (scan_en),
    .gated_clk   (bypass_clk)
  );

  // fold macro inputs onto the data bits
  assign observe = macro_wdata ^ 64'({macro_we, macro_re, macro_waddr, macro_raddr});

  // capture macro inputs in test mode
  always_ff @(posedge bypass_clk) begin
    bypass_q <= observe;
  end

  assign rdata = test_mode ? bypass_q : macro_rdata;

  // register the compare reductions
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

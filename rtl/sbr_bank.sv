// Bearer bank partition

module sbr_bank
  import sbr_pkg::*;
  import sbr_bank_pkg::*;
#(
  parameter int FB_QUEUE_DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic [BANK_REQ_W-1:0] req_data,

  input  logic                  fbq_valid,
  output logic                  fbq_ready,
  input  logic [63:0]           fbq_data,

  output logic                  rsp_valid,
  input  logic                  rsp_ready,
  output logic [DESC_W-1:0]     rsp_data,

  input  logic                  bist_start,
  output logic                  bist_done,
  output logic [5:0]            bist_fail,

  output logic                  part_up,

  input  logic                  test_mode,
  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_PART-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_PART-1:0]  scan_out
);

  // scan chains are stitched in the netlist
  assign scan_out = '0;

  // reset stages
  logic reset_stage1;
  logic reset_stage2;
  logic bist_busy;
  logic func_rst_n;

  always_ff @(posedge clk) begin
    reset_stage1 <= rst_n;
    reset_stage2 <= reset_stage1;
  end

  // The march holds every functional unit in reset, which also clears the
  // configured bearers because memory contents are lost.
  assign func_rst_n = reset_stage2 && !bist_busy;

  always_ff @(posedge clk) begin
    part_up <= func_rst_n;
  end

  // memory test
  logic       bist_start_q;
  logic [5:0] bist_fails;
  logic       bist_sel;
  logic       bist_ce;
  logic       bist_we;
  logic [7:0] bist_addr;
  logic       bist_wbit;
  logic       bist_check;
  logic       bist_expect;
  logic       bist_clear;

  always_ff @(posedge clk) begin
    if (!reset_stage2) begin
      bist_start_q <= 1'b0;
    end else begin
      bist_start_q <= bist_start;
    end
  end

  sbr_bist_engine #(
    .AW  (7),
    .NUM (6)
  ) u_bist (
    .clk        (clk),
    .rst_n      (reset_stage2),
    .start      (bist_start_q),
    .fails      (bist_fails),
    .done       (bist_done),
    .busy       (bist_busy),
    .sel        (bist_sel),
    .ce         (bist_ce),
    .we         (bist_we),
    .addr       (bist_addr),
    .wbit       (bist_wbit),
    .check      (bist_check),
    .expect_bit (bist_expect),
    .clear      (bist_clear),
    .fail       (bist_fail)
  );

  // request port
  logic      req_out_valid;
  logic      req_take;
  bank_req_t req_head;

  sbr_skid #(
    .W (BANK_REQ_W)
  ) u_req_port (
    .clk       (clk),
    .rst_n     (func_rst_n),
    .in_valid  (req_valid),
    .in_ready  (req_ready),
    .in_data   (req_data),
    .out_valid (req_out_valid),
    .out_ready (req_take),
    .out_data  (req_head)
  );

  // feedback port and queue
  logic        fb_out_valid;
  logic        fb_out_ready;
  logic [63:0] fb_out_data;
  logic           report_valid;
  logic           report_take;
  queued_report_t report_head;

  sbr_skid #(
    .W (64)
  ) u_fb_port (
    .clk       (clk),
    .rst_n     (func_rst_n),
    .in_valid  (fbq_valid),
    .in_ready  (fbq_ready),
    .in_data   (fbq_data),
    .out_valid (fb_out_valid),
    .out_ready (fb_out_ready),
    .out_data  (fb_out_data)
  );

  sbr_bank_fbq #(
    .DEPTH (FB_QUEUE_DEPTH)
  ) u_fbq (
    .clk       (clk),
    .rst_n     (func_rst_n),
    .in_valid  (fb_out_valid),
    .in_ready  (fb_out_ready),
    .in_data   (fb_out_data),
    .out_valid (report_valid),
    .out_take  (report_take),
    .out_data  (report_head),
    .scan_en   (scan_en)
  );

  // B0
  logic       issue_valid;
  op_t        issue_op;
  logic       busy_b1;
  logic       reader_b1;
  logic [6:0] index_b1;
  logic       hold_context;
  logic [2:0] responders;
  logic [2:0] bitmap_pushers;
  logic [3:0] rsp_count;
  logic [2:0] bitmap_count;
  logic       bitmap_storing;

  sbr_bank_issue u_issue (
    .clk             (clk),
    .rst_n           (func_rst_n),
    .req_valid       (req_out_valid),
    .req             (req_head),
    .req_take        (req_take),
    .report_valid    (report_valid),
    .report          (report_head),
    .report_take     (report_take),
    .busy_b1         (busy_b1),
    .reader_b1       (reader_b1),
    .index_b1        (index_b1),
    .hold_context    (hold_context),
    .responders      (responders),
    .bitmap_pushers  (bitmap_pushers),
    .rsp_count       (rsp_count),
    .bitmap_count    (bitmap_count),
    .bitmap_storing  (bitmap_storing),
    .issue_valid     (issue_valid),
    .issue_op        (issue_op)
  );

  // B1 to B5
  logic           ctx_a_ce;
  logic           ctx_a_we;
  logic [6:0]     ctx_a_addr;
  logic [63:0]    ctx_a_wdata;
  logic [63:0]    ctx_a_rdata;
  logic           ctx_b_ce;
  logic           ctx_b_we;
  logic [6:0]     ctx_b_addr;
  logic [63:0]    ctx_b_wdata;
  logic [63:0]    ctx_b_rdata;
  logic           win_mn_re;
  logic [6:0]     win_mn_raddr;
  logic [63:0]    win_mn_rdata;
  logic           win_mn_we;
  logic [6:0]     win_mn_waddr;
  logic [63:0]    win_mn_wdata;
  logic           win_sn_re;
  logic [6:0]     win_sn_raddr;
  logic [63:0]    win_sn_rdata;
  logic           win_sn_we;
  logic [6:0]     win_sn_waddr;
  logic [63:0]    win_sn_wdata;
  logic           bitmap_read;
  logic [6:0]     bitmap_read_index;
  logic           bitmap_read_leg;
  logic [127:0]   bitmap_read_data;
  logic           bitmap_push;
  bitmap_op_t     bitmap_op;
  logic           count_dropped;
  logic           count_ignored;
  logic           count_overrun;
  logic           count_retired;
  bank_counters_t counters;
  logic           rsp_push;
  desc_t          rsp_desc;

  sbr_bank_pipe u_pipe (
    .clk               (clk),
    .rst_n             (func_rst_n),
    .issue_valid       (issue_valid),
    .issue_op          (issue_op),
    .busy_b1           (busy_b1),
    .reader_b1         (reader_b1),
    .index_b1          (index_b1),
    .hold_context      (hold_context),
    .responders        (responders),
    .bitmap_pushers    (bitmap_pushers),
    .ctx_a_ce          (ctx_a_ce),
    .ctx_a_we          (ctx_a_we),
    .ctx_a_addr        (ctx_a_addr),
    .ctx_a_wdata       (ctx_a_wdata),
    .ctx_a_rdata       (ctx_a_rdata),
    .ctx_b_ce          (ctx_b_ce),
    .ctx_b_we          (ctx_b_we),
    .ctx_b_addr        (ctx_b_addr),
    .ctx_b_wdata       (ctx_b_wdata),
    .ctx_b_rdata       (ctx_b_rdata),
    .win_mn_re         (win_mn_re),
    .win_mn_raddr      (win_mn_raddr),
    .win_mn_rdata      (win_mn_rdata),
    .win_mn_we         (win_mn_we),
    .win_mn_waddr      (win_mn_waddr),
    .win_mn_wdata      (win_mn_wdata),
    .win_sn_re         (win_sn_re),
    .win_sn_raddr      (win_sn_raddr),
    .win_sn_rdata      (win_sn_rdata),
    .win_sn_we         (win_sn_we),
    .win_sn_waddr      (win_sn_waddr),
    .win_sn_wdata      (win_sn_wdata),
    .bitmap_read       (bitmap_read),
    .bitmap_read_index (bitmap_read_index),
    .bitmap_read_leg   (bitmap_read_leg),
    .bitmap_read_data  (bitmap_read_data),
    .bitmap_push       (bitmap_push),
    .bitmap_op         (bitmap_op),
    .count_dropped     (count_dropped),
    .count_ignored     (count_ignored),
    .count_overrun     (count_overrun),
    .count_retired     (count_retired),
    .counters          (counters),
    .rsp_push          (rsp_push),
    .rsp_desc          (rsp_desc)
  );

  // bitmap updater
  logic [1:0]        bmp_ce;
  logic [1:0]        bmp_we;
  logic [1:0][5:0]   bmp_addr;
  logic [1:0][255:0] bmp_wdata;
  logic [1:0][255:0] bmp_rdata;

  sbr_bank_bitmap u_bitmap (
    .clk         (clk),
    .rst_n       (func_rst_n),
    .push_valid  (bitmap_push),
    .push_op     (bitmap_op),
    .count       (bitmap_count),
    .storing     (bitmap_storing),
    .read_valid  (bitmap_read),
    .read_index  (bitmap_read_index),
    .read_leg    (bitmap_read_leg),
    .read_data   (bitmap_read_data),
    .macro_ce    (bmp_ce),
    .macro_we    (bmp_we),
    .macro_addr  (bmp_addr),
    .macro_wdata (bmp_wdata),
    .macro_rdata (bmp_rdata),
    .scan_en     (scan_en)
  );

  // counters
  sbr_bank_counters u_counters (
    .clk           (clk),
    .rst_n         (func_rst_n),
    .count_dropped (count_dropped),
    .count_ignored (count_ignored),
    .count_overrun (count_overrun),
    .count_retired (count_retired),
    .counters      (counters)
  );

  // response port
  sbr_bank_rsp u_rsp (
    .clk        (clk),
    .rst_n      (func_rst_n),
    .push_valid (rsp_push),
    .push_desc  (rsp_desc),
    .count      (rsp_count),
    .rsp_valid  (rsp_valid),
    .rsp_ready  (rsp_ready),
    .rsp_data   (rsp_data),
    .scan_en    (scan_en)
  );

  // memories
  sbr_mem_128x64 u_ctx_a (
    .clk         (clk),
    .rst_n       (reset_stage2),
    .ce          (ctx_a_ce),
    .we          (ctx_a_we),
    .addr        (ctx_a_addr),
    .wdata       (ctx_a_wdata),
    .rdata       (ctx_a_rdata),
    .bist_sel    (bist_sel),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fails[0]),
    .test_mode   (test_mode),
    .scan_en     (scan_en)
  );

  sbr_mem_128x64 u_ctx_b (
    .clk         (clk),
    .rst_n       (reset_stage2),
    .ce          (ctx_b_ce),
    .we          (ctx_b_we),
    .addr        (ctx_b_addr),
    .wdata       (ctx_b_wdata),
    .rdata       (ctx_b_rdata),
    .bist_sel    (bist_sel),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fails[1]),
    .test_mode   (test_mode),
    .scan_en     (scan_en)
  );

  sbr_mem_rf_128x64 u_win_mn (
    .clk         (clk),
    .rst_n       (reset_stage2),
    .re          (win_mn_re),
    .raddr       (win_mn_raddr),
    .rdata       (win_mn_rdata),
    .we          (win_mn_we),
    .waddr       (win_mn_waddr),
    .wdata       (win_mn_wdata),
    .bist_sel    (bist_sel),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fails[2]),
    .test_mode   (test_mode),
    .scan_en     (scan_en)
  );

  sbr_mem_rf_128x64 u_win_sn (
    .clk         (clk),
    .rst_n       (reset_stage2),
    .re          (win_sn_re),
    .raddr       (win_sn_raddr),
    .rdata       (win_sn_rdata),
    .we          (win_sn_we),
    .waddr       (win_sn_waddr),
    .wdata       (win_sn_wdata),
    .bist_sel    (bist_sel),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fails[3]),
    .test_mode   (test_mode),
    .scan_en     (scan_en)
  );

  sbr_mem_64x256 u_bmp_0 (
    .clk         (clk),
    .rst_n       (reset_stage2),
    .ce          (bmp_ce[0]),
    .we          (bmp_we[0]),
    .addr        (bmp_addr[0]),
    .wdata       (bmp_wdata[0]),
    .rdata       (bmp_rdata[0]),
    .bist_sel    (bist_sel),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fails[4]),
    .test_mode   (test_mode),
    .scan_en     (scan_en)
  );

  sbr_mem_64x256 u_bmp_1 (
    .clk         (clk),
    .rst_n       (reset_stage2),
    .ce          (bmp_ce[1]),
    .we          (bmp_we[1]),
    .addr        (bmp_addr[1]),
    .wdata       (bmp_wdata[1]),
    .rdata       (bmp_rdata[1]),
    .bist_sel    (bist_sel),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fails[5]),
    .test_mode   (test_mode),
    .scan_en     (scan_en)
  );

endmodule

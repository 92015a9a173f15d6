// Header partition

module sbr_header
  import sbr_pkg::*;
  import sbr_header_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                desc_valid,
  output logic                desc_ready,
  input  logic [DESC_W-1:0]   desc_data,

  input  logic                pay_valid,
  output logic                pay_ready,
  input  logic [255:0]        pay_data,
  input  logic                pay_last,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]          pay_empty,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                mn_valid,
  input  logic                mn_ready,
  output logic [255:0]        mn_data,
  output logic                mn_last,
  output logic [4:0]          mn_empty,
  output logic [9:0]          mn_bearer,
  output logic [31:0]         mn_count,
  output logic [6:0]          mn_offset,

  output logic                sn_valid,
  input  logic                sn_ready,
  output logic [255:0]        sn_data,
  output logic                sn_last,
  output logic [4:0]          sn_empty,
  output logic [9:0]          sn_bearer,
  output logic [31:0]         sn_count,
  output logic [6:0]          sn_offset,

  input  logic                bist_start,
  output logic                bist_done,
  output logic [2:0]          bist_fail,

  output logic                part_up,
  input  logic                test_mode,
  input  logic                scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_PART-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_PART-1:0] scan_out
);

  // chains are stitched after synthesis
  assign scan_out = '0;

  // reset stages
  logic rst_stage1;
  logic core_rst_n;
  logic func_rst_n;
  logic bist_busy;

  always_ff @(posedge clk) begin
    rst_stage1 <= rst_n;
    core_rst_n <= rst_stage1;
  end

  assign func_rst_n = core_rst_n && !bist_busy;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      part_up <= 1'b0;
    end else begin
      part_up <= !bist_busy;
    end
  end

  // memory test
  logic       bist_start_q;
  logic       bist_done_raw;
  logic [2:0] bist_fail_raw;
  logic [2:0] mem_fail;
  logic       bist_sel;
  logic       bist_ce;
  logic       bist_we;
  logic [7:0] bist_addr;
  logic       bist_wbit;
  logic       bist_check;
  logic       bist_expect;
  logic       bist_clear;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bist_start_q <= 1'b0;
      bist_done    <= 1'b0;
      bist_fail    <= '0;
    end else begin
      bist_start_q <= bist_start;
      bist_done    <= bist_done_raw;
      bist_fail    <= bist_fail_raw;
    end
  end

  sbr_bist_engine #(
    .AW  (8),
    .NUM (3)
  ) u_bist (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .start      (bist_start_q),
    .fails      (mem_fail),
    .done       (bist_done_raw),
    .busy       (bist_busy),
    .sel        (bist_sel),
    .ce         (bist_ce),
    .we         (bist_we),
    .addr       (bist_addr),
    .wbit       (bist_wbit),
    .check      (bist_check),
    .expect_bit (bist_expect),
    .clear      (bist_clear),
    .fail       (bist_fail_raw)
  );

  // descriptor port
  logic              desc_out_valid;
  logic              desc_out_ready;
  logic [DESC_W-1:0] desc_out_data;

  sbr_skid #(.W(DESC_W)) u_desc_skid (
    .clk       (clk),
    .rst_n     (func_rst_n),
    .in_valid  (desc_valid),
    .in_ready  (desc_ready),
    .in_data   (desc_data),
    .out_valid (desc_out_valid),
    .out_ready (desc_out_ready),
    .out_data  (desc_out_data)
  );

  // payload port
  logic             pay_out_valid;
  logic             pay_out_ready;
  logic [PAY_W-1:0] pay_out_beat;

  sbr_skid #(.W(PAY_W)) u_pay_skid (
    .clk       (clk),
    .rst_n     (func_rst_n),
    .in_valid  (pay_valid),
    .in_ready  (pay_ready),
    .in_data   ({pay_last, pay_data}),
    .out_valid (pay_out_valid),
    .out_ready (pay_out_ready),
    .out_data  (pay_out_beat)
  );

  // descriptor pipeline and peer table
  logic         job_valid;
  job_t         job_head;
  logic         job_pop;
  logic         peer_ce;
  logic         peer_we;
  logic [5:0]   peer_addr;
  logic [255:0] peer_wdata;
  logic [255:0] peer_rdata;

  sbr_header_build u_build (
    .clk        (clk),
    .rst_n      (func_rst_n),
    .scan_en    (scan_en),
    .desc_valid (desc_out_valid),
    .desc_ready (desc_out_ready),
    .desc_data  (desc_out_data),
    .job_valid  (job_valid),
    .job_head   (job_head),
    .job_pop    (job_pop),
    .peer_ce    (peer_ce),
    .peer_we    (peer_we),
    .peer_addr  (peer_addr),
    .peer_wdata (peer_wdata),
    .peer_rdata (peer_rdata)
  );

  sbr_mem_64x256 u_peer (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ce          (peer_ce),
    .we          (peer_we),
    .addr        (peer_addr),
    .wdata       (peer_wdata),
    .rdata       (peer_rdata),
    .bist_sel    (bist_sel),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (mem_fail[0]),
    .test_mode   (test_mode),
    .scan_en     (scan_en)
  );

  // payload FIFO and overflow store
  logic              head_valid;
  logic [PAY_W-1:0]  head_beat;
  logic              pop;
  logic              store_ce;
  logic              store_we;
  logic [7:0]        store_addr;
  logic [BEAT_W-1:0] store_wdata;
  logic [BEAT_W-1:0] store_rdata;

  sbr_header_payload u_payload (
    .clk         (clk),
    .rst_n       (func_rst_n),
    .scan_en     (scan_en),
    .in_valid    (pay_out_valid),
    .in_ready    (pay_out_ready),
    .in_beat     (pay_out_beat),
    .head_valid  (head_valid),
    .head_beat   (head_beat),
    .pop         (pop),
    .store_ce    (store_ce),
    .store_we    (store_we),
    .store_addr  (store_addr),
    .store_wdata (store_wdata),
    .store_rdata (store_rdata)
  );

  sbr_mem_256x128 u_pay_lo (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ce          (store_ce),
    .we          (store_we),
    .addr        (store_addr),
    .wdata       (store_wdata[127:0]),
    .rdata       (store_rdata[127:0]),
    .bist_sel    (bist_sel),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (mem_fail[1]),
    .test_mode   (test_mode),
    .scan_en     (scan_en)
  );

  sbr_mem_256x128 u_pay_hi (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ce          (store_ce),
    .we          (store_we),
    .addr        (store_addr),
    .wdata       (store_wdata[255:128]),
    .rdata       (store_rdata[255:128]),
    .bist_sel    (bist_sel),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (mem_fail[2]),
    .test_mode   (test_mode),
    .scan_en     (scan_en)
  );

  // egress sequencer and send buffers
  logic         beat_valid;
  logic         beat_leg;
  egress_beat_t beat;
  logic         mn_space;
  logic         sn_space;

  sbr_header_align u_align (
    .clk        (clk),
    .rst_n      (func_rst_n),
    .scan_en    (scan_en),
    .job_valid  (job_valid),
    .job_head   (job_head),
    .job_pop    (job_pop),
    .head_valid (head_valid),
    .head_beat  (head_beat),
    .pop        (pop),
    .beat_valid (beat_valid),
    .beat_leg   (beat_leg),
    .beat       (beat),
    .mn_space   (mn_space),
    .sn_space   (sn_space)
  );

  sbr_header_egress u_egress (
    .clk        (clk),
    .rst_n      (func_rst_n),
    .beat_valid (beat_valid),
    .beat_leg   (beat_leg),
    .beat       (beat),
    .mn_space   (mn_space),
    .sn_space   (sn_space),
    .mn_valid   (mn_valid),
    .mn_ready   (mn_ready),
    .mn_data    (mn_data),
    .mn_last    (mn_last),
    .mn_empty   (mn_empty),
    .mn_bearer  (mn_bearer),
    .mn_count   (mn_count),
    .mn_offset  (mn_offset),
    .sn_valid   (sn_valid),
    .sn_ready   (sn_ready),
    .sn_data    (sn_data),
    .sn_last    (sn_last),
    .sn_empty   (sn_empty),
    .sn_bearer  (sn_bearer),
    .sn_count   (sn_count),
    .sn_offset  (sn_offset)
  );

endmodule

// Split-bearer router

module sbr_router
  import sbr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [255:0]           in_data,
  input  logic                   in_last,
  input  logic [4:0]             in_empty,
  input  logic [9:0]             in_bearer,
  input  logic [15:0]            in_length,

  output logic                   mn_valid,
  input  logic                   mn_ready,
  output logic [255:0]           mn_data,
  output logic                   mn_last,
  output logic [4:0]             mn_empty,
  output logic [9:0]             mn_bearer,
  output logic [31:0]            mn_count,
  output logic [6:0]             mn_offset,

  output logic                   sn_valid,
  input  logic                   sn_ready,
  output logic [255:0]           sn_data,
  output logic                   sn_last,
  output logic [4:0]             sn_empty,
  output logic [9:0]             sn_bearer,
  output logic [31:0]            sn_count,
  output logic [6:0]             sn_offset,

  input  logic                   fb_valid,
  output logic                   fb_ready,
  input  logic [63:0]            fb_data,

  input  logic                   tck,
  input  logic                   trst_n,
  input  logic                   mbist_start,
  output logic                   mbist_done,
  output logic [26:0]            mbist_fail,
  input  logic                   test_mode,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [47:0]            scan_out
);

  localparam int HEADER = NUM_BANKS;

  // resets
  logic       core_rst_n;
  logic       func_rst_n;
  logic       port_rst_n;
  logic       port_open;
  logic       all_up;
  logic [4:0] part_rst_n;
  logic [4:0] part_up;
  logic       test_rst_n;
  logic       bist_active;

  sbr_top_reset u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .tck         (tck),
    .trst_n      (trst_n),
    .bist_active (bist_active),
    .part_up     (part_up),
    .core_rst_n  (core_rst_n),
    .func_rst_n  (func_rst_n),
    .port_rst_n  (port_rst_n),
    .port_open   (port_open),
    .all_up      (all_up),
    .part_rst_n  (part_rst_n),
    .test_rst_n  (test_rst_n)
  );

  // ingress port
  logic              beat_packet;
  logic              beat_payload;
  logic              beat_config;
  logic              beat_discard;
  logic              beat_accept;
  logic [BEAT_W-1:0] beat_data;
  logic              beat_full;
  logic [8:0]        beat_bearer;
  logic [15:0]       beat_length;
  logic [BEAT_W-1:0] payload_data;
  logic              payload_last;
  logic [4:0]        payload_empty;
  logic              count_packet;
  logic              count_bearer_drop;
  logic              count_length_error;

  sbr_top_ingress u_ingress (
    .clk                (clk),
    .rst_n              (func_rst_n),
    .port_rst_n         (port_rst_n),
    .port_open          (port_open),
    .in_valid           (in_valid),
    .in_ready           (in_ready),
    .in_data            (in_data),
    .in_last            (in_last),
    .in_empty           (in_empty),
    .in_bearer          (in_bearer),
    .in_length          (in_length),
    .beat_packet        (beat_packet),
    .beat_payload       (beat_payload),
    .beat_config        (beat_config),
    .beat_discard       (beat_discard),
    .beat_accept        (beat_accept),
    .beat_data          (beat_data),
    .beat_bearer        (beat_bearer),
    .beat_length        (beat_length),
    .beat_full          (beat_full),
    .payload_data       (payload_data),
    .payload_last       (payload_last),
    .payload_empty      (payload_empty),
    .count_packet       (count_packet),
    .count_bearer_drop  (count_bearer_drop),
    .count_length_error (count_length_error)
  );

  // dispatcher
  top_counters_t                        counters;
  logic [NUM_BANKS-1:0]                 req_valid;
  logic [NUM_BANKS-1:0]                 req_ready;
  logic [NUM_BANKS-1:0][BANK_REQ_W-1:0] req_data;
  logic                                 pay_valid;
  logic                                 pay_ready;
  logic [BEAT_W-1:0]                    pay_data;
  logic                                 pay_last;
  logic [4:0]                           pay_empty;
  logic                                 order_full;
  logic                                 order_push;
  logic                                 order_local;
  logic [1:0]                           order_bank;
  logic                                 local_full;
  logic                                 local_push;
  logic [2:0]                           local_kind;
  logic [127:0]                         local_data;
  logic [7:0]                           local_tag;
  logic [9:0]                           local_index;
  logic [3:0]                           local_target;
  logic                                 count_config_error;

  sbr_top_dispatch u_dispatch (
    .clk                (clk),
    .rst_n              (func_rst_n),
    .beat_packet        (beat_packet),
    .beat_payload       (beat_payload),
    .beat_config        (beat_config),
    .beat_discard       (beat_discard),
    .beat_accept        (beat_accept),
    .beat_data          (beat_data),
    .beat_bearer        (beat_bearer),
    .beat_length        (beat_length),
    .beat_full          (beat_full),
    .payload_data       (payload_data),
    .payload_last       (payload_last),
    .payload_empty      (payload_empty),
    .counters           (counters),
    .req_valid          (req_valid),
    .req_ready          (req_ready),
    .req_data           (req_data),
    .pay_valid          (pay_valid),
    .pay_ready          (pay_ready),
    .pay_data           (pay_data),
    .pay_last           (pay_last),
    .pay_empty          (pay_empty),
    .order_full         (order_full),
    .order_push         (order_push),
    .order_local        (order_local),
    .order_bank         (order_bank),
    .local_full         (local_full),
    .local_push         (local_push),
    .local_kind         (local_kind),
    .local_data         (local_data),
    .local_tag          (local_tag),
    .local_index        (local_index),
    .local_target       (local_target),
    .count_config_error (count_config_error)
  );

  // order queue, one entry for every response in ingress order
  logic       head_empty;
  logic       head_local;
  logic [1:0] head_bank;
  logic       head_pop;

  sbr_top_fifo #(
    .W     (3),
    .DEPTH (32)
  ) u_order (
    .clk       (clk),
    .rst_n     (func_rst_n),
    .push      (order_push),
    .push_data ({order_local, order_bank}),
    .pop       (head_pop),
    .head      ({head_local, head_bank}),
    .empty     (head_empty),
    .full      (order_full)
  );

  // return merge
  logic [NUM_BANKS-1:0]             rsp_valid;
  logic [NUM_BANKS-1:0]             rsp_ready;
  logic [NUM_BANKS-1:0][DESC_W-1:0] rsp_data;
  logic                             desc_valid;
  logic                             desc_ready;
  logic [DESC_W-1:0]                desc_data;

  sbr_top_merge u_merge (
    .clk          (clk),
    .rst_n        (func_rst_n),
    .rsp_valid    (rsp_valid),
    .rsp_ready    (rsp_ready),
    .rsp_data     (rsp_data),
    .order_empty  (head_empty),
    .order_local  (head_local),
    .order_bank   (head_bank),
    .order_pop    (head_pop),
    .local_push   (local_push),
    .local_kind   (local_kind),
    .local_data   (local_data),
    .local_tag    (local_tag),
    .local_index  (local_index),
    .local_target (local_target),
    .local_full   (local_full),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_data    (desc_data)
  );

  // feedback router
  logic [NUM_BANKS-1:0]       fbq_valid;
  logic [NUM_BANKS-1:0]       fbq_ready;
  logic [NUM_BANKS-1:0][63:0] fbq_data;
  logic                       count_report;

  sbr_top_feedback u_feedback (
    .clk          (clk),
    .rst_n        (func_rst_n),
    .port_rst_n   (port_rst_n),
    .port_open    (port_open),
    .fb_valid     (fb_valid),
    .fb_ready     (fb_ready),
    .fb_data      (fb_data),
    .fbq_valid    (fbq_valid),
    .fbq_ready    (fbq_ready),
    .fbq_data     (fbq_data),
    .count_report (count_report)
  );

  // top counters
  sbr_top_counters u_counters (
    .clk                (clk),
    .rst_n              (func_rst_n),
    .count_bearer_drop  (count_bearer_drop),
    .count_config_error (count_config_error || count_length_error),
    .count_packet       (count_packet),
    .count_report       (count_report),
    .counters           (counters)
  );

  // memory test
  logic                bist_start;
  logic [4:0]          bist_done;
  logic [NUM_MEMS-1:0] bist_fail;
  logic                bist_request;
  logic                bist_acknowledge;
  logic [NUM_MEMS-1:0] fail_flags;

  sbr_top_mbist u_mbist (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .request_tck (bist_request),
    .all_up      (all_up),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .bist_start  (bist_start),
    .bist_active (bist_active),
    .acknowledge (bist_acknowledge),
    .fail_flags  (fail_flags)
  );

  sbr_top_tck u_tck (
    .tck             (tck),
    .rst_n           (test_rst_n),
    .mbist_start     (mbist_start),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .request         (bist_request),
    .acknowledge_clk (bist_acknowledge),
    .fail_flags      (fail_flags)
  );

  // partition chain ends
  // Every partition chain passes a plain register at each end, so the long
  // wire between the test ports and the partition is cut into two register
  // paths. The layout keeps these registers out of the scan swap and off the
  // top's own chains.
  localparam int PART_CHAINS = 8 * (NUM_BANKS + 1);

  logic [PART_CHAINS-1:0] scan_head_q;
  logic [PART_CHAINS-1:0] scan_tail_q;
  logic [PART_CHAINS-1:0] partition_scan_out;

  always_ff @(posedge clk) begin
    scan_head_q <= scan_in[PART_CHAINS-1:0];
    scan_tail_q <= partition_scan_out;
  end

  assign scan_out[PART_CHAINS-1:0] = scan_tail_q;

  // bank partitions
  sbr_bank u_bank0 (
    .clk        (clk),
    .rst_n      (part_rst_n[0]),
    .req_valid  (req_valid[0]),
    .req_ready  (req_ready[0]),
    .req_data   (req_data[0]),
    .fbq_valid  (fbq_valid[0]),
    .fbq_ready  (fbq_ready[0]),
    .fbq_data   (fbq_data[0]),
    .rsp_valid  (rsp_valid[0]),
    .rsp_ready  (rsp_ready[0]),
    .rsp_data   (rsp_data[0]),
    .bist_start (bist_start),
    .bist_done  (bist_done[0]),
    .bist_fail  (bist_fail[5:0]),
    .part_up    (part_up[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_head_q[7:0]),
    .scan_out   (partition_scan_out[7:0])
  );

  sbr_bank u_bank1 (
    .clk        (clk),
    .rst_n      (part_rst_n[1]),
    .req_valid  (req_valid[1]),
    .req_ready  (req_ready[1]),
    .req_data   (req_data[1]),
    .fbq_valid  (fbq_valid[1]),
    .fbq_ready  (fbq_ready[1]),
    .fbq_data   (fbq_data[1]),
    .rsp_valid  (rsp_valid[1]),
    .rsp_ready  (rsp_ready[1]),
    .rsp_data   (rsp_data[1]),
    .bist_start (bist_start),
    .bist_done  (bist_done[1]),
    .bist_fail  (bist_fail[11:6]),
    .part_up    (part_up[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_head_q[15:8]),
    .scan_out   (partition_scan_out[15:8])
  );

  sbr_bank u_bank2 (
    .clk        (clk),
    .rst_n      (part_rst_n[2]),
    .req_valid  (req_valid[2]),
    .req_ready  (req_ready[2]),
    .req_data   (req_data[2]),
    .fbq_valid  (fbq_valid[2]),
    .fbq_ready  (fbq_ready[2]),
    .fbq_data   (fbq_data[2]),
    .rsp_valid  (rsp_valid[2]),
    .rsp_ready  (rsp_ready[2]),
    .rsp_data   (rsp_data[2]),
    .bist_start (bist_start),
    .bist_done  (bist_done[2]),
    .bist_fail  (bist_fail[17:12]),
    .part_up    (part_up[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_head_q[23:16]),
    .scan_out   (partition_scan_out[23:16])
  );

  sbr_bank u_bank3 (
    .clk        (clk),
    .rst_n      (part_rst_n[3]),
    .req_valid  (req_valid[3]),
    .req_ready  (req_ready[3]),
    .req_data   (req_data[3]),
    .fbq_valid  (fbq_valid[3]),
    .fbq_ready  (fbq_ready[3]),
    .fbq_data   (fbq_data[3]),
    .rsp_valid  (rsp_valid[3]),
    .rsp_ready  (rsp_ready[3]),
    .rsp_data   (rsp_data[3]),
    .bist_start (bist_start),
    .bist_done  (bist_done[3]),
    .bist_fail  (bist_fail[23:18]),
    .part_up    (part_up[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_head_q[31:24]),
    .scan_out   (partition_scan_out[31:24])
  );

  // header partition, driving the egress ports directly
  sbr_header u_header (
    .clk        (clk),
    .rst_n      (part_rst_n[HEADER]),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .pay_valid  (pay_valid),
    .pay_ready  (pay_ready),
    .pay_data   (pay_data),
    .pay_last   (pay_last),
    .pay_empty  (pay_empty),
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
    .sn_offset  (sn_offset),
    .bist_start (bist_start),
    .bist_done  (bist_done[HEADER]),
    .bist_fail  (bist_fail[26:24]),
    .part_up    (part_up[HEADER]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_head_q[39:32]),
    .scan_out   (partition_scan_out[39:32])
  );

  // top chains are stitched after synthesis
  assign scan_out[47:40] = '0;

endmodule

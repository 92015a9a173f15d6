// Bank operation pipeline, B1 to B5

module sbr_bank_pipe
  import sbr_pkg::*;
  import sbr_bank_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // issue from B0
  input  logic                  issue_valid,
  input  op_t                   issue_op,

  // hazard view for B0
  output logic                  busy_b1,
  output logic                  reader_b1,
  output logic [6:0]            index_b1,
  output logic                  hold_context,
  output logic [2:0]            responders,
  output logic [2:0]            bitmap_pushers,

  // ctx_a and ctx_b, single port
  output logic                  ctx_a_ce,
  output logic                  ctx_a_we,
  output logic [6:0]            ctx_a_addr,
  output logic [63:0]           ctx_a_wdata,
  input  logic [63:0]           ctx_a_rdata,
  output logic                  ctx_b_ce,
  output logic                  ctx_b_we,
  output logic [6:0]            ctx_b_addr,
  output logic [63:0]           ctx_b_wdata,
  input  logic [63:0]           ctx_b_rdata,

  // win_mn and win_sn, one read and one write port each
  output logic                  win_mn_re,
  output logic [6:0]            win_mn_raddr,
  input  logic [63:0]           win_mn_rdata,
  output logic                  win_mn_we,
  output logic [6:0]            win_mn_waddr,
  output logic [63:0]           win_mn_wdata,
  output logic                  win_sn_re,
  output logic [6:0]            win_sn_raddr,
  input  logic [63:0]           win_sn_rdata,
  output logic                  win_sn_we,
  output logic [6:0]            win_sn_waddr,
  output logic [63:0]           win_sn_wdata,

  // bitmap updater
  output logic                  bitmap_read,
  output logic [6:0]            bitmap_read_index,
  output logic                  bitmap_read_leg,
  input  logic [127:0]          bitmap_read_data,
  output logic                  bitmap_push,
  output bitmap_op_t            bitmap_op,

  // bank counters
  output logic                  count_dropped,
  output logic                  count_ignored,
  output logic                  count_overrun,
  output logic                  count_retired,
  input  bank_counters_t        counters,

  // responses
  output logic                  rsp_push,
  output desc_t                 rsp_desc
);

  op_t        b1_op;
  op_t        b2_op;
  state_t     b3;
  result_t    b4;
  /* verilator lint_off UNUSEDSIGNAL */
  result_t    b5;
  /* verilator lint_on UNUSEDSIGNAL */
  write_reg_t wr_ctx_a;
  write_reg_t wr_ctx_b;
  window_t    wr_mn;
  window_t    wr_sn;

  logic [BANK_BEARERS-1:0] configured;
  state_t                  b3_state;
  result_t                 b3_result;

  // B1 operation register. The stage registers load in every cycle, because
  // an enable would cost a multiplexer on every bit of these flops.
  always_ff @(posedge clk) begin
    b1_op <= issue_op;
    if (!rst_n || !issue_valid) begin
      b1_op.kind <= OPK_NONE;
    end
  end

  // B1 memory addresses
  logic [6:0] b1_index;
  logic       b1_context;
  logic       retire_ctx_a;
  logic       retire_ctx_b;

  assign b1_index     = b1_op.bearer[8:2];
  assign b1_context   = reads_context(b1_op.kind);
  assign retire_ctx_a = wr_ctx_a.valid && !b1_context;
  assign retire_ctx_b = wr_ctx_b.valid && !b1_context;

  assign ctx_a_ce    = b1_context || wr_ctx_a.valid;
  assign ctx_a_we    = retire_ctx_a;
  assign ctx_a_addr  = b1_context ? b1_index : wr_ctx_a.index;
  assign ctx_a_wdata = wr_ctx_a.word;

  assign ctx_b_ce    = b1_context || wr_ctx_b.valid;
  assign ctx_b_we    = retire_ctx_b;
  assign ctx_b_addr  = b1_context ? b1_index : wr_ctx_b.index;
  assign ctx_b_wdata = wr_ctx_b.word;

  assign win_mn_re    = reads_window(b1_op.kind);
  assign win_mn_raddr = b1_index;
  assign win_sn_re    = reads_window(b1_op.kind);
  assign win_sn_raddr = b1_index;

  assign bitmap_read       = (b1_op.kind == OPK_READ) && (b1_op.target == TGT_BITMAP);
  assign bitmap_read_index = b1_index;
  assign bitmap_read_leg   = b1_op.leg;

  // B2 operation register
  always_ff @(posedge clk) begin
    b2_op <= b1_op;
    if (!rst_n) begin
      b2_op.kind <= OPK_NONE;
    end
  end

  // B2 forwarding, newest first: B4, B5, write register, macro. The sources
  // are matched at B1 against what each stage will hold one cycle later and
  // registered, so B2 starts from flop selects.
  typedef struct packed {
    logic b4;
    logic b5;
    logic held;
  } source_t;

  source_t    b1_ctx_a;
  source_t    b1_ctx_b;
  source_t    b1_mn;
  source_t    b1_sn;
  source_t    b2_ctx_a;
  source_t    b2_ctx_b;
  source_t    b2_mn;
  source_t    b2_sn;
  logic       b2_configured_b4;
  logic       b2_configured_b5;
  logic       pending_a;
  logic [6:0] pending_a_index;
  logic       pending_b;
  logic [6:0] pending_b_index;
  logic       b1_after_b3;
  logic       b1_after_b4;

  // a context write register as it will be in the next cycle
  assign pending_a       = b5.write_ctx_a || (wr_ctx_a.valid && !retire_ctx_a);
  assign pending_a_index = b5.write_ctx_a ? b5.index : wr_ctx_a.index;
  assign pending_b       = b5.write_ctx_b || (wr_ctx_b.valid && !retire_ctx_b);
  assign pending_b_index = b5.write_ctx_b ? b5.index : wr_ctx_b.index;

  assign b1_after_b3 = (b3.op.bearer[8:2] == b1_index);
  assign b1_after_b4 = (b4.index == b1_index);

  // sources in the order b4, b5, held
  assign b1_ctx_a = {b1_after_b3 && b3_result.write_ctx_a, b1_after_b4 && b4.write_ctx_a,
                     pending_a && (pending_a_index == b1_index)};
  assign b1_ctx_b = {b1_after_b3 && b3_result.write_ctx_b, b1_after_b4 && b4.write_ctx_b,
                     pending_b && (pending_b_index == b1_index)};
  assign b1_mn    = {b1_after_b3 && b3_result.write_mn, b1_after_b4 && b4.write_mn,
                     b5.write_mn && (b5.index == b1_index)};
  assign b1_sn    = {b1_after_b3 && b3_result.write_sn, b1_after_b4 && b4.write_sn,
                     b5.write_sn && (b5.index == b1_index)};

  always_ff @(posedge clk) begin
    b2_ctx_a         <= b1_ctx_a;
    b2_ctx_b         <= b1_ctx_b;
    b2_mn            <= b1_mn;
    b2_sn            <= b1_sn;
    b2_configured_b4 <= b1_after_b3 && b3_result.set_configured;
    b2_configured_b5 <= b1_after_b4 && b4.set_configured;
  end

  logic [6:0] b2_index;
  state_t     b2_state;

  assign b2_index = b2_op.bearer[8:2];

  function automatic logic [63:0] newest(
    input source_t     source,
    input logic [63:0] b4_word,
    input logic [63:0] b5_word,
    input logic [63:0] held_word,
    input logic [63:0] macro_word
  );
    if (source.b4) begin
      return b4_word;
    end else if (source.b5) begin
      return b5_word;
    end else if (source.held) begin
      return held_word;
    end else begin
      return macro_word;
    end
  endfunction

  // The operation in B3 will be in B4 when this one reaches B3. Its write
  // enables are late, so the bypass selects are formed here and registered.
  logic    b2_follows;

  assign b2_follows = (b3.op.kind != OPK_NONE) && (b3.op.bearer[8:2] == b2_index);

  /* verilator lint_off UNUSEDSIGNAL */
  queued_report_t b2_report;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [10:0]  b2_units;
  /* verilator lint_off UNUSEDSIGNAL */
  window_t      b2_report_window;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]   b2_flight;
  logic [23:0]  b2_outstanding;

  assign b2_report = queued_report_t'(b2_op.data[$bits(queued_report_t)-1:0]);
  assign b2_units  = 11'((17'(b2_op.length) + 17'd31) >> 5);

  always_comb begin
    b2_state            = '0;
    b2_state.op         = b2_op;
    b2_state.len        = (b2_units > 11'd63) ? 6'd63 : b2_units[5:0];
    b2_state.ctx_a      = ctx_a_t'(newest(b2_ctx_a, b4.ctx_a, b5.ctx_a, wr_ctx_a.word, ctx_a_rdata));
    b2_state.ctx_b      = ctx_b_t'(newest(b2_ctx_b, b4.ctx_b, b5.ctx_b, wr_ctx_b.word, ctx_b_rdata));
    b2_state.win_mn     = window_t'(newest(b2_mn, b4.win_mn, b5.win_mn, wr_mn, win_mn_rdata));
    b2_state.win_sn     = window_t'(newest(b2_sn, b4.win_sn, b5.win_sn, wr_sn, win_sn_rdata));
    b2_state.configured = configured[b2_index] || b2_configured_b4 || b2_configured_b5;
    // compare the report's SN with its leg's window
    b2_report_window            = b2_op.leg ? b2_state.win_sn : b2_state.win_mn;
    b2_flight                   = b2_report_window.next_sn[7:0] + ~b2_report_window.delivered;
    b2_outstanding              = b2_report_window.next_sn + ~b2_report.sn;
    b2_state.report_in_range    = (b2_outstanding <= 24'(b2_flight));
    b2_state.report_outstanding = b2_outstanding[7:0];
    b2_state.report_newly       = b2_report.sn[7:0] - b2_report_window.delivered;

    b2_state.take_ctx_a      = b2_follows && b3_result.write_ctx_a;
    b2_state.take_ctx_b      = b2_follows && b3_result.write_ctx_b;
    b2_state.take_mn         = b2_follows && b3_result.write_mn;
    b2_state.take_sn         = b2_follows && b3_result.write_sn;
    b2_state.take_configured = b2_follows && b3_result.set_configured;
    if ((b2_op.kind == OPK_READ) && (b2_op.target == TGT_BITMAP)) begin
      b2_state.op.data = bitmap_read_data;
    end
  end

  // B3 state register
  always_ff @(posedge clk) begin
    b3 <= b2_state;
    if (!rst_n) begin
      b3.op.kind <= OPK_NONE;
    end
  end

  // B3 takes what B4 wrote for the same bearer, closing the one-cycle loop
  always_comb begin
    b3_state = b3;
    if (b3.take_ctx_a) begin
      b3_state.ctx_a.next_count = b4.ctx_a.next_count;
    end

    // Only a setup or an update changes the policy, and both also write
    // ctx_b, so the policy follows the ctx_b select. This keeps the policy
    // select off the wide COUNT and window selects.
    if (b3.take_ctx_b) begin
      b3_state.ctx_a.policy = b4.ctx_a.policy;
      b3_state.ctx_b        = b4.ctx_b;
    end
    if (b3.take_mn) begin
      b3_state.win_mn = b4.win_mn;
    end
    if (b3.take_sn) begin
      b3_state.win_sn = b4.win_sn;
    end
    if (b3.take_configured) begin
      b3_state.configured = 1'b1;
    end
  end

  sbr_bank_leg u_leg (
    .state  (b3_state),
    .stored (b3),
    .result (b3_result)
  );

  // B4 result register
  always_ff @(posedge clk) begin
    b4 <= b3_result;
    if (!rst_n) begin
      b4.valid          <= 1'b0;
      b4.rsp_valid      <= 1'b0;
      b4.write_ctx_a    <= 1'b0;
      b4.write_ctx_b    <= 1'b0;
      b4.write_mn       <= 1'b0;
      b4.write_sn       <= 1'b0;
      b4.set_configured <= 1'b0;
      b4.dropped        <= 1'b0;
      b4.ignored        <= 1'b0;
      b4.overrun        <= 1'b0;
      b4.retired        <= 1'b0;
      b4.bitmap.action  <= BMP_NONE;
    end
  end

  // B4 counters
  assign count_dropped = b4.dropped;
  assign count_ignored = b4.ignored;
  assign count_overrun = b4.overrun;
  assign count_retired = b4.retired;

  // B4 reduces the packet fields to the chosen leg's, or samples the counters
  /* verilator lint_off UNUSEDSIGNAL */
  leg_fields_t b4_fields;
  /* verilator lint_on UNUSEDSIGNAL */
  assign_t     b4_assignment;

  assign b4_fields = leg_fields_t'(b4.rsp.data);

  always_comb begin
    b4_assignment       = '0;
    b4_assignment.count = b4_fields.count;
    b4_assignment.sn    = b4.rsp.leg ? b4_fields.sn_sn : b4_fields.mn_sn;
    b4_assignment.teid  = b4.rsp.leg ? b4.ctx_b.sn_teid : b4.ctx_b.mn_teid;
    b4_assignment.peer  = b4.rsp.leg ? b4_fields.sn_peer : b4_fields.mn_peer;
    if (b4.rsp.drop) begin
      b4_assignment = '0;
    end
  end

  // B4 bitmap operation, with the SN bit of the chosen leg for a packet
  always_comb begin
    bitmap_op = b4.bitmap;
    if (b4.bitmap.action == BMP_SET) begin
      bitmap_op.pos = b4.rsp.leg ? b4_fields.sn_sn[6:0] : b4_fields.mn_sn[6:0];
    end
  end

  assign bitmap_push = (b4.bitmap.action != BMP_NONE);

  // B5 register
  always_ff @(posedge clk) begin
    b5 <= b4;
    if (b4.counter_read) begin
      b5.rsp.data <= counters;
    end else if (b4.rsp.kind == DESC_PACKET) begin
      b5.rsp.data <= 128'(b4_assignment);
    end
    if (!rst_n) begin
      b5.valid          <= 1'b0;
      b5.rsp_valid      <= 1'b0;
      b5.write_ctx_a    <= 1'b0;
      b5.write_ctx_b    <= 1'b0;
      b5.write_mn       <= 1'b0;
      b5.write_sn       <= 1'b0;
      b5.set_configured <= 1'b0;
    end
  end

  // B5 window writes go straight to the write ports
  assign win_mn_we    = b5.write_mn;
  assign win_mn_waddr = b5.index;
  assign win_mn_wdata = b5.win_mn;
  assign win_sn_we    = b5.write_sn;
  assign win_sn_waddr = b5.index;
  assign win_sn_wdata = b5.win_sn;

  // Keep each window write one more cycle, because a read in the cycle of the
  // write returns the old word. Its match was taken at B1.
  always_ff @(posedge clk) begin
    wr_mn <= b5.win_mn;
    wr_sn <= b5.win_sn;
  end

  // B5 context writes wait in the write registers for a cycle with no read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ctx_a.valid <= 1'b0;
    end else if (b5.write_ctx_a) begin
      wr_ctx_a <= {1'b1, b5.index, b5.ctx_a};
    end else if (retire_ctx_a) begin
      wr_ctx_a.valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ctx_b.valid <= 1'b0;
    end else if (b5.write_ctx_b) begin
      wr_ctx_b <= {1'b1, b5.index, b5.ctx_b};
    end else if (retire_ctx_b) begin
      wr_ctx_b.valid <= 1'b0;
    end
  end

  // check that B0 never lets a held context write be overwritten
  always_ff @(posedge clk) begin
    if (rst_n && b5.write_ctx_a && wr_ctx_a.valid && !retire_ctx_a) begin
      assert (wr_ctx_a.index == b5.index);
    end
    if (rst_n && b5.write_ctx_b && wr_ctx_b.valid && !retire_ctx_b) begin
      assert (wr_ctx_b.index == b5.index);
    end
  end

  // B5 configured bearers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      configured <= '0;
    end else if (b5.set_configured) begin
      configured[b5.index] <= 1'b1;
    end
  end

  // B5 response
  assign rsp_push = b5.rsp_valid;
  assign rsp_desc = b5.rsp;

  // B0 view of the operation in B1
  assign busy_b1   = (b1_op.kind != OPK_NONE);
  assign reader_b1 = b1_context;
  assign index_b1  = b1_index;

  // A context write register must be free in the cycle after next whenever
  // B4 brings a write of another bearer. Work out what the register will hold
  // then, including a write that B5 puts into it now, and hold back readers.
  assign hold_context = (b4.write_ctx_a && pending_a && (pending_a_index != b4.index))
                     || (b4.write_ctx_b && pending_b && (pending_b_index != b4.index));

  // operations in flight that need a response slot or a bitmap slot
  assign responders = 3'(responds(b1_op.kind)) + 3'(responds(b2_op.kind)) + 3'(responds(b3.op.kind))
                    + 3'(b4.rsp_valid) + 3'(b5.rsp_valid);

  assign bitmap_pushers = 3'(may_push_bitmap(b1_op.kind)) + 3'(may_push_bitmap(b2_op.kind))
                        + 3'(may_push_bitmap(b3.op.kind));

endmodule

// Bank leg decision

module sbr_bank_leg
  import sbr_pkg::*;
  import sbr_bank_pkg::*;
(
  /* verilator lint_off UNUSEDSIGNAL */
  input  state_t  state,
  input  state_t  stored,
  /* verilator lint_on UNUSEDSIGNAL */
  output result_t result
);

  op_t     op;
  ctx_a_t  ctx_a;
  policy_t policy;
  /* verilator lint_off UNUSEDSIGNAL */
  queued_report_t report;
  /* verilator lint_on UNUSEDSIGNAL */
  window_t win_mn;
  window_t win_sn;
  logic    [5:0] len;

  assign op     = state.op;
  assign ctx_a  = state.ctx_a;
  assign policy = state.ctx_a.policy;
  assign report = queued_report_t'(state.op.data[$bits(queued_report_t)-1:0]);
  assign win_mn = state.win_mn;
  assign win_sn = state.win_sn;
  assign len    = state.len;

  logic is_packet;
  logic is_report;
  logic is_setup;
  logic is_update;
  logic is_read;

  assign is_packet = (op.kind == OPK_PACKET);
  assign is_report = (op.kind == OPK_REPORT);
  assign is_setup  = (op.kind == OPK_SETUP);
  assign is_update = (op.kind == OPK_UPDATE);
  assign is_read   = (op.kind == OPK_READ);

  // SNs in flight and window state
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] flight_mn;
  logic [7:0] flight_sn;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       open_mn;
  logic       open_sn;

  assign flight_mn = win_mn.next_sn[7:0] + ~win_mn.delivered;
  assign flight_sn = win_sn.next_sn[7:0] + ~win_sn.delivered;
  assign open_mn   = !flight_mn[7];
  assign open_sn   = !flight_sn[7];

  // room in the desired buffer, as one three-operand difference
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [17:0] room_mn;
  logic signed [17:0] room_sn;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               eligible_mn;
  logic               eligible_sn;

  assign room_mn     = $signed({2'b0, win_mn.dbs, 6'd0}) - $signed({2'b0, win_mn.bif}) - $signed({12'd0, len});
  assign room_sn     = $signed({2'b0, win_sn.dbs, 6'd0}) - $signed({2'b0, win_sn.bif}) - $signed({12'd0, len});
  assign eligible_mn = open_mn && !room_mn[17];
  assign eligible_sn = open_sn && !room_sn[17];

  // Compare the delay estimates through the sign of one difference. Taking 1
  // off turns MN-on-a-tie into a plain sign test.
  logic [15:0]        scaled_mn;
  logic [15:0]        scaled_sn;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [18:0] lead;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scaled_mn = win_mn.bif >> policy.mn_rate_shift;
  assign scaled_sn = win_sn.bif >> policy.sn_rate_shift;
  assign lead      = $signed({8'd0, policy.mn_base_delay, 6'd0}) - $signed({8'd0, policy.sn_base_delay, 6'd0})
                   + $signed({3'b0, scaled_mn}) - $signed({3'b0, scaled_sn}) - 19'sd1;

  // choose the leg
  logic probe;
  logic mn_ahead;
  logic split_sn;
  logic choose_sn;
  logic take;

  assign probe     = (ctx_a.next_count[7:0] == 8'hFF) && (open_mn != open_sn);
  assign mn_ahead  = (eligible_mn && !eligible_sn)
                  || ((eligible_mn == eligible_sn) && open_mn && !open_sn)
                  || ((eligible_mn == eligible_sn) && (open_mn == open_sn) && lead[18]);
  assign split_sn  = probe ? open_mn : !mn_ahead;
  assign choose_sn = (policy.mode == MODE_SN_ONLY) || ((policy.mode == MODE_SPLIT) && split_sn);
  assign take      = is_packet && state.configured && (policy.mode != MODE_DISABLED);

  // Each leg's next window is built as if that leg were chosen, so the choice
  // only drives write enables and the response, not the window words.
  // A full window retires its oldest SN before the new one is assigned; both
  // sums are formed in parallel and picked at the end.
  function automatic window_t assigned(window_t window, logic full, logic [5:0] size);
    window_t            next;
    logic [16:0]        plain;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [18:0] retired;
    logic [7:0]         mean_sum;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [15:0]        bif;

    plain    = {1'b0, window.bif} + 17'(size);
    retired  = $signed({3'b0, window.bif}) - $signed({13'd0, window.mean_len}) + $signed({13'd0, size});
    mean_sum = 8'(window.mean_len) * 8'd3 + 8'(size) + ((size > window.mean_len) ? 8'd3 : 8'd0);

    if (!full) begin
      bif = plain[16] ? 16'hFFFF : plain[15:0];
    end else if (window.bif <= 16'(window.mean_len)) begin
      bif = 16'(size);
    end else begin
      bif = retired[16] ? 16'hFFFF : retired[15:0];
    end

    next           = window;
    next.next_sn   = window.next_sn + 24'd1;
    next.delivered = window.delivered + 8'(full);
    next.bif       = bif;
    next.mean_len  = (window.mean_len == 6'd0) ? size : mean_sum[7:2];
    return next;
  endfunction

  window_t packet_mn;
  window_t packet_sn;

  assign packet_mn = assigned(win_mn, !open_mn, len);
  assign packet_sn = assigned(win_sn, !open_sn, len);

  // A report is never issued right behind an operation of its own bearer, so
  // it works on the B3 register without the bypass, and B2 has already
  // compared its SN with the window. This keeps the multiply out of the
  // one-cycle loop.
  window_t     report_window;
  logic        accept;
  window_t     reported;

  assign report_window = op.leg ? stored.win_sn : stored.win_mn;
  assign accept        = is_report && stored.configured && stored.report_in_range;

  // An accepted report leaves at most 128 SNs outstanding, so the product fits
  // in 14 bits and needs no saturation.
  always_comb begin
    reported           = report_window;
    reported.delivered = report.sn[7:0];
    reported.dbs       = report.dbs;
    reported.bif       = 16'(stored.report_outstanding * report_window.mean_len);
  end

  // chosen leg
  logic    chosen_open;
  logic    chosen_eligible;
  logic    update_ok;

  assign chosen_open     = choose_sn ? open_sn : open_mn;
  assign chosen_eligible = choose_sn ? eligible_sn : eligible_mn;
  assign update_ok       = is_update && state.configured;

  // packet fields of both legs, reduced at B5
  leg_fields_t fields;

  always_comb begin
    fields         = '0;
    fields.count   = ctx_a.next_count;
    fields.mn_sn   = win_mn.next_sn;
    fields.sn_sn   = win_sn.next_sn;
    fields.mn_peer = policy.mn_peer;
    fields.sn_peer = policy.sn_peer;
    if (!take) begin
      fields = '0;
    end
  end

  // read data by target
  logic [127:0] read_data;
  logic         bearer_target;

  assign bearer_target = (op.target == TGT_SETUP) || (op.target == TGT_UPDATE)
                      || (op.target == TGT_WINDOW) || (op.target == TGT_BITMAP);

  always_comb begin
    case (op.target)
      TGT_SETUP, TGT_UPDATE: read_data = {state.ctx_b, ctx_a};
      TGT_WINDOW:            read_data = {win_sn, win_mn};
      TGT_BITMAP:            read_data = op.data;
      default:               read_data = '0;
    endcase
  end

  // new context words
  ctx_a_t new_ctx_a;

  always_comb begin
    new_ctx_a = ctx_a;
    if (is_setup) begin
      new_ctx_a = ctx_a_t'(op.data[63:0]);
    end else if (is_update) begin
      new_ctx_a.policy = policy_t'(op.data[63:32]);
    end else begin
      new_ctx_a.next_count = ctx_a.next_count + 32'd1;
    end
  end

  // bitmap operation
  bitmap_op_t bitmap;

  always_comb begin
    bitmap       = '0;
    bitmap.index = op.bearer[8:2];
    if (take) begin
      // A full window holds exactly 128 SNs, so the retired SN and the new
      // one share a bit and setting it covers both. B4 fills in the bit
      // position from the chosen leg's SN.
      bitmap.action = BMP_SET;
      bitmap.leg    = choose_sn;
    end else if (accept && (stored.report_newly != 8'd0)) begin
      bitmap.action = BMP_CLEAR;
      bitmap.leg    = op.leg;
      bitmap.pos    = report_window.delivered[6:0] + 7'd1;
      bitmap.count  = stored.report_newly;
    end else if (is_setup) begin
      bitmap.action = BMP_INIT;
    end
  end

  // collect the result
  always_comb begin
    result                = '0;
    result.valid          = (op.kind != OPK_NONE);
    result.index          = op.bearer[8:2];

    result.write_ctx_a    = take || is_setup || update_ok;
    result.write_ctx_b    = is_setup || update_ok;
    result.write_mn       = (take && !choose_sn) || (accept && !op.leg) || is_setup;
    result.write_sn       = (take && choose_sn) || (accept && op.leg) || is_setup;
    result.set_configured = is_setup;

    result.ctx_a          = new_ctx_a;
    result.ctx_b          = is_packet ? state.ctx_b : ctx_b_t'(op.data[127:64]);
    result.win_mn         = is_report ? reported : is_setup ? WINDOW_INIT : packet_mn;
    result.win_sn         = is_report ? reported : is_setup ? WINDOW_INIT : packet_sn;

    result.dropped        = (is_packet && !take) || (is_update && !state.configured);
    result.ignored        = is_report && !accept;
    result.overrun        = take && chosen_open && !chosen_eligible;
    result.retired        = take && !chosen_open;
    result.bitmap         = bitmap;

    result.rsp_valid      = is_packet || is_read;
    result.counter_read   = is_read && (op.target == TGT_BANK_CNT);
    result.rsp.bearer     = op.bearer;
    if (is_read) begin
      result.rsp.kind     = DESC_READ_DATA;
      result.rsp.target   = op.target;
      result.rsp.index    = {op.leg, op.bearer};
      result.rsp.tag      = op.tag;
      result.rsp.status   = bearer_target && !state.configured;
      result.rsp.data     = result.rsp.status ? '0 : read_data;
    end else begin
      result.rsp.kind     = DESC_PACKET;
      result.rsp.length   = op.length;
      result.rsp.leg      = take && choose_sn;
      result.rsp.drop     = !take;
      result.rsp.data     = 128'(fields);
    end
  end

endmodule

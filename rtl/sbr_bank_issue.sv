// Bank B0 arbitration and issue

module sbr_bank_issue
  import sbr_pkg::*;
  import sbr_bank_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // request port and feedback queue heads
  input  logic       req_valid,
  input  bank_req_t  req,
  output logic       req_take,
  input  logic       report_valid,
  input  queued_report_t report,
  output logic       report_take,

  // pipeline and queue state
  input  logic       busy_b1,
  input  logic       reader_b1,
  input  logic [6:0] index_b1,
  input  logic       hold_context,
  input  logic [2:0] responders,
  input  logic [2:0] bitmap_pushers,
  input  logic [3:0] rsp_count,
  input  logic [2:0] bitmap_count,
  input  logic       bitmap_storing,

  // issue to B1
  output logic       issue_valid,
  output op_t        issue_op
);

  // request as an operation
  op_t req_op;

  always_comb begin
    req_op        = '0;
    req_op.bearer = req.bearer;
    req_op.leg    = req.bitmap_leg;
    req_op.target = req.target;
    req_op.tag    = req.tag;
    req_op.length = req.length;
    req_op.data   = req.data;
    case (req.kind)
      REQ_PACKET: req_op.kind = OPK_PACKET;
      REQ_READ:   req_op.kind = OPK_READ;
      REQ_WRITE: begin
        if (req.target == TGT_SETUP) begin
          req_op.kind = OPK_SETUP;
        end else if (req.target == TGT_UPDATE) begin
          req_op.kind = OPK_UPDATE;
        end else begin
          req_op.kind = OPK_NONE;
        end
      end
      default:    req_op.kind = OPK_NONE;
    endcase
  end

  // report as an operation
  op_t report_op;

  always_comb begin
    report_op           = '0;
    report_op.kind      = OPK_REPORT;
    report_op.bearer    = {report.index, 2'b00};
    report_op.leg       = report.leg;
    report_op.data      = 128'(report);
  end

  // issue rules for the request
  logic bitmap_idle;
  logic bitmap_room;
  logic rsp_room;
  logic context_ok;
  logic req_ok;
  logic report_ok;

  // Bitmap queue credits cover the candidate and every operation in B1 to B3
  // that may queue one. The one in B4 needs an entry only when it is stored
  // this cycle, because an operation that hits the cached word on arrival
  // is applied at once.
  assign bitmap_idle = (bitmap_count == 3'd0) && (bitmap_pushers == 3'd0) && !bitmap_storing;
  assign bitmap_room = (4'(bitmap_count) + 4'(bitmap_storing) + 4'(bitmap_pushers) < 4'(BMP_DEPTH));
  assign rsp_room    = (5'(rsp_count) + 5'(responders)) < 5'(RSP_DEPTH);
  assign context_ok  = !hold_context && !(reader_b1 && (index_b1 != req.bearer[8:2]));

  assign req_ok = req_valid
               && (!reads_context(req_op.kind) || context_ok)
               && (!responds(req_op.kind) || rsp_room)
               && (!may_push_bitmap(req_op.kind) || bitmap_room)
               && !((req_op.kind == OPK_READ) && (req.target == TGT_BITMAP) && !bitmap_idle);

  // A report waits one cycle behind an operation of its own bearer
  assign report_ok = report_valid && bitmap_room && !(busy_b1 && (index_b1 == report.index));

  // round robin when both can go
  logic report_first;

  assign report_take = report_ok && (!req_ok || report_first);
  assign req_take    = req_ok && !report_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_first <= 1'b0;
    end else if (req_take) begin
      report_first <= 1'b1;
    end else if (report_take) begin
      report_first <= 1'b0;
    end
  end

  assign issue_valid = report_take || (req_take && (req_op.kind != OPK_NONE));
  assign issue_op    = report_take ? report_op : req_op;

endmodule

// Configuration decoder

module sbr_top_config
  import sbr_pkg::*;
(
  input  logic [BEAT_W-1:0] beat_data,
  input  logic              beat_full,

  output logic              bank_write,
  output logic              bank_read,
  output logic [1:0]        bank,
  output bank_req_t         bank_request,
  output logic              local_op,
  output logic [2:0]        local_kind,
  output logic              error
);

  // reserved fields are not checked
  /* verilator lint_off UNUSEDSIGNAL */
  config_op_t op;
  /* verilator lint_on UNUSEDSIGNAL */

  logic       is_write;
  logic       is_read;
  logic       bearer_index;
  logic       bank_target;
  logic       header_target;
  logic       top_target;

  assign op           = config_op_t'(beat_data);
  assign is_write     = (op.opcode == OP_WRITE);
  assign is_read      = (op.opcode == OP_READ);
  assign bearer_index = !op.index[9];

  // legal opcode, target and index
  always_comb begin
    bank_target   = 1'b0;
    header_target = 1'b0;
    top_target    = 1'b0;
    case (op.target)
      TGT_SETUP, TGT_UPDATE: begin
        bank_target = (is_write || is_read) && bearer_index;
      end
      TGT_WINDOW: begin
        bank_target = is_read && bearer_index;
      end
      TGT_BITMAP: begin
        bank_target = is_read;
      end
      TGT_BANK_CNT: begin
        bank_target = is_read && (op.index[9:2] == 8'd0);
      end
      TGT_PEER: begin
        header_target = (is_write || is_read) && (op.index[9:6] == 4'd0);
      end
      TGT_HEADER_CNT: begin
        header_target = is_read && (op.index == 10'd0);
      end
      TGT_TOP_CNT: begin
        top_target = is_read && (op.index == 10'd0);
      end
      default: begin
      end
    endcase
  end

  assign bank_write = beat_full && bank_target && is_write;
  assign bank_read  = beat_full && bank_target && is_read;
  assign local_op   = beat_full && (header_target || top_target);
  assign error      = !(bank_write || bank_read || local_op);
  assign bank       = op.index[1:0];

  // descriptor kind of a local operation
  always_comb begin
    if (top_target) begin
      local_kind = DESC_READ_DATA;
    end else if (is_write) begin
      local_kind = DESC_HEADER_WR;
    end else begin
      local_kind = DESC_HEADER_RD;
    end
  end

  // bank request
  always_comb begin
    bank_request            = '0;
    bank_request.kind       = is_write ? REQ_WRITE : REQ_READ;
    bank_request.bearer     = op.index[8:0];
    bank_request.bitmap_leg = op.index[9];
    bank_request.target     = op.target;
    bank_request.tag        = op.tag;
    bank_request.data       = op.data;
  end

endmodule

// Bank pipeline formats

package sbr_bank_pkg;

  import sbr_pkg::*;

  // operation kinds inside the pipeline
  typedef enum logic [2:0] {
    OPK_NONE   = 3'd0,
    OPK_PACKET = 3'd1,
    OPK_REPORT = 3'd2,
    OPK_SETUP  = 3'd3,
    OPK_UPDATE = 3'd4,
    OPK_READ   = 3'd5
  } op_kind_e;

  // report as held in the feedback queue, with the buffer size already in
  // 2 KB units
  typedef struct packed {
    logic [9:0]  dbs;
    logic [23:0] sn;
    logic        leg;
    logic [6:0]  index;
  } queued_report_t;

  // One operation at B1 and B2. A report carries its queued_report_t in the
  // low bits of data.
  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  length;
    logic [7:0]   tag;
    logic [3:0]   target;
    logic         leg;
    logic [8:0]   bearer;
    op_kind_e     kind;
  } op_t;

  // bitmap updater actions
  localparam logic [1:0] BMP_NONE  = 2'd0;
  localparam logic [1:0] BMP_SET   = 2'd1;
  localparam logic [1:0] BMP_CLEAR = 2'd2;
  localparam logic [1:0] BMP_INIT  = 2'd3;

  // Set bit pos, clear count bits from pos up (wrapping at 128), or zero the
  // whole word of the bearer.
  typedef struct packed {
    logic [7:0] count;
    logic [6:0] pos;
    logic       leg;
    logic [6:0] index;
    logic [1:0] action;
  } bitmap_op_t;

  // Packet fields of both legs, carried from B3 to B4 in the response data and
  // reduced to an assign_t at B5 once the chosen leg is a register.
  typedef struct packed {
    logic [35:0] unused;
    logic [5:0]  sn_peer;
    logic [5:0]  mn_peer;
    logic [23:0] sn_sn;
    logic [23:0] mn_sn;
    logic [31:0] count;
  } leg_fields_t;

  // operation and bearer state at B3
  typedef struct packed {
    op_t         op;
    logic [5:0]  len;
    logic        report_in_range;
    logic [7:0]  report_outstanding;
    logic [7:0]  report_newly;
    ctx_a_t      ctx_a;
    ctx_b_t      ctx_b;
    window_t     win_mn;
    window_t     win_sn;
    logic        configured;
    logic        take_ctx_a;
    logic        take_ctx_b;
    logic        take_mn;
    logic        take_sn;
    logic        take_configured;
  } state_t;

  // result of B3, held at B4 and B5
  typedef struct packed {
    desc_t       rsp;
    logic        rsp_valid;
    logic        counter_read;
    logic        valid;
    logic [6:0]  index;
    logic        write_ctx_a;
    logic        write_ctx_b;
    logic        write_mn;
    logic        write_sn;
    logic        set_configured;
    ctx_a_t      ctx_a;
    ctx_b_t      ctx_b;
    window_t     win_mn;
    window_t     win_sn;
    logic        dropped;
    logic        ignored;
    logic        overrun;
    logic        retired;
    bitmap_op_t  bitmap;
  } result_t;

  // write register of one memory
  typedef struct packed {
    logic        valid;
    logic [6:0]  index;
    logic [63:0] word;
  } write_reg_t;

  // window after a bearer setup
  // mean_len, dbs, bif, delivered, next_sn
  localparam window_t WINDOW_INIT = {6'd0, INITIAL_DBS, 16'd0, 8'hFF, 24'd0};

  // response as held in the response queue; detail is {drop, length} for a
  // packet and {status, tag, target} for a read
  typedef struct packed {
    logic [127:0] data;
    logic [16:0]  detail;
    logic         leg;
    logic [8:0]   bearer;
    logic         read;
  } rsp_entry_t;

  localparam int RSP_DEPTH = 8;
  localparam int BMP_DEPTH = 4;

  // kinds that read ctx_a and ctx_b at B1
  function automatic logic reads_context(op_kind_e kind);
    return (kind == OPK_PACKET) || (kind == OPK_UPDATE) || (kind == OPK_READ);
  endfunction

  // kinds that read win_mn and win_sn at B1
  function automatic logic reads_window(op_kind_e kind);
    return (kind == OPK_PACKET) || (kind == OPK_REPORT) || (kind == OPK_READ);
  endfunction

  // kinds that can queue a bitmap operation
  function automatic logic may_push_bitmap(op_kind_e kind);
    return (kind == OPK_PACKET) || (kind == OPK_REPORT) || (kind == OPK_SETUP);
  endfunction

  // kinds that return a response
  function automatic logic responds(op_kind_e kind);
    return (kind == OPK_PACKET) || (kind == OPK_READ);
  endfunction

endpackage

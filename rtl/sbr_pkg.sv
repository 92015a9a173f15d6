// Router formats and constants

package sbr_pkg;

  // sizes
  localparam int BEAT_W       = 256;
  localparam int BEAT_BYTES   = 32;
  localparam int NUM_BANKS    = 4;
  localparam int BANK_BEARERS = 128;
  localparam int NUM_PEERS    = 64;
  localparam int SCAN_PART    = 8;
  localparam int SCAN_CHAINS  = 48;
  localparam int NUM_MEMS     = 27;

  // bearer numbers
  localparam logic [9:0] CONFIG_BEARER = 10'd1023;
  localparam int         DATA_BEARERS  = 512;

  // outer header: IPv4 20, UDP 8, GTP-U 12, NR RAN container 8, PDCP 3
  localparam int HEADER_BYTES   = 51;
  localparam int CIPHER_OFFSET  = 51;
  localparam int MAX_LENGTH     = 9000;

  // window limits
  localparam int WINDOW_SNS     = 128;
  localparam logic [9:0] INITIAL_DBS = 10'd32;

  // configuration opcodes
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ  = 4'd2;

  // configuration targets
  localparam logic [3:0] TGT_SETUP      = 4'd0;
  localparam logic [3:0] TGT_UPDATE     = 4'd1;
  localparam logic [3:0] TGT_WINDOW     = 4'd2;
  localparam logic [3:0] TGT_BITMAP     = 4'd3;
  localparam logic [3:0] TGT_BANK_CNT   = 4'd4;
  localparam logic [3:0] TGT_PEER       = 4'd8;
  localparam logic [3:0] TGT_HEADER_CNT = 4'd9;
  localparam logic [3:0] TGT_TOP_CNT    = 4'd12;

  // leg modes
  localparam logic [1:0] MODE_DISABLED = 2'd0;
  localparam logic [1:0] MODE_MN_ONLY  = 2'd1;
  localparam logic [1:0] MODE_SN_ONLY  = 2'd2;
  localparam logic [1:0] MODE_SPLIT    = 2'd3;

  localparam logic LEG_MN = 1'b0;
  localparam logic LEG_SN = 1'b1;

  // configuration operation, one per ingress beat of bearer 1023
  typedef struct packed {
    logic [63:0]  reserved_high;
    logic [127:0] data;
    logic [31:0]  reserved_mid;
    logic [7:0]   tag;
    logic [5:0]   reserved_low;
    logic [9:0]   index;
    logic [3:0]   target;
    logic [3:0]   opcode;
  } config_op_t;

  // delivery-status report on fb_data
  typedef struct packed {
    logic [29:0] dbs_bytes;
    logic [23:0] sn;
    logic        leg;
    logic [8:0]  bearer;
  } report_t;

  // leg policy, upper half of a ctx_a word
  typedef struct packed {
    logic [3:0] sn_rate_shift;
    logic [4:0] sn_base_delay;
    logic [3:0] mn_rate_shift;
    logic [4:0] mn_base_delay;
    logic [5:0] sn_peer;
    logic [5:0] mn_peer;
    logic [1:0] mode;
  } policy_t;

  // ctx_a word
  typedef struct packed {
    policy_t     policy;
    logic [31:0] next_count;
  } ctx_a_t;

  // ctx_b word
  typedef struct packed {
    logic [31:0] sn_teid;
    logic [31:0] mn_teid;
  } ctx_b_t;

  // win_mn and win_sn word
  typedef struct packed {
    logic [5:0]  mean_len;
    logic [9:0]  dbs;
    logic [15:0] bif;
    logic [7:0]  delivered;
    logic [23:0] next_sn;
  } window_t;

  // bearer setup and update data
  typedef struct packed {
    logic [31:0] sn_teid;
    logic [31:0] mn_teid;
    policy_t     policy;
    logic [31:0] next_count;
  } setup_data_t;

  // peer header table entry, low half of a peer word
  typedef struct packed {
    logic [15:0] partial_checksum;
    logic [7:0]  ttl;
    logic [7:0]  tos;
    logic [15:0] dst_port;
    logic [15:0] src_port;
    logic [31:0] dst_addr;
    logic [31:0] src_addr;
  } peer_t;

  // counters of a bank, read by TGT_BANK_CNT
  typedef struct packed {
    logic [31:0] retired_sns;
    logic [31:0] overruns;
    logic [31:0] reports_ignored;
    logic [31:0] packets_dropped;
  } bank_counters_t;

  // counters of the header partition, read by TGT_HEADER_CNT
  typedef struct packed {
    logic [31:0] responses_sent;
    logic [31:0] sn_packets;
    logic [31:0] mn_packets;
    logic [31:0] peer_drops;
  } header_counters_t;

  // counters of the top, read by TGT_TOP_CNT
  typedef struct packed {
    logic [31:0] reports_in;
    logic [31:0] packets_in;
    logic [31:0] config_errors;
    logic [31:0] bearer_drops;
  } top_counters_t;

  // request, top to bank
  localparam logic [1:0] REQ_PACKET = 2'd0;
  localparam logic [1:0] REQ_WRITE  = 2'd1;
  localparam logic [1:0] REQ_READ   = 2'd2;

  typedef struct packed {
    logic [127:0] data;
    logic [7:0]   tag;
    logic         bitmap_leg;
    logic [3:0]   target;
    logic [15:0]  length;
    logic [8:0]   bearer;
    logic [1:0]   kind;
  } bank_req_t;

  localparam int BANK_REQ_W = $bits(bank_req_t);

  // packet descriptor fields, carried in the data field of a response
  typedef struct packed {
    logic [33:0] reserved;
    logic [5:0]  peer;
    logic [31:0] teid;
    logic [23:0] sn;
    logic [31:0] count;
  } assign_t;

  // response, bank to top, and descriptor, top to header
  localparam logic [2:0] DESC_PACKET      = 3'd0;
  localparam logic [2:0] DESC_READ_DATA   = 3'd1;
  localparam logic [2:0] DESC_HEADER_WR   = 3'd2;
  localparam logic [2:0] DESC_HEADER_RD   = 3'd3;

  typedef struct packed {
    logic [127:0] data;
    logic         status;
    logic [7:0]   tag;
    logic [9:0]   index;
    logic [3:0]   target;
    logic [15:0]  length;
    logic [8:0]   bearer;
    logic         leg;
    logic         drop;
    logic [2:0]   kind;
  } desc_t;

  localparam int DESC_W = $bits(desc_t);

  // a response packet beat on the MN stream
  typedef struct packed {
    logic [127:0] data;
    logic [87:0]  zero;
    logic [7:0]   status;
    logic [7:0]   tag;
    logic [5:0]   reserved_low;
    logic [9:0]   index;
    logic [3:0]   target;
    logic [3:0]   opcode;
  } response_beat_t;

endpackage

// Header partition formats

package sbr_header_pkg;

  import sbr_pkg::*;

  // payload FIFO and overflow store
  localparam int FIFO_BEATS  = 24;
  localparam int STORE_BEATS = 256;

  // built jobs waiting for the egress sequencer
  localparam int JOB_DEPTH = 3;

  // header bytes that follow the first egress beat
  localparam int TAIL_BYTES = HEADER_BYTES - BEAT_BYTES;

  // one payload beat as stored, last flag on top
  localparam int PAY_W = BEAT_W + 1;

  // egress beat fields, as the send buffers carry them
  localparam int EGRESS_W = BEAT_W + 1 + 5 + 10 + 32 + 7;

  localparam logic [9:0] RESPONSE_BEARER = CONFIG_BEARER;

  typedef enum logic [1:0] {
    JOB_PACKET   = 2'd0,
    JOB_RESPONSE = 2'd1,
    JOB_DISCARD  = 2'd2
  } job_kind_t;

  // A job carries the finished first beat (header bytes 0 to 31, or the whole
  // response) and the fields of header bytes 32 to 50.
  typedef struct packed {
    job_kind_t            kind;
    logic                 leg;
    logic [9:0]           bearer;
    logic [31:0]          count;
    logic [31:0]          teid;
    logic [23:0]          sn;
    logic                 flush;
    logic [4:0]           last_empty;
    logic [31:0][7:0]     first_beat;
  } job_t;

  typedef struct packed {
    logic [BEAT_W-1:0] data;
    logic              last;
    logic [4:0]        empty;
    logic [9:0]        bearer;
    logic [31:0]       count;
    logic [6:0]        offset;
  } egress_beat_t;

endpackage

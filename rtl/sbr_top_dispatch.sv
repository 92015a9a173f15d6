// Dispatcher

module sbr_top_dispatch
  import sbr_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic                                  beat_packet,
  input  logic                                  beat_payload,
  input  logic                                  beat_config,
  input  logic                                  beat_discard,
  output logic                                  beat_accept,
  input  logic [BEAT_W-1:0]                     beat_data,
  input  logic                                  beat_full,
  input  logic [8:0]                            beat_bearer,
  input  logic [15:0]                           beat_length,
  input  logic [BEAT_W-1:0]                     payload_data,
  input  logic                                  payload_last,
  input  logic [4:0]                            payload_empty,
  input  top_counters_t                         counters,

  output logic [NUM_BANKS-1:0]                  req_valid,
  input  logic [NUM_BANKS-1:0]                  req_ready,
  output logic [NUM_BANKS-1:0][BANK_REQ_W-1:0] req_data,

  output logic                                  pay_valid,
  input  logic                                  pay_ready,
  output logic [BEAT_W-1:0]                     pay_data,
  output logic                                  pay_last,
  output logic [4:0]                            pay_empty,

  input  logic                                  order_full,
  output logic                                  order_push,
  output logic                                  order_local,
  output logic [1:0]                            order_bank,

  input  logic                                  local_full,
  output logic                                  local_push,
  output logic [2:0]                            local_kind,
  output logic [127:0]                          local_data,
  output logic [7:0]                            local_tag,
  output logic [9:0]                            local_index,
  output logic [3:0]                            local_target,

  output logic                                  count_config_error
);

  // decode the configuration beat
  logic       config_write;
  logic       config_read;
  logic [1:0] config_bank;
  bank_req_t  config_request;
  logic       config_local;
  logic       config_error;

  sbr_top_config u_config (
    .beat_data    (beat_data),
    .beat_full    (beat_full),
    .bank_write   (config_write),
    .bank_read    (config_read),
    .bank         (config_bank),
    .bank_request (config_request),
    .local_op     (config_local),
    .local_kind   (local_kind),
    .error        (config_error)
  );

  // request of a data packet
  bank_req_t packet_request;

  always_comb begin
    packet_request        = '0;
    packet_request.kind   = REQ_PACKET;
    packet_request.bearer = beat_bearer;
    packet_request.length = beat_length;
  end

  // room at every destination
  logic                 payload_room;
  logic                 request_room;
  logic [1:0]           bank;
  logic                 to_bank;
  logic                 needs_order;

  assign payload_room = !pay_valid || pay_ready;
  assign bank         = beat_packet ? beat_bearer[1:0] : config_bank;
  assign to_bank      = beat_packet || (beat_config && (config_write || config_read));
  assign needs_order  = beat_packet || (beat_config && (config_read || config_local));

  always_comb begin
    beat_accept = 1'b0;
    if (beat_discard) begin
      beat_accept = 1'b1;
    end else if (beat_packet) begin
      beat_accept = request_room && !order_full && payload_room;
    end else if (beat_payload) begin
      beat_accept = payload_room;
    end else if (beat_config) begin
      if (config_error) begin
        beat_accept = 1'b1;
      end else if (config_local) begin
        beat_accept = !local_full && !order_full;
      end else if (config_read) begin
        beat_accept = request_room && !order_full;
      end else begin
        beat_accept = request_room;
      end
    end
  end

  // order queue and local queue entries
  assign order_push  = beat_accept && needs_order;
  assign order_local = beat_config && config_local;
  assign order_bank  = bank;

  assign local_push   = beat_accept && beat_config && config_local;
  assign local_data   = (local_kind == DESC_READ_DATA) ? counters : config_request.data;
  assign local_tag    = config_request.tag;
  assign local_index  = {config_request.bitmap_leg, config_request.bearer};
  assign local_target = config_request.target;

  assign count_config_error = beat_accept && beat_config && config_error;

  // The banks are far from the ingress, so their readies end in this two-entry
  // buffer and the dispatch decision sees only request_room, a flop. The
  // output entry is shared by the four banks, with a valid for each.
  bank_req_t            request;
  bank_req_t            request_q;
  bank_req_t            spare;
  logic [1:0]           spare_bank;
  logic                 spare_valid;
  logic                 request_push;
  logic                 request_advance;

  assign request         = beat_packet ? packet_request : config_request;
  assign request_push    = beat_accept && to_bank;
  assign request_advance = !(|req_valid) || (|(req_valid & req_ready));

  for (genvar k = 0; k < NUM_BANKS; k++) begin : g_bank
    assign req_data[k] = request_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        req_valid[k] <= 1'b0;
      end else if (request_advance) begin
        req_valid[k] <= spare_valid ? (spare_bank == 2'(k)) : (request_push && (bank == 2'(k)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_advance) begin
      if (spare_valid) begin
        request_q <= spare;
      end else if (request_push) begin
        request_q <= request;
      end
    end
  end

  // second entry, filled only while the output entry is held
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else if (request_advance) begin
      spare_valid <= 1'b0;
    end else if (request_push) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (request_push && !request_advance) begin
      spare      <= request;
      spare_bank <= bank;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_room <= 1'b0;
    end else begin
      request_room <= request_advance || !(spare_valid || request_push);
    end
  end

  // payload register toward the header
  logic payload_push;

  assign payload_push = beat_accept && (beat_packet || beat_payload);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pay_valid <= 1'b0;
    end else if (payload_room) begin
      pay_valid <= payload_push;
    end
  end

  always_ff @(posedge clk) begin
    if (payload_room && payload_push) begin
      pay_data  <= payload_data;
      pay_last  <= payload_last;
      pay_empty <= payload_empty;
    end
  end

endmodule

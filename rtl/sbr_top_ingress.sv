// Ingress port

module sbr_top_ingress
  import sbr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_rst_n,
  input  logic              port_open,

  input  logic              in_valid,
  output logic              in_ready,
  input  logic [BEAT_W-1:0] in_data,
  input  logic              in_last,
  input  logic [4:0]        in_empty,
  input  logic [9:0]        in_bearer,
  input  logic [15:0]       in_length,

  output logic              beat_packet,
  output logic              beat_payload,
  output logic              beat_config,
  output logic              beat_discard,
  input  logic              beat_accept,
  output logic [BEAT_W-1:0] beat_data,
  output logic [8:0]        beat_bearer,
  output logic [15:0]       beat_length,
  output logic              beat_full,

  output logic [BEAT_W-1:0] payload_data,
  output logic              payload_last,
  output logic [4:0]        payload_empty,

  output logic              count_packet,
  output logic              count_bearer_drop,
  output logic              count_length_error
);

  localparam int SKID_W = 16 + 10 + 5 + 1 + BEAT_W;

  typedef enum logic [2:0] {
    START,
    FORWARD,
    PAD,
    DISCARD,
    CONFIG
  } phase_t;

  logic              skid_valid;
  logic              skid_ready;
  logic              skid_take;
  logic [SKID_W-1:0] skid_data;
  logic [9:0]        bearer;
  logic              beat_last;
  logic [4:0]        beat_empty;

  // port buffer
  sbr_skid #(
    .W (SKID_W)
  ) u_skid (
    .clk       (clk),
    .rst_n     (port_rst_n),
    .in_valid  (in_valid && port_open),
    .in_ready  (skid_ready),
    .in_data   ({in_length, in_bearer, in_empty, in_last, in_data}),
    .out_valid (skid_valid),
    .out_ready (skid_take),
    .out_data  (skid_data)
  );

  assign in_ready = skid_ready && port_open;

  assign {beat_length, bearer, beat_empty, beat_last, beat_data} = skid_data;
  assign beat_bearer = bearer[8:0];

  phase_t     phase;
  logic [8:0] remaining;
  logic [4:0] final_empty;

  // check the length on the first beat
  logic        first;
  logic        length_ok;
  logic [8:0]  beats;
  logic        single;
  logic [4:0]  tail_empty;
  logic        first_bad;

  assign first      = (phase == START);
  assign length_ok  = (beat_length != 16'd0) && (beat_length <= 16'(MAX_LENGTH));
  assign beats      = beat_length[13:5] + 9'(beat_length[4:0] != 5'd0);
  assign single     = (beat_length[15:5] == 11'd0) || (beat_length == 16'd32);
  assign tail_empty = 5'd0 - beat_length[4:0];
  assign first_bad  = !length_ok || (beat_last != single) || (beat_last && (beat_empty != tail_empty));

  // check the beat count on later beats
  logic expected_last;
  logic late_bad;

  assign expected_last = (remaining == 9'd1);
  assign late_bad      = expected_last ? (!beat_last || (beat_empty != final_empty)) : beat_last;

  // A configuration packet's last beat counts as full only when the beats
  // add up to in_length, which the reference model checks instead of in_empty.
  logic [10:0] config_left;
  logic        config_aligned;
  logic        config_fits;

  assign config_fits = first ? ((beat_length[4:0] == 5'd0) && (beat_length[15:5] == 11'd1))
                             : (config_aligned && (config_left == 11'd1));
  assign beat_full   = !beat_last || ((beat_empty == 5'd0) && config_fits);

  // classify the beat
  logic is_data;
  logic is_config;

  assign is_data   = !bearer[9];
  assign is_config = (bearer == CONFIG_BEARER);

  assign beat_packet  = skid_valid && first && is_data && !first_bad;
  assign beat_config  = skid_valid && (first ? is_config : (phase == CONFIG));
  assign beat_payload = (skid_valid && (phase == FORWARD)) || (phase == PAD);
  assign beat_discard = skid_valid && (first ? !is_config && !(is_data && !first_bad) : (phase == DISCARD));

  assign skid_take = skid_valid && (phase != PAD) && beat_accept;

  // payload beat toward the header
  logic payload_end;

  assign payload_end   = first ? beat_last : expected_last;
  assign payload_data  = (phase == PAD) ? '0 : beat_data;
  assign payload_last  = payload_end;
  assign payload_empty = !payload_end ? 5'd0 : (first ? tail_empty : final_empty);

  // count events of taken beats, a packet once its length has checked out
  logic packet_end_good;

  assign packet_end_good    = first ? (is_data && !first_bad && beat_last) : ((phase == FORWARD) && expected_last && !late_bad);
  assign count_packet       = skid_take && packet_end_good;
  assign count_bearer_drop  = skid_take && first && !is_data && !is_config;
  assign count_length_error = skid_take && ((first && is_data && first_bad) || ((phase == FORWARD) && late_bad));

  // track the packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= START;
    end else if (beat_accept && (skid_valid || (phase == PAD))) begin
      case (phase)
        START: begin
          if (beat_last) begin
            phase <= START;
          end else if (is_config) begin
            phase <= CONFIG;
          end else if (is_data && !first_bad) begin
            phase <= FORWARD;
          end else begin
            phase <= DISCARD;
          end
        end

        FORWARD: begin
          if (expected_last && beat_last) begin
            phase <= START;
          end else if (expected_last) begin
            phase <= DISCARD;
          end else if (beat_last) begin
            phase <= PAD;
          end
        end

        PAD: begin
          if (expected_last) begin
            phase <= START;
          end
        end

        DISCARD, CONFIG: begin
          if (beat_last) begin
            phase <= START;
          end
        end

        default: begin
          phase <= START;
        end
      endcase
    end
  end

  // count the beats still owed to the header
  always_ff @(posedge clk) begin
    if (beat_accept) begin
      if (beat_packet) begin
        remaining   <= beats - 9'd1;
        final_empty <= tail_empty;
      end else if (beat_payload) begin
        remaining <= remaining - 9'd1;
      end
    end
  end

  // count the beats of a configuration packet
  always_ff @(posedge clk) begin
    if (skid_take && beat_config) begin
      if (first) begin
        config_left    <= beat_length[15:5] - 11'd1;
        config_aligned <= (beat_length[4:0] == 5'd0);
      end else begin
        config_left <= config_left - 11'd1;
      end
    end
  end

endmodule

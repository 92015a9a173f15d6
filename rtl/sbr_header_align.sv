// Header egress sequencer and payload realignment

module sbr_header_align
  import sbr_pkg::*;
  import sbr_header_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             job_valid,
  input  job_t             job_head,
  output logic             job_pop,

  input  logic             head_valid,
  input  logic [PAY_W-1:0] head_beat,
  output logic             pop,

  output logic             beat_valid,
  output logic             beat_leg,
  output egress_beat_t     beat,
  input  logic             mn_space,
  input  logic             sn_space
);

  typedef enum logic [1:0] {
    START,
    HEAD_TAIL,
    BODY,
    FLUSH
  } phase_t;

  localparam logic [6:0] PACKET_OFFSET = 7'(CIPHER_OFFSET);

  phase_t           phase;
  logic             load;
  logic [31:0][7:0] payload;
  logic             payload_last;

  assign payload      = head_beat[BEAT_W-1:0];
  assign payload_last = head_beat[BEAT_W];

  assign load = job_head.leg ? sn_space : mn_space;

  // header bytes 32 to 50
  logic [TAIL_BYTES-1:0][7:0] tail;

  always_comb begin
    tail[0]  = job_head.teid[31:24];
    tail[1]  = job_head.teid[23:16];
    tail[2]  = job_head.teid[15:8];
    tail[3]  = job_head.teid[7:0];
    tail[4]  = 8'h00;
    tail[5]  = 8'h00;
    tail[6]  = 8'h00;
    tail[7]  = 8'h84;
    tail[8]  = 8'h02;
    tail[9]  = 8'h00;
    tail[10] = 8'h00;
    tail[11] = job_head.sn[23:16];
    tail[12] = job_head.sn[15:8];
    tail[13] = job_head.sn[7:0];
    tail[14] = 8'h00;
    tail[15] = 8'h00;
    tail[16] = {6'b100000, job_head.count[17:16]};
    tail[17] = job_head.count[15:8];
    tail[18] = job_head.count[7:0];
  end

  // The header is 51 bytes, 19 past a beat boundary, so payload byte i
  // always lands on egress byte i + 19 of its beat or of the next one.
  logic [TAIL_BYTES-1:0][7:0]              carry;
  logic [TAIL_BYTES-1:0][7:0]              low_part;
  logic [BEAT_BYTES-TAIL_BYTES-1:0][7:0]   high_part;

  assign low_part  = (phase == HEAD_TAIL) ? tail : carry;
  assign high_part = (phase == FLUSH) ? '0 : payload[BEAT_BYTES-TAIL_BYTES-1:0];

  // step the sequencer
  logic emit;
  logic emit_last;
  logic payload_step;

  always_comb begin
    emit         = 1'b0;
    emit_last    = 1'b0;
    payload_step = 1'b0;
    job_pop      = 1'b0;
    case (phase)
      START: begin
        if (job_valid) begin
          case (job_head.kind)
            JOB_RESPONSE: begin
              emit      = load;
              emit_last = 1'b1;
              job_pop   = load;
            end
            JOB_DISCARD: begin
              payload_step = head_valid;
              job_pop      = head_valid && payload_last;
            end
            default: begin
              emit = load;
            end
          endcase
        end
      end
      HEAD_TAIL,
      BODY: begin
        emit         = load && head_valid;
        payload_step = emit;
        emit_last    = payload_last && !job_head.flush;
        job_pop      = emit && emit_last;
      end
      FLUSH: begin
        emit      = load;
        emit_last = 1'b1;
        job_pop   = load;
      end
      default: begin
      end
    endcase
  end

  assign pop = payload_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= START;
    end else begin
      case (phase)
        START: begin
          if (emit && (job_head.kind == JOB_PACKET)) begin
            phase <= HEAD_TAIL;
          end
        end
        HEAD_TAIL,
        BODY: begin
          if (emit) begin
            if (!payload_last) begin
              phase <= BODY;
            end else if (job_head.flush) begin
              phase <= FLUSH;
            end else begin
              phase <= START;
            end
          end
        end
        FLUSH: begin
          if (emit) begin
            phase <= START;
          end
        end
        default: begin
          phase <= START;
        end
      endcase
    end
  end

  // upper bytes of the popped beat, sent in the next egress beat
  logic carry_clk;

  sbr_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (payload_step),
    .test_enable (scan_en),
    .gated_clk   (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carry <= payload[BEAT_BYTES-1:BEAT_BYTES-TAIL_BYTES];
  end

  // realigned beat, captured by the send buffer of its leg
  always_comb begin
    beat.data   = (phase == START) ? job_head.first_beat : {high_part, low_part};
    beat.last   = emit_last;
    beat.empty  = (emit_last && (job_head.kind == JOB_PACKET)) ? job_head.last_empty : 5'd0;
    beat.bearer = job_head.bearer;
    beat.count  = job_head.count;
    beat.offset = (job_head.kind == JOB_PACKET) ? PACKET_OFFSET : 7'd0;
  end

  assign beat_valid = emit;
  assign beat_leg   = job_head.leg;

endmodule

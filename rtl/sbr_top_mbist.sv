// MBIST controller

module sbr_top_mbist
  import sbr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                request_tck,
  input  logic                all_up,
  input  logic [4:0]          bist_done,
  input  logic [NUM_MEMS-1:0] bist_fail,
  output logic                bist_start,
  output logic                bist_active,
  output logic                acknowledge,
  output logic [NUM_MEMS-1:0] fail_flags
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    REPORT
  } state_t;

  state_t     state;
  logic       request;
  logic [4:0] done;
  logic       all_done;

  // bring the request into clk
  sbr_sync2 u_request_sync (
    .clk (clk),
    .d   (request_tck),
    .q   (request)
  );

  // register the engines' done flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= '0;
    end else begin
      done <= bist_done;
    end
  end

  assign all_done = &done;

  // run the march and answer the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      bist_start  <= 1'b0;
      bist_active <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request && all_up) begin
            state       <= RUN;
            bist_start  <= 1'b1;
            bist_active <= 1'b1;
          end
        end

        RUN: begin
          if (all_done) begin
            bist_active <= 1'b0;
            if (request) begin
              state       <= REPORT;
              acknowledge <= 1'b1;
            end else begin
              state      <= IDLE;
              bist_start <= 1'b0;
            end
          end
        end

        REPORT: begin
          if (!request) begin
            state       <= IDLE;
            bist_start  <= 1'b0;
            acknowledge <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Capture the fail flags in the edge that raises acknowledge and hold them
  // until the next march, because the tck side samples them without a
  // synchronizer once it sees acknowledge.
  always_ff @(posedge clk) begin
    if ((state == RUN) && all_done) begin
      fail_flags <= bist_fail;
    end
  end

endmodule

// March C- BIST engine

module sbr_bist_engine #(
  parameter int AW  = 8,
  parameter int NUM = 6
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           start,
  input  logic [NUM-1:0] fails,
  output logic           done,
  output logic           busy,
  output logic           sel,
  output logic           ce,
  output logic           we,
  output logic [7:0]     addr,
  output logic           wbit,
  output logic           check,
  output logic           expect_bit,
  output logic           clear,
  output logic [NUM-1:0] fail
);

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    MARCH,
    DRAIN,
    DONE
  } state_t;

  // Wait this many cycles after the last read so that its compare, two
  // registers deep in every wrapper, has reached bist_fail.
  localparam logic [1:0] DRAIN_LAST = 2'd3;

  localparam logic [AW-1:0] TOP_ADDRESS = {AW{1'b1}};

  state_t        state;
  logic [2:0]    element;
  logic [AW-1:0] address;
  logic          second;
  logic [1:0]    drain_count;

  // decode the march element
  logic single_op;
  logic down;
  logic op_write;
  logic op_value;
  logic element_end;
  logic march_end;
  logic next_down;

  assign single_op   = (element == 3'd0) || (element == 3'd5);
  assign down        = (element == 3'd3) || (element == 3'd4);
  assign op_write    = (element == 3'd0) || ((element != 3'd5) && second);
  assign op_value    = op_write ? element[0] : !element[0];
  assign element_end = (single_op || second) && (address == (down ? '0 : TOP_ADDRESS));
  assign march_end   = element_end && (element == 3'd5);
  assign next_down   = (element == 3'd2) || (element == 3'd3);

  // sequence the march
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      element     <= 3'd0;
      address     <= '0;
      second      <= 1'b0;
      drain_count <= 2'd0;
    end else begin
      case (state)
        // Take start as a level here. IDLE is reached only with start low or
        // from reset, so a start still high after reset restarts the march.
        IDLE: begin
          if (start) begin
            state <= CLEAR;
          end
        end

        CLEAR: begin
          element <= 3'd0;
          address <= '0;
          second  <= 1'b0;
          if (start) begin
            state <= MARCH;
          end else begin
            state <= IDLE;
          end
        end

        MARCH: begin
          if (!start) begin
            state <= IDLE;
          end else if (!single_op && !second) begin
            second <= 1'b1;
          end else if (!element_end) begin
            second  <= 1'b0;
            address <= down ? address - 1'b1 : address + 1'b1;
          end else if (!march_end) begin
            second  <= 1'b0;
            element <= element + 3'd1;
            address <= next_down ? TOP_ADDRESS : '0;
          end else begin
            drain_count <= 2'd0;
            state       <= DRAIN;
          end
        end

        DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (!start) begin
            state <= IDLE;
          end else if (drain_count == DRAIN_LAST) begin
            state <= DONE;
          end
        end

        DONE: begin
          if (!start) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // drive the broadcast controls from registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel   <= 1'b0;
      ce    <= 1'b0;
      we    <= 1'b0;
      addr  <= 8'd0;
      wbit  <= 1'b0;
      clear <= 1'b0;
    end else begin
      sel   <= start && ((state == CLEAR) || (state == MARCH) || (state == DRAIN && drain_count != DRAIN_LAST));
      ce    <= start && (state == MARCH);
      we    <= op_write;
      addr  <= 8'(address);
      wbit  <= op_value;
      clear <= start && (state == CLEAR);
    end
  end

  // check each read in the cycle after it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check      <= 1'b0;
      expect_bit <= 1'b0;
    end else begin
      check      <= ce && !we;
      expect_bit <= wbit;
    end
  end

  // report done and the fail flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      fail <= '0;
    end else begin
      busy <= start && (state == IDLE || state == CLEAR || state == MARCH || (state == DRAIN && drain_count != DRAIN_LAST));
      done <= start && (state == DONE || (state == DRAIN && drain_count == DRAIN_LAST));
      if (start && state == DRAIN && drain_count == DRAIN_LAST) begin
        fail <= fails;
      end
    end
  end

endmodule

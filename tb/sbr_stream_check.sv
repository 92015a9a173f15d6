// Valid and ready rules of one stream

module sbr_stream_check #(
  parameter int    W    = 8,
  parameter string NAME = "stream"
) (
  input logic         clk,
  input logic         hold_off,
  input logic         valid,
  input logic         ready,
  input logic [W-1:0] payload,
  output int          violations
);

  logic         waiting = 1'b0;
  logic [W-1:0] held    = '0;

  initial violations = 0;

  always @(posedge clk) begin
    if (hold_off) begin
      waiting <= 1'b0;
    end else begin
      // check the beat offered at the last edge
      if (waiting && !valid) begin
        violations <= violations + 1;
        $display("BENCH FAIL %s: valid fell before the beat was taken (t=%0t)", NAME, $realtime);
      end else if (waiting && payload != held) begin
        violations <= violations + 1;
        $display("BENCH FAIL %s: outputs changed while waiting for ready (t=%0t)", NAME, $realtime);
      end
      waiting <= valid && !ready;
      held    <= payload;
    end
  end

endmodule

// Test-clock interface

module sbr_top_tck
  import sbr_pkg::*;
(
  input  logic                tck,
  input  logic                rst_n,
  input  logic                mbist_start,
  output logic                mbist_done,
  output logic [NUM_MEMS-1:0] mbist_fail,
  output logic                request,
  input  logic                acknowledge_clk,
  input  logic [NUM_MEMS-1:0] fail_flags
);

  logic start;
  logic armed;
  logic acknowledge;
  logic issue;

  // bring the acknowledge into tck
  sbr_sync2 u_acknowledge_sync (
    .clk (tck),
    .d   (acknowledge_clk),
    .q   (acknowledge)
  );

  // capture the start pin
  always_ff @(posedge tck) begin
    if (!rst_n) begin
      start <= 1'b0;
    end else begin
      start <= mbist_start;
    end
  end

  // Raise a request only on a rising start and only once the previous
  // acknowledge has fallen, because after a test reset alone the core side
  // can still be finishing the last march.
  assign issue = start && armed && !request && !acknowledge;

  always_ff @(posedge tck) begin
    if (!rst_n) begin
      armed   <= 1'b0;
      request <= 1'b0;
    end else begin
      if (!start) begin
        armed <= 1'b1;
      end else if (issue) begin
        armed <= 1'b0;
      end
      if (!start) begin
        request <= 1'b0;
      end else if (issue) begin
        request <= 1'b1;
      end
    end
  end

  // Report done with the fail flags. Hold done on the registered start and
  // its own state rather than the acknowledge, because a late start fall
  // must not raise it and a core reset clears the acknowledge under it.
  always_ff @(posedge tck) begin
    if (!rst_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= '0;
    end else begin
      mbist_done <= start && request && (mbist_done || acknowledge);
      if (issue) begin
        mbist_fail <= '0;
      end else if (start && request && acknowledge && !mbist_done) begin
        mbist_fail <= fail_flags;
      end
    end
  end

endmodule

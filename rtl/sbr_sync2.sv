// Two-flop synchronizer

module sbr_sync2 (
  input  logic clk,
  input  logic d,
  output logic q
);

  (* async_reg = "true" *) logic meta;

  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule

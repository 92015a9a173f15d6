// Two-entry skid buffer

module sbr_skid #(
  parameter int W = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [W-1:0] in_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [W-1:0] out_data
);

  logic         skid_valid;
  logic [W-1:0] skid_data;
  logic         accept;
  logic         advance;

  assign accept  = in_valid && in_ready;
  assign advance = !out_valid || out_ready;

  // output entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= skid_valid || accept;
    end
  end

  // load data without in_valid in the enable, to keep the port path short
  always_ff @(posedge clk) begin
    if (advance) begin
      if (skid_valid) begin
        out_data <= skid_data;
      end else begin
        out_data <= in_data;
      end
    end
  end

  // second entry, filled only while the output entry is held
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (advance) begin
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  // follow the input while empty, so the entry holds the beat it was filled with
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

  // ready from the next fill state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= advance || !(skid_valid || accept);
    end
  end

endmodule

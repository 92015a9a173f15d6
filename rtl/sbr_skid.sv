// Two-entry port buffer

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

  // The port handshakes reach only the pointers and the count. Data entries
  // load from flops alone, so neither in_valid nor out_ready fans out to W bits.
  logic [W-1:0] entry [2];
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         accept;
  logic         take;

  assign accept = in_valid && in_ready;
  assign take   = out_valid && out_ready;

  // next fill level
  always_comb begin
    count_next = count;
    if (accept && !take) begin
      count_next = count + 2'd1;
    end else if (take && !accept) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count         <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      in_ready      <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      count     <= count_next;
      in_ready  <= count_next != 2'd2;
      out_valid <= count_next != 2'd0;
      if (accept) begin
        write_pointer <= !write_pointer;
      end
      if (take) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  // fill the free entry while ready; a beat that is not accepted is not counted
  always_ff @(posedge clk) begin
    if (in_ready && !write_pointer) begin
      entry[0] <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (in_ready && write_pointer) begin
      entry[1] <= in_data;
    end
  end

  assign out_data = entry[read_pointer];

endmodule

// Bank response queue and send register

module sbr_bank_rsp
  import sbr_pkg::*;
  import sbr_bank_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              push_valid,
  input  desc_t             push_desc,
  output logic [3:0]        count,
  output logic              rsp_valid,
  input  logic              rsp_ready,
  output logic [DESC_W-1:0] rsp_data
);

  desc_t      entries [RSP_DEPTH];
  logic [2:0] read_pointer;
  logic [2:0] write_pointer;
  logic       send_free;
  logic       push;
  logic       pop;

  // B5 goes straight to the send register when nothing waits ahead of it
  assign send_free = !rsp_valid || rsp_ready;
  assign pop       = send_free && (count != 4'd0);
  assign push      = push_valid && !(send_free && (count == 4'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else if (send_free) begin
      rsp_valid <= (count != 4'd0) || push_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (send_free) begin
      if (count != 4'd0) begin
        rsp_data <= entries[read_pointer];
      end else if (push_valid) begin
        rsp_data <= push_desc;
      end
    end
  end

  // queue behind the send register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + 4'(push) - 4'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= push_desc;
    end
  end

endmodule

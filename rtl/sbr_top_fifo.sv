// Register FIFO

module sbr_top_fifo #(
  parameter int W     = 8,
  parameter int DEPTH = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         push,
  input  logic [W-1:0] push_data,
  input  logic         pop,
  output logic [W-1:0] head,
  output logic         empty,
  output logic         full
);

  localparam int AW = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam logic [AW-1:0] LAST_SLOT = AW'(DEPTH - 1);
  localparam logic [AW:0]   FULL_COUNT = (AW + 1)'(DEPTH);

  logic [W-1:0]  store [DEPTH];
  logic [AW-1:0] write_slot;
  logic [AW-1:0] read_slot;
  logic [AW:0]   count;
  logic          write;
  logic          read;

  assign write = push && !full;
  assign read  = pop && !empty;
  assign empty = (count == '0);
  assign full  = (count == FULL_COUNT);
  assign head  = store[read_slot];

  // write and read pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot  <= '0;
      count      <= '0;
    end else begin
      if (write) begin
        write_slot <= (write_slot == LAST_SLOT) ? '0 : write_slot + 1'b1;
      end
      if (read) begin
        read_slot <= (read_slot == LAST_SLOT) ? '0 : read_slot + 1'b1;
      end
      if (write && !read) begin
        count <= count + 1'b1;
      end else if (read && !write) begin
        count <= count - 1'b1;
      end
    end
  end

  // storage
  always_ff @(posedge clk) begin
    if (write) begin
      store[write_slot] <= push_data;
    end
  end

endmodule

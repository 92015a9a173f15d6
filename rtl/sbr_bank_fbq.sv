// Bank feedback queue

module sbr_bank_fbq
  import sbr_pkg::*;
  import sbr_bank_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  output logic           out_valid,
  input  logic           out_take,
  output queued_report_t out_data,
  input  logic           scan_en
);

  localparam int PW = $clog2(DEPTH);
  localparam int CW = $clog2(DEPTH + 1);

  queued_report_t entries [DEPTH];
  report_t        report;
  queued_report_t entry;
  logic [PW-1:0] read_pointer;
  logic [PW-1:0] write_pointer;
  logic [CW-1:0] count;
  logic          push;
  logic          pop;

  assign in_ready  = (count != CW'(DEPTH));
  assign out_valid = (count != '0);
  assign out_data  = entries[read_pointer];
  assign push      = in_valid && in_ready;
  assign pop       = out_take && out_valid;

  // step a pointer around the queue
  function automatic logic [PW-1:0] step(input logic [PW-1:0] pointer);
    return (pointer == PW'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= step(write_pointer);
      end
      if (pop) begin
        read_pointer <= step(read_pointer);
      end
      count <= count + CW'(push) - CW'(pop);
    end
  end

  // Keep only what the bank uses: the local index, and the buffer size in
  // 2 KB units, saturated at 1023.
  assign report = report_t'(in_data);

  always_comb begin
    entry.index = report.bearer[8:2];
    entry.leg   = report.leg;
    entry.sn    = report.sn;
    entry.dbs   = (report.dbs_bytes[29:21] != '0) ? 10'd1023 : report.dbs_bytes[20:11];
  end

  // load each entry through its own clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    sbr_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == PW'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    queued_report_t value;

    always_ff @(posedge entry_clk) begin
      value <= entry;
    end

    assign entries[i] = value;
  end

endmodule

// Bank event counters

module sbr_bank_counters
  import sbr_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           count_dropped,
  input  logic           count_ignored,
  input  logic           count_overrun,
  input  logic           count_retired,
  output bank_counters_t counters
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counters <= '0;
    end else begin
      counters.packets_dropped <= counters.packets_dropped + 32'(count_dropped);
      counters.reports_ignored <= counters.reports_ignored + 32'(count_ignored);
      counters.overruns        <= counters.overruns + 32'(count_overrun);
      counters.retired_sns     <= counters.retired_sns + 32'(count_retired);
    end
  end

endmodule

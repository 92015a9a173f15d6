// Top counters

module sbr_top_counters
  import sbr_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          count_bearer_drop,
  input  logic          count_config_error,
  input  logic          count_packet,
  input  logic          count_report,
  output top_counters_t counters
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counters <= '0;
    end else begin
      if (count_bearer_drop) begin
        counters.bearer_drops <= counters.bearer_drops + 32'd1;
      end
      if (count_config_error) begin
        counters.config_errors <= counters.config_errors + 32'd1;
      end
      if (count_packet) begin
        counters.packets_in <= counters.packets_in + 32'd1;
      end
      if (count_report) begin
        counters.reports_in <= counters.reports_in + 32'd1;
      end
    end
  end

endmodule

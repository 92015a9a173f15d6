// Feedback router

module sbr_top_feedback
  import sbr_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         port_rst_n,
  input  logic                         port_open,

  input  logic                         fb_valid,
  output logic                         fb_ready,
  input  logic [63:0]                  fb_data,

  output logic [NUM_BANKS-1:0]         fbq_valid,
  input  logic [NUM_BANKS-1:0]         fbq_ready,
  output logic [NUM_BANKS-1:0][63:0]   fbq_data,

  output logic                         count_report
);

  logic        skid_ready;
  logic        report_valid;
  logic        report_take;
  logic [63:0] report_data;
  logic [1:0]  bank;

  // port buffer
  sbr_skid #(
    .W (64)
  ) u_skid (
    .clk       (clk),
    .rst_n     (port_rst_n),
    .in_valid  (fb_valid && port_open),
    .in_ready  (skid_ready),
    .in_data   (fb_data),
    .out_valid (report_valid),
    .out_ready (report_take),
    .out_data  (report_data)
  );

  assign fb_ready = skid_ready && port_open;

  assign bank = report_data[1:0];

  // one report register, a valid for each bank
  logic [NUM_BANKS-1:0] bank_free;
  logic [63:0]          report_q;

  assign bank_free    = ~fbq_valid | fbq_ready;
  assign report_take  = report_valid && (&bank_free);

  // count a cycle late, to keep the counter's carry off the path from the banks' readies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_report <= 1'b0;
    end else begin
      count_report <= report_take;
    end
  end

  for (genvar k = 0; k < NUM_BANKS; k++) begin : g_bank
    assign fbq_data[k] = report_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fbq_valid[k] <= 1'b0;
      end else if (bank_free[k]) begin
        fbq_valid[k] <= report_take && (bank == 2'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (report_take) begin
      report_q <= report_data;
    end
  end

endmodule

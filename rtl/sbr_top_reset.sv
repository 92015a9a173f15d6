// Reset synchronizers and distribution

module sbr_top_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       tck,
  input  logic       trst_n,
  input  logic       bist_active,
  input  logic [4:0] part_up,
  output logic       core_rst_n,
  output logic       func_rst_n,
  output logic       port_rst_n,
  output logic       port_open,
  output logic       all_up,
  output logic [4:0] part_rst_n,
  output logic       test_rst_n
);

  // synchronize both resets in their own domain
  sbr_sync2 u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n)
  );

  sbr_sync2 u_test_sync (
    .clk (tck),
    .d   (trst_n),
    .q   (test_rst_n)
  );

  // one stage to every partition
  always_ff @(posedge clk) begin
    part_rst_n <= {5{core_rst_n}};
  end

  // hold the top logic in reset during a march
  always_ff @(posedge clk) begin
    func_rst_n <= core_rst_n && !bist_active;
  end

  // open the ports once every partition is up
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      all_up <= 1'b0;
    end else begin
      all_up <= &part_up;
    end
  end

  always_ff @(posedge clk) begin
    port_rst_n <= core_rst_n && !bist_active && all_up;
  end

  // Gate the port readies with the synchronizer output itself, so that they
  // fall on the second clk edge after rst_n falls.
  assign port_open = core_rst_n && !bist_active;

endmodule

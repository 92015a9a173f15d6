// Memory test log around the testbench

module sbr_mbist_log;

  sbr_tb bench ();

  localparam string NAMES [27] = '{
    "u_bank0.u_ctx_a", "u_bank0.u_ctx_b", "u_bank0.u_win_mn", "u_bank0.u_win_sn", "u_bank0.u_bmp_0", "u_bank0.u_bmp_1",
    "u_bank1.u_ctx_a", "u_bank1.u_ctx_b", "u_bank1.u_win_mn", "u_bank1.u_win_sn", "u_bank1.u_bmp_0", "u_bank1.u_bmp_1",
    "u_bank2.u_ctx_a", "u_bank2.u_ctx_b", "u_bank2.u_win_mn", "u_bank2.u_win_sn", "u_bank2.u_bmp_0", "u_bank2.u_bmp_1",
    "u_bank3.u_ctx_a", "u_bank3.u_ctx_b", "u_bank3.u_win_mn", "u_bank3.u_win_sn", "u_bank3.u_bmp_0", "u_bank3.u_bmp_1",
    "u_header.u_peer", "u_header.u_pay_lo", "u_header.u_pay_hi"
  };

  int     march = 0;
  longint clk_edges = 0;
  longint start_edge = 0;

  always @(posedge bench.clk) clk_edges++;

  // note the clk edge at which each march is requested
  always @(posedge bench.mbist_start) begin
    march++;
    start_edge = clk_edges;
    $display("mbist_log: march %0d requested at %0t ps, clk edge %0d", march, $time, clk_edges);
  end

  // print every instance's flag when done rises
  always @(posedge bench.mbist_done) begin
    $display("mbist_log: march %0d done at %0t ps, %0d clk cycles after mbist_start rose",
             march, $time, clk_edges - start_edge);
    for (int k = 0; k < 27; k++) begin
      $display("mbist_log:   mbist_fail[%0d] %-18s %b", k, NAMES[k], bench.mbist_fail[k]);
    end
    $display("mbist_log: march %0d flags %07h", march, bench.mbist_fail);
  end

endmodule

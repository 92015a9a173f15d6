`timescale 1ns/1ps
// Router four-state reset check

module sbr_fourstate_tb;

  localparam int RESET_CYCLES      = 8;
  localparam int TEST_RESET_CYCLES = 4;
  localparam int CHECK_CYCLES      = 300;

  logic         clk         = 1'b0;
  logic         tck         = 1'b0;
  logic         rst_n       = 1'b0;
  logic         trst_n      = 1'b0;
  logic         in_valid    = 1'b0;
  logic         in_ready;
  logic [255:0] in_data     = '0;
  logic         in_last     = 1'b0;
  logic [4:0]   in_empty    = '0;
  logic [9:0]   in_bearer   = '0;
  logic [15:0]  in_length   = '0;
  logic         mn_valid;
  logic         mn_ready    = 1'b1;
  logic [255:0] mn_data;
  logic         mn_last;
  logic [4:0]   mn_empty;
  logic [9:0]   mn_bearer;
  logic [31:0]  mn_count;
  logic [6:0]   mn_offset;
  logic         sn_valid;
  logic         sn_ready    = 1'b1;
  logic [255:0] sn_data;
  logic         sn_last;
  logic [4:0]   sn_empty;
  logic [9:0]   sn_bearer;
  logic [31:0]  sn_count;
  logic [6:0]   sn_offset;
  logic         fb_valid    = 1'b0;
  logic         fb_ready;
  logic [63:0]  fb_data     = '0;
  logic         mbist_start = 1'b0;
  logic         mbist_done;
  logic [26:0]  mbist_fail;
  logic [47:0]  scan_out;

  int errors  = 0;
  int checked = 0;
  bit watching = 1'b0;

  sbr_router dut (
    .clk (clk), .rst_n (rst_n),
    .in_valid (in_valid), .in_ready (in_ready), .in_data (in_data), .in_last (in_last),
    .in_empty (in_empty), .in_bearer (in_bearer), .in_length (in_length),
    .mn_valid (mn_valid), .mn_ready (mn_ready), .mn_data (mn_data), .mn_last (mn_last),
    .mn_empty (mn_empty), .mn_bearer (mn_bearer), .mn_count (mn_count), .mn_offset (mn_offset),
    .sn_valid (sn_valid), .sn_ready (sn_ready), .sn_data (sn_data), .sn_last (sn_last),
    .sn_empty (sn_empty), .sn_bearer (sn_bearer), .sn_count (sn_count), .sn_offset (sn_offset),
    .fb_valid (fb_valid), .fb_ready (fb_ready), .fb_data (fb_data),
    .tck (tck), .trst_n (trst_n), .mbist_start (mbist_start), .mbist_done (mbist_done),
    .mbist_fail (mbist_fail), .test_mode (1'b0), .scan_en (1'b0), .scan_in (48'd0),
    .scan_out (scan_out)
  );

  always #0.5 clk = ~clk;

  initial begin
    #3.7;
    forever #10 tck = ~tck;
  end

  // check the control outputs at every clock edge once the resets have acted
  task automatic check_output(input string name, input logic [26:0] value);
    if (^value === 1'bx) begin
      errors++;
      if (errors <= 20) $display("FOURSTATE FAIL %s is %b at %0.1f ns", name, value, $realtime);
    end
  endtask

  always @(posedge clk) begin
    if (watching) begin
      checked++;
      check_output("in_ready", {26'd0, in_ready});
      check_output("fb_ready", {26'd0, fb_ready});
      check_output("mn_valid", {26'd0, mn_valid});
      check_output("sn_valid", {26'd0, sn_valid});
      check_output("mn_last", {26'd0, mn_last});
      check_output("sn_last", {26'd0, sn_last});
      check_output("mbist_done", {26'd0, mbist_done});
      check_output("mbist_fail", mbist_fail);
    end
  end

  // offer a beat and wait until it is taken
  task automatic offer(input logic [255:0] data, input logic last, input logic [9:0] bearer,
                       input logic [15:0] length);
    in_valid  = 1'b1;
    in_data   = data;
    in_last   = last;
    in_bearer = bearer;
    in_length = length;
    do @(posedge clk); while (in_ready !== 1'b1);
    #0.2;
    in_valid = 1'b0;
  endtask

  initial begin
    $display("fourstate: both resets at their minimum length");
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        #0.3 rst_n = 1'b1;
      end
      begin
        repeat (TEST_RESET_CYCLES) @(posedge tck);
        #2 trst_n = 1'b1;
      end
    join
    watching = 1'b1;
    $display("fourstate: resets released at %0.1f ns, packet and report offered at once", $realtime);

    // a packet and a report of an unconfigured bearer, offered in the first cycle
    fb_valid = 1'b1;
    fb_data  = {30'd65536, 24'hFFFFFF, 1'b0, 9'd5};
    fork
      begin
        offer({8{32'h5A5A_1234}}, 1'b0, 10'd5, 16'd64);
        offer({8{32'h0F0F_4321}}, 1'b1, 10'd5, 16'd64);
      end
      begin
        do @(posedge clk); while (fb_ready !== 1'b1);
        #0.2;
        fb_valid = 1'b0;
      end
    join
    $display("fourstate: packet and report taken at %0.1f ns", $realtime);

    repeat (CHECK_CYCLES) @(posedge clk);
    $display("fourstate: %0d cycles checked, %0d unknown values", checked, errors);
    if (errors == 0) $display("FOURSTATE PASS");
    else $display("FOURSTATE FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #20000;
    $display("FOURSTATE FAIL watchdog: the packet or report was never taken");
    $finish;
  end

endmodule

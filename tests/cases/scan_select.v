// Netlists of the scan select checks' own test (scripts/test_scan_select.tcl)
// scan_good: scan_en reaches every SE through a buffer, scan_in reaches only
// an SI pin through two inverters. Both checks pass on it.
module scan_good(input clk, input d, input scan_en, input scan_in, output q);
  wire a, s1, b, c;
  BUFx2_ASAP7_75t_R u_se (.A(scan_en), .Y(s1));
  INVx1_ASAP7_75t_R u_i0 (.A(scan_in), .Y(b));
  INVx1_ASAP7_75t_R u_i1 (.A(b), .Y(c));
  SDFHx1_ASAP7_75t_R r1 (.CLK(clk), .D(d), .SE(s1), .SI(c), .QN(a));
  SDFHx1_ASAP7_75t_R r2 (.CLK(clk), .D(a), .SE(s1), .SI(a), .QN(q));
endmodule
// scan_free_se: one flop's SE is a port of its own, which case analysis on
// scan_en does not hold. The deselect check must fail.
module scan_free_se(input clk, input d, input scan_en, input other_se, input scan_in, output q);
  wire a;
  SDFHx1_ASAP7_75t_R r1 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in), .QN(a));
  SDFHx1_ASAP7_75t_R r2 (.CLK(clk), .D(a), .SE(other_se), .SI(a), .QN(q));
endmodule
// scan_in_to_d: scan_in also feeds a D pin. The scan input check must fail.
module scan_in_to_d(input clk, input d, input scan_en, input scan_in, output q);
  wire a, b;
  BUFx2_ASAP7_75t_R u_b (.A(scan_in), .Y(b));
  SDFHx1_ASAP7_75t_R r1 (.CLK(clk), .D(d), .SE(scan_en), .SI(b), .QN(a));
  SDFHx1_ASAP7_75t_R r2 (.CLK(clk), .D(b), .SE(scan_en), .SI(a), .QN(q));
endmodule

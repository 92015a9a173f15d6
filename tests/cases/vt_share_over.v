// Bad input for scripts/vt_share.py: three of four logic cells are SLVT
// (75%, over the 35% limit), and the tap cell must not count.
// Written for the project's own check; make test expects VT SHARE FAIL.
module vt_share_over (a, y);
  input a;
  output y;
  wire n1, n2, n3;
  TAPCELL_ASAP7_75t_R tap_0 ();
  BUFx2_ASAP7_75t_SL u1 (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_SL u3 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_R u4 (.A(n3), .Y(y));
endmodule

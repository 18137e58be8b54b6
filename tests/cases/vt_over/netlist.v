// Bad input for the Vt share check: two of three cells are SLVT
module vt_over (input a, output y);
  wire n1, n2;
  INVx1_ASAP7_75t_SL u_first (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_second (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L u_third (.A(n2), .Y(y));
endmodule

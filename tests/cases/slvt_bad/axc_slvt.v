// Bad input of scripts/vt_share.py: 3 of 10 logic instances are SLVT (30 %), above the 25 % limit.
// Written by hand; the cells are ASAP7 names, the connections arbitrary.
module axc (a, b, y);
 input a;
 input b;
 output y;
 wire n1, n2, n3, n4, n5, n6, n7, n8, n9;
 INVx1_ASAP7_75t_L u1 (.A(a), .Y(n1));
 INVx1_ASAP7_75t_L u2 (.A(n1), .Y(n2));
 NAND2xp5_ASAP7_75t_L u3 (.A(n2), .B(b), .Y(n3));
 NAND2xp5_ASAP7_75t_SL u4 (.A(n3), .B(b), .Y(n4));
 XOR2xp5_ASAP7_75t_SL u5 (.A(n4), .B(a), .Y(n5));
 XOR2xp5_ASAP7_75t_SL u6 (.A(n5), .B(b), .Y(n6));
 BUFx2_ASAP7_75t_L u7 (.A(n6), .Y(n7));
 BUFx2_ASAP7_75t_L u8 (.A(n7), .Y(n8));
 INVx2_ASAP7_75t_L u9 (.A(n8), .Y(n9));
 INVx2_ASAP7_75t_L u10 (.A(n9), .Y(y));
 TAPCELL_ASAP7_75t_L tap1 ();
 TAPCELL_ASAP7_75t_L tap2 ();
endmodule

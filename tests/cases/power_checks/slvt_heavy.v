module dce_slice (a, b, y);
 input a;
 input b;
 output y;
 wire n1;
 wire n2;
 wire n3;
 wire n4;

 NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_SL u_inv_0 (.A(n1), .Y(n2));
 INVx1_ASAP7_75t_R u_inv_1 (.A(n2), .Y(n3));
 BUFx2_ASAP7_75t_L u_buf (.A(n3), .Y(n4));
 AND2x2_ASAP7_75t_R u_and (.A(n4), .B(a), .Y(y));
 TAPCELL_ASAP7_75t_R u_tap_0 ();
 TAPCELL_ASAP7_75t_R u_tap_1 ();
endmodule

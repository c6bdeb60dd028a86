module dce_top (a, b, y);
 input a;
 input b;
 output y;
 wire n1;
 wire n2;
 wire [7:0] s;

 INVx1_ASAP7_75t_R u_inv_0 (.A(a), .Y(n1));
 INVx1_ASAP7_75t_R u_inv_1 (.A(n1), .Y(n2));
 AND2x2_ASAP7_75t_R u_and (.A(n2), .B(b), .Y(y));
 BUFx2_ASAP7_75t_L u_buf (.A(s[0]), .Y());
 TAPCELL_ASAP7_75t_R u_tap_0 ();
 dce_slice u_slice_0 (.a(a), .b(b), .y(s[0]));
 dce_slice u_slice_1 (.a(a), .b(b), .y(s[1]));
 dce_slice u_slice_2 (.a(a), .b(b), .y(s[2]));
 dce_slice u_slice_3 (.a(a), .b(b), .y(s[3]));
 dce_slice u_slice_4 (.a(a), .b(b), .y(s[4]));
 dce_slice u_slice_5 (.a(a), .b(b), .y(s[5]));
 dce_slice u_slice_6 (.a(a), .b(b), .y(s[6]));
 dce_slice u_slice_7 (.a(a), .b(b), .y(s[7]));
endmodule

// Two of three standard cells are SLVT
module ord_channel (a, b, y);
 input a;
 input b;
 output y;
 wire n1;
 wire n2;

 NAND2xp33_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_SL u_buf (.A(n2), .Y(y));
 TAPCELL_ASAP7_75t_R u_tap ();
endmodule

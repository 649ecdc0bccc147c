// Four standard cells, one of them SLVT, beside fill, a tap and a memory
module ord_channel (a, b, y);
 input a;
 input b;
 output y;
 wire n1;
 wire n2;
 wire n3;

 NAND2xp33_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_L u_inv (.A(n1), .Y(n2));
 INVx1_ASAP7_75t_R u_inv_1 (.A(n2), .Y(n3));
 BUFx2_ASAP7_75t_SL u_buf (.A(n3), .Y(y));
 TAPCELL_ASAP7_75t_R u_tap ();
 FILLER_ASAP7_75t_SL u_fill_0 ();
 FILLERxp5_ASAP7_75t_SL u_fill_1 ();
 DECAPx1_ASAP7_75t_SL u_decap ();
 fakeregfile_64x64 \u_pc_0.u_ram  (.clk(a));
endmodule

// A top whose own cells are half SLVT, over two partitions that are a quarter SLVT
module liard_ord (a, y);
 input a;
 output y;
 wire n1;
 wire n2;

 INVx1_ASAP7_75t_R u_inv (.A(a), .Y(n1));
 BUFx2_ASAP7_75t_SL u_buf (.A(n1), .Y(n2));
 ord_channel u_channel_0 (.a(n2), .b(a), .y());
 ord_channel u_channel_1 (.a(n2), .b(a), .y(y));
 FILLER_ASAP7_75t_R u_fill ();
endmodule

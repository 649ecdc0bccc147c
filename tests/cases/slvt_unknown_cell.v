// A cell of a flavour that the kit does not have
module ord_channel (a, y);
 input a;
 output y;
 wire n1;

 INVx1_ASAP7_75t_R u_inv (.A(a), .Y(n1));
 BUFx2_ASAP7_75t_XL u_buf (.A(n1), .Y(y));
endmodule

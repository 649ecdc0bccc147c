// A top that places a partition, counted without the partition's netlist
module liard_ord (a, y);
 input a;
 output y;
 wire n1;

 INVx1_ASAP7_75t_R u_inv (.A(a), .Y(n1));
 ord_channel u_channel_0 (.clk(n1));
endmodule

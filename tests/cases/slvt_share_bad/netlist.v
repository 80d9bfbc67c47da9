// Four of six cells are SLVT
module eis_warp (a, y);
 input a;
 output y;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));
 INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_SL u3 (.A(n2), .Y(n3));
 BUFx2_ASAP7_75t_SL u4 (.A(n3), .Y(n4));
 INVx1_ASAP7_75t_L u5 (.A(n4), .Y(n5));
 BUFx2_ASAP7_75t_L u6 (.A(n5), .Y(y));
endmodule

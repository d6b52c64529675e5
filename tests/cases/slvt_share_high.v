module shale_blc (clk, a, b, y);
 input clk;
 input a;
 input b;
 output y;

 wire sum;
 wire sum_n;
 wire y_n;

 // three of five logic cells are SLVT; the tap cell is not counted
 TAPCELL_ASAP7_75t_L tap ();
 NAND2x1_ASAP7_75t_SL first (.A(a), .B(b), .Y(sum_n));
 INVx1_ASAP7_75t_SL second (.A(sum_n), .Y(sum));
 BUFx2_ASAP7_75t_SL third (.A(sum), .Y(y_n));
 DFFHQNx1_ASAP7_75t_L state_reg (.CLK(clk), .D(y_n), .QN(y));
 TIELOx1_ASAP7_75t_L spare_tie (.L());
endmodule

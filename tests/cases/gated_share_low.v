module shale_blc (clk, enable, data, result);
 input clk;
 input enable;
 input [3:0] data;
 output [3:0] result;

 wire zero;
 wire gated_clk;
 wire clk_buffered;

 // one flop of four behind the gate
 ICGx1_ASAP7_75t_L gate (.CLK(clk), .ENA(enable), .SE(zero), .GCLK(gated_clk));
 TIELOx1_ASAP7_75t_L zero_tie (.L(zero));
 BUFx2_ASAP7_75t_L clk_buffer (.A(clk), .Y(clk_buffered));
 SDFHx1_ASAP7_75t_L gated_reg (.CLK(gated_clk), .D(data[0]), .SE(zero), .SI(zero), .QN(result[0]));
 SDFHx1_ASAP7_75t_L free_reg_1 (.CLK(clk_buffered), .D(data[1]), .SE(zero), .SI(zero), .QN(result[1]));
 SDFHx1_ASAP7_75t_L free_reg_2 (.CLK(clk_buffered), .D(data[2]), .SE(zero), .SI(zero), .QN(result[2]));
 SDFHx1_ASAP7_75t_L free_reg_3 (.CLK(clk), .D(data[3]), .SE(zero), .SI(zero), .QN(result[3]));
endmodule

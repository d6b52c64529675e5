module shale_blc (clk,
    luma_in,
    luma_out);
 input clk;
 input [1:0] luma_in;
 output luma_out;

 wire _000001_;
 wire _000002_;

 XOR2xp5_ASAP7_75t_L _100001_ (.A(luma_in[0]),
    .B(luma_in[1]),
    .Y(_000001_));
 INVx1_ASAP7_75t_L _100002_ (.A(_000001_),
    .Y(_000002_));
 always @(posedge clk) luma_out <= _000002_;
endmodule

module shale_blc (clk, rst_n, s_axis_tvalid, s_axis_tready, s_axis_tdata, s_axis_tuser, s_axis_tlast,
    m_axis_tvalid, m_axis_tready, m_axis_tdata, m_axis_tuser, m_axis_tlast,
    ring_clk, ring_rst_n, ring_node_id, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data,
    scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input s_axis_tvalid;
 output s_axis_tready;
 input [29:0] s_axis_tdata;
 input s_axis_tuser;
 input s_axis_tlast;
 output m_axis_tvalid;
 input m_axis_tready;
 output [29:0] m_axis_tdata;
 output m_axis_tuser;
 output m_axis_tlast;
 input ring_clk;
 input ring_rst_n;
 input [3:0] ring_node_id;
 input ring_in_valid;
 input [7:0] ring_in_data;
 output ring_out_valid;
 output [7:0] ring_out_data;
 input scan_en;
 input [15:0] scan_in;
 output [15:0] scan_out;

 wire zero;

 wire chain0_clk;
 wire chain0_lockup;
 wire chain1_clk;
 wire chain1_lockup;
 wire chain2_clk;
 wire chain2_lockup;
 wire chain3_clk;
 wire chain3_lockup;
 wire chain4_clk;
 wire chain4_lockup;
 wire chain5_clk;
 wire chain6_clk;
 wire chain6_lockup;
 wire chain7_clk;
 wire chain7_lockup;
 wire chain8_clk;
 wire chain8_lockup;
 wire chain9_clk;
 wire chain9_lockup;
 wire chain9_ring;
 wire chain9_extra;
 wire chain10_clk;
 wire chain10_lockup;
 wire chain11_clk;
 wire chain11_lockup;
 wire chain12_clk;
 wire chain12_lockup;
 wire chain13_clk;
 wire chain13_lockup;
 wire chain14_clk;
 wire chain14_lockup;
 wire chain15_clk;
 wire chain15_lockup;

 TIELOx1_ASAP7_75t_L zero_tie (.L(zero));

 SDFHx1_ASAP7_75t_L chain0_clk_reg (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_clk));
 DLLx1_ASAP7_75t_L chain0_lockup_latch (.CLK(clk), .D(chain0_clk), .Q(chain0_lockup));
 SDFHx1_ASAP7_75t_L chain0_ring_reg (.CLK(ring_clk), .D(zero), .SE(scan_en), .SI(chain0_lockup), .QN(scan_out[0]));

 SDFHx1_ASAP7_75t_L chain1_clk_reg (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_clk));
 DLLx1_ASAP7_75t_L chain1_lockup_latch (.CLK(clk), .D(chain1_clk), .Q(chain1_lockup));
 SDFHx1_ASAP7_75t_L chain1_ring_reg (.CLK(ring_clk), .D(zero), .SE(scan_en), .SI(chain1_lockup), .QN(scan_out[1]));

 SDFHx1_ASAP7_75t_L chain2_clk_reg (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_clk));
 DLLx1_ASAP7_75t_L chain2_lockup_latch (.CLK(clk), .D(chain2_clk), .Q(chain2_lockup));
 SDFHx1_ASAP7_75t_L chain2_ring_reg (.CLK(ring_clk), .D(zero), .SE(scan_en), .SI(chain2_lockup), .QN(scan_out[2]));

 SDFHx1_ASAP7_75t_L chain3_clk_reg (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_clk));
 DLLx1_ASAP7_75t_L chain3_lockup_latch (.CLK(clk), .D(chain3_clk), .Q(chain3_lockup));
 SDFHx1_ASAP7_75t_L chain3_ring_reg (.CLK(ring_clk), .D(zero), .SE(scan_en), .SI(chain3_lockup), .QN(scan_out[3]));

 SDFHx1_ASAP7_75t_L chain4_clk_reg (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_clk));
 DLLx1_ASAP7_75t_L chain4_lockup_latch (.CLK(clk), .D(chain4_clk), .Q(chain4_lockup));
 SDFHx1_ASAP7_75t_L chain4_ring_reg (.CLK(ring_clk), .D(zero), .SE(scan_en), .SI(chain4_lockup), .QN(scan_out[4]));

 // no lockup latch between the clk flop and the ring_clk flop
 SDFHx1_ASAP7_75t_L chain5_clk_reg (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_clk));
 SDFHx1_ASAP7_75t_L chain5_ring_reg (.CLK(ring_clk), .D(zero), .SE(scan_en), .SI(chain5_clk), .QN(scan_out[5]));

 SDFHx1_ASAP7_75t_L chain6_clk_reg (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[6]), .QN(chain6_clk));
 DLLx1_ASAP7_75t_L chain6_lockup_latch (.CLK(clk), .D(chain6_clk), .Q(chain6_lockup));
 SDFHx1_ASAP7_75t_L chain6_ring_reg (.CLK(ring_clk), .D(zero), .SE(scan_en), .SI(chain6_lockup), .QN(scan_out[6]));

 SDFHx1_ASAP7_75t_L chain7_clk_reg (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_clk));
 DLLx1_ASAP7_75t_L chain7_lockup_latch (.CLK(clk), .D(chain7_clk), .Q(chain7_lockup));
 SDFHx1_ASAP7_75t_L chain7_ring_reg (.CLK(ring_clk), .D(zero), .SE(scan_en), .SI(chain7_lockup), .QN(scan_out[7]));

 SDFHx1_ASAP7_75t_L chain8_clk_reg (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[8]), .QN(chain8_clk));
 DLLx1_ASAP7_75t_L chain8_lockup_latch (.CLK(clk), .D(chain8_clk), .Q(chain8_lockup));
 SDFHx1_ASAP7_75t_L chain8_ring_reg (.CLK(ring_clk), .D(zero), .SE(scan_en), .SI(chain8_lockup), .QN(scan_out[8]));

 // two flops more than the other chains
 SDFHx1_ASAP7_75t_L chain9_clk_reg (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[9]), .QN(chain9_clk));
 DLLx1_ASAP7_75t_L chain9_lockup_latch (.CLK(clk), .D(chain9_clk), .Q(chain9_lockup));
 SDFHx1_ASAP7_75t_L chain9_ring_reg (.CLK(ring_clk), .D(zero), .SE(scan_en), .SI(chain9_lockup), .QN(chain9_ring));
 SDFHx1_ASAP7_75t_L chain9_extra_reg (.CLK(ring_clk), .D(zero), .SE(scan_en), .SI(chain9_ring), .QN(chain9_extra));
 SDFHx1_ASAP7_75t_L chain9_last_reg (.CLK(ring_clk), .D(zero), .SE(scan_en), .SI(chain9_extra), .QN(scan_out[9]));

 SDFHx1_ASAP7_75t_L chain10_clk_reg (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[10]), .QN(chain10_clk));
 DLLx1_ASAP7_75t_L chain10_lockup_latch (.CLK(clk), .D(chain10_clk), .Q(chain10_lockup));
 SDFHx1_ASAP7_75t_L chain10_ring_reg (.CLK(ring_clk), .D(zero), .SE(scan_en), .SI(chain10_lockup), .QN(scan_out[10]));

 SDFHx1_ASAP7_75t_L chain11_clk_reg (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[11]), .QN(chain11_clk));
 DLLx1_ASAP7_75t_L chain11_lockup_latch (.CLK(clk), .D(chain11_clk), .Q(chain11_lockup));
 SDFHx1_ASAP7_75t_L chain11_ring_reg (.CLK(ring_clk), .D(zero), .SE(scan_en), .SI(chain11_lockup), .QN(scan_out[11]));

 SDFHx1_ASAP7_75t_L chain12_clk_reg (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[12]), .QN(chain12_clk));
 DLLx1_ASAP7_75t_L chain12_lockup_latch (.CLK(clk), .D(chain12_clk), .Q(chain12_lockup));
 SDFHx1_ASAP7_75t_L chain12_ring_reg (.CLK(ring_clk), .D(zero), .SE(scan_en), .SI(chain12_lockup), .QN(scan_out[12]));

 SDFHx1_ASAP7_75t_L chain13_clk_reg (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[13]), .QN(chain13_clk));
 DLLx1_ASAP7_75t_L chain13_lockup_latch (.CLK(clk), .D(chain13_clk), .Q(chain13_lockup));
 SDFHx1_ASAP7_75t_L chain13_ring_reg (.CLK(ring_clk), .D(zero), .SE(scan_en), .SI(chain13_lockup), .QN(scan_out[13]));

 SDFHx1_ASAP7_75t_L chain14_clk_reg (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[14]), .QN(chain14_clk));
 DLLx1_ASAP7_75t_L chain14_lockup_latch (.CLK(clk), .D(chain14_clk), .Q(chain14_lockup));
 SDFHx1_ASAP7_75t_L chain14_ring_reg (.CLK(ring_clk), .D(zero), .SE(scan_en), .SI(chain14_lockup), .QN(scan_out[14]));

 SDFHx1_ASAP7_75t_L chain15_clk_reg (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[15]), .QN(chain15_clk));
 DLLx1_ASAP7_75t_L chain15_lockup_latch (.CLK(clk), .D(chain15_clk), .Q(chain15_lockup));
 SDFHx1_ASAP7_75t_L chain15_ring_reg (.CLK(ring_clk), .D(zero), .SE(scan_en), .SI(chain15_lockup), .QN(scan_out[15]));
endmodule

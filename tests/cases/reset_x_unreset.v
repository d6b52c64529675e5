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

 wire ready_n;

 // the ready flop toggles without a reset, so it never leaves the unknown state
 DFFHQNx1_ASAP7_75t_L ready_reg (.CLK(clk), .D(ready_n), .QN(ready_n));
 INVx1_ASAP7_75t_L ready_out (.A(ready_n), .Y(s_axis_tready));
 TIELOx1_ASAP7_75t_L valid_tie (.L(m_axis_tvalid));
 TIELOx1_ASAP7_75t_L ring_valid_tie (.L(ring_out_valid));
endmodule

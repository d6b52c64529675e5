`include "shale_blc_params.vh"

module shale_blc #(
    parameter TAPS_X = `SHALE_TAPS_X,
    parameter TAPS_Y = `SHALE_TAPS_Y
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        s_axis_tvalid,
    output wire        s_axis_tready,
    input  wire [29:0] s_axis_tdata,
    input  wire        s_axis_tuser,
    input  wire        s_axis_tlast,

    output wire        m_axis_tvalid,
    input  wire        m_axis_tready,
    output wire [29:0] m_axis_tdata,
    output wire        m_axis_tuser,
    output wire        m_axis_tlast,

    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire [3:0]  ring_node_id,
    input  wire        ring_in_valid,
    input  wire [7:0]  ring_in_data,
    output wire        ring_out_valid,
    output wire [7:0]  ring_out_data,

    input  wire        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [15:0] scan_out
);

    // These restate the localparams of upsample, which a parent cannot read.
    // UP_LATENCY counts from p2_valid to up_out_valid, and UP_CFG_DRAIN is the
    // number of cycles after a pixel's P2 in which cfg_range or cfg_spatial is
    // still read for it.
    localparam UP_LATENCY = 15;
    localparam UP_CFG_DRAIN = 2;

    // port register, luma, upsample, output register
    localparam LATENCY = UP_LATENCY + 3;
    localparam BUF_DEPTH = LATENCY + 3;

    // chains are stitched in the layout
    assign scan_out = 16'd0;

    // reset stages
    wire port_rst_n;
    wire logic_rst_n;
    wire ring_port_rst_n;
    wire ring_logic_rst_n;

    reset_stages u_rst_clk (
        .clk         (clk),
        .rst_in_n    (rst_n),
        .port_rst_n  (port_rst_n),
        .logic_rst_n (logic_rst_n)
    );

    reset_stages u_rst_ring (
        .clk         (ring_clk),
        .rst_in_n    (ring_rst_n),
        .port_rst_n  (ring_port_rst_n),
        .logic_rst_n (ring_logic_rst_n)
    );

    // configuration
    wire [395:0] stg_curve;
    wire [511:0] stg_range;
    wire [511:0] stg_spatial;
    wire [47:0]  stg_kernel;
    wire [10:0]  stg_width;
    wire [11:0]  stg_height;
    wire [10:0]  stg_ratio;
    wire         commit_req;
    wire         commit_ack;

    wire [395:0] cfg_curve;
    wire [511:0] cfg_range;
    wire [511:0] cfg_spatial;
    wire [47:0]  cfg_kernel;
    wire [10:0]  cfg_width;
    wire [11:0]  cfg_height;
    wire [10:0]  cfg_ratio;
    wire         cfg_pending;
    wire         cfg_load;

    ring_node u_ring_node (
        .clk            (ring_clk),
        .port_rst_n     (ring_port_rst_n),
        .rst_n          (ring_logic_rst_n),
        .scan_en        (scan_en),
        .ring_node_id   (ring_node_id),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .stg_curve      (stg_curve),
        .stg_range      (stg_range),
        .stg_spatial    (stg_spatial),
        .stg_kernel     (stg_kernel),
        .stg_width      (stg_width),
        .stg_height     (stg_height),
        .stg_ratio      (stg_ratio),
        .commit_req     (commit_req),
        .commit_ack     (commit_ack)
    );

    cfg_sync u_cfg_sync (
        .clk         (clk),
        .rst_n       (logic_rst_n),
        .scan_en     (scan_en),
        .commit_req  (commit_req),
        .commit_ack  (commit_ack),
        .cfg_pending (cfg_pending),
        .cfg_load    (cfg_load),
        .stg_curve   (stg_curve),
        .stg_range   (stg_range),
        .stg_spatial (stg_spatial),
        .stg_kernel  (stg_kernel),
        .stg_width   (stg_width),
        .stg_height  (stg_height),
        .stg_ratio   (stg_ratio),
        .cfg_curve   (cfg_curve),
        .cfg_range   (cfg_range),
        .cfg_spatial (cfg_spatial),
        .cfg_kernel  (cfg_kernel),
        .cfg_width   (cfg_width),
        .cfg_height  (cfg_height),
        .cfg_ratio   (cfg_ratio)
    );

    // input port and frame control
    wire        p1_valid;
    wire [29:0] p1_rgb;
    wire        p1_user;
    wire        p1_last;
    wire [10:0] p1_x;
    wire [11:0] p1_y;
    wire        p1_first;

    wire        fc_open;
    wire        fc_line_ok;
    wire        fc_gap_allow;
    wire        fc_last_stop;
    wire        credit_return;

    wire        up_prepare;
    wire        up_prep_grid;
    wire        up_prep_valid;
    wire        up_ready;
    wire [11:0] up_ready_line;

    wire        flt_frame_start;
    wire        flt_keep_old;
    wire        flt_wr_grid;

    wire        p2_valid;
    wire [29:0] p2_rgb;
    wire        p2_user;
    wire        p2_last;
    wire [9:0]  p2_luma;
    wire [10:0] p2_x;
    wire [11:0] p2_y;
    wire        p2_first;

    pix_in #(
        .BUF_DEPTH (BUF_DEPTH)
    ) u_pix_in (
        .clk           (clk),
        .port_rst_n    (port_rst_n),
        .rst_n         (logic_rst_n),
        .scan_en       (scan_en),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tlast  (s_axis_tlast),
        .fc_open       (fc_open),
        .fc_line_ok    (fc_line_ok),
        .fc_gap_allow  (fc_gap_allow),
        .fc_last_stop  (fc_last_stop),
        .credit_return (credit_return),
        .p1_valid      (p1_valid),
        .p1_rgb        (p1_rgb),
        .p1_user       (p1_user),
        .p1_last       (p1_last)
    );

    frame_ctl #(
        .CFG_DRAIN (UP_CFG_DRAIN)
    ) u_frame_ctl (
        .clk             (clk),
        .rst_n           (logic_rst_n),
        .scan_en         (scan_en),
        .p1_valid        (p1_valid),
        .p1_user         (p1_user),
        .p1_last         (p1_last),
        .p1_x            (p1_x),
        .p1_y            (p1_y),
        .p1_first        (p1_first),
        .p2_valid        (p2_valid),
        .p2_first        (p2_first),
        .fc_open         (fc_open),
        .fc_line_ok      (fc_line_ok),
        .fc_gap_allow    (fc_gap_allow),
        .fc_last_stop    (fc_last_stop),
        .cfg_width       (cfg_width),
        .cfg_height      (cfg_height),
        .cfg_pending     (cfg_pending),
        .cfg_load        (cfg_load),
        .up_prepare      (up_prepare),
        .up_prep_grid    (up_prep_grid),
        .up_prep_valid   (up_prep_valid),
        .up_ready        (up_ready),
        .up_ready_line   (up_ready_line),
        .flt_frame_start (flt_frame_start),
        .flt_keep_old    (flt_keep_old),
        .flt_wr_grid     (flt_wr_grid)
    );

    luma u_luma (
        .clk      (clk),
        .rst_n    (logic_rst_n),
        .scan_en  (scan_en),
        .p1_valid (p1_valid),
        .p1_rgb   (p1_rgb),
        .p1_user  (p1_user),
        .p1_last  (p1_last),
        .p1_x     (p1_x),
        .p1_y     (p1_y),
        .p1_first (p1_first),
        .p2_valid (p2_valid),
        .p2_rgb   (p2_rgb),
        .p2_user  (p2_user),
        .p2_last  (p2_last),
        .p2_luma  (p2_luma),
        .p2_x     (p2_x),
        .p2_y     (p2_y),
        .p2_first (p2_first)
    );

    // statistics branch
    wire        win_wen;
    wire [5:0]  win_waddr;
    wire [63:0] win_wdata;
    wire        win_ren;
    wire [5:0]  win_raddr;
    wire [63:0] win_rdata;
    wire [6:0]  ds_rows_done;
    wire        ds_frame_done;
    wire        ds_prev_done;

    wire        gs_wr_en;
    wire        gs_wr_grid;
    wire [1:0]  gs_wr_macro;
    wire [7:0]  gs_wr_addr;
    wire [59:0] gs_wr_data;

    downsample u_downsample (
        .clk           (clk),
        .rst_n         (logic_rst_n),
        .scan_en       (scan_en),
        .p2_valid      (p2_valid),
        .p2_luma       (p2_luma),
        .p2_x          (p2_x),
        .p2_y          (p2_y),
        .p2_first      (p2_first),
        .cfg_width     (cfg_width),
        .cfg_height    (cfg_height),
        .win_wen       (win_wen),
        .win_waddr     (win_waddr),
        .win_wdata     (win_wdata),
        .ds_rows_done  (ds_rows_done),
        .ds_frame_done (ds_frame_done),
        .ds_prev_done  (ds_prev_done)
    );

    sram_64x64_1r1w u_window (
        .clk   (clk),
        .ren   (win_ren),
        .raddr (win_raddr),
        .rdata (win_rdata),
        .wen   (win_wen),
        .waddr (win_waddr),
        .wdata (win_wdata)
    );

    bilateral u_bilateral (
        .clk             (clk),
        .rst_n           (logic_rst_n),
        .scan_en         (scan_en),
        .flt_frame_start (flt_frame_start),
        .flt_keep_old    (flt_keep_old),
        .flt_wr_grid     (flt_wr_grid),
        .cfg_kernel      (cfg_kernel),
        .cfg_range       (cfg_range),
        .cfg_width       (cfg_width),
        .cfg_height      (cfg_height),
        .ds_rows_done    (ds_rows_done),
        .ds_frame_done   (ds_frame_done),
        .ds_prev_done    (ds_prev_done),
        .win_ren         (win_ren),
        .win_raddr       (win_raddr),
        .win_rdata       (win_rdata),
        .gs_wr_en        (gs_wr_en),
        .gs_wr_grid      (gs_wr_grid),
        .gs_wr_macro     (gs_wr_macro),
        .gs_wr_addr      (gs_wr_addr),
        .gs_wr_data      (gs_wr_data)
    );

    // correction path
    wire        gs_rd_req;
    wire        gs_rd_grid;
    wire [1:0]  gs_rd_macro;
    wire [7:0]  gs_rd_addr;
    wire        gs_rd_grant;
    wire [59:0] gs_rd_data;

    wire        up_out_valid;
    wire [29:0] up_out_rgb;
    wire        up_out_user;
    wire        up_out_last;

    grid_store u_grid_store (
        .clk         (clk),
        .rst_n       (logic_rst_n),
        .scan_en     (scan_en),
        .gs_wr_en    (gs_wr_en),
        .gs_wr_grid  (gs_wr_grid),
        .gs_wr_macro (gs_wr_macro),
        .gs_wr_addr  (gs_wr_addr),
        .gs_wr_data  (gs_wr_data),
        .gs_rd_req   (gs_rd_req),
        .gs_rd_grid  (gs_rd_grid),
        .gs_rd_macro (gs_rd_macro),
        .gs_rd_addr  (gs_rd_addr),
        .gs_rd_grant (gs_rd_grant),
        .gs_rd_data  (gs_rd_data)
    );

    upsample #(
        .TAPS_X (TAPS_X),
        .TAPS_Y (TAPS_Y)
    ) u_upsample (
        .clk           (clk),
        .rst_n         (logic_rst_n),
        .scan_en       (scan_en),
        .p2_valid      (p2_valid),
        .p2_rgb        (p2_rgb),
        .p2_user       (p2_user),
        .p2_last       (p2_last),
        .p2_luma       (p2_luma),
        .p2_x          (p2_x),
        .p2_y          (p2_y),
        .p2_first      (p2_first),
        .up_prepare    (up_prepare),
        .up_prep_grid  (up_prep_grid),
        .up_prep_valid (up_prep_valid),
        .up_ready      (up_ready),
        .up_ready_line (up_ready_line),
        .up_out_valid  (up_out_valid),
        .up_out_rgb    (up_out_rgb),
        .up_out_user   (up_out_user),
        .up_out_last   (up_out_last),
        .cfg_curve     (cfg_curve),
        .cfg_range     (cfg_range),
        .cfg_spatial   (cfg_spatial),
        .cfg_width     (cfg_width),
        .cfg_height    (cfg_height),
        .cfg_ratio     (cfg_ratio),
        .gs_rd_req     (gs_rd_req),
        .gs_rd_grid    (gs_rd_grid),
        .gs_rd_macro   (gs_rd_macro),
        .gs_rd_addr    (gs_rd_addr),
        .gs_rd_grant   (gs_rd_grant),
        .gs_rd_data    (gs_rd_data)
    );

    // output port
    pix_out #(
        .BUF_DEPTH (BUF_DEPTH)
    ) u_pix_out (
        .clk           (clk),
        .port_rst_n    (port_rst_n),
        .rst_n         (logic_rst_n),
        .scan_en       (scan_en),
        .up_out_valid  (up_out_valid),
        .up_out_rgb    (up_out_rgb),
        .up_out_user   (up_out_user),
        .up_out_last   (up_out_last),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tlast  (m_axis_tlast),
        .credit_return (credit_return)
    );

endmodule

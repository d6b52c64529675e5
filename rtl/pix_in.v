module pix_in #(
    parameter BUF_DEPTH = 21
) (
    input  wire        clk,
    input  wire        port_rst_n,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        s_axis_tvalid,
    output reg         s_axis_tready,
    input  wire [29:0] s_axis_tdata,
    input  wire        s_axis_tuser,
    input  wire        s_axis_tlast,

    input  wire        fc_open,
    input  wire        fc_line_ok,
    input  wire        fc_gap_allow,
    input  wire        fc_last_stop,

    input  wire        credit_return,

    output reg         p1_valid,
    output reg  [29:0] p1_rgb,
    output reg         p1_user,
    output reg         p1_last
);

    localparam CW = $clog2(BUF_DEPTH + 1);

    wire accept = s_axis_tvalid & s_axis_tready;

    // port registers
    wire p1_clk;

    clock_gate u_cg_p1 (
        .clk     (clk),
        .en      (accept),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (p1_clk)
    );

    always @(posedge p1_clk) begin
        p1_rgb <= s_axis_tdata;
        p1_user <= s_axis_tuser;
        p1_last <= s_axis_tlast;
    end

    always @(posedge clk) begin
        if (!rst_n)
            p1_valid <= 1'b0;
        else
            p1_valid <= accept;
    end

    // output buffer credits
    reg [CW-1:0] credits;

    always @(posedge clk) begin
        if (!rst_n)
            credits <= BUF_DEPTH[CW-1:0];
        else if (accept & ~credit_return)
            credits <= credits - 1'b1;
        else if (credit_return & ~accept)
            credits <= credits + 1'b1;
    end

    wire credit_many = (credits > 1);
    wire credit_one = (credits == 1);
    wire credit_ok = credit_return | credit_many | (credit_one & ~accept);

    // ready for the next cycle
    wire allow = fc_open ? fc_line_ok : (accept | fc_gap_allow);
    wire stop = accept & s_axis_tlast & fc_last_stop;

    always @(posedge clk) begin
        if (!port_rst_n)
            s_axis_tready <= 1'b0;
        else
            s_axis_tready <= rst_n & credit_ok & allow & ~stop;
    end

endmodule

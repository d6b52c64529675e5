module luma (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        p1_valid,
    input  wire [29:0] p1_rgb,
    input  wire        p1_user,
    input  wire        p1_last,
    input  wire [10:0] p1_x,
    input  wire [11:0] p1_y,
    input  wire        p1_first,

    output reg         p2_valid,
    output reg  [29:0] p2_rgb,
    output reg         p2_user,
    output reg         p2_last,
    output reg  [9:0]  p2_luma,
    output reg  [10:0] p2_x,
    output reg  [11:0] p2_y,
    output reg         p2_first
);

    wire [9:0] red = p1_rgb[29:20];
    wire [9:0] green = p1_rgb[19:10];
    wire [9:0] blue = p1_rgb[9:0];

    // weights add to 256
    wire [9:0] luma_value;
    wire [7:0] unused_fraction;

    assign {luma_value, unused_fraction} = 18'd54 * red + 18'd183 * green + 18'd19 * blue + 18'd128;

    wire p2_clk;

    clock_gate u_cg_p2 (
        .clk     (clk),
        .en      (p1_valid),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (p2_clk)
    );

    always @(posedge p2_clk) begin
        p2_rgb <= p1_rgb;
        p2_user <= p1_user;
        p2_last <= p1_last;
        p2_luma <= luma_value;
        p2_x <= p1_x;
        p2_y <= p1_y;
        p2_first <= p1_first;
    end

    always @(posedge clk) begin
        if (!rst_n)
            p2_valid <= 1'b0;
        else
            p2_valid <= p1_valid;
    end

endmodule

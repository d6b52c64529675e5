module up_scale (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        quotient_valid,
    input  wire [11:0] quotient,
    input  wire        quotient_unity,
    input  wire [29:0] quotient_rgb,
    input  wire        quotient_user,
    input  wire        quotient_last,
    output reg         up_out_valid,
    output reg  [29:0] up_out_rgb,
    output reg         up_out_user,
    output reg         up_out_last
);

    wire [11:0] gain = quotient_unity ? 12'd1024 : quotient;

    // stage 14: component times gain, split at gain bit 6
    reg        split_valid;
    reg [47:0] split_low;
    reg [47:0] split_high;
    reg        split_user;
    reg        split_last;
    wire       split_clk;

    clock_gate u_split_gate (
        .clk     (clk),
        .en      (quotient_valid),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (split_clk)
    );

    always @(posedge split_clk) begin
        split_low[47:32] <= quotient_rgb[29:20] * gain[5:0];
        split_low[31:16] <= quotient_rgb[19:10] * gain[5:0];
        split_low[15:0] <= quotient_rgb[9:0] * gain[5:0];
        split_high[47:32] <= quotient_rgb[29:20] * gain[11:6];
        split_high[31:16] <= quotient_rgb[19:10] * gain[11:6];
        split_high[15:0] <= quotient_rgb[9:0] * gain[11:6];
        split_user <= quotient_user;
        split_last <= quotient_last;
    end

    // stage 15: round, shift by 10, saturate at 1023
    wire [29:0] scaled;

    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : component
            wire [21:0] total = {6'd0, split_low[16*c +: 16]} + {split_high[16*c +: 16], 6'd0} + 22'd512;
            wire [11:0] level = total[21:10];

            assign scaled[10*c +: 10] = (|level[11:10]) ? 10'h3ff : level[9:0];
        end
    endgenerate

    wire out_clk;

    clock_gate u_out_gate (
        .clk     (clk),
        .en      (split_valid),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (out_clk)
    );

    always @(posedge out_clk) begin
        up_out_rgb <= scaled;
        up_out_user <= split_user;
        up_out_last <= split_last;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            split_valid <= 1'b0;
            up_out_valid <= 1'b0;
        end else begin
            split_valid <= quotient_valid;
            up_out_valid <= split_valid;
        end
    end

endmodule

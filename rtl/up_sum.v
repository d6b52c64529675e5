module up_sum #(
    parameter TAPS_X = 4,
    parameter TAPS_Y = 4
) (
    input  wire                        clk,
    input  wire                        rst_n,
    input  wire                        scan_en,
    input  wire                        weight_valid,
    input  wire [TAPS_X*TAPS_Y*16-1:0] weight_value,
    input  wire [TAPS_X*TAPS_Y*12-1:0] weight_gain,
    input  wire [29:0]                 weight_rgb,
    input  wire                        weight_user,
    input  wire                        weight_last,
    input  wire                        weight_bypass,
    output reg                         sum_valid,
    output reg  [31:0]                 sum_dividend,
    output reg  [19:0]                 sum_divisor,
    output reg  [21:0]                 sum_divisor3,
    output reg                         sum_unity,
    output reg  [29:0]                 sum_rgb,
    output reg                         sum_user,
    output reg                         sum_last
);

    localparam TAPS = TAPS_X * TAPS_Y;

    // w * g split at gain bit 6
    wire [TAPS*22-1:0] tap_low;
    wire [TAPS*22-1:0] tap_high;
    wire [TAPS_Y*19-1:0] row_weight;

    genvar k;
    generate
        for (k = 0; k < TAPS; k = k + 1) begin : tap
            wire [15:0] weight = weight_value[16*k +: 16];

            assign tap_low[22*k +: 22] = weight * weight_gain[12*k +: 6];
            assign tap_high[22*k +: 22] = weight * weight_gain[12*k + 6 +: 6];
        end
    endgenerate

    genvar t;
    generate
        for (t = 0; t < TAPS_Y; t = t + 1) begin : row_weight_sum
            integer i;
            reg [18:0] acc;

            always @(*) begin
                acc = 19'd0;
                for (i = 0; i < TAPS_X; i = i + 1) begin
                    acc = acc + {3'd0, weight_value[16*(t*TAPS_X+i) +: 16]};
                end
            end

            assign row_weight[19*t +: 19] = acc;
        end
    endgenerate

    // stage 5: partial products
    reg                  part_valid;
    reg [TAPS*22-1:0]    part_low;
    reg [TAPS*22-1:0]    part_high;
    reg [TAPS_Y*19-1:0]  part_weight;
    reg [32:0]           part_side;
    wire                 part_clk;

    clock_gate u_part_gate (
        .clk     (clk),
        .en      (weight_valid),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (part_clk)
    );

    always @(posedge part_clk) begin
        part_low <= tap_low;
        part_high <= tap_high;
        part_weight <= row_weight;
        part_side <= {weight_bypass, weight_last, weight_user, weight_rgb};
    end

    // row sums of w * g, and D
    wire [TAPS_Y*30-1:0] row_sum;

    generate
        for (t = 0; t < TAPS_Y; t = t + 1) begin : row_product_sum
            integer i;
            reg [29:0] acc;

            always @(*) begin
                acc = 30'd0;
                for (i = 0; i < TAPS_X; i = i + 1) begin
                    acc = acc + {8'd0, part_low[22*(t*TAPS_X+i) +: 22]} + {2'd0, part_high[22*(t*TAPS_X+i) +: 22], 6'd0};
                end
            end

            assign row_sum[30*t +: 30] = acc;
        end
    endgenerate

    integer r;
    reg [19:0] divisor;

    always @(*) begin
        divisor = 20'd0;
        for (r = 0; r < TAPS_Y; r = r + 1) begin
            divisor = divisor + {1'b0, part_weight[19*r +: 19]};
        end
    end

    // stage 6: row sums
    reg                 row_valid;
    reg [TAPS_Y*30-1:0] row_product;
    reg [19:0]          row_divisor;
    reg [32:0]          row_side;
    wire                row_clk;

    clock_gate u_row_gate (
        .clk     (clk),
        .en      (part_valid),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (row_clk)
    );

    always @(posedge row_clk) begin
        row_product <= row_sum;
        row_divisor <= divisor;
        row_side <= part_side;
    end

    // N + (D >> 1), 3D
    integer q;
    reg [31:0] dividend;

    always @(*) begin
        dividend = {13'd0, row_divisor[19:1]};
        for (q = 0; q < TAPS_Y; q = q + 1) begin
            dividend = dividend + {2'd0, row_product[30*q +: 30]};
        end
    end

    // stage 7: dividend and divisors
    wire sum_clk;

    clock_gate u_sum_gate (
        .clk     (clk),
        .en      (row_valid),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (sum_clk)
    );

    always @(posedge sum_clk) begin
        sum_dividend <= dividend;
        sum_divisor <= row_divisor;
        sum_divisor3 <= {2'd0, row_divisor} + {1'b0, row_divisor, 1'b0};
        sum_unity <= row_side[32] | (row_divisor == 20'd0);
        sum_rgb <= row_side[29:0];
        sum_user <= row_side[30];
        sum_last <= row_side[31];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            part_valid <= 1'b0;
            row_valid <= 1'b0;
            sum_valid <= 1'b0;
        end else begin
            part_valid <= weight_valid;
            row_valid <= part_valid;
            sum_valid <= row_valid;
        end
    end

endmodule

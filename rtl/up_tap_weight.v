module up_tap_weight #(
    parameter TAPS_X = 4,
    parameter TAPS_Y = 4
) (
    input  wire                        clk,
    input  wire                        rst_n,
    input  wire                        scan_en,
    input  wire                        p2_valid,
    input  wire [29:0]                 p2_rgb,
    input  wire                        p2_user,
    input  wire                        p2_last,
    input  wire                        p2_bypass,
    input  wire [9:0]                  p2_luma,
    input  wire [4:0]                  p2_x_low,
    input  wire [4:0]                  p2_y_low,
    input  wire [TAPS_X*TAPS_Y*10-1:0] tap_base,
    input  wire [TAPS_X*TAPS_Y*12-1:0] tap_gain,
    input  wire [511:0]                cfg_range,
    input  wire [511:0]                cfg_spatial,
    output reg                         weight_valid,
    output reg  [TAPS_X*TAPS_Y*16-1:0] weight_value,
    output reg  [TAPS_X*TAPS_Y*12-1:0] weight_gain,
    output reg  [29:0]                 weight_rgb,
    output reg                         weight_user,
    output reg                         weight_last,
    output reg                         weight_bypass
);

    localparam TAPS = TAPS_X * TAPS_Y;
    localparam [4:0] PHASE_X = (TAPS_X == 4) ? 5'd16 : 5'd0;
    localparam [4:0] PHASE_Y = (TAPS_Y == 4) ? 5'd16 : 5'd0;

    // position within the cell pitch, 0 where a new tap column enters
    wire [4:0] phase_x = p2_x_low + PHASE_X;
    wire [4:0] phase_y = p2_y_low + PHASE_Y;

    wire [TAPS_X*8-1:0] spatial_x;
    wire [TAPS_Y*8-1:0] spatial_y;
    wire [TAPS*6-1:0]   range_index;

    genvar i;
    genvar f;
    genvar k;
    generate
        // spatial weight of every phase, for each tap distance
        for (i = 0; i < TAPS_X; i = i + 1) begin : column
            wire [255:0] by_phase;

            for (f = 0; f < 32; f = f + 1) begin : phase
                localparam integer OFFSET = f + 16 * TAPS_X - 32 - 32 * i;
                localparam integer DISTANCE = (OFFSET < 0) ? -OFFSET : OFFSET;

                if (DISTANCE < 64) begin : near
                    assign by_phase[8*f +: 8] = cfg_spatial[8*DISTANCE +: 8];
                end else begin : far
                    assign by_phase[8*f +: 8] = 8'd0;
                end
            end

            assign spatial_x[8*i +: 8] = by_phase[8*phase_x +: 8];
        end

        for (i = 0; i < TAPS_Y; i = i + 1) begin : line
            wire [255:0] by_phase;

            for (f = 0; f < 32; f = f + 1) begin : phase
                localparam integer OFFSET = f + 16 * TAPS_Y - 32 - 32 * i;
                localparam integer DISTANCE = (OFFSET < 0) ? -OFFSET : OFFSET;

                if (DISTANCE < 64) begin : near
                    assign by_phase[8*f +: 8] = cfg_spatial[8*DISTANCE +: 8];
                end else begin : far
                    assign by_phase[8*f +: 8] = 8'd0;
                end
            end

            assign spatial_y[8*i +: 8] = by_phase[8*phase_y +: 8];
        end

        // range index |Y - b| >> 4
        for (k = 0; k < TAPS; k = k + 1) begin : index
            wire [9:0] base = tap_base[10*k +: 10];
            wire [9:0] distance = (p2_luma >= base) ? p2_luma - base : base - p2_luma;

            assign range_index[6*k +: 6] = distance[9:4];
        end
    endgenerate

    // stage 1: indices, spatial weights
    reg                 index_valid;
    reg [TAPS*6-1:0]    index_value;
    reg [TAPS*12-1:0]   index_gain;
    reg [TAPS_X*8-1:0]  index_spatial_x;
    reg [TAPS_Y*8-1:0]  index_spatial_y;
    reg [32:0]          index_side;
    wire                index_clk;

    clock_gate u_index_gate (
        .clk     (clk),
        .en      (p2_valid),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (index_clk)
    );

    always @(posedge index_clk) begin
        index_value <= range_index;
        index_gain <= tap_gain;
        index_spatial_x <= spatial_x;
        index_spatial_y <= spatial_y;
        index_side <= {p2_bypass, p2_last, p2_user, p2_rgb};
    end

    // range table reads, spatial products
    wire [TAPS*8-1:0]  range_weight;
    wire [TAPS*16-1:0] spatial_weight;

    genvar t;
    generate
        for (t = 0; t < TAPS_Y; t = t + 1) begin : tap_row
            for (i = 0; i < TAPS_X; i = i + 1) begin : tap
                localparam K = t * TAPS_X + i;

                wire [7:0] entry = cfg_range[8*index_value[6*K +: 6] +: 8];

                assign range_weight[8*K +: 8] = {entry[7:1], entry[0] | (entry == 8'd0)};
                assign spatial_weight[16*K +: 16] = index_spatial_x[8*i +: 8] * index_spatial_y[8*t +: 8];
            end
        end
    endgenerate

    // stage 2: range and spatial weights
    reg                 factor_valid;
    reg [TAPS*8-1:0]    factor_range;
    reg [TAPS*16-1:0]   factor_spatial;
    reg [TAPS*12-1:0]   factor_gain;
    reg [32:0]          factor_side;
    wire                factor_clk;

    clock_gate u_factor_gate (
        .clk     (clk),
        .en      (index_valid),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (factor_clk)
    );

    always @(posedge factor_clk) begin
        factor_range <= range_weight;
        factor_spatial <= spatial_weight;
        factor_gain <= index_gain;
        factor_side <= index_side;
    end

    // sx * sy * rw split at bit 8 of sx * sy, so that (p + 255) >> 8 = upper + ceil(lower / 256)
    wire [TAPS*16-1:0] product_upper;
    wire [TAPS*16-1:0] product_lower;

    generate
        for (k = 0; k < TAPS; k = k + 1) begin : product
            assign product_upper[16*k +: 16] = factor_spatial[16*k + 8 +: 8] * factor_range[8*k +: 8];
            assign product_lower[16*k +: 16] = factor_spatial[16*k +: 8] * factor_range[8*k +: 8];
        end
    endgenerate

    // stage 3: products
    reg                 split_valid;
    reg [TAPS*16-1:0]   split_upper;
    reg [TAPS*8-1:0]    split_lower;
    reg [TAPS-1:0]      split_round;
    reg [TAPS*12-1:0]   split_gain;
    reg [32:0]          split_side;
    wire                split_clk;

    clock_gate u_split_gate (
        .clk     (clk),
        .en      (factor_valid),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (split_clk)
    );

    integer n;

    always @(posedge split_clk) begin
        split_upper <= product_upper;
        for (n = 0; n < TAPS; n = n + 1) begin
            split_lower[8*n +: 8] <= product_lower[16*n + 8 +: 8];
            split_round[n] <= |product_lower[16*n +: 8];
        end
        split_gain <= factor_gain;
        split_side <= factor_side;
    end

    // tap weight (sx * sy * rw + 255) >> 8
    wire [TAPS*16-1:0] tap_weight;

    generate
        for (k = 0; k < TAPS; k = k + 1) begin : weight
            assign tap_weight[16*k +: 16] = split_upper[16*k +: 16] + {8'd0, split_lower[8*k +: 8]} + {15'd0, split_round[k]};
        end
    endgenerate

    // stage 4: tap weights
    wire weight_clk;

    clock_gate u_weight_gate (
        .clk     (clk),
        .en      (split_valid),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (weight_clk)
    );

    always @(posedge weight_clk) begin
        weight_value <= tap_weight;
        weight_gain <= split_gain;
        weight_rgb <= split_side[29:0];
        weight_user <= split_side[30];
        weight_last <= split_side[31];
        weight_bypass <= split_side[32];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            index_valid <= 1'b0;
            factor_valid <= 1'b0;
            split_valid <= 1'b0;
            weight_valid <= 1'b0;
        end else begin
            index_valid <= p2_valid;
            factor_valid <= index_valid;
            split_valid <= factor_valid;
            weight_valid <= split_valid;
        end
    end

endmodule

module up_divide (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        sum_valid,
    input  wire [31:0] sum_dividend,
    input  wire [19:0] sum_divisor,
    input  wire [21:0] sum_divisor3,
    input  wire        sum_unity,
    input  wire [29:0] sum_rgb,
    input  wire        sum_user,
    input  wire        sum_last,
    output wire        quotient_valid,
    output wire [11:0] quotient,
    output wire        quotient_unity,
    output wire [29:0] quotient_rgb,
    output wire        quotient_user,
    output wire        quotient_last
);

    localparam STAGES = 6;

    wire [STAGES:0]       stage_valid;
    wire [32*STAGES+31:0] stage_work;
    wire [20*STAGES-1:0]  stage_divisor;
    wire [22*STAGES-1:0]  stage_divisor3;
    wire [33*STAGES+32:0] stage_side;

    assign stage_valid[0] = sum_valid;
    assign stage_work[31:0] = sum_dividend;
    assign stage_divisor[19:0] = sum_divisor;
    assign stage_divisor3[21:0] = sum_divisor3;
    assign stage_side[32:0] = {sum_unity, sum_last, sum_user, sum_rgb};

    // stages 8 to 13
    // the dividend is below 4096 D, so its upper 20 bits already form a remainder below D
    // each stage takes two more dividend bits, tries D, 2D and 3D at once and shifts the digit in at the bottom
    genvar j;
    generate
        for (j = 0; j < STAGES; j = j + 1) begin : stage
            wire [31:0] work = stage_work[32*j +: 32];
            wire [19:0] divisor = stage_divisor[20*j +: 20];
            wire [21:0] divisor3 = stage_divisor3[22*j +: 22];
            wire [21:0] partial = work[31:10];
            wire [22:0] less_one = {1'b0, partial} - {3'd0, divisor};
            wire [22:0] less_two = {1'b0, partial} - {2'd0, divisor, 1'b0};
            wire [22:0] less_three = {1'b0, partial} - {1'b0, divisor3};

            reg  [1:0]  digit;
            reg  [19:0] remainder;

            always @(*) begin
                if (!less_three[22]) begin
                    digit = 2'd3;
                    remainder = less_three[19:0];
                end else if (!less_two[22]) begin
                    digit = 2'd2;
                    remainder = less_two[19:0];
                end else if (!less_one[22]) begin
                    digit = 2'd1;
                    remainder = less_one[19:0];
                end else begin
                    digit = 2'd0;
                    remainder = partial[19:0];
                end
            end

            reg        valid;
            reg [31:0] work_next;
            reg [32:0] side_next;
            wire       stage_clk;

            clock_gate u_stage_gate (
                .clk     (clk),
                .en      (stage_valid[j]),
                .rst_n   (rst_n),
                .test_en (scan_en),
                .gclk    (stage_clk)
            );

            always @(posedge stage_clk) begin
                work_next <= {remainder, work[9:0], digit};
                side_next <= stage_side[33*j +: 33];
            end

            if (j < STAGES - 1) begin : carry
                reg [19:0] divisor_next;
                reg [21:0] divisor3_next;

                always @(posedge stage_clk) begin
                    divisor_next <= divisor;
                    divisor3_next <= divisor3;
                end

                assign stage_divisor[20*(j+1) +: 20] = divisor_next;
                assign stage_divisor3[22*(j+1) +: 22] = divisor3_next;
            end

            always @(posedge clk) begin
                if (!rst_n)
                    valid <= 1'b0;
                else
                    valid <= stage_valid[j];
            end

            assign stage_valid[j+1] = valid;
            assign stage_work[32*(j+1) +: 32] = work_next;
            assign stage_side[33*(j+1) +: 33] = side_next;
        end
    endgenerate

    assign quotient_valid = stage_valid[STAGES];
    assign quotient = stage_work[32*STAGES +: 12];
    assign quotient_unity = stage_side[33*STAGES + 32];
    assign quotient_rgb = stage_side[33*STAGES +: 30];
    assign quotient_user = stage_side[33*STAGES + 30];
    assign quotient_last = stage_side[33*STAGES + 31];

endmodule

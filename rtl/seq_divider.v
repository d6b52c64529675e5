module seq_divider #(
    parameter DIVISOR_WIDTH  = 7,
    parameter QUOTIENT_WIDTH = 10
) (
    input  wire                                    clk,
    input  wire                                    rst_n,
    input  wire                                    scan_en,
    input  wire                                    clear,
    input  wire                                    start,
    input  wire [DIVISOR_WIDTH+QUOTIENT_WIDTH-1:0] dividend,
    input  wire [DIVISOR_WIDTH-1:0]                divisor,
    output wire                                    busy,
    output reg                                     done,
    output wire [QUOTIENT_WIDTH-1:0]               quotient
);

    localparam COUNT_WIDTH = $clog2(QUOTIENT_WIDTH + 1);
    localparam [COUNT_WIDTH-1:0] STEP_COUNT = QUOTIENT_WIDTH;

    reg [COUNT_WIDTH-1:0]    steps;
    reg [DIVISOR_WIDTH-1:0]  remainder;
    reg [QUOTIENT_WIDTH-1:0] bits;
    reg [DIVISOR_WIDTH-1:0]  divisor_held;

    assign busy = (steps != {COUNT_WIDTH{1'b0}});
    assign quotient = bits;

    // restoring step, one quotient bit a cycle
    wire [DIVISOR_WIDTH:0]   trial = {remainder, bits[QUOTIENT_WIDTH-1]};
    wire [DIVISOR_WIDTH+1:0] difference = {1'b0, trial} - {2'b00, divisor_held};
    wire                     fits = ~difference[DIVISOR_WIDTH+1];

    // the caller keeps the dividend below divisor << QUOTIENT_WIDTH, so the
    // upper part starts below the divisor and the remainder never overflows
    wire data_gclk;

    clock_gate u_cg_data (
        .clk     (clk),
        .en      (start | busy),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (data_gclk)
    );

    always @(posedge data_gclk) begin
        if (start) begin
            remainder <= dividend[DIVISOR_WIDTH+QUOTIENT_WIDTH-1:QUOTIENT_WIDTH];
            bits <= dividend[QUOTIENT_WIDTH-1:0];
            divisor_held <= divisor;
        end else begin
            remainder <= fits ? difference[DIVISOR_WIDTH-1:0] : trial[DIVISOR_WIDTH-1:0];
            bits <= {bits[QUOTIENT_WIDTH-2:0], fits};
        end
    end

    // step count
    wire ctrl_gclk;

    clock_gate u_cg_ctrl (
        .clk     (clk),
        .en      (start | busy | done | clear),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (ctrl_gclk)
    );

    always @(posedge ctrl_gclk) begin
        if (!rst_n) begin
            steps <= {COUNT_WIDTH{1'b0}};
            done <= 1'b0;
        end else if (clear) begin
            steps <= {COUNT_WIDTH{1'b0}};
            done <= 1'b0;
        end else begin
            done <= (steps == {{(COUNT_WIDTH-1){1'b0}}, 1'b1});
            if (start)
                steps <= STEP_COUNT;
            else if (busy)
                steps <= steps - {{(COUNT_WIDTH-1){1'b0}}, 1'b1};
        end
    end

endmodule

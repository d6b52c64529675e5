module up_window #(
    parameter TAPS_X = 4,
    parameter TAPS_Y = 4
) (
    input  wire                        clk,
    input  wire                        rst_n,
    input  wire                        scan_en,
    input  wire                        line_begin,
    input  wire                        column_step,
    input  wire                        cell_valid,
    input  wire                        cell_refill,
    input  wire [1:0]                  cell_row,
    input  wire [1:0]                  cell_col,
    input  wire [9:0]                  cell_base,
    input  wire [11:0]                 cell_gain,
    output wire [TAPS_X*TAPS_Y*10-1:0] tap_base,
    output wire [TAPS_X*TAPS_Y*12-1:0] tap_gain
);

    // a cell is {gain, base}, and slot TAPS_X holds the column loaded ahead
    localparam SLOTS = TAPS_X + 1;
    localparam CELL = 22;

    wire [CELL-1:0]              cell_word = {cell_gain, cell_base};
    wire [TAPS_Y*SLOTS*CELL-1:0] window;
    wire [TAPS_Y*3*CELL-1:0]     shadow;

    genvar t;
    genvar s;
    genvar c;
    generate
        for (t = 0; t < TAPS_Y; t = t + 1) begin : row
            localparam [1:0] ROW = t;

            wire [SLOTS*CELL-1:0] line_cells = window[t*SLOTS*CELL +: SLOTS*CELL];
            wire [3*CELL-1:0]     next_cells = shadow[t*3*CELL +: 3*CELL];
            wire                  used_clk;
            wire                  ahead_clk;

            // columns in use shift left by one at a column step
            clock_gate u_used_gate (
                .clk     (clk),
                .en      (line_begin | column_step),
                .rst_n   (rst_n),
                .test_en (scan_en),
                .gclk    (used_clk)
            );

            for (s = 0; s < TAPS_X; s = s + 1) begin : used
                localparam START = (s < TAPS_X - 1) ? 0 : 1;

                reg [CELL-1:0] value;

                always @(posedge used_clk) begin
                    if (line_begin)
                        value <= next_cells[START*CELL +: CELL];
                    else
                        value <= line_cells[(s+1)*CELL +: CELL];
                end

                assign window[(t*SLOTS+s)*CELL +: CELL] = value;
            end

            // column loaded ahead
            clock_gate u_ahead_gate (
                .clk     (clk),
                .en      (line_begin | (cell_valid & cell_refill & (cell_row == ROW))),
                .rst_n   (rst_n),
                .test_en (scan_en),
                .gclk    (ahead_clk)
            );

            reg [CELL-1:0] ahead_cell;

            always @(posedge ahead_clk) begin
                if (line_begin)
                    ahead_cell <= next_cells[2*CELL +: CELL];
                else
                    ahead_cell <= cell_word;
            end

            assign window[(t*SLOTS+TAPS_X)*CELL +: CELL] = ahead_cell;

            // next line columns 0 to 2
            for (c = 0; c < 3; c = c + 1) begin : shadow_cell
                localparam [1:0] COL = c;

                reg  [CELL-1:0] value;
                wire            shadow_clk;

                clock_gate u_shadow_gate (
                    .clk     (clk),
                    .en      (cell_valid & ~cell_refill & (cell_row == ROW) & (cell_col == COL)),
                    .rst_n   (rst_n),
                    .test_en (scan_en),
                    .gclk    (shadow_clk)
                );

                always @(posedge shadow_clk) begin
                    value <= cell_word;
                end

                assign shadow[(t*3+c)*CELL +: CELL] = value;
            end

            // taps of the pixel at P2
            for (s = 0; s < TAPS_X; s = s + 1) begin : tap
                localparam START = (s < TAPS_X - 1) ? 0 : 1;

                wire [CELL-1:0] picked = line_begin ? next_cells[START*CELL +: CELL] : (column_step ? line_cells[(s+1)*CELL +: CELL] : line_cells[s*CELL +: CELL]);

                assign tap_base[(t*TAPS_X+s)*10 +: 10] = picked[9:0];
                assign tap_gain[(t*TAPS_X+s)*12 +: 12] = picked[21:10];
            end
        end
    endgenerate

endmodule

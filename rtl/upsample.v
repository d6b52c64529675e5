module upsample #(
    parameter TAPS_X = 4,
    parameter TAPS_Y = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         p2_valid,
    input  wire [29:0]  p2_rgb,
    input  wire         p2_user,
    input  wire         p2_last,
    input  wire [9:0]   p2_luma,
    input  wire [10:0]  p2_x,
    input  wire [11:0]  p2_y,
    input  wire         p2_first,
    input  wire         up_prepare,
    input  wire         up_prep_grid,
    input  wire         up_prep_valid,
    output wire         up_ready,
    output wire [11:0]  up_ready_line,
    output wire         up_out_valid,
    output wire [29:0]  up_out_rgb,
    output wire         up_out_user,
    output wire         up_out_last,
    input  wire [395:0] cfg_curve,
    input  wire [511:0] cfg_range,
    input  wire [511:0] cfg_spatial,
    input  wire [10:0]  cfg_width,
    input  wire [11:0]  cfg_height,
    input  wire [10:0]  cfg_ratio,
    output wire         gs_rd_req,
    output wire         gs_rd_grid,
    output wire [1:0]   gs_rd_macro,
    output wire [7:0]   gs_rd_addr,
    input  wire         gs_rd_grant,
    input  wire [59:0]  gs_rd_data
);

    // cycles from p2_valid to up_out_valid
    localparam UP_LATENCY = 15;

    // cfg_spatial is read in the P2 cycle and cfg_range in the next one
    localparam UP_CFG_DRAIN = 2;

    localparam TAPS = TAPS_X * TAPS_Y;

    // window loads
    wire        line_begin;
    wire        column_step;
    wire        pixel_bypass;
    wire        issue_valid;
    wire [2:0]  issue_slot;
    wire        issue_refill;
    wire [1:0]  issue_row;
    wire [1:0]  issue_col;
    wire        issue_last;
    wire        kill_all;
    wire        kill_refill;
    wire        cell_valid;
    wire        cell_refill;
    wire [1:0]  cell_row;
    wire [1:0]  cell_col;
    wire        cell_last;
    wire [9:0]  cell_base;
    wire [11:0] cell_gain;

    up_fetch #(
        .TAPS_X (TAPS_X),
        .TAPS_Y (TAPS_Y)
    ) u_fetch (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .p2_valid      (p2_valid),
        .p2_x          (p2_x),
        .p2_y          (p2_y),
        .p2_first      (p2_first),
        .up_prepare    (up_prepare),
        .up_prep_grid  (up_prep_grid),
        .up_prep_valid (up_prep_valid),
        .up_ready      (up_ready),
        .up_ready_line (up_ready_line),
        .cfg_width     (cfg_width),
        .cfg_height    (cfg_height),
        .line_begin    (line_begin),
        .column_step   (column_step),
        .pixel_bypass  (pixel_bypass),
        .gs_rd_req     (gs_rd_req),
        .gs_rd_grid    (gs_rd_grid),
        .gs_rd_macro   (gs_rd_macro),
        .gs_rd_addr    (gs_rd_addr),
        .gs_rd_grant   (gs_rd_grant),
        .issue_valid   (issue_valid),
        .issue_slot    (issue_slot),
        .issue_refill  (issue_refill),
        .issue_row     (issue_row),
        .issue_col     (issue_col),
        .issue_last    (issue_last),
        .kill_all      (kill_all),
        .kill_refill   (kill_refill),
        .load_done     (cell_valid & ~cell_refill & cell_last)
    );

    up_cell_gain u_cell_gain (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .issue_valid  (issue_valid),
        .issue_slot   (issue_slot),
        .issue_refill (issue_refill),
        .issue_row    (issue_row),
        .issue_col    (issue_col),
        .issue_last   (issue_last),
        .kill_all     (kill_all),
        .kill_refill  (kill_refill),
        .gs_rd_data   (gs_rd_data),
        .cfg_curve    (cfg_curve),
        .cfg_ratio    (cfg_ratio),
        .cell_valid   (cell_valid),
        .cell_refill  (cell_refill),
        .cell_row     (cell_row),
        .cell_col     (cell_col),
        .cell_last    (cell_last),
        .cell_base    (cell_base),
        .cell_gain    (cell_gain)
    );

    // window and taps of the pixel at P2
    wire [TAPS*10-1:0] tap_base;
    wire [TAPS*12-1:0] tap_gain;

    up_window #(
        .TAPS_X (TAPS_X),
        .TAPS_Y (TAPS_Y)
    ) u_window (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .line_begin  (line_begin),
        .column_step (column_step),
        .cell_valid  (cell_valid),
        .cell_refill (cell_refill),
        .cell_row    (cell_row),
        .cell_col    (cell_col),
        .cell_base   (cell_base),
        .cell_gain   (cell_gain),
        .tap_base    (tap_base),
        .tap_gain    (tap_gain)
    );

    // pixel path
    wire               weight_valid;
    wire [TAPS*16-1:0] weight_value;
    wire [TAPS*12-1:0] weight_gain;
    wire [29:0]        weight_rgb;
    wire               weight_user;
    wire               weight_last;
    wire               weight_bypass;

    up_tap_weight #(
        .TAPS_X (TAPS_X),
        .TAPS_Y (TAPS_Y)
    ) u_tap_weight (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .p2_valid      (p2_valid),
        .p2_rgb        (p2_rgb),
        .p2_user       (p2_user),
        .p2_last       (p2_last),
        .p2_bypass     (pixel_bypass),
        .p2_luma       (p2_luma),
        .p2_x_low      (p2_x[4:0]),
        .p2_y_low      (p2_y[4:0]),
        .tap_base      (tap_base),
        .tap_gain      (tap_gain),
        .cfg_range     (cfg_range),
        .cfg_spatial   (cfg_spatial),
        .weight_valid  (weight_valid),
        .weight_value  (weight_value),
        .weight_gain   (weight_gain),
        .weight_rgb    (weight_rgb),
        .weight_user   (weight_user),
        .weight_last   (weight_last),
        .weight_bypass (weight_bypass)
    );

    wire        sum_valid;
    wire [31:0] sum_dividend;
    wire [19:0] sum_divisor;
    wire [21:0] sum_divisor3;
    wire        sum_unity;
    wire [29:0] sum_rgb;
    wire        sum_user;
    wire        sum_last;

    up_sum #(
        .TAPS_X (TAPS_X),
        .TAPS_Y (TAPS_Y)
    ) u_sum (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .weight_valid  (weight_valid),
        .weight_value  (weight_value),
        .weight_gain   (weight_gain),
        .weight_rgb    (weight_rgb),
        .weight_user   (weight_user),
        .weight_last   (weight_last),
        .weight_bypass (weight_bypass),
        .sum_valid     (sum_valid),
        .sum_dividend  (sum_dividend),
        .sum_divisor   (sum_divisor),
        .sum_divisor3  (sum_divisor3),
        .sum_unity     (sum_unity),
        .sum_rgb       (sum_rgb),
        .sum_user      (sum_user),
        .sum_last      (sum_last)
    );

    wire        quotient_valid;
    wire [11:0] quotient;
    wire        quotient_unity;
    wire [29:0] quotient_rgb;
    wire        quotient_user;
    wire        quotient_last;

    up_divide u_divide (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .sum_valid      (sum_valid),
        .sum_dividend   (sum_dividend),
        .sum_divisor    (sum_divisor),
        .sum_divisor3   (sum_divisor3),
        .sum_unity      (sum_unity),
        .sum_rgb        (sum_rgb),
        .sum_user       (sum_user),
        .sum_last       (sum_last),
        .quotient_valid (quotient_valid),
        .quotient       (quotient),
        .quotient_unity (quotient_unity),
        .quotient_rgb   (quotient_rgb),
        .quotient_user  (quotient_user),
        .quotient_last  (quotient_last)
    );

    up_scale u_scale (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .quotient_valid (quotient_valid),
        .quotient       (quotient),
        .quotient_unity (quotient_unity),
        .quotient_rgb   (quotient_rgb),
        .quotient_user  (quotient_user),
        .quotient_last  (quotient_last),
        .up_out_valid   (up_out_valid),
        .up_out_rgb     (up_out_rgb),
        .up_out_user    (up_out_user),
        .up_out_last    (up_out_last)
    );

endmodule

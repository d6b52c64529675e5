module up_fetch #(
    parameter TAPS_X = 4,
    parameter TAPS_Y = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        p2_valid,
    input  wire [10:0] p2_x,
    input  wire [11:0] p2_y,
    input  wire        p2_first,
    input  wire        up_prepare,
    input  wire        up_prep_grid,
    input  wire        up_prep_valid,
    output reg         up_ready,
    output reg  [11:0] up_ready_line,
    input  wire [10:0] cfg_width,
    input  wire [11:0] cfg_height,
    output wire        line_begin,
    output wire        column_step,
    output wire        pixel_bypass,
    output wire        gs_rd_req,
    output wire        gs_rd_grid,
    output wire [1:0]  gs_rd_macro,
    output wire [7:0]  gs_rd_addr,
    input  wire        gs_rd_grant,
    output wire        issue_valid,
    output wire [2:0]  issue_slot,
    output wire        issue_refill,
    output wire [1:0]  issue_row,
    output wire [1:0]  issue_col,
    output wire        issue_last,
    output wire        kill_all,
    output wire        kill_refill,
    input  wire        load_done
);

    // a new tap column enters where x + 16 - 16 * TAPS_X is a multiple of 32
    localparam [4:0] STEP_PHASE = (TAPS_X == 4) ? 5'd16 : 5'd0;
    localparam [4:0] BAND_PHASE = (TAPS_Y == 4) ? 5'd15 : 5'd31;
    localparam [1:0] LAST_ROW = (TAPS_Y == 4) ? 2'd3 : 2'd2;
    localparam       PTR = 13;

    // cell pointer {address, macro, slot}, with the slot below 6 and the macro below 3
    function automatic [12:0] cell_add;
        input [12:0] base;
        input [12:0] step;
        reg   [3:0]  slot_sum;
        reg   [2:0]  macro_sum;
        reg          slot_wrap;
        reg          macro_wrap;
        begin
            slot_sum = {1'b0, base[2:0]} + {1'b0, step[2:0]};
            slot_wrap = slot_sum > 4'd5;
            macro_sum = {1'b0, base[4:3]} + {1'b0, step[4:3]} + {2'd0, slot_wrap};
            macro_wrap = macro_sum > 3'd2;
            cell_add[2:0] = slot_wrap ? slot_sum[2:0] - 3'd6 : slot_sum[2:0];
            cell_add[4:3] = macro_wrap ? macro_sum[1:0] - 2'd3 : macro_sum[1:0];
            cell_add[12:5] = base[12:5] + step[12:5] + {7'd0, macro_wrap};
        end
    endfunction

    // pixel events
    assign line_begin = p2_valid & (p2_x == 11'd0);
    assign column_step = p2_valid & (p2_x[4:0] == STEP_PHASE) & (p2_x != 11'd0);

    // frame state
    reg  prep_valid;
    reg  prepared;
    reg  cur_valid;
    wire first_pixel = p2_valid & p2_first;
    wire prep_valid_now = up_prepare ? up_prep_valid : prep_valid;
    wire frame_valid = p2_first ? prep_valid_now : cur_valid;
    wire bypass_start = first_pixel & ~prep_valid_now & ~up_prepare;
    wire stop_loads = up_prepare | bypass_start;
    wire line_load = line_begin & ~stop_loads & (p2_first ? prep_valid_now : (cur_valid & ~prepared));
    wire refill_start = column_step & cur_valid & ~prepared & ~up_prepare;

    assign pixel_bypass = ~frame_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            prep_valid <= 1'b0;
            prepared <= 1'b0;
            cur_valid <= 1'b0;
        end else if (first_pixel) begin
            prep_valid <= 1'b0;
            prepared <= 1'b0;
            cur_valid <= prep_valid_now;
        end else if (up_prepare) begin
            prep_valid <= up_prep_valid;
            prepared <= 1'b1;
        end
    end

    // grid geometry
    reg        grid_sel;
    reg  [5:0] cols;
    reg  [5:0] cols_last;
    reg  [6:0] rows_last;
    wire       geometry_clk;

    clock_gate u_geometry_gate (
        .clk     (clk),
        .en      (up_prepare),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (geometry_clk)
    );

    always @(posedge geometry_clk) begin
        grid_sel <= up_prep_grid;
        cols <= cfg_width[10:5] + {5'd0, |cfg_width[4:0]};
        cols_last <= cfg_width[10:5] - {5'd0, ~|cfg_width[4:0]};
        rows_last <= cfg_height[11:5] - {6'd0, ~|cfg_height[4:0]};
    end

    // row stride from the column count digits
    reg        prepare_delay;
    reg [12:0] stride_mid;
    reg [12:0] stride_high;

    always @(posedge clk) begin
        if (!rst_n)
            prepare_delay <= 1'b0;
        else
            prepare_delay <= up_prepare;
    end

    always @(*) begin
        case (cols[3:2])
            2'd0: stride_mid = 13'd0;
            2'd1: stride_mid = {8'd0, 2'd0, 3'd4};
            2'd2: stride_mid = {8'd0, 2'd1, 3'd2};
            default: stride_mid = {8'd0, 2'd2, 3'd0};
        endcase
        case (cols[5:4])
            2'd0: stride_high = 13'd0;
            2'd1: stride_high = {8'd0, 2'd2, 3'd4};
            2'd2: stride_high = {8'd1, 2'd2, 3'd2};
            default: stride_high = {8'd2, 2'd2, 3'd0};
        endcase
    end

    wire [12:0] stride_next = cell_add(cell_add({10'd0, 1'b0, cols[1:0]}, stride_mid), stride_high);
    reg  [12:0] stride;
    wire        stride_clk;

    clock_gate u_stride_gate (
        .clk     (clk),
        .en      (prepare_delay),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (stride_clk)
    );

    always @(posedge stride_clk) begin
        stride <= stride_next;
    end

    // first cell of every window row
    reg  [PTR*TAPS_Y-1:0] row_start;
    reg  [6:0]            last_row;
    wire                  band_step = line_load & (p2_y[4:0] == BAND_PHASE);
    wire [12:0]           row_start_last = row_start[PTR*(TAPS_Y-1) +: PTR];
    wire                  row_clk;

    clock_gate u_row_gate (
        .clk     (clk),
        .en      (up_prepare | prepare_delay | band_step),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (row_clk)
    );

    always @(posedge row_clk) begin
        if (up_prepare) begin
            row_start <= {PTR*TAPS_Y{1'b0}};
            last_row <= 7'd1;
        end else if (prepare_delay) begin
            row_start[PTR*(TAPS_Y-1) +: PTR] <= stride_next;
        end else begin
            row_start[0 +: PTR*(TAPS_Y-1)] <= row_start[PTR +: PTR*(TAPS_Y-1)];
            last_row <= last_row + 7'd1;
            if (last_row < rows_last)
                row_start[PTR*(TAPS_Y-1) +: PTR] <= cell_add(row_start_last, stride);
        end
    end

    // line window and refill sequencers
    reg                   request_valid;
    reg  [12:0]           request_ptr;
    reg                   request_refill;
    reg  [1:0]            request_row;
    reg  [1:0]            request_col;
    reg                   request_last;
    reg                   refill_pending;
    reg  [1:0]            refill_row;
    reg  [5:0]            refill_col;
    wire [PTR*TAPS_Y-1:0] refill_ptr;
    reg                   shadow_pending;
    reg  [1:0]            shadow_row;
    reg  [1:0]            shadow_col;

    wire request_free = ~request_valid | gs_rd_grant | stop_loads | line_load | (line_begin & request_refill);
    wire request_hold = stop_loads | line_begin;
    wire take_refill = request_free & ~request_hold & refill_pending;
    wire take_shadow = request_free & ~request_hold & ~refill_pending & shadow_pending;
    wire take = take_refill | take_shadow;
    wire shadow_final = (shadow_row == LAST_ROW) & (shadow_col == 2'd2);
    wire refill_final = refill_row == LAST_ROW;
    wire column_open = refill_col < cols_last;

    wire [12:0] refill_candidate = refill_ptr[PTR*refill_row +: PTR];
    wire [12:0] shadow_candidate = cell_add(row_start[PTR*shadow_row +: PTR], {10'd0, 1'b0, shadow_col});

    always @(posedge clk) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
            refill_pending <= 1'b0;
            shadow_pending <= 1'b0;
        end else begin
            if (request_free)
                request_valid <= take;
            if (stop_loads | line_begin)
                refill_pending <= 1'b0;
            else if (refill_start)
                refill_pending <= 1'b1;
            else if (take_refill & refill_final)
                refill_pending <= 1'b0;
            if (stop_loads)
                shadow_pending <= up_prepare & up_prep_valid;
            else if (line_load)
                shadow_pending <= 1'b1;
            else if (take_shadow & shadow_final)
                shadow_pending <= 1'b0;
        end
    end

    // request register
    wire request_clk;

    clock_gate u_request_gate (
        .clk     (clk),
        .en      (take),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (request_clk)
    );

    // selects use the pending flags, so that the grant only reaches gate enables
    always @(posedge request_clk) begin
        request_ptr <= refill_pending ? refill_candidate : shadow_candidate;
        request_refill <= refill_pending;
        request_row <= refill_pending ? refill_row : shadow_row;
        request_col <= shadow_col;
        request_last <= ~refill_pending & shadow_final;
    end

    // shadow walk
    wire shadow_clk;

    clock_gate u_shadow_gate (
        .clk     (clk),
        .en      (stop_loads | line_load | take_shadow),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (shadow_clk)
    );

    always @(posedge shadow_clk) begin
        if (stop_loads | line_load) begin
            shadow_row <= 2'd0;
            shadow_col <= 2'd0;
        end else if (shadow_col == 2'd2) begin
            shadow_row <= shadow_row + 2'd1;
            shadow_col <= 2'd0;
        end else begin
            shadow_col <= shadow_col + 2'd1;
        end
    end

    // refill walk, clamped at the last column
    wire refill_row_clk;
    wire refill_col_clk;

    clock_gate u_refill_row_gate (
        .clk     (clk),
        .en      (refill_start | take_refill),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (refill_row_clk)
    );

    always @(posedge refill_row_clk) begin
        if (refill_start)
            refill_row <= 2'd0;
        else
            refill_row <= refill_row + 2'd1;
    end

    clock_gate u_refill_col_gate (
        .clk     (clk),
        .en      (line_load | (take_refill & refill_final & column_open)),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (refill_col_clk)
    );

    always @(posedge refill_col_clk) begin
        if (line_load)
            refill_col <= 6'd3;
        else
            refill_col <= refill_col + 6'd1;
    end

    genvar t;
    generate
        for (t = 0; t < TAPS_Y; t = t + 1) begin : refill
            localparam [1:0] ROW = t;

            reg  [12:0] pointer;
            wire        pointer_clk;

            clock_gate u_pointer_gate (
                .clk     (clk),
                .en      (line_load | (take_refill & (refill_row == ROW) & column_open)),
                .rst_n   (rst_n),
                .test_en (scan_en),
                .gclk    (pointer_clk)
            );

            always @(posedge pointer_clk) begin
                if (line_load)
                    pointer <= cell_add(row_start[PTR*t +: PTR], 13'd3);
                else
                    pointer <= cell_add(pointer, 13'd1);
            end

            assign refill_ptr[PTR*t +: PTR] = pointer;
        end
    endgenerate

    // grid read and issue
    assign gs_rd_req = request_valid;
    assign gs_rd_grid = grid_sel;
    assign gs_rd_macro = request_ptr[4:3];
    assign gs_rd_addr = request_ptr[12:5];

    assign kill_all = stop_loads;
    assign kill_refill = line_begin;
    assign issue_valid = request_valid & gs_rd_grant & ~kill_all & ~(kill_refill & request_refill);
    assign issue_slot = request_ptr[2:0];
    assign issue_refill = request_refill;
    assign issue_row = request_row;
    assign issue_col = request_col;
    assign issue_last = request_last;

    // readiness toward frame control
    reg  [11:0] prep_line;
    wire        line_clk;

    clock_gate u_line_gate (
        .clk     (clk),
        .en      (up_prepare | line_load),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (line_clk)
    );

    always @(posedge line_clk) begin
        if (up_prepare)
            prep_line <= 12'd0;
        else
            prep_line <= p2_y + 12'd1;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            up_ready <= 1'b1;
            up_ready_line <= 12'hfff;
        end else if (up_prepare) begin
            up_ready <= ~up_prep_valid;
            up_ready_line <= up_prep_valid ? 12'd0 : 12'hfff;
        end else if (bypass_start) begin
            up_ready <= 1'b1;
            up_ready_line <= 12'hfff;
        end else if (load_done) begin
            up_ready <= 1'b1;
            up_ready_line <= prep_line;
        end
    end

endmodule

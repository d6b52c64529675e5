module bilateral (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         flt_frame_start,
    input  wire         flt_keep_old,
    input  wire         flt_wr_grid,
    input  wire [47:0]  cfg_kernel,
    input  wire [511:0] cfg_range,
    input  wire [10:0]  cfg_width,
    input  wire [11:0]  cfg_height,

    input  wire [6:0]   ds_rows_done,
    input  wire         ds_frame_done,
    input  wire         ds_prev_done,

    output wire         win_ren,
    output wire [5:0]   win_raddr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0]  win_rdata,
    /* verilator lint_on UNUSEDSIGNAL */

    output reg          gs_wr_en,
    output wire         gs_wr_grid,
    output reg  [1:0]   gs_wr_macro,
    output reg  [7:0]   gs_wr_addr,
    output wire [59:0]  gs_wr_data
);

    localparam S_IDLE  = 2'd0;
    localparam S_WAIT  = 2'd1;
    localparam S_RUN   = 2'd2;
    localparam S_DRAIN = 2'd3;

    // next word and position of a packed cell
    function [5:0] next_cell;
        input [2:0] word;
        input [2:0] pos;
        begin
            if (pos == 3'd5)
                next_cell = {word + 3'd1, 3'd0};
            else
                next_cell = {word, pos + 3'd1};
        end
    endfunction

    // kernel class of a tap from its place in the 5 x 5 window
    function [2:0] tap_class;
        input [2:0] dx;
        input [2:0] dy;
        reg   [1:0] ax;
        reg   [1:0] ay;
        reg   [1:0] near;
        reg   [1:0] far;
        begin
            ax = (dx >= 3'd2) ? dx[1:0] - 2'd2 : 2'd2 - dx[1:0];
            ay = (dy >= 3'd2) ? dy[1:0] - 2'd2 : 2'd2 - dy[1:0];
            near = (ax < ay) ? ax : ay;
            far = (ax < ay) ? ay : ax;
            if (far == 2'd2)
                tap_class = 3'd3 + {1'b0, near};
            else if (far == 2'd1)
                tap_class = 3'd1 + {1'b0, near};
            else
                tap_class = 3'd0;
        end
    endfunction

    reg [1:0] state;
    reg       pending;
    reg       use_prev;
    reg [6:0] row;
    reg [5:0] col;
    reg [2:0] centre_word;
    reg [2:0] centre_pos;
    reg [2:0] base_word;
    reg [2:0] base_pos;
    reg       tap_centre;
    reg [2:0] tap_dx;
    reg [2:0] tap_dy;
    reg [2:0] tap_word;
    reg [2:0] tap_pos;
    reg       gs_wr_last;

    // filter copy of the configuration
    reg [47:0]  kernel_table;
    reg [511:0] range_table;
    reg [5:0]   cols_last;
    reg [6:0]   rows_last;
    reg         grid;

    reg       pending_grid;

    // frame hand-over
    wire finishing = (state == S_DRAIN) & gs_wr_en & gs_wr_last;
    wire busy = (state != S_IDLE) & ~finishing;
    wire start_now = flt_frame_start & (~busy | ~flt_keep_old | pending);
    wire start_later = flt_frame_start & ~start_now;
    wire start_pending = finishing & pending & ~flt_frame_start;
    wire load = start_now | start_pending;

    wire cfg_gclk;

    clock_gate u_cg_cfg (
        .clk     (clk),
        .en      (load),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (cfg_gclk)
    );

    // the active range table follows the rest of a commit by a cycle
    reg range_copy;

    always @(posedge clk) begin
        if (!rst_n)
            range_copy <= 1'b0;
        else
            range_copy <= load;
    end

    wire range_gclk;

    clock_gate u_cg_range (
        .clk     (clk),
        .en      (range_copy),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (range_gclk)
    );

    always @(posedge range_gclk) begin
        range_table <= cfg_range;
    end

    always @(posedge cfg_gclk) begin
        kernel_table <= cfg_kernel;
        cols_last <= cfg_width[10:5] - {5'd0, ~|cfg_width[4:0]};
        rows_last <= cfg_height[11:5] - {6'd0, ~|cfg_height[4:0]};
    end

    always @(posedge cfg_gclk) begin
        if (!rst_n)
            grid <= 1'b0;
        else
            grid <= start_now ? flt_wr_grid : pending_grid;
    end

    // a frame started while the previous one is still being filtered waits
    // for it. only the last row of the previous frame can still be on its
    // way then, so that frame waits for ds_prev_done instead of a row count.
    wire defer_gclk;

    clock_gate u_cg_defer (
        .clk     (clk),
        .en      (start_later),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (defer_gclk)
    );

    always @(posedge defer_gclk) begin
        pending_grid <= flt_wr_grid;
    end

    // rows in the window memory
    wire [7:0] rows_needed = {1'b0, row} + 8'd3;
    wire       row_ready = use_prev ? ds_prev_done : (ds_frame_done | ({1'b0, ds_rows_done} >= rows_needed));

    // tap reads, centre first, then the other 24 column by column
    wire       issuing = (state == S_RUN);
    wire [7:0] tap_row = {1'b0, row} + {5'd0, tap_dy} - 8'd2;
    wire [6:0] tap_col = {1'b0, col} + {4'd0, tap_dx} - 7'd2;
    wire       row_inside = ~tap_row[7] & (tap_row[6:0] <= rows_last);
    wire       col_inside = ~tap_col[6] & (tap_col[5:0] <= cols_last);
    wire       tap_inside = tap_centre | (row_inside & col_inside);
    wire       tap_last = ~tap_centre & (tap_dx == 3'd4) & (tap_dy == 3'd4);
    wire       row_end = (col == cols_last);
    wire       frame_end = row_end & (row == rows_last);
    wire [2:0] read_slot = tap_centre ? row[2:0] : tap_row[2:0];
    wire [2:0] read_word = tap_centre ? centre_word : tap_word;
    wire [2:0] read_pos = tap_centre ? centre_pos : tap_pos;

    assign win_ren = issuing & tap_inside;
    assign win_raddr = issuing ? {read_slot, read_word} : 6'd0;

    // pipeline valid bits
    reg p1_valid;
    reg p2_valid;
    reg p3_valid;
    reg p4_valid;
    reg p5_valid;
    reg sum_done;

    wire divider_done;
    wire flush = start_now;

    wire ctrl_gclk;

    clock_gate u_cg_ctrl (
        .clk     (clk),
        .en      (flt_frame_start | (state != S_IDLE)),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (ctrl_gclk)
    );

    always @(posedge ctrl_gclk) begin
        if (!rst_n) begin
            state <= S_IDLE;
            pending <= 1'b0;
            use_prev <= 1'b0;
        end else begin
            if (load) begin
                state <= S_WAIT;
                pending <= 1'b0;
                use_prev <= 1'b0;
            end else begin
                if (start_later) begin
                    pending <= 1'b1;
                    use_prev <= 1'b1;
                end

                case (state)
                    S_WAIT: begin
                        if (row_ready)
                            state <= S_RUN;
                    end
                    S_RUN: begin
                        if (tap_last & frame_end)
                            state <= S_DRAIN;
                        else if (tap_last & row_end)
                            state <= S_WAIT;
                    end
                    S_DRAIN: begin
                        if (finishing)
                            state <= S_IDLE;
                    end
                    default: begin
                        state <= S_IDLE;
                    end
                endcase
            end
        end
    end

    // cell and tap counters
    always @(posedge ctrl_gclk) begin
        if (load) begin
            row <= 7'd0;
            col <= 6'd0;
            centre_word <= 3'd0;
            centre_pos <= 3'd0;
            base_word <= 3'd0;
            base_pos <= 3'd0;
            tap_centre <= 1'b1;
        end else if (issuing) begin
            if (tap_centre) begin
                tap_centre <= 1'b0;
                tap_dx <= 3'd0;
                tap_dy <= 3'd0;
                tap_word <= base_word;
                tap_pos <= base_pos;
            end else if (tap_last) begin
                tap_centre <= 1'b1;
                if (row_end) begin
                    row <= row + 7'd1;
                    col <= 6'd0;
                    centre_word <= 3'd0;
                    centre_pos <= 3'd0;
                    base_word <= 3'd0;
                    base_pos <= 3'd0;
                end else begin
                    col <= col + 6'd1;
                    {centre_word, centre_pos} <= next_cell(centre_word, centre_pos);
                    if (col >= 6'd2)
                        {base_word, base_pos} <= next_cell(base_word, base_pos);
                end
            end else if (tap_dy == 3'd4) begin
                tap_dy <= 3'd0;
                tap_dx <= tap_dx + 3'd1;
                if (~tap_col[6])
                    {tap_word, tap_pos} <= next_cell(tap_word, tap_pos);
            end else if (tap_dx == 3'd2 && tap_dy == 3'd1) begin
                tap_dy <= 3'd3;
            end else begin
                tap_dy <= tap_dy + 3'd1;
            end
        end
    end

    // stage 1: read data, range index
    reg       p1_inside;
    reg [2:0] p1_pos;
    reg [2:0] p1_class;
    reg       p1_centre;
    reg       p1_last;
    reg       p1_row_end;
    reg       p1_frame_end;

    wire p1_gclk;

    clock_gate u_cg_p1 (
        .clk     (clk),
        .en      (issuing),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (p1_gclk)
    );

    always @(posedge p1_gclk) begin
        p1_inside <= tap_inside;
        p1_pos <= read_pos;
        p1_class <= tap_centre ? 3'd0 : tap_class(tap_dx, tap_dy);
        p1_centre <= tap_centre;
        p1_last <= tap_last;
        p1_row_end <= row_end;
        p1_frame_end <= frame_end;
    end

    reg [9:0] read_value;

    always @(*) begin
        case (p1_pos)
            3'd0:    read_value = win_rdata[9:0];
            3'd1:    read_value = win_rdata[19:10];
            3'd2:    read_value = win_rdata[29:20];
            3'd3:    read_value = win_rdata[39:30];
            3'd4:    read_value = win_rdata[49:40];
            default: read_value = win_rdata[59:50];
        endcase
    end

    // taps outside the grid are not read and get zero weight
    reg  [9:0] centre_value;
    wire [9:0] tap_value = p1_inside ? read_value : 10'd0;
    wire [9:0] above = tap_value - centre_value;
    wire [9:0] below = centre_value - tap_value;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [9:0] distance = (tap_value >= centre_value) ? above : below;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [5:0] range_index = p1_centre ? 6'd0 : distance[9:4];

    wire centre_gclk;

    clock_gate u_cg_centre (
        .clk     (clk),
        .en      (p1_valid & p1_centre),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (centre_gclk)
    );

    always @(posedge centre_gclk) begin
        centre_value <= tap_value;
    end

    // cell results, held until the division ends
    reg [9:0] cell_centre;
    reg       cell_row_end;
    reg       cell_frame_end;

    wire cell_gclk;

    clock_gate u_cg_cell (
        .clk     (clk),
        .en      (p1_valid & p1_last),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (cell_gclk)
    );

    always @(posedge cell_gclk) begin
        cell_centre <= centre_value;
        cell_row_end <= p1_row_end;
        cell_frame_end <= p1_frame_end;
    end

    // stage 2: table reads
    reg [9:0] p2_value;
    reg [5:0] p2_index;
    reg [2:0] p2_class;
    reg       p2_inside;
    reg       p2_first;
    reg       p2_last;

    wire p2_gclk;

    clock_gate u_cg_p2 (
        .clk     (clk),
        .en      (p1_valid),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (p2_gclk)
    );

    always @(posedge p2_gclk) begin
        p2_value <= tap_value;
        p2_index <= range_index;
        p2_class <= p1_class;
        p2_inside <= p1_inside;
        p2_first <= p1_centre;
        p2_last <= p1_last;
    end

    wire [7:0] range_entry = range_table[{p2_index, 3'b000} +: 8];
    wire [7:0] range_weight = (range_entry == 8'd0) ? 8'd1 : range_entry;
    reg  [7:0] kernel_entry;

    always @(*) begin
        case (p2_class)
            3'd0:    kernel_entry = kernel_table[7:0];
            3'd1:    kernel_entry = kernel_table[15:8];
            3'd2:    kernel_entry = kernel_table[23:16];
            3'd3:    kernel_entry = kernel_table[31:24];
            3'd4:    kernel_entry = kernel_table[39:32];
            default: kernel_entry = kernel_table[47:40];
        endcase
    end

    // stage 3: tap weight
    reg [7:0] p3_range;
    reg [7:0] p3_kernel;
    reg [9:0] p3_value;
    reg       p3_inside;
    reg       p3_first;
    reg       p3_last;

    wire p3_gclk;

    clock_gate u_cg_p3 (
        .clk     (clk),
        .en      (p2_valid),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (p3_gclk)
    );

    always @(posedge p3_gclk) begin
        p3_range <= range_weight;
        p3_kernel <= kernel_entry;
        p3_value <= p2_value;
        p3_inside <= p2_inside;
        p3_first <= p2_first;
        p3_last <= p2_last;
    end

    wire [15:0] weight = p3_inside ? p3_kernel * p3_range : 16'd0;

    // stage 4: weight times value, in two halves
    reg [15:0] p4_weight;
    reg [9:0]  p4_value;
    reg        p4_first;
    reg        p4_last;

    wire p4_gclk;

    clock_gate u_cg_p4 (
        .clk     (clk),
        .en      (p3_valid),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (p4_gclk)
    );

    always @(posedge p4_gclk) begin
        p4_weight <= weight;
        p4_value <= p3_value;
        p4_first <= p3_first;
        p4_last <= p3_last;
    end

    wire [20:0] product_low = p4_weight * p4_value[4:0];
    wire [20:0] product_high = p4_weight * p4_value[9:5];

    // stage 5: sums
    reg [20:0] p5_low;
    reg [20:0] p5_high;
    reg [15:0] p5_weight;
    reg        p5_first;
    reg        p5_last;

    wire p5_gclk;

    clock_gate u_cg_p5 (
        .clk     (clk),
        .en      (p4_valid),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (p5_gclk)
    );

    always @(posedge p5_gclk) begin
        p5_low <= product_low;
        p5_high <= product_high;
        p5_weight <= p4_weight;
        p5_first <= p4_first;
        p5_last <= p4_last;
    end

    always @(posedge ctrl_gclk) begin
        if (!rst_n) begin
            p1_valid <= 1'b0;
            p2_valid <= 1'b0;
            p3_valid <= 1'b0;
            p4_valid <= 1'b0;
            p5_valid <= 1'b0;
            sum_done <= 1'b0;
        end else begin
            p1_valid <= issuing & ~flush;
            p2_valid <= p1_valid & ~flush;
            p3_valid <= p2_valid & ~flush;
            p4_valid <= p3_valid & ~flush;
            p5_valid <= p4_valid & ~flush;
            sum_done <= p5_valid & p5_last & ~flush;
        end
    end

    reg  [30:0] numerator;
    reg  [20:0] denominator;
    wire [30:0] numerator_held = p5_first ? 31'd0 : numerator;
    wire [20:0] denominator_held = p5_first ? 21'd0 : denominator;

    wire sum_gclk;

    clock_gate u_cg_sum (
        .clk     (clk),
        .en      (p5_valid),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (sum_gclk)
    );

    always @(posedge sum_gclk) begin
        numerator <= numerator_held + {10'd0, p5_low} + {5'd0, p5_high, 5'd0};
        denominator <= denominator_held + {5'd0, p5_weight};
    end

    // division, (num + den / 2) / den
    // the divider takes the sums in the cycle after the last tap, which is
    // also the last cycle before the first tap of the next cell replaces them
    wire [9:0] quotient;
    reg        zero_weight;

    seq_divider #(
        .DIVISOR_WIDTH  (21),
        .QUOTIENT_WIDTH (10)
    ) u_divider (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .clear    (flush),
        .start    (sum_done),
        .dividend (numerator + {11'd0, denominator[20:1]}),
        .divisor  (denominator),
        .busy     (),
        .done     (divider_done),
        .quotient (quotient)
    );

    wire zero_gclk;

    clock_gate u_cg_zero (
        .clk     (clk),
        .en      (sum_done),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (zero_gclk)
    );

    always @(posedge zero_gclk) begin
        zero_weight <= (denominator == 21'd0);
    end

    wire [9:0] base_value = zero_weight ? cell_centre : quotient;

    // grid words, packed across rows
    // the last cell of a row also writes its word when it is not full, and
    // the word is kept so that the next row rewrites it with all its cells
    reg  [2:0]  pack_pos;
    reg  [1:0]  pack_macro;
    reg  [7:0]  pack_addr;
    reg  [59:0] word;
    reg  [59:0] word_next;

    wire word_full = (pack_pos == 3'd5);

    integer field;

    always @(*) begin
        for (field = 0; field < 6; field = field + 1) begin
            if (pack_pos == field[2:0])
                word_next[10*field +: 10] = base_value;
            else if (pack_pos == 3'd0)
                word_next[10*field +: 10] = 10'd0;
            else
                word_next[10*field +: 10] = word[10*field +: 10];
        end
    end

    wire pack_gclk;

    clock_gate u_cg_pack (
        .clk     (clk),
        .en      (divider_done | load),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (pack_gclk)
    );

    always @(posedge pack_gclk) begin
        if (load) begin
            pack_pos <= 3'd0;
            pack_macro <= 2'd0;
            pack_addr <= 8'd0;
        end else begin
            pack_pos <= word_full ? 3'd0 : pack_pos + 3'd1;
            if (word_full) begin
                pack_macro <= (pack_macro == 2'd2) ? 2'd0 : pack_macro + 2'd1;
                if (pack_macro == 2'd2)
                    pack_addr <= pack_addr + 8'd1;
            end
        end
    end

    wire word_gclk;

    clock_gate u_cg_word (
        .clk     (clk),
        .en      (divider_done),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (word_gclk)
    );

    always @(posedge word_gclk) begin
        word <= word_next;
        gs_wr_macro <= pack_macro;
        gs_wr_addr <= pack_addr;
    end

    always @(posedge ctrl_gclk) begin
        if (!rst_n) begin
            gs_wr_en <= 1'b0;
            gs_wr_last <= 1'b0;
        end else begin
            gs_wr_en <= divider_done & (word_full | cell_row_end) & ~flush;
            gs_wr_last <= cell_frame_end;
        end
    end

    assign gs_wr_grid = grid;
    assign gs_wr_data = word;

endmodule

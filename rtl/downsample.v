module downsample (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        p2_valid,
    input  wire [9:0]  p2_luma,
    input  wire [10:0] p2_x,
    input  wire [11:0] p2_y,
    input  wire        p2_first,
    input  wire [10:0] cfg_width,
    input  wire [11:0] cfg_height,

    output wire        win_wen,
    output wire [5:0]  win_waddr,
    output wire [63:0] win_wdata,

    output reg  [6:0]  ds_rows_done,
    output reg         ds_frame_done,
    output reg         ds_prev_done
);

    // panel size
    wire frame_start = p2_valid & p2_first;

    reg  [10:0] last_x_held;
    reg  [11:0] last_y_held;
    wire [10:0] last_x = frame_start ? cfg_width - 11'd1 : last_x_held;
    wire [11:0] last_y = frame_start ? cfg_height - 12'd1 : last_y_held;

    wire size_gclk;

    clock_gate u_cg_size (
        .clk     (clk),
        .en      (frame_start),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (size_gclk)
    );

    always @(posedge size_gclk) begin
        last_x_held <= last_x;
        last_y_held <= last_y;
    end

    // pixel position
    // the fixed limit keeps row words below address 180 whatever the width
    wire in_panel = (p2_x <= last_x) & (p2_y <= last_y) & (p2_x < 11'd1440);
    wire pixel = p2_valid & in_panel;
    wire right_edge = (p2_x == last_x);
    wire bottom_edge = (p2_y == last_y);
    wire group_end = pixel & ((p2_x[2:0] == 3'd7) | right_edge);
    wire frame_end = pixel & right_edge & bottom_edge;

    // control state
    reg        measure_tag;
    reg        ended;
    reg        b_valid;
    reg        c_valid;
    reg        d_valid;
    reg        e_valid;
    reg        q_valid;
    reg        write_valid;
    reg        write_line_end;
    reg        write_frame_end;
    reg        write_tag;

    wire       divider_busy;
    wire       divider_done;

    // a frame that did not reach its last pixel leaves nothing worth
    // finishing, so its tokens are dropped at the next first pixel. the tail
    // of a complete frame runs on beside the next frame, which is safe because
    // every token carries its own slot, row flags and frame tag.
    wire flush = frame_start & ~ended;

    // per-line block sums of the current group of eight pixels
    reg  [11:0] block_sum0;
    reg  [11:0] block_sum1;
    wire [11:0] block_held = p2_x[2] ? block_sum1 : block_sum0;
    wire [11:0] block_next = (p2_x[1:0] == 2'd0 ? 12'd0 : block_held) + {2'b00, p2_luma};

    wire sum_gclk;

    clock_gate u_cg_sum (
        .clk     (clk),
        .en      (pixel),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (sum_gclk)
    );

    always @(posedge sum_gclk) begin
        if (p2_x[2])
            block_sum1 <= block_next;
        else
            block_sum0 <= block_next;
    end

    // stage b: group token, row word read
    reg [11:0] b_sum0;
    reg [11:0] b_sum1;
    reg [7:0]  b_word;
    reg        b_x2;
    reg [1:0]  b_line;
    reg [2:0]  b_block_row;
    reg [2:0]  b_slot;
    reg        b_cell_end;
    reg        b_line_end;
    reg        b_last_block_row;
    reg        b_frame_end;
    reg        b_tag;

    wire b_gclk;

    clock_gate u_cg_b (
        .clk     (clk),
        .en      (group_end),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (b_gclk)
    );

    always @(posedge b_gclk) begin
        b_sum0 <= p2_x[2] ? block_sum0 : block_next;
        b_sum1 <= p2_x[2] ? block_next : 12'd0;
        b_word <= p2_x[10:3];
        b_x2 <= p2_x[2];
        b_line <= p2_y[1:0];
        b_block_row <= p2_y[4:2];
        b_slot <= p2_y[7:5];
        b_cell_end <= right_edge | (p2_x[4:2] == 3'd7);
        b_line_end <= right_edge;
        b_last_block_row <= (p2_y[4:2] == 3'd7) | bottom_edge;
        b_frame_end <= right_edge & bottom_edge;
        b_tag <= measure_tag ^ frame_start;
    end

    // stage c: row sums, cell sum read
    reg [11:0] c_sum0;
    reg [11:0] c_sum1;
    reg [7:0]  c_word;
    reg        c_x2;
    reg [1:0]  c_line;
    reg [2:0]  c_block_row;
    reg [2:0]  c_slot;
    reg        c_cell_end;
    reg        c_line_end;
    reg        c_last_block_row;
    reg        c_frame_end;
    reg        c_tag;

    wire c_gclk;

    clock_gate u_cg_c (
        .clk     (clk),
        .en      (b_valid),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (c_gclk)
    );

    always @(posedge c_gclk) begin
        c_sum0 <= b_sum0;
        c_sum1 <= b_sum1;
        c_word <= b_word;
        c_x2 <= b_x2;
        c_line <= b_line;
        c_block_row <= b_block_row;
        c_slot <= b_slot;
        c_cell_end <= b_cell_end;
        c_line_end <= b_line_end;
        c_last_block_row <= b_last_block_row;
        c_frame_end <= b_frame_end;
        c_tag <= b_tag;
    end

    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] acc_rdata;
    /* verilator lint_on UNUSEDSIGNAL */

    wire        c_first_line = (c_line == 2'd0);
    wire [13:0] old_sum0 = c_first_line ? 14'd0 : acc_rdata[13:0];
    wire [13:0] old_sum1 = c_first_line ? 14'd0 : acc_rdata[27:14];

    // stage d: row word write back, or block means on the fourth line
    reg [13:0] d_sum0;
    reg [13:0] d_sum1;
    reg [7:0]  d_word;
    reg        d_x2;
    reg        d_fourth_line;
    reg [2:0]  d_block_row;
    reg [2:0]  d_slot;
    reg        d_cell_end;
    reg        d_line_end;
    reg        d_last_block_row;
    reg        d_frame_end;
    reg        d_tag;

    wire d_gclk;

    clock_gate u_cg_d (
        .clk     (clk),
        .en      (c_valid),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (d_gclk)
    );

    always @(posedge d_gclk) begin
        d_sum0 <= old_sum0 + {2'b00, c_sum0};
        d_sum1 <= old_sum1 + {2'b00, c_sum1};
        d_word <= c_word;
        d_x2 <= c_x2;
        d_fourth_line <= (c_line == 2'd3);
        d_block_row <= c_block_row;
        d_slot <= c_slot;
        d_cell_end <= c_cell_end;
        d_line_end <= c_line_end;
        d_last_block_row <= c_last_block_row;
        d_frame_end <= c_frame_end;
        d_tag <= c_tag;
    end

    // block means, (s + 8) >> 4
    wire [9:0]  mean0 = d_sum0[13:4] + {9'd0, d_sum0[3]};
    wire [9:0]  mean1 = d_sum1[13:4] + {9'd0, d_sum1[3]};
    wire        d_means = d_valid & d_fourth_line;

    // running sum of the block means of one cell in this block row
    reg  [12:0] cell_part;
    reg  [15:0] cell_stored;
    wire [12:0] cell_part_held = (d_word[1:0] == 2'd0) ? 13'd0 : cell_part;

    wire part_gclk;

    clock_gate u_cg_part (
        .clk     (clk),
        .en      (d_means),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (part_gclk)
    );

    always @(posedge part_gclk) begin
        cell_part <= cell_part_held + {3'd0, mean0} + {3'd0, mean1};
        cell_stored <= acc_rdata[15:0];
    end

    // blocks present in the cell
    wire [6:0] blocks_x = {4'd0, d_word[1:0], d_x2} + 7'd1;
    wire [6:0] blocks_y = {4'd0, d_block_row} + 7'd1;
    wire [6:0] blocks = blocks_x * blocks_y;

    // stage e: cell sum update, or the cell total on its last block row
    reg [5:0]  e_cell;
    reg        e_first_block_row;
    reg        e_last_block_row;
    reg [6:0]  e_blocks;
    reg        e_line_end;
    reg [2:0]  e_slot;
    reg        e_frame_end;
    reg        e_tag;

    wire e_load = d_means & d_cell_end;
    wire e_gclk;

    clock_gate u_cg_e (
        .clk     (clk),
        .en      (e_load),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (e_gclk)
    );

    always @(posedge e_gclk) begin
        e_cell <= d_word[7:2];
        e_first_block_row <= (d_block_row == 3'd0);
        e_last_block_row <= d_last_block_row;
        e_blocks <= blocks;
        e_line_end <= d_line_end;
        e_slot <= d_slot;
        e_frame_end <= d_frame_end;
        e_tag <= d_tag;
    end

    wire [15:0] cell_total = {3'd0, cell_part} + (e_first_block_row ? 16'd0 : cell_stored);

    // row accumulator port
    // a token reads its row word in stage b, the cell sum in c and writes in
    // d or e. group ends are at least four pixels apart, so two tokens never
    // access the macro in the same cycle.
    wire       row_read = b_valid & (b_line != 2'd0);
    wire       cell_read = c_valid & (c_line == 2'd3) & c_cell_end & (c_block_row != 3'd0);
    wire       row_write = d_valid & ~d_fourth_line;
    wire       cell_write = e_valid & ~e_last_block_row;
    wire       acc_ce = row_read | cell_read | row_write | cell_write;
    wire       acc_we = row_write | cell_write;
    reg  [7:0] acc_addr;
    reg [31:0] acc_wdata;

    always @(*) begin
        if (row_read)
            acc_addr = b_word;
        else if (cell_read)
            acc_addr = {2'b11, c_word[7:2]};
        else if (row_write)
            acc_addr = d_word;
        else
            acc_addr = {2'b11, e_cell};
    end

    always @(*) begin
        if (row_write)
            acc_wdata = {4'd0, d_sum1, d_sum0};
        else
            acc_wdata = {16'd0, cell_total};
    end

    sram_256x32 u_row_acc (
        .clk   (clk),
        .ce    (acc_ce),
        .we    (acc_we),
        .addr  (acc_addr),
        .wdata (acc_wdata),
        .rdata (acc_rdata)
    );

    // stage q: cell waiting for the divider
    reg [16:0] q_dividend;
    reg [6:0]  q_blocks;
    reg        q_line_end;
    reg        q_first_cell;
    reg [2:0]  q_slot;
    reg        q_frame_end;
    reg        q_tag;

    wire q_load = e_valid & e_last_block_row;
    wire q_gclk;

    clock_gate u_cg_q (
        .clk     (clk),
        .en      (q_load),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (q_gclk)
    );

    always @(posedge q_gclk) begin
        q_dividend <= {1'b0, cell_total} + {11'd0, e_blocks[6:1]};
        q_blocks <= e_blocks;
        q_line_end <= e_line_end;
        q_first_cell <= (e_cell == 6'd0);
        q_slot <= e_slot;
        q_frame_end <= e_frame_end;
        q_tag <= e_tag;
    end

    // cell mean, (t + n / 2) / n
    wire       divider_start = q_valid & ~divider_busy;
    wire [9:0] cell_mean;

    seq_divider #(
        .DIVISOR_WIDTH  (7),
        .QUOTIENT_WIDTH (10)
    ) u_divider (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .clear    (flush),
        .start    (divider_start),
        .dividend (q_dividend),
        .divisor  (q_blocks),
        .busy     (divider_busy),
        .done     (divider_done),
        .quotient (cell_mean)
    );

    reg       m_line_end;
    reg       m_first_cell;
    reg [2:0] m_slot;
    reg       m_frame_end;
    reg       m_tag;

    wire m_gclk;

    clock_gate u_cg_m (
        .clk     (clk),
        .en      (divider_start),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (m_gclk)
    );

    always @(posedge m_gclk) begin
        m_line_end <= q_line_end;
        m_first_cell <= q_first_cell;
        m_slot <= q_slot;
        m_frame_end <= q_frame_end;
        m_tag <= q_tag;
    end

    // packing, six cells a word, eight words a grid row
    reg  [2:0]  pack_pos;
    reg  [2:0]  pack_word;
    reg  [59:0] word;
    reg  [5:0]  write_addr;
    reg  [59:0] word_next;

    wire [2:0] cell_pos = m_first_cell ? 3'd0 : pack_pos;
    wire [2:0] cell_word = m_first_cell ? 3'd0 : pack_word;
    wire       word_full = (cell_pos == 3'd5);

    integer field;

    always @(*) begin
        for (field = 0; field < 6; field = field + 1) begin
            if (cell_pos == field[2:0])
                word_next[10*field +: 10] = cell_mean;
            else if (cell_pos == 3'd0)
                word_next[10*field +: 10] = 10'd0;
            else
                word_next[10*field +: 10] = word[10*field +: 10];
        end
    end

    wire pack_gclk;

    clock_gate u_cg_pack (
        .clk     (clk),
        .en      (divider_done),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (pack_gclk)
    );

    always @(posedge pack_gclk) begin
        word <= word_next;
        write_addr <= {m_slot, cell_word};
        pack_pos <= (word_full | m_line_end) ? 3'd0 : cell_pos + 3'd1;
        pack_word <= m_line_end ? 3'd0 : cell_word + {2'd0, word_full};
    end

    assign win_wen = write_valid;
    assign win_waddr = write_addr;
    assign win_wdata = {4'd0, word};

    // valid bits and row status
    wire row_written = write_valid & write_line_end;
    wire row_current = (write_tag == measure_tag);

    wire ctrl_gclk;

    clock_gate u_cg_ctrl (
        .clk     (clk),
        .en      (p2_valid | b_valid | c_valid | d_valid | e_valid | q_valid | divider_done | write_valid),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (ctrl_gclk)
    );

    always @(posedge ctrl_gclk) begin
        if (!rst_n) begin
            measure_tag <= 1'b0;
            ended <= 1'b0;
            b_valid <= 1'b0;
            c_valid <= 1'b0;
            d_valid <= 1'b0;
            e_valid <= 1'b0;
            q_valid <= 1'b0;
            write_valid <= 1'b0;
            write_line_end <= 1'b0;
            write_frame_end <= 1'b0;
            write_tag <= 1'b0;
            ds_rows_done <= 7'd0;
            ds_frame_done <= 1'b0;
            ds_prev_done <= 1'b0;
        end else begin
            if (frame_start)
                measure_tag <= ~measure_tag;

            if (frame_start)
                ended <= 1'b0;
            else if (frame_end)
                ended <= 1'b1;

            b_valid <= group_end;
            c_valid <= b_valid & ~flush;
            d_valid <= c_valid & ~flush;
            e_valid <= e_load & ~flush;

            if (flush)
                q_valid <= 1'b0;
            else if (q_load)
                q_valid <= 1'b1;
            else if (divider_start)
                q_valid <= 1'b0;

            write_valid <= divider_done & (word_full | m_line_end) & ~flush;
            write_line_end <= m_line_end;
            write_frame_end <= m_frame_end;
            write_tag <= m_tag;

            if (frame_start) begin
                ds_rows_done <= 7'd0;
                ds_frame_done <= 1'b0;
                ds_prev_done <= ds_frame_done | (row_written & row_current & write_frame_end);
            end else if (row_written & row_current) begin
                ds_rows_done <= ds_rows_done + 7'd1;
                ds_frame_done <= write_frame_end;
            end else if (row_written & write_frame_end) begin
                ds_prev_done <= 1'b1;
            end
        end
    end

endmodule

module frame_ctl #(
    parameter CFG_DRAIN = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        p1_valid,
    input  wire        p1_user,
    input  wire        p1_last,
    output wire [10:0] p1_x,
    output wire [11:0] p1_y,
    output wire        p1_first,

    input  wire        p2_valid,
    input  wire        p2_first,

    output wire        fc_open,
    output wire        fc_line_ok,
    output wire        fc_gap_allow,
    output wire        fc_last_stop,

    input  wire [10:0] cfg_width,
    input  wire [11:0] cfg_height,
    input  wire        cfg_pending,
    output wire        cfg_load,

    output wire        up_prepare,
    output wire        up_prep_grid,
    output wire        up_prep_valid,
    input  wire        up_ready,
    input  wire [11:0] up_ready_line,

    output wire        flt_frame_start,
    output wire        flt_keep_old,
    output wire        flt_wr_grid
);

    localparam [2:0] S_OPEN = 3'd0;
    localparam [2:0] S_LOAD = 3'd1;
    localparam [2:0] S_PREP = 3'd2;
    localparam [2:0] S_READY = 3'd3;
    localparam [2:0] S_IDLE = 3'd4;

    // the last pixel has left every stage that reads the configuration
    // once the counter is back at zero
    localparam [2:0] DRAIN_START = (CFG_DRAIN > 1) ? CFG_DRAIN - 1 : 0;

    // After reset the first load waits until a commit request that was
    // already high has passed the synchronizer, so it applies to the first frame.
    localparam [2:0] RESET_WAIT = 3'd3;

    reg [2:0]  state;
    reg [2:0]  drain_count;
    reg [10:0] x_next;
    reg [11:0] y_next;
    reg        well_formed;
    reg        wr_grid;
    reg        frame_valid;
    reg        prep_valid;
    reg        last_well_formed;
    reg [10:0] last_width;
    reg [11:0] last_height;

    wire open = (state == S_OPEN);

    // position of the pixel in P1
    wire p1_start = p1_valid & (p1_user | ~open);
    wire p1_cont = p1_valid & ~p1_start;
    wire early = p1_start & open;

    wire on_last_line = (y_next == cfg_height - 12'd1);
    wire before_last_line = (y_next == cfg_height - 12'd2);
    wire line_full = (x_next == cfg_width - 11'd1);
    wire p1_end = p1_cont & p1_last & on_last_line;

    assign p1_x = p1_start ? 11'd0 : x_next;
    assign p1_y = p1_start ? 12'd0 : y_next;
    assign p1_first = p1_start;

    wire [10:0] x_step = (p1_x == 11'd2047) ? p1_x : p1_x + 11'd1;

    // counters and frame record
    wire count_clk;

    clock_gate u_cg_count (
        .clk     (clk),
        .en      (p1_valid),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (count_clk)
    );

    always @(posedge count_clk) begin
        if (!rst_n) begin
            x_next <= 11'd0;
            y_next <= 12'd0;
            well_formed <= 1'b0;
            wr_grid <= 1'b1;
            frame_valid <= 1'b0;
        end else begin
            x_next <= p1_last ? 11'd0 : x_step;
            y_next <= p1_last ? p1_y + 12'd1 : p1_y;
            if (p1_start) begin
                well_formed <= p1_user & ~p1_last;
                wr_grid <= ~wr_grid;
                frame_valid <= ~open & prep_valid;
            end else if (p1_last) begin
                well_formed <= well_formed & line_full;
            end
        end
    end

    wire record_clk;

    clock_gate u_cg_record (
        .clk     (clk),
        .en      (p1_end | early),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (record_clk)
    );

    always @(posedge record_clk) begin
        if (!rst_n) begin
            last_well_formed <= 1'b0;
            last_width <= 11'd0;
            last_height <= 12'd0;
        end else begin
            last_well_formed <= p1_end & well_formed & line_full;
            last_width <= cfg_width;
            last_height <= cfg_height;
        end
    end

    // gap sequence
    wire drained = (drain_count == 3'd0);
    wire load_now = (state == S_LOAD) & ~p1_valid & cfg_pending & drained;

    assign cfg_load = (early | load_now) & cfg_pending;

    assign up_prepare = (state == S_PREP);
    assign up_prep_grid = wr_grid;
    assign up_prep_valid = last_well_formed & (last_width == cfg_width) & (last_height == cfg_height);

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= S_LOAD;
            drain_count <= RESET_WAIT;
            prep_valid <= 1'b0;
        end else begin
            if (p1_end)
                drain_count <= DRAIN_START;
            else if (!drained)
                drain_count <= drain_count - 3'd1;

            if (up_prepare)
                prep_valid <= up_prep_valid;

            if (p1_start) begin
                state <= S_OPEN;
            end else begin
                case (state)
                    S_OPEN:
                        if (p1_end)
                            state <= cfg_pending ? S_LOAD : S_PREP;
                    S_LOAD:
                        if (drained)
                            state <= S_PREP;
                    S_PREP:
                        state <= S_READY;
                    S_READY:
                        if (up_ready)
                            state <= cfg_pending ? S_LOAD : S_IDLE;
                    S_IDLE:
                        if (cfg_pending)
                            state <= S_LOAD;
                    default:
                        state <= S_LOAD;
                endcase
            end
        end
    end

    // view from the input port, with the pixel in P1 counted
    wire open_after = p1_valid ? ~p1_end : open;
    wire valid_after = p1_start ? ~open & prep_valid : frame_valid;
    wire line_step = p1_cont & p1_last;
    wire last_line_after = ~p1_start & (line_step ? before_last_line : on_last_line);

    // window of the next line, compared before the P1 pixel is counted
    wire ready_zero = (up_ready_line == 12'd0);
    wire ready_low = (up_ready_line[11:1] == 11'd0);
    wire line_ahead = (y_next > up_ready_line);
    wire line_at = (y_next >= up_ready_line);
    wire line_below = ({1'b0, y_next} + 13'd1 >= {1'b0, up_ready_line});

    wire start_short = p1_last & ready_zero;
    wire start_edge = p1_last ? ready_low : ready_zero;
    wire window_short = p1_start ? start_short : line_step ? line_at : line_ahead;
    wire window_edge = p1_start ? start_edge : line_step ? line_below : line_at;
    wire gap_stop = prep_valid & ready_zero;

    assign fc_open = open_after;
    assign fc_line_ok = ~(valid_after & window_short);
    assign fc_gap_allow = ((state == S_IDLE) | ((state == S_READY) & up_ready)) & ~cfg_pending;
    assign fc_last_stop = open_after ? last_line_after | (valid_after & window_edge) : gap_stop;

    // filter start
    assign flt_frame_start = p2_valid & p2_first;
    assign flt_keep_old = frame_valid;
    assign flt_wr_grid = wr_grid;

endmodule

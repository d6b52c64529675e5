module up_cell_gain (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         issue_valid,
    input  wire [2:0]   issue_slot,
    input  wire         issue_refill,
    input  wire [1:0]   issue_row,
    input  wire [1:0]   issue_col,
    input  wire         issue_last,
    input  wire         kill_all,
    input  wire         kill_refill,
    input  wire [59:0]  gs_rd_data,
    input  wire [395:0] cfg_curve,
    input  wire [10:0]  cfg_ratio,
    output wire         cell_valid,
    output wire         cell_refill,
    output wire [1:0]   cell_row,
    output wire [1:0]   cell_col,
    output wire         cell_last,
    output wire [9:0]   cell_base,
    output wire [11:0]  cell_gain
);

    // destination tag {refill, row, col, last}
    reg        sram_valid;
    reg        data_valid;
    reg        lookup_valid;
    reg        blend_valid;
    reg        scale_valid;
    reg [2:0]  sram_slot;
    reg [5:0]  sram_tag;
    reg [2:0]  data_slot;
    reg [5:0]  data_tag;
    reg [5:0]  lookup_tag;
    reg [5:0]  blend_tag;
    reg [5:0]  scale_tag;

    wire [5:0] issue_tag = {issue_refill, issue_row, issue_col, issue_last};

    // a line start drops refills, a new frame drops everything
    wire sram_keep = sram_valid & ~kill_all & ~(kill_refill & sram_tag[5]);
    wire data_keep = data_valid & ~kill_all & ~(kill_refill & data_tag[5]);
    wire lookup_keep = lookup_valid & ~kill_all & ~(kill_refill & lookup_tag[5]);
    wire blend_keep = blend_valid & ~kill_all & ~(kill_refill & blend_tag[5]);
    wire scale_keep = scale_valid & ~kill_all & ~(kill_refill & scale_tag[5]);

    always @(posedge clk) begin
        if (!rst_n) begin
            sram_valid <= 1'b0;
            data_valid <= 1'b0;
            lookup_valid <= 1'b0;
            blend_valid <= 1'b0;
            scale_valid <= 1'b0;
        end else begin
            sram_valid <= issue_valid;
            data_valid <= sram_keep;
            lookup_valid <= data_keep;
            blend_valid <= lookup_keep;
            scale_valid <= blend_keep;
        end
    end

    // tags beside the macro read
    wire sram_clk;
    wire data_clk;

    clock_gate u_sram_gate (
        .clk     (clk),
        .en      (issue_valid),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (sram_clk)
    );

    clock_gate u_data_gate (
        .clk     (clk),
        .en      (sram_valid),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (data_clk)
    );

    always @(posedge sram_clk) begin
        sram_slot <= issue_slot;
        sram_tag <= issue_tag;
    end

    always @(posedge data_clk) begin
        data_slot <= sram_slot;
        data_tag <= sram_tag;
    end

    // cell of the word and its curve segment
    reg  [9:0] word_cell;

    always @(*) begin
        case (data_slot)
            3'd0: word_cell = gs_rd_data[9:0];
            3'd1: word_cell = gs_rd_data[19:10];
            3'd2: word_cell = gs_rd_data[29:20];
            3'd3: word_cell = gs_rd_data[39:30];
            3'd4: word_cell = gs_rd_data[49:40];
            default: word_cell = gs_rd_data[59:50];
        endcase
    end

    wire [4:0]  segment = word_cell[9:5];
    wire [4:0]  fraction = word_cell[4:0];
    wire [11:0] point_low = cfg_curve[12*segment +: 12];
    wire [11:0] point_high = cfg_curve[12*segment + 12 +: 12];

    reg  [9:0]  lookup_base;
    reg  [4:0]  lookup_fraction;
    reg  [5:0]  lookup_complement;
    reg  [11:0] lookup_low;
    reg  [11:0] lookup_high;
    wire        lookup_clk;

    clock_gate u_lookup_gate (
        .clk     (clk),
        .en      (data_valid),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (lookup_clk)
    );

    always @(posedge lookup_clk) begin
        lookup_tag <= data_tag;
        lookup_base <= word_cell;
        lookup_fraction <= fraction;
        lookup_complement <= 6'd32 - {1'b0, fraction};
        lookup_low <= point_low;
        lookup_high <= point_high;
    end

    // c0 + ((c1 - c0) * f + 16) >> 5 without the signed difference, less 1024
    wire [17:0] blend_sum = lookup_low * lookup_complement + lookup_high * lookup_fraction + 18'd16 - 18'd32768;

    reg  [9:0]  blend_base;
    reg  [12:0] blend_excess;
    wire        blend_clk;

    clock_gate u_blend_gate (
        .clk     (clk),
        .en      (lookup_valid),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (blend_clk)
    );

    always @(posedge blend_clk) begin
        blend_tag <= lookup_tag;
        blend_base <= lookup_base;
        blend_excess <= blend_sum[17:5];
    end

    // dimming ratio, with 1024 * 1024 + 512 folded in before the shift
    wire signed [24:0] scale_sum = $signed(blend_excess) * $signed({1'b0, cfg_ratio}) + 25'sd1049088;

    reg  [9:0]  scale_base;
    reg  [24:0] scale_value;
    wire        scale_clk;

    clock_gate u_scale_gate (
        .clk     (clk),
        .en      (blend_valid),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (scale_clk)
    );

    always @(posedge scale_clk) begin
        scale_tag <= blend_tag;
        scale_base <= blend_base;
        scale_value <= scale_sum;
    end

    // clamp to 0 .. 4095
    wire below = scale_value[24];
    wire above = |scale_value[23:22];

    assign cell_gain = below ? 12'd0 : (above ? 12'hfff : scale_value[21:10]);
    assign cell_base = scale_base;
    assign cell_valid = scale_keep;
    assign cell_refill = scale_tag[5];
    assign cell_row = scale_tag[4:3];
    assign cell_col = scale_tag[2:1];
    assign cell_last = scale_tag[0];

endmodule

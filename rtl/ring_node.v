module ring_node (
    input  wire         clk,
    input  wire         port_rst_n,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [3:0]   ring_node_id,
    input  wire         ring_in_valid,
    input  wire [7:0]   ring_in_data,
    output reg          ring_out_valid,
    output reg  [7:0]   ring_out_data,
    output wire [395:0] stg_curve,
    output wire [511:0] stg_range,
    output wire [511:0] stg_spatial,
    output wire [47:0]  stg_kernel,
    output wire [10:0]  stg_width,
    output wire [11:0]  stg_height,
    output wire [10:0]  stg_ratio,
    output reg          commit_req,
    input  wire         commit_ack
);

    // input stages
    // Neither stage has a reset. A byte that arrives in the first cycle after
    // the ring reset rises reaches the parser as it leaves reset.
    reg       in_valid_1;
    reg [7:0] in_data_1;
    reg       in_valid_2;
    reg [7:0] in_data_2;
    reg [3:0] node_id;

    always @(posedge clk) begin
        in_valid_1 <= ring_in_valid;
        in_data_1 <= ring_in_data;
        in_valid_2 <= in_valid_1;
        in_data_2 <= in_data_1;
        node_id <= ring_node_id;
    end

    // packet parser
    wire      parse_gclk;
    reg [1:0] byte_count;
    reg       packet_match;
    reg       packet_write;
    reg [7:0] address;
    reg [3:0] data_high;

    clock_gate u_parse_gate (
        .clk     (clk),
        .en      (in_valid_2),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (parse_gclk)
    );

    always @(posedge parse_gclk) begin
        if (!rst_n)
            byte_count <= 2'd0;
        else
            byte_count <= byte_count + 2'd1;
    end

    always @(posedge parse_gclk) begin
        if (byte_count == 2'd0) begin
            packet_match <= in_data_2[7:4] == node_id;
            packet_write <= in_data_2[3];
        end
        if (byte_count == 2'd1)
            address <= in_data_2;
        if (byte_count == 2'd2)
            data_high <= in_data_2[3:0];
    end

    wire byte_valid = in_valid_2 & rst_n;
    wire own_packet = byte_valid & packet_match;
    wire read_high = own_packet & ~packet_write & (byte_count == 2'd2);
    wire read_low = own_packet & ~packet_write & (byte_count == 2'd3);
    wire write_strobe = own_packet & packet_write & (byte_count == 2'd3);
    wire [11:0] write_data = {data_high, in_data_2};

    // address decode
    wire curve_hit = (address[7:6] == 2'd0) & (address[5:0] <= 6'd32);
    wire range_hit = address[7:6] == 2'd1;
    wire spatial_hit = address[7:6] == 2'd2;
    wire kernel_hit = (address[7:3] == 5'b11000) & (address[2:0] <= 3'd5);
    wire width_hit = address == 8'hc8;
    wire height_hit = address == 8'hc9;
    wire ratio_hit = address == 8'hca;
    wire ctrl_hit = address == 8'hd0;
    wire staging_hit = curve_hit | range_hit | spatial_hit | kernel_hit | width_hit | height_hit | ratio_hit;

    // commit handshake
    wire ack_sync;

    sync_2ff u_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (commit_ack),
        .q     (ack_sync)
    );

    wire pending = commit_req | ack_sync;
    wire staging_write = write_strobe & staging_hit & ~pending;
    wire refuse = write_strobe & staging_hit & pending;
    wire ctrl_write = write_strobe & ctrl_hit;

    always @(posedge clk) begin
        if (!rst_n)
            commit_req <= 1'b0;
        else if (ack_sync)
            commit_req <= 1'b0;
        else if (ctrl_write & write_data[0] & ~pending)
            commit_req <= 1'b1;
    end

    reg refused;

    always @(posedge clk) begin
        if (!rst_n)
            refused <= 1'b0;
        else if (refuse)
            refused <= 1'b1;
        else if (ctrl_write & write_data[1])
            refused <= 1'b0;
    end

    // The staging copy is reset only once the request is low, one cycle after
    // a ring reset withdraws it, because clk can still be loading from the
    // staging bus for up to three of its cycles after the request falls.
    wire staging_clear = ~rst_n & ~commit_req;
    wire staging_rst_n = ~staging_clear;

    // width and height limits
    wire [10:0] width_written = {write_data[10:2], 2'b00};
    wire [11:0] height_written = {write_data[11:2], 2'b00};
    reg  [10:0] width_limited;
    reg  [11:0] height_limited;

    always @(*) begin
        if (width_written < 11'd128)
            width_limited = 11'd128;
        else if (width_written > 11'd1440)
            width_limited = 11'd1440;
        else
            width_limited = width_written;
    end

    always @(*) begin
        if (height_written < 12'd160)
            height_limited = 12'd160;
        else if (height_written > 12'd3200)
            height_limited = 12'd3200;
        else
            height_limited = height_written;
    end

    // staging copy, one gate per register
    genvar k;

    generate
        for (k = 0; k < 33; k = k + 1) begin : g_curve
            localparam [7:0] ADDRESS = k;
            wire       gclk;
            reg [11:0] value;

            clock_gate u_gate (
                .clk     (clk),
                .en      (staging_write & (address == ADDRESS)),
                .rst_n   (staging_rst_n),
                .test_en (scan_en),
                .gclk    (gclk)
            );

            always @(posedge gclk) begin
                if (staging_clear)
                    value <= 12'h400;
                else
                    value <= write_data;
            end

            assign stg_curve[12*k+11:12*k] = value;
        end

        for (k = 0; k < 64; k = k + 1) begin : g_range
            localparam [7:0] ADDRESS = 8'h40 + k;
            wire      gclk;
            reg [7:0] value;

            clock_gate u_gate (
                .clk     (clk),
                .en      (staging_write & (address == ADDRESS)),
                .rst_n   (staging_rst_n),
                .test_en (scan_en),
                .gclk    (gclk)
            );

            always @(posedge gclk) begin
                if (staging_clear)
                    value <= 8'hff;
                else
                    value <= write_data[7:0];
            end

            assign stg_range[8*k+7:8*k] = value;
        end

        for (k = 0; k < 64; k = k + 1) begin : g_spatial
            localparam [7:0] ADDRESS = 8'h80 + k;
            wire      gclk;
            reg [7:0] value;

            clock_gate u_gate (
                .clk     (clk),
                .en      (staging_write & (address == ADDRESS)),
                .rst_n   (staging_rst_n),
                .test_en (scan_en),
                .gclk    (gclk)
            );

            always @(posedge gclk) begin
                if (staging_clear)
                    value <= 8'hff;
                else
                    value <= write_data[7:0];
            end

            assign stg_spatial[8*k+7:8*k] = value;
        end

        for (k = 0; k < 6; k = k + 1) begin : g_kernel
            localparam [7:0] ADDRESS = 8'hc0 + k;
            wire      gclk;
            reg [7:0] value;

            clock_gate u_gate (
                .clk     (clk),
                .en      (staging_write & (address == ADDRESS)),
                .rst_n   (staging_rst_n),
                .test_en (scan_en),
                .gclk    (gclk)
            );

            always @(posedge gclk) begin
                if (staging_clear)
                    value <= 8'hff;
                else
                    value <= write_data[7:0];
            end

            assign stg_kernel[8*k+7:8*k] = value;
        end
    endgenerate

    wire       width_gclk;
    wire       height_gclk;
    wire       ratio_gclk;
    reg [10:0] width;
    reg [11:0] height;
    reg [10:0] ratio;

    clock_gate u_width_gate (
        .clk     (clk),
        .en      (staging_write & width_hit),
        .rst_n   (staging_rst_n),
        .test_en (scan_en),
        .gclk    (width_gclk)
    );

    clock_gate u_height_gate (
        .clk     (clk),
        .en      (staging_write & height_hit),
        .rst_n   (staging_rst_n),
        .test_en (scan_en),
        .gclk    (height_gclk)
    );

    clock_gate u_ratio_gate (
        .clk     (clk),
        .en      (staging_write & ratio_hit),
        .rst_n   (staging_rst_n),
        .test_en (scan_en),
        .gclk    (ratio_gclk)
    );

    always @(posedge width_gclk) begin
        if (staging_clear)
            width <= 11'd1440;
        else
            width <= width_limited;
    end

    always @(posedge height_gclk) begin
        if (staging_clear)
            height <= 12'd3200;
        else
            height <= height_limited;
    end

    always @(posedge ratio_gclk) begin
        if (staging_clear)
            ratio <= 11'h400;
        else
            ratio <= write_data[10:0];
    end

    assign stg_width = width;
    assign stg_height = height;
    assign stg_ratio = ratio;

    // read mux
    wire [767:0] curve_table = {372'd0, stg_curve};
    wire [11:0]  curve_read = curve_table[12*address[5:0] +: 12];
    wire [7:0]   range_read = stg_range[8*address[5:0] +: 8];
    wire [7:0]   spatial_read = stg_spatial[8*address[5:0] +: 8];
    reg  [15:0]  upper_read;
    reg  [15:0]  read_value;

    always @(*) begin
        case (address[5:0])
            6'h00: upper_read = {8'd0, stg_kernel[7:0]};
            6'h01: upper_read = {8'd0, stg_kernel[15:8]};
            6'h02: upper_read = {8'd0, stg_kernel[23:16]};
            6'h03: upper_read = {8'd0, stg_kernel[31:24]};
            6'h04: upper_read = {8'd0, stg_kernel[39:32]};
            6'h05: upper_read = {8'd0, stg_kernel[47:40]};
            6'h08: upper_read = {5'd0, width};
            6'h09: upper_read = {4'd0, height};
            6'h0a: upper_read = {5'd0, ratio};
            6'h10: upper_read = {14'd0, refused, pending};
            default: upper_read = 16'd0;
        endcase
    end

    always @(*) begin
        case (address[7:6])
            2'd0: read_value = {4'd0, curve_read};
            2'd1: read_value = {8'd0, range_read};
            2'd2: read_value = {8'd0, spatial_read};
            default: read_value = upper_read;
        endcase
    end

    // ring output
    always @(posedge clk) begin
        if (!port_rst_n)
            ring_out_valid <= 1'b0;
        else
            ring_out_valid <= in_valid_2 & rst_n;
    end

    always @(posedge clk) begin
        if (read_high)
            ring_out_data <= read_value[15:8];
        else if (read_low)
            ring_out_data <= read_value[7:0];
        else
            ring_out_data <= in_data_2;
    end

endmodule

module cfg_sync (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         commit_req,
    output reg          commit_ack,
    output wire         cfg_pending,
    input  wire         cfg_load,
    input  wire [395:0] stg_curve,
    input  wire [511:0] stg_range,
    input  wire [511:0] stg_spatial,
    input  wire [47:0]  stg_kernel,
    input  wire [10:0]  stg_width,
    input  wire [11:0]  stg_height,
    input  wire [10:0]  stg_ratio,
    output reg  [395:0] cfg_curve,
    output reg  [511:0] cfg_range,
    output reg  [511:0] cfg_spatial,
    output reg  [47:0]  cfg_kernel,
    output reg  [10:0]  cfg_width,
    output reg  [11:0]  cfg_height,
    output reg  [10:0]  cfg_ratio
);

    // commit handshake
    wire request_sync;

    sync_2ff u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (commit_req),
        .q     (request_sync)
    );

    assign cfg_pending = request_sync & ~commit_ack;

    wire load = cfg_load & cfg_pending;

    always @(posedge clk) begin
        if (!rst_n)
            commit_ack <= 1'b0;
        else if (load)
            commit_ack <= 1'b1;
        else if (!request_sync)
            commit_ack <= 1'b0;
    end

    // The upsampler reads the range table one stage after the other tables, so
    // the range table is loaded a cycle later. A commit loaded at an early TUSER
    // then leaves the old frame's last pixel on the old table.
    reg range_load;

    always @(posedge clk) begin
        if (!rst_n)
            range_load <= 1'b0;
        else
            range_load <= load;
    end

    // active copy, one gate per field
    // The staging bus crosses from ring_clk here. It is held still while the
    // request is high, and the gates open only on a synchronized request.
    wire curve_gclk;
    wire range_gclk;
    wire spatial_gclk;
    wire kernel_gclk;
    wire size_gclk;

    clock_gate u_curve_gate (
        .clk     (clk),
        .en      (load),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (curve_gclk)
    );

    clock_gate u_range_gate (
        .clk     (clk),
        .en      (range_load),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (range_gclk)
    );

    clock_gate u_spatial_gate (
        .clk     (clk),
        .en      (load),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (spatial_gclk)
    );

    clock_gate u_kernel_gate (
        .clk     (clk),
        .en      (load),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (kernel_gclk)
    );

    clock_gate u_size_gate (
        .clk     (clk),
        .en      (load),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (size_gclk)
    );

    always @(posedge curve_gclk) begin
        if (!rst_n)
            cfg_curve <= {33{12'h400}};
        else
            cfg_curve <= stg_curve;
    end

    always @(posedge range_gclk) begin
        if (!rst_n)
            cfg_range <= {64{8'hff}};
        else
            cfg_range <= stg_range;
    end

    always @(posedge spatial_gclk) begin
        if (!rst_n)
            cfg_spatial <= {64{8'hff}};
        else
            cfg_spatial <= stg_spatial;
    end

    always @(posedge kernel_gclk) begin
        if (!rst_n)
            cfg_kernel <= {6{8'hff}};
        else
            cfg_kernel <= stg_kernel;
    end

    always @(posedge size_gclk) begin
        if (!rst_n) begin
            cfg_width <= 11'd1440;
            cfg_height <= 12'd3200;
            cfg_ratio <= 11'h400;
        end else begin
            cfg_width <= stg_width;
            cfg_height <= stg_height;
            cfg_ratio <= stg_ratio;
        end
    end

endmodule

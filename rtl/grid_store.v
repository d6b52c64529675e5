module grid_store (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        gs_wr_en,
    input  wire        gs_wr_grid,
    input  wire [1:0]  gs_wr_macro,
    input  wire [7:0]  gs_wr_addr,
    input  wire [59:0] gs_wr_data,
    input  wire        gs_rd_req,
    input  wire        gs_rd_grid,
    input  wire [1:0]  gs_rd_macro,
    input  wire [7:0]  gs_rd_addr,
    output wire        gs_rd_grant,
    output wire [59:0] gs_rd_data
);

    // write wins a shared macro
    wire write_blocks = gs_wr_en & (gs_wr_grid == gs_rd_grid) & (gs_wr_macro == gs_rd_macro);

    assign gs_rd_grant = gs_rd_req & ~write_blocks;

    // macro of the read in flight
    reg       read_issued;
    reg       read_grid;
    reg [1:0] read_macro;
    wire      select_clk;

    clock_gate u_select_gate (
        .clk     (clk),
        .en      (gs_rd_grant),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (select_clk)
    );

    always @(posedge clk) begin
        if (!rst_n)
            read_issued <= 1'b0;
        else
            read_issued <= gs_rd_grant;
    end

    always @(posedge select_clk) begin
        read_grid <= gs_rd_grid;
        read_macro <= gs_rd_macro;
    end

    // six macros, grid-major
    wire [6*64-1:0] macro_rdata;
    wire [6*60-1:0] macro_pick;

    genvar g;
    genvar m;
    generate
        for (g = 0; g < 2; g = g + 1) begin : grid
            for (m = 0; m < 3; m = m + 1) begin : bank
                wire write_hit = gs_wr_en & (gs_wr_grid == g) & (gs_wr_macro == m);
                wire read_hit = gs_rd_grant & (gs_rd_grid == g) & (gs_rd_macro == m);
                wire read_selected = (read_grid == g) & (read_macro == m);

                sram_256x64 u_sram (
                    .clk   (clk),
                    .ce    (write_hit | read_hit),
                    .we    (write_hit),
                    .addr  (write_hit ? gs_wr_addr : gs_rd_addr),
                    .wdata ({4'd0, gs_wr_data}),
                    .rdata (macro_rdata[(3*g+m)*64 +: 64])
                );

                assign macro_pick[(3*g+m)*60 +: 60] = read_selected ? macro_rdata[(3*g+m)*64 +: 60] : 60'd0;
            end
        end
    endgenerate

    // read data register
    reg  [59:0] read_data;
    wire        data_clk;

    clock_gate u_data_gate (
        .clk     (clk),
        .en      (read_issued),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (data_clk)
    );

    always @(posedge data_clk) begin
        read_data <= macro_pick[0 +: 60] | macro_pick[60 +: 60] | macro_pick[120 +: 60] | macro_pick[180 +: 60] | macro_pick[240 +: 60] | macro_pick[300 +: 60];
    end

    assign gs_rd_data = read_data;

endmodule

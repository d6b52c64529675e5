module pix_out #(
    parameter BUF_DEPTH = 21
) (
    input  wire        clk,
    input  wire        port_rst_n,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        up_out_valid,
    input  wire [29:0] up_out_rgb,
    input  wire        up_out_user,
    input  wire        up_out_last,

    output reg         m_axis_tvalid,
    input  wire        m_axis_tready,
    output reg  [29:0] m_axis_tdata,
    output reg         m_axis_tuser,
    output reg         m_axis_tlast,

    output reg         credit_return
);

    localparam PW = $clog2(BUF_DEPTH);
    localparam CW = $clog2(BUF_DEPTH + 1);
    localparam SLOTS = 1 << PW;
    localparam integer LAST = BUF_DEPTH - 1;
    localparam [PW-1:0] LAST_SLOT = LAST[PW-1:0];

    reg [PW-1:0] write_ptr;
    reg [PW-1:0] read_ptr;
    reg [CW-1:0] count;

    // entries, written at the write pointer on every input pixel
    wire [32*SLOTS-1:0] entries;

    genvar i;

    generate
        for (i = 0; i < BUF_DEPTH; i = i + 1) begin : g_entry
            localparam [PW-1:0] SLOT = i;
            wire entry_clk;
            reg [31:0] word;

            clock_gate u_cg_entry (
                .clk     (clk),
                .en      (up_out_valid & (write_ptr == SLOT)),
                .rst_n   (rst_n),
                .test_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk)
                word <= {up_out_user, up_out_last, up_out_rgb};

            assign entries[32*i +: 32] = word;
        end

        // pointers never reach the spare slots
        for (i = BUF_DEPTH; i < SLOTS; i = i + 1) begin : g_spare
            assign entries[32*i +: 32] = 32'd0;
        end
    endgenerate

    // port side, driven by tready in its own cycle
    wire empty = (count == 0);
    wire load = ~m_axis_tvalid | m_axis_tready;
    wire take = load & ~empty;
    wire bypass = load & empty & up_out_valid;
    wire push = up_out_valid & ~bypass;
    wire [31:0] head = entries[32*read_ptr +: 32];
    wire [31:0] next_word = empty ? {up_out_user, up_out_last, up_out_rgb} : head;

    wire out_clk;

    clock_gate u_cg_out (
        .clk     (clk),
        .en      (take | bypass),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (out_clk)
    );

    always @(posedge out_clk) begin
        m_axis_tuser <= next_word[31];
        m_axis_tlast <= next_word[30];
        m_axis_tdata <= next_word[29:0];
    end

    always @(posedge clk) begin
        if (!port_rst_n || !rst_n)
            m_axis_tvalid <= 1'b0;
        else if (load)
            m_axis_tvalid <= ~empty | up_out_valid;
    end

    // pointers and fill level
    always @(posedge clk) begin
        if (!rst_n) begin
            write_ptr <= {PW{1'b0}};
            read_ptr <= {PW{1'b0}};
            count <= {CW{1'b0}};
        end else begin
            if (push)
                write_ptr <= (write_ptr == LAST_SLOT) ? {PW{1'b0}} : write_ptr + 1'b1;
            if (take)
                read_ptr <= (read_ptr == LAST_SLOT) ? {PW{1'b0}} : read_ptr + 1'b1;
            if (push & ~take)
                count <= count + 1'b1;
            else if (take & ~push)
                count <= count - 1'b1;
        end
    end

    // credit back to the input port
    always @(posedge clk) begin
        if (!rst_n)
            credit_return <= 1'b0;
        else
            credit_return <= m_axis_tvalid & m_axis_tready;
    end

endmodule

`timescale 1ns / 1ps

`ifndef DESIGN_TOP
`define DESIGN_TOP shale_blc
`endif

// reset value of WIDTH
`ifndef PANEL_WIDTH
`define PANEL_WIDTH 1440
`endif

module reset_x_harness;

    localparam real CLK_HIGH_NS = 0.470;
    localparam real CLK_LOW_NS = 0.471;
    localparam real RING_HALF_NS = 5.0;
    localparam int RESET_CYCLES = 4;
    localparam logic [3:0] NODE_ID = 4'h5;
    localparam int WIDTH = `PANEL_WIDTH;
    localparam int LINES = 2;
    localparam int READY_LIMIT = 400;
    localparam int DRAIN_CYCLES = 200;
    localparam int REPORT_LIMIT = 10;

    logic clk;
    logic rst_n;
    logic s_axis_tvalid;
    wire s_axis_tready;
    logic [29:0] s_axis_tdata;
    logic s_axis_tuser;
    logic s_axis_tlast;
    wire m_axis_tvalid;
    logic m_axis_tready;
    wire [29:0] m_axis_tdata;
    wire m_axis_tuser;
    wire m_axis_tlast;
    logic ring_clk;
    logic ring_rst_n;
    logic ring_in_valid;
    logic [7:0] ring_in_data;
    wire ring_out_valid;
    wire [7:0] ring_out_data;

    `DESIGN_TOP dut (
        .clk(clk),
        .rst_n(rst_n),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tready(s_axis_tready),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tuser(s_axis_tuser),
        .s_axis_tlast(s_axis_tlast),
        .m_axis_tvalid(m_axis_tvalid),
        .m_axis_tready(m_axis_tready),
        .m_axis_tdata(m_axis_tdata),
        .m_axis_tuser(m_axis_tuser),
        .m_axis_tlast(m_axis_tlast),
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_n),
        .ring_node_id(NODE_ID),
        .ring_in_valid(ring_in_valid),
        .ring_in_data(ring_in_data),
        .ring_out_valid(ring_out_valid),
        .ring_out_data(ring_out_data),
        .scan_en(1'b0),
        .scan_in(16'd0),
        .scan_out()
    );

    int unknowns;
    int clk_checked;
    int ring_checked;
    int pixels_in;
    int pixels_out;
    int ring_bytes_out;
    int clk_reset_edges;
    int ring_reset_edges;

    task automatic unknown(input string name, input int cycle);
        unknowns = unknowns + 1;
        if (unknowns <= REPORT_LIMIT)
            $error("%s is unknown at %0.3f ns, in checked cycle %0d", name, $realtime, cycle);
    endtask

    // clocks, with an arbitrary phase between them
    initial begin
        clk = 1'b0;
        forever begin
            #(CLK_LOW_NS);
            clk = 1'b1;
            #(CLK_HIGH_NS);
            clk = 1'b0;
        end
    end

    initial begin
        ring_clk = 1'b0;
        #(2.113);
        forever begin
            #(RING_HALF_NS);
            ring_clk = 1'b1;
            #(RING_HALF_NS);
            ring_clk = 1'b0;
        end
    end

    // power-up: ring_rst_n for its minimum length, and rst_n until the ring reset has acted
    initial begin
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge ring_clk);
        ring_rst_n <= 1'b1;
        @(posedge clk);
        rst_n <= 1'b1;
    end

    // a run that starts from known state would prove nothing
    initial begin
        #(0.1);
        if (!$isunknown({s_axis_tready, m_axis_tvalid, ring_out_valid}))
            $error("the control outputs are known before the first clock edge, so the run does not start from unknown state");
    end

    always @(posedge clk)
        if (!rst_n)
            clk_reset_edges <= clk_reset_edges + 1;

    always @(posedge ring_clk)
        if (!ring_rst_n)
            ring_reset_edges <= ring_reset_edges + 1;

    // control outputs, once each reset has been seen for its minimum length
    always @(negedge clk) begin
        if (clk_reset_edges >= RESET_CYCLES) begin
            clk_checked = clk_checked + 1;
            if ($isunknown(s_axis_tready))
                unknown("s_axis_tready", clk_checked);
            if ($isunknown(m_axis_tvalid))
                unknown("m_axis_tvalid", clk_checked);
            else if (m_axis_tvalid && $isunknown(m_axis_tuser))
                unknown("m_axis_tuser", clk_checked);
            else if (m_axis_tvalid && $isunknown(m_axis_tlast))
                unknown("m_axis_tlast", clk_checked);
        end
    end

    always @(negedge ring_clk) begin
        if (ring_reset_edges >= RESET_CYCLES) begin
            ring_checked = ring_checked + 1;
            if ($isunknown(ring_out_valid))
                unknown("ring_out_valid", ring_checked);
        end
    end

    // transfers
    always @(posedge clk) begin
        if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1)
            pixels_in <= pixels_in + 1;
        if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
            pixels_out <= pixels_out + 1;
    end

    always @(posedge ring_clk)
        if (ring_out_valid === 1'b1)
            ring_bytes_out <= ring_bytes_out + 1;

    // sink ready three cycles in four, at random, once out of reset
    always @(posedge clk) begin
        if (!rst_n)
            m_axis_tready <= 1'b0;
        else
            m_axis_tready <= ($urandom_range(3, 0) != 0);
    end

    // pixel source; data is left unknown while no pixel is offered
    task automatic send_line(input int line);
        for (int x = 0; x < WIDTH; x = x + 1) begin
            s_axis_tvalid <= 1'b1;
            s_axis_tdata <= 30'($urandom);
            s_axis_tuser <= (line == 0 && x == 0);
            s_axis_tlast <= (x == WIDTH - 1);
            @(posedge clk);
            while (s_axis_tready !== 1'b1)
                @(posedge clk);
        end
        s_axis_tvalid <= 1'b0;
        s_axis_tdata <= 'x;
        s_axis_tuser <= 1'bx;
        s_axis_tlast <= 1'bx;
    endtask

    // one read packet for this node and one for another, which is forwarded unchanged
    task automatic send_packet(input logic [3:0] node, input logic [7:0] address);
        logic [7:0] packet[4];
        packet = '{{node, 4'b0000}, address, 8'h00, 8'h00};
        for (int index = 0; index < 4; index = index + 1) begin
            ring_in_valid <= 1'b1;
            ring_in_data <= packet[index];
            @(posedge ring_clk);
        end
        ring_in_valid <= 1'b0;
        ring_in_data <= 'x;
    endtask

    initial begin
        int waited;
        unknowns = 0;
        clk_checked = 0;
        ring_checked = 0;
        pixels_in = 0;
        pixels_out = 0;
        ring_bytes_out = 0;
        clk_reset_edges = 0;
        ring_reset_edges = 0;
        s_axis_tvalid = 1'b0;
        s_axis_tdata = 'x;
        s_axis_tuser = 1'bx;
        s_axis_tlast = 1'bx;
        ring_in_valid = 1'b0;
        ring_in_data = 'x;

        wait (rst_n === 1'b1);
        fork
            begin
                @(posedge ring_clk);
                send_packet(NODE_ID, 8'hC8);
                send_packet(NODE_ID + 4'd1, 8'hC9);
            end
        join_none

        waited = 0;
        while (s_axis_tready !== 1'b1 && waited < READY_LIMIT) begin
            @(posedge clk);
            waited = waited + 1;
        end
        if (s_axis_tready !== 1'b1)
            $error("s_axis_tready did not rise within %0d cycles of the reset", READY_LIMIT);
        else
            for (int line = 0; line < LINES; line = line + 1)
                send_line(line);

        repeat (DRAIN_CYCLES) @(posedge clk);
        if (pixels_in != WIDTH * LINES || pixels_out != pixels_in)
            $error("%0d pixels offered, %0d accepted, %0d delivered", WIDTH * LINES, pixels_in, pixels_out);
        if (ring_bytes_out != 8)
            $error("%0d ring bytes forwarded, 8 sent", ring_bytes_out);

        $display("reset-x: %0d clk and %0d ring_clk cycles checked from %0d and %0d cycles of reset, %0d pixels, %0d ring bytes, %0d unknown",
                 clk_checked, ring_checked, clk_reset_edges, ring_reset_edges, pixels_out, ring_bytes_out, unknowns);
        if (unknowns == 0 && pixels_out == WIDTH * LINES && ring_bytes_out == 8)
            $display("RESET-X PASS");
        else
            $display("RESET-X FAIL");
        $finish;
    end

endmodule

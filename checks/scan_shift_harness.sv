`timescale 1ns / 1ps

`ifndef DESIGN_TOP
`define DESIGN_TOP shale_blc
`endif

module scan_shift_harness;

    localparam int CHAINS = 16;
    localparam real PERIOD_NS = 10.0;
    localparam int MAX_LENGTH = 4096;
    localparam int REPORT_LIMIT = 10;

    // ring_clk rises 2 ns after clk, which only a lockup latch between the domains can take
    localparam real RING_DELAY_NS = 2.0;

    logic clk;
    logic ring_clk;
    logic [15:0] scan_in;
    wire [15:0] scan_out;

    `DESIGN_TOP dut (
        .clk(clk),
        .rst_n(1'b0),
        .s_axis_tvalid(1'b0),
        .s_axis_tready(),
        .s_axis_tdata(30'd0),
        .s_axis_tuser(1'b0),
        .s_axis_tlast(1'b0),
        .m_axis_tvalid(),
        .m_axis_tready(1'b0),
        .m_axis_tdata(),
        .m_axis_tuser(),
        .m_axis_tlast(),
        .ring_clk(ring_clk),
        .ring_rst_n(1'b0),
        .ring_node_id(4'h5),
        .ring_in_valid(1'b0),
        .ring_in_data(8'd0),
        .ring_out_valid(),
        .ring_out_data(),
        .scan_en(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // length and inversion of each chain, as traced in the netlist
    logic [15:0] chain_table[0:2 * CHAINS - 1];
    int length[CHAINS];
    logic inverted[CHAINS];
    logic pattern[CHAINS][0:2 * MAX_LENGTH + 64];
    int checked[CHAINS];
    int wrong[CHAINS];

    initial begin
        clk = 1'b0;
        forever begin
            #(PERIOD_NS / 2);
            clk = ~clk;
        end
    end

    initial begin
        ring_clk = 1'b0;
        #(RING_DELAY_NS);
        forever begin
            #(PERIOD_NS / 2);
            ring_clk = ~ring_clk;
        end
    end

    initial begin
        string table_file;
        int longest;
        int cycles;
        int failures;

        if (!$value$plusargs("chains=%s", table_file)) begin
            $error("no chain table given (+chains=FILE)");
            $finish;
        end
        $readmemh(table_file, chain_table);
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain = chain + 1) begin
            length[chain] = chain_table[2 * chain];
            inverted[chain] = chain_table[2 * chain + 1][0];
            if ($isunknown(chain_table[2 * chain]) || length[chain] == 0 || length[chain] > MAX_LENGTH) begin
                $error("chain %0d has no usable length in %s", chain, table_file);
                $finish;
            end
            if (length[chain] > longest)
                longest = length[chain];
            checked[chain] = 0;
            wrong[chain] = 0;
        end

        // bit n enters before clk edge n and leaves after edge n + length - 1
        cycles = 2 * longest + 64;
        scan_in = 16'd0;
        for (int cycle = 1; cycle <= cycles; cycle = cycle + 1) begin
            for (int chain = 0; chain < CHAINS; chain = chain + 1) begin
                pattern[chain][cycle] = 1'($urandom);
                scan_in[chain] = pattern[chain][cycle];
            end
            @(posedge clk);
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= length[chain]) begin
                    checked[chain] = checked[chain] + 1;
                    if (scan_out[chain] !== (pattern[chain][cycle - length[chain] + 1] ^ inverted[chain])) begin
                        wrong[chain] = wrong[chain] + 1;
                        if (wrong[chain] <= REPORT_LIMIT)
                            $error("chain %0d: bit %0d leaves as %b after %0d cycles", chain,
                                   cycle - length[chain] + 1, scan_out[chain], cycle);
                    end
                end
            end
        end

        failures = 0;
        for (int chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, length[chain], checked[chain], wrong[chain]);
            if (wrong[chain] > 0 || checked[chain] < length[chain])
                failures = failures + 1;
        end
        $display("scan-shift: %0d chains, %0d cycles, %0d failed", CHAINS, cycles, failures);
        if (failures == 0)
            $display("SCAN-SHIFT PASS");
        else
            $display("SCAN-SHIFT FAIL");
        $finish;
    end

endmodule

// the testbench arms the pin checks of the grid macros through these
package grid_pin_checks;
    localparam int REPORT_LIMIT = 5;
    bit no_enable = 1'b0;
    bit no_write = 1'b0;
    int faults = 0;
endpackage

module fakeram_256x64 (
    output reg  [63:0] rd_out,
    input  wire [7:0]  addr_in,
    input  wire        we_in,
    input  wire [63:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg [63:0] mem [0:255];

    // read returns the old word on a write; no enable gives unknown data
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                mem[addr_in] <= wd_in;
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {64{1'bx}};
        end
    end

    // pin checks
    always @(posedge clk) begin
        if (ce_in && grid_pin_checks::no_enable) begin
            grid_pin_checks::faults = grid_pin_checks::faults + 1;
            if (grid_pin_checks::faults <= grid_pin_checks::REPORT_LIMIT)
                $error("chip enable high while the block is idle");
        end
        if (ce_in && we_in && grid_pin_checks::no_write) begin
            grid_pin_checks::faults = grid_pin_checks::faults + 1;
            if (grid_pin_checks::faults <= grid_pin_checks::REPORT_LIMIT)
                $error("write while the logic is in reset");
        end
    end

endmodule

module reset_stages (
    input  wire clk,
    input  wire rst_in_n,
    output wire port_rst_n,
    output wire logic_rst_n
);

    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= rst_in_n;
        stage2 <= stage1;
    end

    assign port_rst_n = stage1;
    assign logic_rst_n = stage2;

endmodule

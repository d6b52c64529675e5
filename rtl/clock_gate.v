module clock_gate (
    input  wire clk,
    input  wire en,
    input  wire rst_n,
    input  wire test_en,
    output wire gclk
);

    // held open in reset, since every reset is synchronous
    wire enable = en | ~rst_n;

    ICGx1_ASAP7_75t_L u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_en),
        .GCLK (gclk)
    );

endmodule

// Latch-based clock gate, kit cell behind a wrapper
module clock_gate (
    input  clk,
    input  enable,
    input  test_enable,
    output gated_clk
);

    sg13g2_slgcp_1 u_cell (
        .GCLK(gated_clk),
        .GATE(enable),
        .CLK(clk),
        .SCE(test_enable)
    );

endmodule

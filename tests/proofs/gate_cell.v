// Latch clock gate of the kit (sg13g2_slgcp_1) as it behaves
module sg13g2_slgcp_1 (
    output GCLK,
    input  GATE,
    input  CLK,
    input  SCE
);

    reg enable_held;

    always @(*) begin
        if (!CLK) begin
            enable_held = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_held;

endmodule

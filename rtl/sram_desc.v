// Descriptor SRAM, 64 words of 64 bits, BIST tied off
module sram_desc (
    input         clk,
    input         enable,
    input         write_enable,
    input         read_enable,
    input  [5:0]  address,
    input  [63:0] write_data,
    output [63:0] read_data
);

    RM_IHPSG13_1P_64x64_c2_bm_bist u_mem (
        .A_CLK(clk),
        .A_MEN(enable),
        .A_WEN(write_enable),
        .A_REN(read_enable),
        .A_ADDR(address),
        .A_DIN(write_data),
        .A_DLY(1'b1),
        .A_DOUT(read_data),
        .A_BM({64{1'b1}}),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(6'b0),
        .A_BIST_DIN(64'b0),
        .A_BIST_BM(64'b0)
    );

endmodule

// Clock mux wrapper on the kit cell
module clock_mux (
    input  clk0,
    input  clk1,
    input  select,
    output clk_out
);

    sg13g2_mux2_1 u_cell (
        .A0 (clk0),
        .A1 (clk1),
        .S  (select),
        .X  (clk_out)
    );

endmodule

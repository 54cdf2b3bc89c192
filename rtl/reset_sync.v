// Reset synchronizer, active-low raw reset in, active-high synchronous reset out
module reset_sync (
    input  clk,
    input  rst_n,
    output rst
);

    sync_2ff u_sync (
        .clk (clk),
        .d   (~rst_n),
        .q   (rst)
    );

endmodule

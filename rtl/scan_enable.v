// Scan enable qualified by test mode, kit cell behind a wrapper
module scan_enable (
    input  scan_en,
    input  test_mode,
    output enable
);

    sg13g2_and2_1 u_cell (
        .A (scan_en),
        .B (test_mode),
        .X (enable)
    );

endmodule

// Capture domain select field, loaded through the scan shift
module capture_select (
    input  clk_scan,
    input  scan_en,
    input  scan_in,
    output core_capture,
    output link_capture
);

    reg [1:0] field;

    always @(posedge clk_scan) begin
        if (scan_en) begin
            field <= {field[0], scan_in};
        end
    end

    // 2'b00 and 2'b11 select no domain
    assign core_capture = field == 2'b01;
    assign link_capture = field == 2'b10;

endmodule

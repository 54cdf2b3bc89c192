// Descriptor store: SRAM port sharing and the dispatch register
module desc_store (
    input             clk,
    input             write_en,
    input      [4:0]  write_slot,
    input      [63:0] write_data,
    input             read_en,
    input      [4:0]  read_slot,
    input             capture_en,
    output reg [63:0] disp_data
);

    wire [63:0] read_data;
    wire [4:0]  slot;
    wire        write_now;

    // dispatch read has the port
    assign write_now = write_en & ~read_en;
    assign slot = read_en ? read_slot : write_slot;

    sram_desc u_desc (
        .clk(clk),
        .enable(read_en | write_en),
        .write_enable(write_now),
        .read_enable(read_en),
        .address({1'b0, slot}),
        .write_data(write_data),
        .read_data(read_data)
    );

    // capture flops at the macro pins
    always @(posedge clk) begin
        if (capture_en) begin
            disp_data <= read_data;
        end
    end

endmodule

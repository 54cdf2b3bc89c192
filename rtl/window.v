// Reorder window: compared descriptor fields of 32 slots and their valid bits.
// Each entry is written by intake through its own clock gate, so the 48 data
// flops of a slot only see a clock edge when that slot is filled. The valid
// bits run on the free clock because dispatch clears them.
module window (
    input                clk,
    input                rst,
    input                scan_en,
    input                write_en,
    input      [4:0]     write_slot,
    input      [47:0]    write_data,
    input                clear_en,
    input      [4:0]     clear_slot,
    output     [1535:0]  entry_data,
    output reg [31:0]    entry_valid,
    output reg [5:0]     valid_count,
    output               any_valid
);

    integer index;
    reg [5:0] count;

    genvar slot;
    generate
        for (slot = 0; slot < 32; slot = slot + 1) begin : g_entry
            wire       entry_clk;
            reg [47:0] entry;

            clock_gate u_gate (
                .clk(clk),
                .enable(write_en & (write_slot == slot)),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= write_data;
            end

            assign entry_data[slot*48 +: 48] = entry;
        end
    endgenerate

    // valid bits
    always @(posedge clk) begin
        if (rst) begin
            entry_valid <= 32'b0;
        end else begin
            if (clear_en) begin
                entry_valid[clear_slot] <= 1'b0;
            end
            if (write_en) begin
                entry_valid[write_slot] <= 1'b1;
            end
        end
    end

    assign any_valid = |entry_valid;

    // occupancy for status
    always @(*) begin
        count = 6'd0;
        for (index = 0; index < 32; index = index + 1) begin
            count = count + {5'd0, entry_valid[index]};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            valid_count <= 6'd0;
        end else begin
            valid_count <= count;
        end
    end

endmodule

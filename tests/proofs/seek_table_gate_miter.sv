// Release 3.0's seek_table beside release 3.1's, whose two register sets are clocked
// through latch gates, on the same inputs
module seek_table_gate_miter #(
    parameter LANES = 3
) (
    input                 clk,
    input                 rst,
    input                 scan_en,
    input                 reg_write_en,
    input [7:0]           reg_addr,
    input [31:0]          reg_write_data,
    input                 decision_running,
    input [20*LANES-1:0]  lane_distance
);

    localparam integer WIDTH = 32 + 1 + 52 * LANES + 32;

    wire [WIDTH-1:0] original_out;
    wire [WIDTH-1:0] gated_out;

    `define GATED_TABLE_PORTS(bus) \
        .clk(clk), .rst(rst), .reg_write_en(reg_write_en), .reg_addr(reg_addr), \
        .reg_write_data(reg_write_data), .decision_running(decision_running), .lane_distance(lane_distance), \
        .reg_read_data(bus[31:0]), .commit_pending(bus[32]), .segment_offset(bus[33 +: 20*LANES]), \
        .segment_base(bus[33 + 20*LANES +: 16*LANES]), .segment_slope(bus[33 + 36*LANES +: 16*LANES]), \
        .settle(bus[33 + 52*LANES +: 16]), .head_switch(bus[49 + 52*LANES +: 16])

    seek_table #(.LANES(LANES)) original (`GATED_TABLE_PORTS(original_out));
    seek_table_mutant #(.LANES(LANES)) gated (.scan_en(scan_en), `GATED_TABLE_PORTS(gated_out));

    `define SAME(name) (original.name == gated.name)

    wire [15:1] start_equal;
    wire [15:1] shadow_start_equal;
    wire [15:0] entry_equal;
    wire [15:0] shadow_entry_equal;

    genvar k;
    generate
        for (k = 1; k < 16; k = k + 1) begin : g_start
            assign start_equal[k] = `SAME(active_start[k]);
            assign shadow_start_equal[k] = `SAME(shadow_start[k]);
        end
        for (k = 0; k < 16; k = k + 1) begin : g_entry
            assign entry_equal[k] = `SAME(active_base[k]) && `SAME(active_slope[k]);
            assign shadow_entry_equal[k] = `SAME(shadow_base[k]) && `SAME(shadow_slope[k]);
        end
    endgenerate

    wire shadow_same = &shadow_start_equal && &shadow_entry_equal && `SAME(shadow_settle) &&
                       `SAME(shadow_head_switch);
    wire active_same = &start_equal && &entry_equal && `SAME(settle) && `SAME(head_switch);
    wire rest_same = `SAME(commit_pending) && `SAME(segment_offset) && `SAME(segment_base) &&
                     `SAME(segment_slope);
    wire state_same = shadow_same && active_same && rest_same;

    reg first = 1'b1;

    always @(posedge clk) begin
        first <= 1'b0;
    end

    // Both copies start from one state and are checked at every step, so the assertions
    // hold between clock edges too. The latches of the gates start free.
    always @(*) begin
        if (first) begin
            assume(state_same);
        end
        assert(state_same);
        assert(original_out == gated_out);
    end

endmodule

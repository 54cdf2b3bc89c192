// Original and mutated seek_table side by side on the same inputs. The active start of
// segment SPARE_START, or the active base of segment SPARE_BASE, may differ between the
// copies, but only while the active start of segment 15 is 0 in both. Every distance then
// selects segment 15, so neither spare entry reaches an output.
module seek_table_miter #(
    parameter LANES = 3,
    parameter SPARE_START = 0,
    parameter SPARE_BASE = 16
) (
    input                 clk,
    input                 rst,
    input                 reg_write_en,
    input [7:0]           reg_addr,
    input [31:0]          reg_write_data,
    input                 decision_running,
    input [20*LANES-1:0]  lane_distance
);

    localparam integer WIDTH = 32 + 1 + 52 * LANES + 32;

    wire [WIDTH-1:0] original_out;
    wire [WIDTH-1:0] mutant_out;

    `define SEEK_TABLE_PORTS(bus) \
        .clk(clk), .rst(rst), .reg_write_en(reg_write_en), .reg_addr(reg_addr), \
        .reg_write_data(reg_write_data), .decision_running(decision_running), .lane_distance(lane_distance), \
        .reg_read_data(bus[31:0]), .commit_pending(bus[32]), .segment_offset(bus[33 +: 20*LANES]), \
        .segment_base(bus[33 + 20*LANES +: 16*LANES]), .segment_slope(bus[33 + 36*LANES +: 16*LANES]), \
        .settle(bus[33 + 52*LANES +: 16]), .head_switch(bus[49 + 52*LANES +: 16])

    seek_table #(.LANES(LANES)) original (`SEEK_TABLE_PORTS(original_out));
    seek_table_mutant #(.LANES(LANES)) mutant (`SEEK_TABLE_PORTS(mutant_out));

    `define SAME(name) (original.name == mutant.name)

    wire last_start_zero = original.active_start[15] == 20'd0 && mutant.active_start[15] == 20'd0;

    wire [15:1] start_equal;
    wire [15:0] base_equal;
    wire [15:1] shadow_start_equal;
    wire [15:0] shadow_equal;
    wire [15:0] slope_equal;

    genvar k;
    generate
        for (k = 1; k < 16; k = k + 1) begin : g_start
            assign start_equal[k] = `SAME(active_start[k]);
            assign shadow_start_equal[k] = `SAME(shadow_start[k]);
        end
        for (k = 0; k < 16; k = k + 1) begin : g_base
            assign base_equal[k] = `SAME(active_base[k]);
            assign shadow_equal[k] = `SAME(shadow_base[k]) && `SAME(shadow_slope[k]);
            assign slope_equal[k] = `SAME(active_slope[k]);
        end
    endgenerate

    localparam [15:1] START_SPARE = (SPARE_START >= 1 && SPARE_START <= 15) ? 15'(1 << (SPARE_START - 1)) : 15'd0;
    localparam [15:0] BASE_SPARE = (SPARE_BASE >= 0 && SPARE_BASE <= 15) ? 16'(1 << SPARE_BASE) : 16'd0;

    wire shadow_same = &shadow_start_equal && &shadow_equal && &slope_equal && `SAME(shadow_settle) &&
                       `SAME(shadow_head_switch);
    wire starts_same = &(start_equal | (START_SPARE & {15{last_start_zero}}));
    wire bases_same = &(base_equal | (BASE_SPARE & {16{last_start_zero}}));
    wire rest_same = shadow_same && `SAME(commit_pending) && `SAME(settle) && `SAME(head_switch) &&
                     `SAME(segment_offset) && `SAME(segment_base) && `SAME(segment_slope);
    wire state_same = rest_same && starts_same && bases_same;

    reg first = 1'b1;

    always @(posedge clk) begin
        first <= 1'b0;
    end

    // both copies start from one state, registers without a reset included
    always @(*) begin
        if (first) begin
            assume(rest_same && &start_equal && &base_equal);
        end else begin
            assert(state_same);
            assert(original_out == mutant_out);
        end
    end

endmodule

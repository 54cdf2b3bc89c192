// One evaluator lane predicts the access time of its share of the window,
// one slot group per cycle (slots LANE_INDEX, LANE_INDEX + LANES, ...).
// The segment lookup of stage 2 sits in seek_table, which sees the distance
// register and returns the segment parameters one cycle later. Slots come in
// rising order, so a strict compare in the running minimum keeps ties with the lowest slot.
module eval_lane #(
    parameter LANES = 4,
    parameter LANE_INDEX = 0
) (
    input             clk,
    input             rst,
    input  [1535:0]   window_data,
    input  [31:0]     valid_snapshot,
    input             group_load,
    input  [4:0]      group_index,
    input             group_first,
    input  [19:0]     ref_cyl,
    input  [3:0]      ref_head,
    input  [11:0]     ref_angle,
    output [19:0]     distance,
    input  [19:0]     segment_offset,
    input  [15:0]     segment_base,
    input  [15:0]     segment_slope,
    input  [15:0]     settle,
    input  [15:0]     head_switch,
    output reg        best_valid,
    output reg [16:0] best_access,
    output reg [4:0]  best_slot
);

    localparam integer GROUPS = (32 + LANES - 1) / LANES;

    // slots of this lane by group, padded to 32 groups
    wire [36*32-1:0] lane_entries;
    wire [31:0]      lane_valid;
    wire [5*32-1:0]  lane_slots;

    genvar group;
    generate
        for (group = 0; group < 32; group = group + 1) begin : g_group
            localparam integer SLOT = LANE_INDEX + group * LANES;
            if ((group < GROUPS) && (SLOT < 32)) begin : g_used
                assign lane_entries[36*group +: 36] = window_data[48*SLOT + 12 +: 36];
                assign lane_valid[group] = valid_snapshot[SLOT];
                assign lane_slots[5*group +: 5] = SLOT[4:0];
            end else begin : g_unused
                assign lane_entries[36*group +: 36] = 36'd0;
                assign lane_valid[group] = 1'b0;
                assign lane_slots[5*group +: 5] = 5'd0;
            end
        end
    endgenerate

    // window mux register
    reg        mux_valid;
    reg        mux_first;
    reg [35:0] mux_entry;
    reg [4:0]  mux_slot;

    always @(posedge clk) begin
        if (rst) begin
            mux_valid <= 1'b0;
            mux_first <= 1'b0;
        end else begin
            mux_valid <= group_load & lane_valid[group_index];
            mux_first <= group_load & group_first;
        end
    end

    always @(posedge clk) begin
        mux_entry <= lane_entries[36*group_index +: 36];
        mux_slot <= lane_slots[5*group_index +: 5];
    end

    // stage 1: distance and head compare
    wire [19:0] entry_cyl;
    wire [3:0]  entry_head;
    wire [11:0] entry_start;
    wire [20:0] cyl_up;
    wire [19:0] cyl_down;

    assign entry_cyl = mux_entry[35:16];
    assign entry_head = mux_entry[15:12];
    assign entry_start = mux_entry[11:0];
    assign cyl_up = {1'b0, entry_cyl} - {1'b0, ref_cyl};
    assign cyl_down = ref_cyl - entry_cyl;

    reg        stage1_valid;
    reg        stage1_first;
    reg [19:0] stage1_distance;
    reg        stage1_same_cyl;
    reg        stage1_head_differ;
    reg [11:0] stage1_start;
    reg [4:0]  stage1_slot;

    always @(posedge clk) begin
        if (rst) begin
            stage1_valid <= 1'b0;
            stage1_first <= 1'b0;
        end else begin
            stage1_valid <= mux_valid;
            stage1_first <= mux_first;
        end
    end

    always @(posedge clk) begin
        stage1_distance <= cyl_up[20] ? cyl_down : cyl_up[19:0];
        stage1_same_cyl <= (entry_cyl == ref_cyl);
        stage1_head_differ <= (entry_head != ref_head);
        stage1_start <= entry_start;
        stage1_slot <= mux_slot;
    end

    assign distance = stage1_distance;

    // stage 2: segment lookup registers are in seek_table
    reg        stage2_valid;
    reg        stage2_first;
    reg        stage2_same_cyl;
    reg        stage2_head_differ;
    reg [11:0] stage2_start;
    reg [4:0]  stage2_slot;

    always @(posedge clk) begin
        if (rst) begin
            stage2_valid <= 1'b0;
            stage2_first <= 1'b0;
        end else begin
            stage2_valid <= stage1_valid;
            stage2_first <= stage1_first;
        end
    end

    always @(posedge clk) begin
        stage2_same_cyl <= stage1_same_cyl;
        stage2_head_differ <= stage1_head_differ;
        stage2_start <= stage1_start;
        stage2_slot <= stage1_slot;
    end

    // stage 3: two partial products of offset times slope
    reg        stage3_valid;
    reg        stage3_first;
    reg        stage3_same_cyl;
    reg        stage3_head_differ;
    reg [11:0] stage3_start;
    reg [4:0]  stage3_slot;
    reg [27:0] stage3_product_low;
    reg [27:0] stage3_product_high;
    reg [15:0] stage3_base;

    always @(posedge clk) begin
        if (rst) begin
            stage3_valid <= 1'b0;
            stage3_first <= 1'b0;
        end else begin
            stage3_valid <= stage2_valid;
            stage3_first <= stage2_first;
        end
    end

    always @(posedge clk) begin
        stage3_product_low <= segment_offset * segment_slope[7:0];
        stage3_product_high <= segment_offset * segment_slope[15:8];
        stage3_base <= segment_base;
        stage3_same_cyl <= stage2_same_cyl;
        stage3_head_differ <= stage2_head_differ;
        stage3_start <= stage2_start;
        stage3_slot <= stage2_slot;
    end

    // stage 4: product sum plus base, saturated seek time
    wire [36:0] seek_sum;

    assign seek_sum = {9'd0, stage3_product_low} + {1'b0, stage3_product_high, 8'd0} + {9'd0, stage3_base, 12'd0};

    reg        stage4_valid;
    reg        stage4_first;
    reg        stage4_same_cyl;
    reg        stage4_head_differ;
    reg [11:0] stage4_start;
    reg [4:0]  stage4_slot;
    reg [15:0] stage4_seek;

    always @(posedge clk) begin
        if (rst) begin
            stage4_valid <= 1'b0;
            stage4_first <= 1'b0;
        end else begin
            stage4_valid <= stage3_valid;
            stage4_first <= stage3_first;
        end
    end

    always @(posedge clk) begin
        stage4_seek <= (|seek_sum[36:28]) ? 16'hFFFF : seek_sum[27:12];
        stage4_same_cyl <= stage3_same_cyl;
        stage4_head_differ <= stage3_head_differ;
        stage4_start <= stage3_start;
        stage4_slot <= stage3_slot;
    end

    // stage 5: positioning time and arrival angle
    wire [16:0] move_sum;
    wire [15:0] move_time;
    reg  [15:0] positioning;

    assign move_sum = {1'b0, stage4_seek} + {1'b0, settle};
    assign move_time = move_sum[16] ? 16'hFFFF : move_sum[15:0];

    always @(*) begin
        if (~stage4_same_cyl) begin
            positioning = move_time;
        end else if (stage4_head_differ) begin
            positioning = head_switch;
        end else begin
            positioning = 16'd0;
        end
    end

    reg        stage5_valid;
    reg        stage5_first;
    reg [11:0] stage5_start;
    reg [4:0]  stage5_slot;
    reg [15:0] stage5_positioning;
    reg [11:0] stage5_arrival;

    always @(posedge clk) begin
        if (rst) begin
            stage5_valid <= 1'b0;
            stage5_first <= 1'b0;
        end else begin
            stage5_valid <= stage4_valid;
            stage5_first <= stage4_first;
        end
    end

    always @(posedge clk) begin
        stage5_positioning <= positioning;
        stage5_arrival <= ref_angle + positioning[11:0];
        stage5_start <= stage4_start;
        stage5_slot <= stage4_slot;
    end

    // stage 6: wait, access time and running minimum
    wire [11:0] wait_time;
    wire [16:0] access;
    wire        better;

    assign wait_time = stage5_start - stage5_arrival;
    assign access = {1'b0, stage5_positioning} + {5'd0, wait_time};
    assign better = ~best_valid | (access < best_access);

    always @(posedge clk) begin
        if (rst) begin
            best_valid <= 1'b0;
        end else if (stage5_first) begin
            best_valid <= stage5_valid;
        end else if (stage5_valid & better) begin
            best_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (stage5_first | (stage5_valid & better)) begin
            best_access <= access;
            best_slot <= stage5_slot;
        end
    end

endmodule

// Seek curve of 16 segments with settle and head-switch times, in a shadow set
// written over the register ring and an active set used by the lanes. A commit
// copies the whole shadow set at the first edge without a running decision.
// Each lane gets its own segment lookup: the segment is the highest k with
// D_k <= d, and (d - D_k), B_k and S_k return registered one cycle later.
module seek_table #(
    parameter LANES = 4
) (
    input                     clk,
    input                     rst,
    input                     reg_write_en,
    input      [7:0]          reg_addr,
    input      [31:0]         reg_write_data,
    output reg [31:0]         reg_read_data,
    input                     decision_running,
    output reg                commit_pending,
    input      [20*LANES-1:0] lane_distance,
    output reg [20*LANES-1:0] segment_offset,
    output reg [16*LANES-1:0] segment_base,
    output reg [16*LANES-1:0] segment_slope,
    output reg [15:0]         settle,
    output reg [15:0]         head_switch
);

    localparam ADDR_SETTLE = 8'h03;
    localparam ADDR_HEAD_SWITCH = 8'h04;
    localparam ADDR_COMMIT = 8'h05;

    reg [19:0] shadow_start [1:15];
    reg [15:0] shadow_base [0:15];
    reg [15:0] shadow_slope [0:15];
    reg [15:0] shadow_settle;
    reg [15:0] shadow_head_switch;

    reg [19:0] active_start [1:15];
    reg [15:0] active_base [0:15];
    reg [15:0] active_slope [0:15];

    wire commit_copy;
    wire [3:0] segment_index;

    integer k;

    assign commit_copy = commit_pending & ~decision_running;
    assign segment_index = reg_addr[3:0];

    // shadow writes
    always @(posedge clk) begin
        if (rst) begin
            shadow_settle <= 16'd0;
            shadow_head_switch <= 16'd0;
            for (k = 1; k < 16; k = k + 1) begin
                shadow_start[k] <= 20'd0;
            end
            for (k = 0; k < 16; k = k + 1) begin
                shadow_base[k] <= 16'd0;
                shadow_slope[k] <= 16'd0;
            end
        end else if (reg_write_en) begin
            if (reg_addr == ADDR_SETTLE) begin
                shadow_settle <= reg_write_data[15:0];
            end
            if (reg_addr == ADDR_HEAD_SWITCH) begin
                shadow_head_switch <= reg_write_data[15:0];
            end
            if ((reg_addr[7:4] == 4'h1) & (segment_index != 4'd0)) begin
                shadow_start[segment_index] <= reg_write_data[19:0];
            end
            if (reg_addr[7:4] == 4'h2) begin
                shadow_base[segment_index] <= reg_write_data[15:0];
            end
            if (reg_addr[7:4] == 4'h3) begin
                shadow_slope[segment_index] <= reg_write_data[15:0];
            end
        end
    end

    // commit request and copy
    always @(posedge clk) begin
        if (rst) begin
            commit_pending <= 1'b0;
        end else if (reg_write_en & (reg_addr == ADDR_COMMIT)) begin
            commit_pending <= 1'b1;
        end else if (commit_copy) begin
            commit_pending <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            settle <= 16'd0;
            head_switch <= 16'd0;
            for (k = 1; k < 16; k = k + 1) begin
                active_start[k] <= 20'd0;
            end
            for (k = 0; k < 16; k = k + 1) begin
                active_base[k] <= 16'd0;
                active_slope[k] <= 16'd0;
            end
        end else if (commit_copy) begin
            settle <= shadow_settle;
            head_switch <= shadow_head_switch;
            for (k = 1; k < 16; k = k + 1) begin
                active_start[k] <= shadow_start[k];
            end
            for (k = 0; k < 16; k = k + 1) begin
                active_base[k] <= shadow_base[k];
                active_slope[k] <= shadow_slope[k];
            end
        end
    end

    // register read
    always @(*) begin
        reg_read_data = 32'd0;
        case (reg_addr[7:4])
            4'h0: begin
                if (reg_addr == ADDR_SETTLE) begin
                    reg_read_data = {16'd0, shadow_settle};
                end
                if (reg_addr == ADDR_HEAD_SWITCH) begin
                    reg_read_data = {16'd0, shadow_head_switch};
                end
                if (reg_addr == ADDR_COMMIT) begin
                    reg_read_data = {31'd0, commit_pending};
                end
            end
            4'h1: begin
                for (k = 1; k < 16; k = k + 1) begin
                    if (segment_index == k[3:0]) begin
                        reg_read_data = {12'd0, shadow_start[k]};
                    end
                end
            end
            4'h2: begin
                reg_read_data = {16'd0, shadow_base[segment_index]};
            end
            4'h3: begin
                reg_read_data = {16'd0, shadow_slope[segment_index]};
            end
            default: begin
                reg_read_data = 32'd0;
            end
        endcase
    end

    // segment lookup per lane
    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lookup
            wire [19:0] distance;
            reg  [20:0] difference [1:15];
            reg  [3:0]  selected;
            reg  [19:0] offset;
            integer     j;

            assign distance = lane_distance[20*lane +: 20];

            // all differences at once, the borrow is the compare
            always @(*) begin
                for (j = 1; j < 16; j = j + 1) begin
                    difference[j] = {1'b0, distance} - {1'b0, active_start[j]};
                end
            end

            always @(*) begin
                selected = 4'd0;
                for (j = 1; j < 16; j = j + 1) begin
                    if (~difference[j][20]) begin
                        selected = j[3:0];
                    end
                end
            end

            always @(*) begin
                offset = distance;
                for (j = 1; j < 16; j = j + 1) begin
                    if (selected == j[3:0]) begin
                        offset = difference[j][19:0];
                    end
                end
            end

            always @(posedge clk) begin
                segment_offset[20*lane +: 20] <= offset;
                segment_base[16*lane +: 16] <= active_base[selected];
                segment_slope[16*lane +: 16] <= active_slope[selected];
            end
        end
    endgenerate

endmodule

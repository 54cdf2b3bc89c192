// Cross-lane minimum of {access time, slot} and the winner register
module min_reduce #(
    parameter LANES = 4
) (
    input                     clk,
    input      [LANES-1:0]    lane_valid,
    input      [17*LANES-1:0] lane_access,
    input      [5*LANES-1:0]  lane_slot,
    input                     load,
    output                    best_valid,
    output     [4:0]          best_slot,
    output reg [4:0]          winner_slot
);

    // key {invalid, access, slot}, the least key wins
    reg [22:0] level0 [0:7];
    reg [22:0] level1 [0:3];
    reg [22:0] level2 [0:1];
    reg [22:0] best_key;
    integer    index;

    always @(*) begin
        for (index = 0; index < 8; index = index + 1) begin
            level0[index] = {23{1'b1}};
        end
        for (index = 0; index < LANES; index = index + 1) begin
            level0[index] = {~lane_valid[index], lane_access[17*index +: 17], lane_slot[5*index +: 5]};
        end
        for (index = 0; index < 4; index = index + 1) begin
            level1[index] = (level0[2*index + 1] < level0[2*index]) ? level0[2*index + 1] : level0[2*index];
        end
        for (index = 0; index < 2; index = index + 1) begin
            level2[index] = (level1[2*index + 1] < level1[2*index]) ? level1[2*index + 1] : level1[2*index];
        end
        best_key = (level2[1] < level2[0]) ? level2[1] : level2[0];
    end

    assign best_valid = ~best_key[22];
    assign best_slot = best_key[4:0];

    always @(posedge clk) begin
        if (load) begin
            winner_slot <= best_slot;
        end
    end

endmodule

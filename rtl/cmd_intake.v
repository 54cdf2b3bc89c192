// Command intake: holds one posted descriptor and files it into a free slot.
// A held command is written to the descriptor SRAM and to its window entry in
// the same cycle, unless the dispatch read has the SRAM port. A command of
// length zero stays held, with cmd_ready low, until its error event is logged.
module cmd_intake (
    input         clk,
    input         rst,
    input         cmd_valid,
    output        cmd_ready,
    input  [63:0] cmd_data,
    input         read_busy,
    input         free_en,
    input  [4:0]  free_slot,
    output        write_en,
    output [4:0]  write_slot,
    output [63:0] write_data,
    output        reject_valid,
    output [7:0]  reject_tag,
    input         reject_done
);

    reg        hold_valid;
    reg [63:0] hold_data;
    reg [31:0] free_mask;
    reg [4:0]  lowest_free;
    integer    index;

    wire length_zero;
    wire free_any;
    wire accept;

    assign length_zero = (hold_data[15:8] == 8'd0);
    assign free_any = |free_mask;

    assign write_en = hold_valid & ~length_zero & free_any & ~read_busy;
    assign write_slot = lowest_free;
    assign write_data = hold_data;

    assign reject_valid = hold_valid & length_zero;
    assign reject_tag = hold_data[7:0];

    assign cmd_ready = ~rst & (~hold_valid | write_en);
    assign accept = cmd_valid & cmd_ready;

    // lowest free slot
    always @(*) begin
        lowest_free = 5'd0;
        for (index = 31; index >= 0; index = index - 1) begin
            if (free_mask[index]) begin
                lowest_free = index[4:0];
            end
        end
    end

    // holding register
    always @(posedge clk) begin
        if (rst) begin
            hold_valid <= 1'b0;
        end else if (accept) begin
            hold_valid <= 1'b1;
        end else if (write_en | reject_done) begin
            hold_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            hold_data <= cmd_data;
        end
    end

    // free list
    always @(posedge clk) begin
        if (rst) begin
            free_mask <= {32{1'b1}};
        end else begin
            if (write_en) begin
                free_mask[lowest_free] <= 1'b0;
            end
            if (free_en) begin
                free_mask[free_slot] <= 1'b1;
            end
        end
    end

endmodule

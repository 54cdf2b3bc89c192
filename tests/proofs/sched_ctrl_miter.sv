// Original and mutated sched_ctrl side by side on the same inputs
module sched_ctrl_miter #(
    parameter LANES = 3,
    parameter WINNER_VALID = 0
) (
    input        clk,
    input        rst,
    input        disp_req,
    input        disp_ready,
    input [63:0] disp_data,
    input        window_any_valid,
    input [31:0] window_valid,
    input        commit_pending,
    input        fmt_flushing,
    input [19:0] tracker_cyl,
    input [3:0]  tracker_head,
    input [11:0] tracker_angle,
    input        best_valid,
    input [4:0]  best_slot,
    input [4:0]  winner_slot,
    input        fmt_cmd_done,
    input        cmd_delivered,
    input        discard_en,
    input [2:0]  discard_last_entry,
    input        reject_valid,
    input [7:0]  reject_tag,
    input        err_ready,
    input [7:0]  reg_addr
);

    wire [234:0] original_out;
    wire [234:0] mutant_out;

    `define SCHED_CTRL_PORTS(bus) \
        .clk(clk), .rst(rst), .disp_req(disp_req), .disp_ready(disp_ready), .disp_data(disp_data), \
        .window_any_valid(window_any_valid), .window_valid(window_valid), .commit_pending(commit_pending), \
        .fmt_flushing(fmt_flushing), .tracker_cyl(tracker_cyl), .tracker_head(tracker_head), \
        .tracker_angle(tracker_angle), .best_valid(best_valid), .best_slot(best_slot), \
        .winner_slot(winner_slot), .fmt_cmd_done(fmt_cmd_done), .cmd_delivered(cmd_delivered), \
        .discard_en(discard_en), .discard_last_entry(discard_last_entry), .reject_valid(reject_valid), \
        .reject_tag(reject_tag), .err_ready(err_ready), .reg_addr(reg_addr), \
        .disp_valid(bus[0]), .ref_cyl(bus[20:1]), .ref_head(bus[24:21]), .ref_angle(bus[36:25]), \
        .valid_snapshot(bus[68:37]), .group_load(bus[69]), .group_index(bus[74:70]), .group_first(bus[75]), \
        .reduce_load(bus[76]), .clear_en(bus[77]), .clear_slot(bus[82:78]), .read_en(bus[83]), \
        .free_en(bus[84]), .free_slot(bus[89:85]), .capture_en(bus[90]), .reject_done(bus[91]), \
        .err_valid(bus[92]), .err_tag(bus[100:93]), .err_cause(bus[104:101]), .reg_read_data(bus[136:105]), \
        .decision_running(bus[137]), .status_queue_count(bus[141:138]), .q_fmt_valid(bus[142]), \
        .q_fmt_entry(bus[145:143]), .q_fmt_tag(bus[153:146]), .q_fmt_length(bus[161:154]), \
        .q_fmt_discarded(bus[162]), .q_tags(bus[226:163]), .q_discarded(bus[234:227])

    sched_ctrl #(.LANES(LANES)) original (`SCHED_CTRL_PORTS(original_out));
    sched_ctrl_mutant #(.LANES(LANES)) mutant (`SCHED_CTRL_PORTS(mutant_out));

    // every register of the two copies
    `define SAME(name) (original.name == mutant.name)

    wire tags_same = `SAME(queue_tag[0]) && `SAME(queue_tag[1]) && `SAME(queue_tag[2]) && `SAME(queue_tag[3]) &&
                     `SAME(queue_tag[4]) && `SAME(queue_tag[5]) && `SAME(queue_tag[6]) && `SAME(queue_tag[7]);
    wire lengths_same = `SAME(queue_length[0]) && `SAME(queue_length[1]) && `SAME(queue_length[2]) &&
                        `SAME(queue_length[3]) && `SAME(queue_length[4]) && `SAME(queue_length[5]) &&
                        `SAME(queue_length[6]) && `SAME(queue_length[7]);
    wire state_same = tags_same && lengths_same && `SAME(dispatch_valid) && `SAME(running) && `SAME(step) &&
                      `SAME(queue_used) && `SAME(queue_in_flight) && `SAME(queue_delivered) &&
                      `SAME(queue_discarded) && `SAME(queue_log_pending) && `SAME(push_pointer) &&
                      `SAME(oldest_pointer) && `SAME(fmt_pointer) && `SAME(queue_count) && `SAME(last_cyl) &&
                      `SAME(last_head) && `SAME(last_angle) && `SAME(err_from_intake) && `SAME(err_valid) &&
                      `SAME(err_tag) && `SAME(err_cause) && `SAME(ref_cyl) && `SAME(ref_head) &&
                      `SAME(ref_angle) && `SAME(valid_snapshot);

    // queue invariant, proved on the original
    wire in_flight_used = (original.queue_in_flight & ~original.queue_used) == 8'd0;

    reg first = 1'b1;
    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        first <= 1'b0;
        if (rst) reset_seen <= 1'b1;
    end

    // Both copies start from one state, and a reset comes first. Registers without a
    // reset keep whatever common value they started with.
    always @(*) begin
        if (first) begin
            assume(state_same);
            assume(rst);
        end
        // the lanes report a valid winner at the end of every decision (proof winner_valid)
        if (WINNER_VALID && original.reduce_load) begin
            assume(best_valid);
        end
        if (!first) begin
            assert(state_same);
        end
        if (reset_seen) begin
            assert(in_flight_used);
            assert(original_out == mutant_out);
        end
    end

endmodule

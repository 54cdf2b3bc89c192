// Scheduler: intake, window, evaluator lanes, seek table, dispatch and queue
module scheduler #(
    parameter LANES = 4
) (
    input         clk,
    input         rst,
    input         scan_en,

    input         cmd_valid,
    output        cmd_ready,
    input  [63:0] cmd_data,

    input         servo_valid,
    input  [7:0]  servo_wedge,
    input  [19:0] servo_cyl,
    input  [3:0]  servo_head,

    input         disp_req,
    output        disp_valid,
    input         disp_ready,
    output [63:0] disp_data,

    input         reg_write_en,
    input  [7:0]  reg_addr,
    input  [31:0] reg_write_data,
    output [31:0] reg_read_data,
    output        commit_pending,

    input         fmt_flushing,
    input         fmt_cmd_done,
    input         cmd_delivered,
    input         discard_en,
    input  [2:0]  discard_last_entry,

    output [5:0]  status_window_count,
    output [3:0]  status_queue_count,
    output        status_decision_busy,

    output        q_fmt_valid,
    output [2:0]  q_fmt_entry,
    output [7:0]  q_fmt_tag,
    output [7:0]  q_fmt_length,
    output        q_fmt_discarded,
    output [63:0] q_tags,
    output [7:0]  q_discarded,

    output        err_valid,
    input         err_ready,
    output [7:0]  err_tag,
    output [3:0]  err_cause
);

    // intake to window and descriptor store
    wire        write_en;
    wire [4:0]  write_slot;
    wire [63:0] write_data;
    wire        reject_valid;
    wire [7:0]  reject_tag;
    wire        reject_done;

    // window
    wire [1535:0] entry_data;
    wire [31:0]   entry_valid;
    wire          any_valid;

    // decision control
    wire        decision_running;
    wire [19:0] tracker_cyl;
    wire [3:0]  tracker_head;
    wire [11:0] tracker_angle;
    wire [19:0] ref_cyl;
    wire [3:0]  ref_head;
    wire [11:0] ref_angle;
    wire [31:0] valid_snapshot;
    wire        group_load;
    wire [4:0]  group_index;
    wire        group_first;
    wire        reduce_load;
    wire        best_valid;
    wire [4:0]  best_slot;
    wire [4:0]  winner_slot;
    wire        clear_en;
    wire [4:0]  clear_slot;
    wire        read_en;
    wire        free_en;
    wire [4:0]  free_slot;
    wire        capture_en;

    // seek table to lanes
    wire [20*LANES-1:0] lane_distance;
    wire [20*LANES-1:0] segment_offset;
    wire [16*LANES-1:0] segment_base;
    wire [16*LANES-1:0] segment_slope;
    wire [15:0]         settle;
    wire [15:0]         head_switch;

    // lane results
    wire [LANES-1:0]    lane_valid;
    wire [17*LANES-1:0] lane_access;
    wire [5*LANES-1:0]  lane_slot;

    // register reads
    wire [31:0] tracker_read_data;
    wire [31:0] table_read_data;
    wire [31:0] ctrl_read_data;

    assign reg_read_data = tracker_read_data | table_read_data | ctrl_read_data;
    assign status_decision_busy = decision_running;

    cmd_intake u_intake (
        .clk(clk),
        .rst(rst),
        .cmd_valid(cmd_valid),
        .cmd_ready(cmd_ready),
        .cmd_data(cmd_data),
        .read_busy(read_en),
        .free_en(free_en),
        .free_slot(free_slot),
        .write_en(write_en),
        .write_slot(write_slot),
        .write_data(write_data),
        .reject_valid(reject_valid),
        .reject_tag(reject_tag),
        .reject_done(reject_done)
    );

    window u_window (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .write_en(write_en),
        .write_slot(write_slot),
        .write_data(write_data[63:16]),
        .clear_en(clear_en),
        .clear_slot(clear_slot),
        .entry_data(entry_data),
        .entry_valid(entry_valid),
        .valid_count(status_window_count),
        .any_valid(any_valid)
    );

    desc_store u_store (
        .clk(clk),
        .write_en(write_en),
        .write_slot(write_slot),
        .write_data(write_data),
        .read_en(read_en),
        .read_slot(winner_slot),
        .capture_en(capture_en),
        .disp_data(disp_data)
    );

    pos_tracker u_tracker (
        .clk(clk),
        .rst(rst),
        .servo_valid(servo_valid),
        .servo_wedge(servo_wedge),
        .servo_cyl(servo_cyl),
        .servo_head(servo_head),
        .reg_write_en(reg_write_en),
        .reg_addr(reg_addr),
        .reg_write_data(reg_write_data),
        .reg_read_data(tracker_read_data),
        .cyl(tracker_cyl),
        .head(tracker_head),
        .angle(tracker_angle)
    );

    seek_table #(
        .LANES(LANES)
    ) u_table (
        .clk(clk),
        .rst(rst),
        .reg_write_en(reg_write_en),
        .reg_addr(reg_addr),
        .reg_write_data(reg_write_data),
        .reg_read_data(table_read_data),
        .decision_running(decision_running),
        .commit_pending(commit_pending),
        .lane_distance(lane_distance),
        .segment_offset(segment_offset),
        .segment_base(segment_base),
        .segment_slope(segment_slope),
        .settle(settle),
        .head_switch(head_switch)
    );

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            eval_lane #(
                .LANES(LANES),
                .LANE_INDEX(lane)
            ) u_lane (
                .clk(clk),
                .rst(rst),
                .window_data(entry_data),
                .valid_snapshot(valid_snapshot),
                .group_load(group_load),
                .group_index(group_index),
                .group_first(group_first),
                .ref_cyl(ref_cyl),
                .ref_head(ref_head),
                .ref_angle(ref_angle),
                .distance(lane_distance[20*lane +: 20]),
                .segment_offset(segment_offset[20*lane +: 20]),
                .segment_base(segment_base[16*lane +: 16]),
                .segment_slope(segment_slope[16*lane +: 16]),
                .settle(settle),
                .head_switch(head_switch),
                .best_valid(lane_valid[lane]),
                .best_access(lane_access[17*lane +: 17]),
                .best_slot(lane_slot[5*lane +: 5])
            );
        end
    endgenerate

    min_reduce #(
        .LANES(LANES)
    ) u_reduce (
        .clk(clk),
        .lane_valid(lane_valid),
        .lane_access(lane_access),
        .lane_slot(lane_slot),
        .load(reduce_load),
        .best_valid(best_valid),
        .best_slot(best_slot),
        .winner_slot(winner_slot)
    );

    sched_ctrl #(
        .LANES(LANES)
    ) u_ctrl (
        .clk(clk),
        .rst(rst),
        .disp_req(disp_req),
        .disp_ready(disp_ready),
        .disp_valid(disp_valid),
        .disp_data(disp_data),
        .window_any_valid(any_valid),
        .window_valid(entry_valid),
        .commit_pending(commit_pending),
        .fmt_flushing(fmt_flushing),
        .tracker_cyl(tracker_cyl),
        .tracker_head(tracker_head),
        .tracker_angle(tracker_angle),
        .ref_cyl(ref_cyl),
        .ref_head(ref_head),
        .ref_angle(ref_angle),
        .valid_snapshot(valid_snapshot),
        .group_load(group_load),
        .group_index(group_index),
        .group_first(group_first),
        .reduce_load(reduce_load),
        .best_valid(best_valid),
        .best_slot(best_slot),
        .winner_slot(winner_slot),
        .clear_en(clear_en),
        .clear_slot(clear_slot),
        .read_en(read_en),
        .free_en(free_en),
        .free_slot(free_slot),
        .capture_en(capture_en),
        .fmt_cmd_done(fmt_cmd_done),
        .cmd_delivered(cmd_delivered),
        .discard_en(discard_en),
        .discard_last_entry(discard_last_entry),
        .reject_valid(reject_valid),
        .reject_tag(reject_tag),
        .reject_done(reject_done),
        .err_ready(err_ready),
        .err_valid(err_valid),
        .err_tag(err_tag),
        .err_cause(err_cause),
        .reg_addr(reg_addr),
        .reg_read_data(ctrl_read_data),
        .decision_running(decision_running),
        .status_queue_count(status_queue_count),
        .q_fmt_valid(q_fmt_valid),
        .q_fmt_entry(q_fmt_entry),
        .q_fmt_tag(q_fmt_tag),
        .q_fmt_length(q_fmt_length),
        .q_fmt_discarded(q_fmt_discarded),
        .q_tags(q_tags),
        .q_discarded(q_discarded)
    );

endmodule

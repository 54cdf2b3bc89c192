// Decision sequencing, dispatch port and the queue of dispatched commands.
// A decision runs from its start edge on a step counter, loads the reference
// and the valid snapshot, feeds the slot groups to the lanes, clears and reads
// the winner, and raises disp_valid 10 + ceil(32/LANES) edges after its start.
// The queue keeps tag, length and state of up to eight dispatched commands
// until their data are complete and they are delivered or discarded.
module sched_ctrl #(
    parameter LANES = 4
) (
    input             clk,
    input             rst,

    input             disp_req,
    input             disp_ready,
    output            disp_valid,
    input      [63:0] disp_data,

    input             window_any_valid,
    input      [31:0] window_valid,
    input             commit_pending,
    input             fmt_flushing,

    input      [19:0] tracker_cyl,
    input      [3:0]  tracker_head,
    input      [11:0] tracker_angle,
    output reg [19:0] ref_cyl,
    output reg [3:0]  ref_head,
    output reg [11:0] ref_angle,
    output reg [31:0] valid_snapshot,

    output            group_load,
    output     [4:0]  group_index,
    output            group_first,
    output            reduce_load,
    input             best_valid,
    input      [4:0]  best_slot,
    input      [4:0]  winner_slot,
    output            clear_en,
    output     [4:0]  clear_slot,
    output            read_en,
    output            free_en,
    output     [4:0]  free_slot,
    output            capture_en,

    input             fmt_cmd_done,
    input             cmd_delivered,
    input             discard_en,
    input      [2:0]  discard_last_entry,

    input             reject_valid,
    input      [7:0]  reject_tag,
    output            reject_done,
    input             err_ready,
    output reg        err_valid,
    output reg [7:0]  err_tag,
    output reg [3:0]  err_cause,

    input      [7:0]  reg_addr,
    output     [31:0] reg_read_data,

    output            decision_running,
    output     [3:0]  status_queue_count,
    output            q_fmt_valid,
    output     [2:0]  q_fmt_entry,
    output     [7:0]  q_fmt_tag,
    output     [7:0]  q_fmt_length,
    output            q_fmt_discarded,
    output     [63:0] q_tags,
    output     [7:0]  q_discarded
);

    reg dispatch_valid;

    localparam integer GROUPS = (32 + LANES - 1) / LANES;
    localparam integer REDUCE_STEP = GROUPS + 7;
    localparam integer READ_STEP = GROUPS + 8;
    localparam integer CAPTURE_STEP = GROUPS + 9;
    localparam integer LANE_NUMBER = LANES;
    localparam [5:0] STEP_REFERENCE = 6'd0;
    localparam [5:0] STEP_GROUP_LAST = GROUPS[5:0];
    localparam [5:0] STEP_REDUCE = REDUCE_STEP[5:0];
    localparam [5:0] STEP_READ = READ_STEP[5:0];
    localparam [5:0] STEP_CAPTURE = CAPTURE_STEP[5:0];
    localparam [7:0] ADDR_CAPABILITY = 8'h00;
    localparam [7:0] LANE_COUNT = LANE_NUMBER[7:0];
    localparam [3:0] CAUSE_ZERO_LENGTH = 4'd1;
    localparam [3:0] CAUSE_DISCARD = 4'd4;

    reg        running;
    reg [5:0]  step;

    reg [7:0]  queue_tag [0:7];
    reg [7:0]  queue_length [0:7];
    reg [7:0]  queue_used;
    reg [7:0]  queue_in_flight;
    reg [7:0]  queue_delivered;
    reg [7:0]  queue_discarded;
    reg [7:0]  queue_log_pending;
    reg [2:0]  push_pointer;
    reg [2:0]  oldest_pointer;
    reg [2:0]  fmt_pointer;
    reg [3:0]  queue_count;

    reg [19:0] last_cyl;
    reg [3:0]  last_head;
    reg [11:0] last_angle;

    reg        err_from_intake;

    wire       handshake;
    wire       release_oldest;
    wire [3:0] count_after;
    wire       queue_room;
    wire       start;
    wire       any_in_flight;
    wire       fmt_done_valid;

    // decision start
    assign handshake = disp_valid & disp_ready;

    // no handshake while in reset
    assign disp_valid = dispatch_valid & ~rst;
    assign release_oldest = queue_used[oldest_pointer] & ~queue_in_flight[oldest_pointer] & (queue_delivered[oldest_pointer] | queue_discarded[oldest_pointer]) & ~queue_log_pending[oldest_pointer];
    assign count_after = queue_count + {3'd0, handshake} - {3'd0, release_oldest};
    assign queue_room = (count_after < 4'd8);
    assign start = ~rst & disp_req & ~running & (~dispatch_valid | disp_ready) & window_any_valid & queue_room & ~fmt_flushing & ~commit_pending;

    always @(posedge clk) begin
        if (rst) begin
            running <= 1'b0;
            step <= 6'd0;
        end else if (start) begin
            running <= 1'b1;
            step <= 6'd0;
        end else if (running) begin
            step <= step + 6'd1;
            if (step == STEP_CAPTURE) begin
                running <= 1'b0;
            end
        end
    end

    assign decision_running = running;

    // step decode
    assign group_load = running & (step >= 6'd1) & (step <= STEP_GROUP_LAST);
    assign group_index = step[4:0] - 5'd1;
    assign group_first = (step == 6'd1);
    assign reduce_load = running & (step == STEP_REDUCE);
    assign clear_en = reduce_load & best_valid;
    assign clear_slot = best_slot;
    assign read_en = running & (step == STEP_READ);
    assign free_en = read_en;
    assign free_slot = winner_slot;
    assign capture_en = running & (step == STEP_CAPTURE);

    // reference and valid snapshot
    assign any_in_flight = |(queue_used & queue_in_flight);

    always @(posedge clk) begin
        if (running & (step == STEP_REFERENCE)) begin
            valid_snapshot <= window_valid;
            if (any_in_flight) begin
                ref_cyl <= last_cyl;
                ref_head <= last_head;
                ref_angle <= last_angle;
            end else begin
                ref_cyl <= tracker_cyl;
                ref_head <= tracker_head;
                ref_angle <= tracker_angle;
            end
        end
    end

    // dispatch register state
    always @(posedge clk) begin
        if (rst) begin
            dispatch_valid <= 1'b0;
        end else if (capture_en) begin
            dispatch_valid <= 1'b1;
        end else if (handshake) begin
            dispatch_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (handshake) begin
            last_cyl <= disp_data[63:44];
            last_head <= disp_data[43:40];
            last_angle <= disp_data[27:16];
        end
    end

    // queue search, oldest first
    reg [2:0] deliver_entry;
    reg       deliver_found;
    reg [2:0] log_entry;
    reg       log_found;
    reg [7:0] discard_mask;
    reg [2:0] entry;
    reg [2:0] discard_span;
    integer   offset;

    always @(*) begin
        deliver_entry = 3'd0;
        deliver_found = 1'b0;
        log_entry = 3'd0;
        log_found = 1'b0;
        discard_mask = 8'd0;
        discard_span = discard_last_entry - oldest_pointer;
        for (offset = 7; offset >= 0; offset = offset - 1) begin
            entry = oldest_pointer + offset[2:0];
            if (queue_used[entry] & ~queue_delivered[entry] & ~queue_discarded[entry]) begin
                deliver_entry = entry;
                deliver_found = 1'b1;
            end
            if (queue_used[entry] & queue_log_pending[entry]) begin
                log_entry = entry;
                log_found = 1'b1;
            end
            if (queue_used[entry] & ~queue_delivered[entry] & ~queue_discarded[entry] & (offset[2:0] <= discard_span)) begin
                discard_mask[entry] = 1'b1;
            end
        end
    end

    // error event register
    wire err_free;
    wire load_reject;
    wire load_discard;

    assign err_free = ~err_valid | err_ready;
    assign load_reject = err_free & reject_valid & ~(err_valid & err_from_intake);
    assign load_discard = err_free & ~load_reject & log_found;
    assign reject_done = err_valid & err_ready & err_from_intake;

    always @(posedge clk) begin
        if (rst) begin
            err_valid <= 1'b0;
            err_from_intake <= 1'b0;
        end else if (load_reject) begin
            err_valid <= 1'b1;
            err_from_intake <= 1'b1;
        end else if (load_discard) begin
            err_valid <= 1'b1;
            err_from_intake <= 1'b0;
        end else if (err_ready) begin
            err_valid <= 1'b0;
            err_from_intake <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (load_reject) begin
            err_tag <= reject_tag;
            err_cause <= CAUSE_ZERO_LENGTH;
        end else if (load_discard) begin
            err_tag <= queue_tag[log_entry];
            err_cause <= CAUSE_DISCARD;
        end
    end

    // dispatched queue
    assign fmt_done_valid = fmt_cmd_done & queue_used[fmt_pointer] & queue_in_flight[fmt_pointer];

    always @(posedge clk) begin
        if (rst) begin
            queue_used <= 8'd0;
            queue_in_flight <= 8'd0;
            queue_delivered <= 8'd0;
            queue_discarded <= 8'd0;
            queue_log_pending <= 8'd0;
            push_pointer <= 3'd0;
            oldest_pointer <= 3'd0;
            fmt_pointer <= 3'd0;
            queue_count <= 4'd0;
        end else begin
            queue_count <= count_after;

            if (fmt_done_valid) begin
                queue_in_flight[fmt_pointer] <= 1'b0;
                fmt_pointer <= fmt_pointer + 3'd1;
            end

            if (cmd_delivered & deliver_found) begin
                queue_delivered[deliver_entry] <= 1'b1;
            end

            if (discard_en) begin
                queue_discarded <= queue_discarded | discard_mask;
                queue_log_pending <= queue_log_pending | discard_mask;
            end

            if (load_discard) begin
                queue_log_pending[log_entry] <= 1'b0;
            end

            if (release_oldest) begin
                queue_used[oldest_pointer] <= 1'b0;
                oldest_pointer <= oldest_pointer + 3'd1;
            end

            if (handshake) begin
                queue_used[push_pointer] <= 1'b1;
                queue_in_flight[push_pointer] <= 1'b1;
                queue_delivered[push_pointer] <= 1'b0;
                queue_discarded[push_pointer] <= 1'b0;
                queue_log_pending[push_pointer] <= 1'b0;
                push_pointer <= push_pointer + 3'd1;
            end
        end
    end

    integer clear_index;

    always @(posedge clk) begin
        if (rst) begin
            for (clear_index = 0; clear_index < 8; clear_index = clear_index + 1) begin
                queue_tag[clear_index] <= 8'd0;
                queue_length[clear_index] <= 8'd0;
            end
        end else if (handshake) begin
            queue_tag[push_pointer] <= disp_data[7:0];
            queue_length[push_pointer] <= disp_data[15:8];
        end
    end

    // queue outputs
    assign status_queue_count = queue_count;
    assign q_fmt_valid = queue_used[fmt_pointer] & queue_in_flight[fmt_pointer];
    assign q_fmt_entry = fmt_pointer;
    assign q_fmt_tag = queue_tag[fmt_pointer];
    assign q_fmt_length = queue_length[fmt_pointer];
    assign q_fmt_discarded = queue_discarded[fmt_pointer];
    assign q_discarded = queue_discarded;

    genvar slot;
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_tags
            assign q_tags[8*slot +: 8] = queue_tag[slot];
        end
    endgenerate

    // capability register
    assign reg_read_data = (reg_addr == ADDR_CAPABILITY) ? {8'd6, 8'd8, 8'd32, LANE_COUNT} : 32'd0;

endmodule

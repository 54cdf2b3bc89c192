// Tokay-RPO rotational-position-ordering read scheduler
module tokay_rpo #(
    parameter LANES = 3
) (
    input         clk_core,
    input         clk_link,
    input         clk_ring,
    input         clk_scan,
    input         rst_core_n,
    input         rst_link_n,
    input         rst_ring_n,
    input         test_mode,
    input         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    // Chains are stitched after synthesis, so only bit 0 is read here, by the capture select
    input  [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [7:0]  scan_out,

    input         cmd_valid,
    output        cmd_ready,
    input  [63:0] cmd_data,

    input  [7:0]  ring_in_data,
    input         ring_in_frame,
    output [7:0]  ring_out_data,
    output        ring_out_frame,

    input         servo_valid,
    input  [7:0]  servo_wedge,
    input  [19:0] servo_cyl,
    input  [3:0]  servo_head,

    input         disp_req,
    output        disp_valid,
    input         disp_ready,
    output [63:0] disp_data,

    input         fmt_valid,
    output        fmt_ready,
    input  [63:0] fmt_data,
    input         fmt_last,
    output        fmt_flush_req,
    input         fmt_flush_ack,

    output        link_tx_valid,
    input         link_tx_ready,
    output [63:0] link_tx_data,
    output        link_tx_last,
    output        link_tx_abort,
    output        link_conn_req,
    output [7:0]  link_conn_tag,
    output [7:0]  link_conn_words,
    input         link_conn_ack
);

    // clocks and resets
    wire        core_clock;
    wire        link_clock;
    wire        scan_enable;
    wire        core_capture;
    wire        link_capture;
    wire        core_rst;
    wire        link_rst;
    wire        ring_rst;

    // register bus and status
    wire        reg_write_en;
    wire [7:0]  reg_addr;
    wire [31:0] reg_write_data;
    wire [31:0] reg_read_data;
    wire        commit_pending;
    wire [5:0]  status_window_count;
    wire [3:0]  status_queue_count;
    wire        status_decision_busy;

    // error events
    wire        sched_err_valid;
    wire        sched_err_ready;
    wire [7:0]  sched_err_tag;
    wire [3:0]  sched_err_cause;
    wire        stage_err_valid;
    wire        stage_err_ready;
    wire [7:0]  stage_err_tag;
    wire [3:0]  stage_err_cause;

    // dispatched-command queue
    wire        q_fmt_valid;
    wire [2:0]  q_fmt_entry;
    wire [7:0]  q_fmt_tag;
    wire [7:0]  q_fmt_length;
    wire        q_fmt_discarded;
    wire        fmt_cmd_done;
    wire        cmd_delivered;
    wire        discard_en;
    wire [2:0]  discard_last_entry;

    // banks to frames
    wire [5:0]  bank_full;
    wire [17:0] bank_entry;
    wire [47:0] bank_tag;
    wire [59:0] bank_words;
    wire [5:0]  bank_last;
    wire [5:0]  bank_abort;
    wire [5:0]  bank_release;
    wire        bank_read_enable;
    wire [2:0]  bank_read_bank;
    wire [8:0]  bank_read_address;
    wire [63:0] bank_read_data;

    // link FIFO, core side
    wire        core_fifo_rst;
    wire        fifo_write;
    wire [8:0]  fifo_read_count;
    wire        desc_write;
    wire [7:0]  desc_write_tag;
    wire [7:0]  desc_write_words;
    wire        desc_write_last;
    wire        desc_write_abort;
    wire        desc_full;
    wire        desc_pending;
    wire        desc_done;
    wire        desc_done_last;

    // link FIFO, link side
    wire        link_fifo_rst;
    wire        fifo_read;
    wire [63:0] fifo_read_data;
    wire        fifo_read_valid;
    wire        desc_valid;
    wire [7:0]  desc_tag;
    wire [7:0]  desc_words;
    wire        desc_abort;
    wire        desc_pop;

    assign scan_out = 8'd0;

    // Scan enable
    // Scan insertion hangs every scan flop's enable on this cell's output too, so scan_en acts
    // only while test_mode is 1. Test controllers may share one scan_en net between blocks.
    scan_enable u_scan_enable (
        .scan_en(scan_en),
        .test_mode(test_mode),
        .enable(scan_enable)
    );

    // clock control
    capture_select u_capture_select (
        .clk_scan(clk_scan),
        .scan_en(scan_enable),
        .scan_in(scan_in[0]),
        .core_capture(core_capture),
        .link_capture(link_capture)
    );

    clock_ctrl u_occ_core (
        .clk_func(clk_core),
        .clk_scan(clk_scan),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .capture_enable(core_capture),
        .clk_out(core_clock)
    );

    clock_ctrl u_occ_link (
        .clk_func(clk_link),
        .clk_scan(clk_scan),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .capture_enable(link_capture),
        .clk_out(link_clock)
    );

    // reset synchronizers
    reset_sync u_rst_core (
        .clk(core_clock),
        .rst_n(rst_core_n),
        .rst(core_rst)
    );

    reset_sync u_rst_link (
        .clk(link_clock),
        .rst_n(rst_link_n),
        .rst(link_rst)
    );

    reset_sync u_rst_ring (
        .clk(clk_ring),
        .rst_n(rst_ring_n),
        .rst(ring_rst)
    );

    // scheduler
    scheduler #(
        .LANES(LANES)
    ) u_sched (
        .clk(core_clock),
        .rst(core_rst),
        .scan_en(scan_enable),
        .cmd_valid(cmd_valid),
        .cmd_ready(cmd_ready),
        .cmd_data(cmd_data),
        .servo_valid(servo_valid),
        .servo_wedge(servo_wedge),
        .servo_cyl(servo_cyl),
        .servo_head(servo_head),
        .disp_req(disp_req),
        .disp_valid(disp_valid),
        .disp_ready(disp_ready),
        .disp_data(disp_data),
        .reg_write_en(reg_write_en),
        .reg_addr(reg_addr),
        .reg_write_data(reg_write_data),
        .reg_read_data(reg_read_data),
        .commit_pending(commit_pending),
        .fmt_flushing(fmt_flush_req),
        .fmt_cmd_done(fmt_cmd_done),
        .cmd_delivered(cmd_delivered),
        .discard_en(discard_en),
        .discard_last_entry(discard_last_entry),
        .status_window_count(status_window_count),
        .status_queue_count(status_queue_count),
        .status_decision_busy(status_decision_busy),
        .q_fmt_valid(q_fmt_valid),
        .q_fmt_entry(q_fmt_entry),
        .q_fmt_tag(q_fmt_tag),
        .q_fmt_length(q_fmt_length),
        .q_fmt_discarded(q_fmt_discarded),
        /* verilator lint_off PINCONNECTEMPTY */
        // The frame builder keeps each bank's queue entry itself, so these vectors are not needed
        .q_tags(),
        .q_discarded(),
        /* verilator lint_on PINCONNECTEMPTY */
        .err_valid(sched_err_valid),
        .err_ready(sched_err_ready),
        .err_tag(sched_err_tag),
        .err_cause(sched_err_cause)
    );

    // register ring
    ring_node #(
        .LANES(LANES)
    ) u_ring (
        .clk_ring(clk_ring),
        .ring_rst(ring_rst),
        .clk_core(core_clock),
        .core_rst(core_rst),
        .rst_ring_n(rst_ring_n),
        .ring_in_data(ring_in_data),
        .ring_in_frame(ring_in_frame),
        .ring_out_data(ring_out_data),
        .ring_out_frame(ring_out_frame),
        .reg_write_en(reg_write_en),
        .reg_addr(reg_addr),
        .reg_write_data(reg_write_data),
        .reg_read_data(reg_read_data),
        .commit_pending(commit_pending),
        .status_window_count(status_window_count),
        .status_queue_count(status_queue_count),
        .status_decision_busy(status_decision_busy),
        .fmt_flushing(fmt_flush_req),
        .sched_err_valid(sched_err_valid),
        .sched_err_tag(sched_err_tag),
        .sched_err_cause(sched_err_cause),
        .sched_err_ready(sched_err_ready),
        .stage_err_valid(stage_err_valid),
        .stage_err_tag(stage_err_tag),
        .stage_err_cause(stage_err_cause),
        .stage_err_ready(stage_err_ready)
    );

    // sector banks
    sector_stage u_stage (
        .clk(core_clock),
        .rst(core_rst),
        .fmt_valid(fmt_valid),
        .fmt_ready(fmt_ready),
        .fmt_data(fmt_data),
        .fmt_last(fmt_last),
        .fmt_flush_req(fmt_flush_req),
        .fmt_flush_ack(fmt_flush_ack),
        .q_fmt_valid(q_fmt_valid),
        .q_fmt_entry(q_fmt_entry),
        .q_fmt_tag(q_fmt_tag),
        .q_fmt_length(q_fmt_length),
        .q_fmt_discarded(q_fmt_discarded),
        .fmt_cmd_done(fmt_cmd_done),
        .err_valid(stage_err_valid),
        .err_ready(stage_err_ready),
        .err_tag(stage_err_tag),
        .err_cause(stage_err_cause),
        .bank_full(bank_full),
        .bank_entry(bank_entry),
        .bank_tag(bank_tag),
        .bank_words(bank_words),
        .bank_last(bank_last),
        .bank_abort(bank_abort),
        .bank_release(bank_release),
        .read_enable(bank_read_enable),
        .read_bank(bank_read_bank),
        .read_address(bank_read_address),
        .read_data(bank_read_data)
    );

    // frames
    frame_builder u_frames (
        .clk(core_clock),
        .rst(core_rst),
        .fifo_rst(core_fifo_rst),
        .bank_full(bank_full),
        .bank_entry(bank_entry),
        .bank_tag(bank_tag),
        .bank_words(bank_words),
        .bank_last(bank_last),
        .bank_abort(bank_abort),
        .bank_release(bank_release),
        .read_enable(bank_read_enable),
        .read_bank(bank_read_bank),
        .read_address(bank_read_address),
        .fifo_write(fifo_write),
        .fifo_read_count(fifo_read_count),
        .desc_write(desc_write),
        .desc_tag(desc_write_tag),
        .desc_words(desc_write_words),
        .desc_last(desc_write_last),
        .desc_abort(desc_write_abort),
        .desc_full(desc_full),
        .desc_pending(desc_pending),
        .desc_done(desc_done),
        .desc_done_last(desc_done_last),
        .cmd_delivered(cmd_delivered),
        .discard_en(discard_en),
        .discard_last_entry(discard_last_entry)
    );

    // link FIFO
    link_fifo u_link_fifo (
        .clk_core(core_clock),
        .core_rst(core_rst),
        .rst_core_n(rst_core_n),
        .clk_link(link_clock),
        .link_rst(link_rst),
        .rst_link_n(rst_link_n),
        .core_fifo_rst(core_fifo_rst),
        .write_enable(fifo_write),
        .write_data(bank_read_data),
        .read_count(fifo_read_count),
        .desc_write(desc_write),
        .desc_write_tag(desc_write_tag),
        .desc_write_words(desc_write_words),
        .desc_write_last(desc_write_last),
        .desc_write_abort(desc_write_abort),
        .desc_full(desc_full),
        .desc_pending(desc_pending),
        .desc_done(desc_done),
        .desc_done_last(desc_done_last),
        .link_fifo_rst(link_fifo_rst),
        .read_enable(fifo_read),
        .read_data(fifo_read_data),
        .read_valid(fifo_read_valid),
        .desc_valid(desc_valid),
        .desc_tag(desc_tag),
        .desc_words(desc_words),
        .desc_abort(desc_abort),
        .desc_pop(desc_pop)
    );

    // link stream
    link_tx u_link_tx (
        .clk(link_clock),
        .rst(link_rst),
        .fifo_rst(link_fifo_rst),
        .read_enable(fifo_read),
        .read_data(fifo_read_data),
        .read_valid(fifo_read_valid),
        .desc_valid(desc_valid),
        .desc_tag(desc_tag),
        .desc_words(desc_words),
        .desc_abort(desc_abort),
        .desc_pop(desc_pop),
        .link_tx_valid(link_tx_valid),
        .link_tx_ready(link_tx_ready),
        .link_tx_data(link_tx_data),
        .link_tx_last(link_tx_last),
        .link_tx_abort(link_tx_abort),
        .link_conn_req(link_conn_req),
        .link_conn_tag(link_conn_tag),
        .link_conn_words(link_conn_words),
        .link_conn_ack(link_conn_ack)
    );

endmodule

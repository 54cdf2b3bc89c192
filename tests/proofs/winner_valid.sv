// Every decision of the scheduler ends with a valid winner
module winner_valid #(
    parameter LANES = 3
) (
    input         clk,
    input         rst,
    input         scan_en,
    input         cmd_valid,
    input  [63:0] cmd_data,
    input         servo_valid,
    input  [7:0]  servo_wedge,
    input  [19:0] servo_cyl,
    input  [3:0]  servo_head,
    input         disp_req,
    input         disp_ready,
    input         reg_write_en,
    input  [7:0]  reg_addr,
    input  [31:0] reg_write_data,
    input         fmt_flushing,
    input         fmt_cmd_done,
    input         cmd_delivered,
    input         discard_en,
    input  [2:0]  discard_last_entry,
    input         err_ready
);

    scheduler #(.LANES(LANES)) dut (
        .clk(clk), .rst(rst), .scan_en(scan_en), .cmd_valid(cmd_valid), .cmd_ready(), .cmd_data(cmd_data),
        .servo_valid(servo_valid), .servo_wedge(servo_wedge), .servo_cyl(servo_cyl), .servo_head(servo_head),
        .disp_req(disp_req), .disp_valid(), .disp_ready(disp_ready), .disp_data(), .reg_write_en(reg_write_en),
        .reg_addr(reg_addr), .reg_write_data(reg_write_data), .reg_read_data(), .commit_pending(),
        .fmt_flushing(fmt_flushing), .fmt_cmd_done(fmt_cmd_done), .cmd_delivered(cmd_delivered),
        .discard_en(discard_en), .discard_last_entry(discard_last_entry), .status_window_count(),
        .status_queue_count(), .status_decision_busy(), .q_fmt_valid(), .q_fmt_entry(), .q_fmt_tag(),
        .q_fmt_length(), .q_fmt_discarded(), .q_tags(), .q_discarded(), .err_valid(), .err_ready(err_ready),
        .err_tag(), .err_cause()
    );

    reg first = 1'b1;
    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        first <= 1'b0;
        if (rst) reset_seen <= 1'b1;
    end

    always @(*) begin
        if (first) assume(rst);
        if (reset_seen) begin
            assert(!dut.u_ctrl.running || dut.u_ctrl.step <= 6'd9 + 6'(dut.u_ctrl.GROUPS));
            assert(!dut.u_ctrl.reduce_load || dut.u_ctrl.best_valid);
        end
    end

endmodule

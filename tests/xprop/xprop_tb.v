// Four-state start-up check: no control output is unknown once each reset has acted
`timescale 1ns/1ps

module xprop_tb;

    reg clk_core = 1'b0;
    reg clk_link = 1'b0;
    reg clk_ring = 1'b0;
    reg clk_scan = 1'b0;
    reg rst_core_n = 1'b0;
    reg rst_link_n = 1'b0;
    reg rst_ring_n = 1'b0;

    wire cmd_ready;
    wire [7:0] ring_out_data;
    wire ring_out_frame;
    wire disp_valid;
    wire [63:0] disp_data;
    wire fmt_ready;
    wire fmt_flush_req;
    wire link_tx_valid;
    wire [63:0] link_tx_data;
    wire link_tx_last;
    wire link_tx_abort;
    wire link_conn_req;
    wire [7:0] link_conn_tag;
    wire [7:0] link_conn_words;
    wire [7:0] scan_out;

    integer errors = 0;
    integer checks = 0;

    always #4.3475 clk_core = ~clk_core;
    always #3.333 clk_link = ~clk_link;
    always #20.0 clk_ring = ~clk_ring;

    tokay_rpo dut (
        .clk_core(clk_core),
        .clk_link(clk_link),
        .clk_ring(clk_ring),
        .clk_scan(clk_scan),
        .rst_core_n(rst_core_n),
        .rst_link_n(rst_link_n),
        .rst_ring_n(rst_ring_n),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .scan_in(8'h00),
        .scan_out(scan_out),
        .cmd_valid(1'b0),
        .cmd_ready(cmd_ready),
        .cmd_data(64'h0),
        .ring_in_data(8'h00),
        .ring_in_frame(1'b0),
        .ring_out_data(ring_out_data),
        .ring_out_frame(ring_out_frame),
        .servo_valid(1'b0),
        .servo_wedge(8'h00),
        .servo_cyl(20'h0),
        .servo_head(4'h0),
        .disp_req(1'b0),
        .disp_valid(disp_valid),
        .disp_ready(1'b0),
        .disp_data(disp_data),
        .fmt_valid(1'b0),
        .fmt_ready(fmt_ready),
        .fmt_data(64'h0),
        .fmt_last(1'b0),
        .fmt_flush_req(fmt_flush_req),
        .fmt_flush_ack(1'b0),
        .link_tx_valid(link_tx_valid),
        .link_tx_ready(1'b0),
        .link_tx_data(link_tx_data),
        .link_tx_last(link_tx_last),
        .link_tx_abort(link_tx_abort),
        .link_conn_req(link_conn_req),
        .link_conn_tag(link_conn_tag),
        .link_conn_words(link_conn_words),
        .link_conn_ack(1'b0)
    );

    // core outputs
    always @(posedge clk_core) begin
        if (rst_core_n && rst_link_n && $realtime > 600.0) begin
            checks = checks + 1;
            if (^{cmd_ready, disp_valid, fmt_ready, fmt_flush_req} === 1'bx) begin
                errors = errors + 1;
                $display("XPROP core control unknown at %0t: cmd_ready=%b disp_valid=%b fmt_ready=%b fmt_flush_req=%b",
                         $time, cmd_ready, disp_valid, fmt_ready, fmt_flush_req);
            end
        end
    end

    // link outputs
    always @(posedge clk_link) begin
        if (rst_core_n && rst_link_n && $realtime > 600.0) begin
            checks = checks + 1;
            if (^{link_tx_valid, link_tx_last, link_tx_abort, link_conn_req} === 1'bx) begin
                errors = errors + 1;
                $display("XPROP link control unknown at %0t: valid=%b last=%b abort=%b conn_req=%b",
                         $time, link_tx_valid, link_tx_last, link_tx_abort, link_conn_req);
            end
        end
    end

    // ring output; scan_out carries chain data, which a functional reset need not clear
    always @(posedge clk_ring) begin
        if (rst_ring_n && $realtime > 1200.0) begin
            checks = checks + 1;
            if (ring_out_frame === 1'bx) begin
                errors = errors + 1;
                $display("XPROP ring control unknown at %0t: frame=%b", $time, ring_out_frame);
            end
        end
    end

    // resets at their minimum lengths
    initial begin
        #100.0 rst_core_n = 1'b1;
        rst_link_n = 1'b1;
        #100.0 rst_ring_n = 1'b1;
        #5000.0;
        if (checks < 100) begin
            $display("XPROP FAIL: only %0d checks ran", checks);
            $error("too few checks");
        end
        else if (errors != 0) begin
            $display("XPROP FAIL: %0d unknown control outputs in %0d checks", errors, checks);
            $error("unknown control outputs");
        end
        else begin
            $display("XPROP PASS: %0d checks, no unknown control output", checks);
        end
        $finish;
    end

endmodule

// Scan flush through every chain of the stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

    reg clk_scan = 1'b0;
    reg clk_ring = 1'b0;
    reg clk_core = 1'b0;
    reg clk_link = 1'b0;
    reg scan_en = 1'b1;
    reg [7:0] scan_in = 8'h00;
    wire [7:0] scan_out;

    integer length [0:7];
    integer longest;
    integer chain;
    integer cycle;
    integer errors;
    integer compared [0:7];
    reg [31:0] lfsr [0:7];
    reg sent [0:7][0:4095];

    // the controllers' own flops run on the functional clocks, as on a tester with the PLL running
    always #4.3475 clk_core = ~clk_core;
    always #3.333 clk_link = ~clk_link;

    tokay_rpo dut (
        .clk_core(clk_core),
        .clk_link(clk_link),
        .clk_ring(clk_ring),
        .clk_scan(clk_scan),
        .rst_core_n(1'b1),
        .rst_link_n(1'b1),
        .rst_ring_n(1'b1),
        .test_mode(1'b1),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .cmd_valid(1'b0),
        .cmd_ready(),
        .cmd_data(64'h0),
        .ring_in_data(8'h00),
        .ring_in_frame(1'b0),
        .ring_out_data(),
        .ring_out_frame(),
        .servo_valid(1'b0),
        .servo_wedge(8'h00),
        .servo_cyl(20'h0),
        .servo_head(4'h0),
        .disp_req(1'b0),
        .disp_valid(),
        .disp_ready(1'b0),
        .disp_data(),
        .fmt_valid(1'b0),
        .fmt_ready(),
        .fmt_data(64'h0),
        .fmt_last(1'b0),
        .fmt_flush_req(),
        .fmt_flush_ack(1'b0),
        .link_tx_valid(),
        .link_tx_ready(1'b0),
        .link_tx_data(),
        .link_tx_last(),
        .link_tx_abort(),
        .link_conn_req(),
        .link_conn_tag(),
        .link_conn_words(),
        .link_conn_ack(1'b0)
    );

    // one shift cycle: inputs change mid-low, both shift clocks pulse together
    task shift_cycle;
        begin
            #10.0;
            for (chain = 0; chain < 8; chain = chain + 1) begin
                lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
                scan_in[chain] = lfsr[chain][0];
                sent[chain][cycle % 4096] = lfsr[chain][0];
            end
            #10.0;
            clk_scan = 1'b1;
            clk_ring = 1'b1;
            #20.0;
            clk_scan = 1'b0;
            clk_ring = 1'b0;
            cycle = cycle + 1;
        end
    endtask

    // clock-to-output delay on the flops, so that a bit never races through a buffered clock
    reg [1023:0] sdf_file;
    initial begin
        if ($value$plusargs("sdf=%s", sdf_file))
            $sdf_annotate(sdf_file, dut);
    end

    initial begin
        errors = 0;
        longest = 0;
        cycle = 0;
        for (chain = 0; chain < 8; chain = chain + 1) begin
            length[chain] = 0;
            compared[chain] = 0;
            lfsr[chain] = 32'h1234_5671 + chain * 32'h0101_0101;
        end
        if (!$value$plusargs("length0=%d", length[0])) length[0] = 0;
        if (!$value$plusargs("length1=%d", length[1])) length[1] = 0;
        if (!$value$plusargs("length2=%d", length[2])) length[2] = 0;
        if (!$value$plusargs("length3=%d", length[3])) length[3] = 0;
        if (!$value$plusargs("length4=%d", length[4])) length[4] = 0;
        if (!$value$plusargs("length5=%d", length[5])) length[5] = 0;
        if (!$value$plusargs("length6=%d", length[6])) length[6] = 0;
        if (!$value$plusargs("length7=%d", length[7])) length[7] = 0;
        for (chain = 0; chain < 8; chain = chain + 1) begin
            if (length[chain] < 1 || length[chain] > 4000) begin
                $display("SCAN FAIL: chain %0d length %0d not given or out of range", chain, length[chain]);
                errors = errors + 1;
            end
            if (length[chain] > longest)
                longest = length[chain];
        end

        // let the controllers settle in shift
        repeat (4) shift_cycle;
        cycle = 0;

        // flush: fill every chain, then compare each output bit against the bit sent length cycles before
        while (errors == 0 && cycle < 2 * longest + 64) begin
            shift_cycle;
            #5.0;
            for (chain = 0; chain < 8; chain = chain + 1) begin
                if (cycle >= length[chain]) begin
                    compared[chain] = compared[chain] + 1;
                    if (scan_out[chain] !== sent[chain][(cycle - length[chain]) % 4096]) begin
                        if (errors < 20)
                            $display("SCAN mismatch chain %0d shift %0d: out %b expected %b", chain, cycle, scan_out[chain],
                                     sent[chain][(cycle - length[chain]) % 4096]);
                        errors = errors + 1;
                    end
                end
            end
        end

        for (chain = 0; chain < 8; chain = chain + 1)
            $display("SCAN chain %0d length %0d bits compared %0d", chain, length[chain], compared[chain]);
        if (errors == 0) begin
            $display("SCAN PASS");
        end
        else begin
            $display("SCAN FAIL: %0d mismatches", errors);
            $error("scan flush failed");
        end
        $finish;
    end

endmodule

// Scan flush through every chain of the stitched netlist, then the chains held still in function
`timescale 1ns/1ps

module scan_shift_tb;

    reg clk_scan = 1'b0;
    reg clk_ring = 1'b0;
    reg clk_core = 1'b0;
    reg clk_link = 1'b0;
    reg scan_en = 1'b1;
    reg test_mode = 1'b1;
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

    // function with scan_en high
    reg functional = 1'b0;
    reg enough;
    integer core_chain;
    integer function_edges [0:7];
    integer function_compared [0:7];
    integer unknown_out [0:7];
    integer match_run [0:7];
    integer longest_match [0:7];
    integer tail_edges [0:7];
    integer tail_mismatches [0:7];
    integer core_edges;
    integer link_edges;
    integer core_controller_edges;
    integer link_controller_edges;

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
        .test_mode(test_mode),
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

    // one functional edge of a chain: compare scan_out with scan_in a chain length earlier, then drive the next bit
    task function_edge;
        input integer index;
        integer count;
        reg expected;
        begin
            count = function_edges[index];
            if (count >= length[index]) begin
                expected = sent[index][(count - length[index]) % 4096];
                function_compared[index] = function_compared[index] + 1;
                if (scan_out[index] !== 1'b0 && scan_out[index] !== 1'b1)
                    unknown_out[index] = unknown_out[index] + 1;
                if (scan_out[index] === expected)
                    match_run[index] = match_run[index] + 1;
                else
                    match_run[index] = 0;
                if (match_run[index] > longest_match[index])
                    longest_match[index] = match_run[index];
            end
            lfsr[index] = {lfsr[index][30:0], lfsr[index][31] ^ lfsr[index][21] ^ lfsr[index][1] ^ lfsr[index][0]};
            scan_in[index] = lfsr[index][0];
            sent[index][count % 4096] = lfsr[index][0];
            function_edges[index] = count + 1;
        end
    endtask

    always @(negedge clk_core)
        if (functional)
            for (core_chain = 0; core_chain < 6; core_chain = core_chain + 1)
                function_edge(core_chain);

    always @(negedge clk_link)
        if (functional)
            function_edge(6);

    always @(negedge clk_ring)
        if (functional)
            function_edge(7);

    // controller outputs against the functional clocks
    wire core_controller_clock = dut.\u_occ_core.u_mux.u_cell .X;
    wire link_controller_clock = dut.\u_occ_link.u_mux.u_cell .X;

    always @(posedge clk_core)
        if (functional) core_edges = core_edges + 1;

    always @(posedge clk_link)
        if (functional) link_edges = link_edges + 1;

    always @(posedge core_controller_clock)
        if (functional) core_controller_edges = core_controller_edges + 1;

    always @(posedge link_controller_clock)
        if (functional) link_controller_edges = link_controller_edges + 1;

    // Last flop of each chain, as named in the stitching log. It must load D and not its scan
    // input at every edge it sees. The window's gated flops see no edge while intake is idle.
    wire [7:0] tail_clock = `SCAN_TAIL(CLK);
    wire [7:0] tail_data = `SCAN_TAIL(D);
    wire [7:0] tail_out = `SCAN_TAIL(Q);

    genvar tail;
    generate
        for (tail = 0; tail < 8; tail = tail + 1) begin : g_tail
            reg armed = 1'b0;
            reg loaded;

            always @(posedge tail_clock[tail]) begin
                armed = functional;
                loaded = tail_data[tail];
            end

            always @(negedge tail_clock[tail])
                if (armed && functional) begin
                    tail_edges[tail] = tail_edges[tail] + 1;
                    if (tail_out[tail] !== loaded)
                        tail_mismatches[tail] = tail_mismatches[tail] + 1;
                end
        end
    endgenerate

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
            function_edges[chain] = 0;
            function_compared[chain] = 0;
            unknown_out[chain] = 0;
            match_run[chain] = 0;
            longest_match[chain] = 0;
            tail_edges[chain] = 0;
            tail_mismatches[chain] = 0;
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
        if (errors != 0)
            $display("SCAN FAIL: %0d mismatches", errors);

        // function with scan_en high: test_mode low, clk_scan held, every functional clock running
        @(negedge clk_core);
        test_mode = 1'b0;
        repeat (8) @(negedge clk_core);
        core_edges = 0;
        link_edges = 0;
        core_controller_edges = 0;
        link_controller_edges = 0;
        functional = 1'b1;
        enough = 1'b0;
        while (!enough) begin
            #20.0 clk_ring = 1'b1;
            #20.0 clk_ring = 1'b0;
            enough = 1'b1;
            for (chain = 0; chain < 8; chain = chain + 1)
                if (function_edges[chain] < length[chain] + 200)
                    enough = 1'b0;
        end
        #5.0;
        functional = 1'b0;

        // A run of 64 matches cannot come by chance. The pattern is a 32-bit maximal sequence, whose
        // runs are 32 bits at most, and an output unrelated to it matches 64 in a row with odds of 2^-64.
        for (chain = 0; chain < 8; chain = chain + 1) begin
            $display("SCAN function chain %0d: %0d edges, %0d bits compared, longest match %0d, last flop %0d edges %0d mismatches",
                     chain, function_edges[chain], function_compared[chain], longest_match[chain],
                     tail_edges[chain], tail_mismatches[chain]);
            if (function_compared[chain] < 200) begin
                $display("SCAN FAIL: chain %0d compared %0d bits in function, 200 needed", chain, function_compared[chain]);
                errors = errors + 1;
            end
            // A chain that shifted would show scan_in's known bits here, so an unknown tail value (a
            // capture register that loads an SRAM word never written, for one) counts as a mismatch.
            if (unknown_out[chain] != 0)
                $display("SCAN note: chain %0d scan_out unknown at %0d edges in function", chain, unknown_out[chain]);
            if (longest_match[chain] >= 64) begin
                $display("SCAN FAIL: chain %0d shifts in function, scan_out repeats scan_in %0d edges late for %0d bits",
                         chain, length[chain], longest_match[chain]);
                errors = errors + 1;
            end
            if (tail_mismatches[chain] != 0) begin
                $display("SCAN FAIL: chain %0d last flop did not load D at %0d of %0d edges in function",
                         chain, tail_mismatches[chain], tail_edges[chain]);
                errors = errors + 1;
            end
        end
        // The counts may differ by one edge, because a clock can rise as functional changes.
        $display("SCAN function controllers: core %0d edges of %0d, link %0d edges of %0d",
                 core_controller_edges, core_edges, link_controller_edges, link_edges);
        if (core_controller_edges < core_edges - 1 || core_controller_edges > core_edges + 1
            || link_controller_edges < link_edges - 1 || link_controller_edges > link_edges + 1
            || core_edges < 200 || link_edges < 200) begin
            $display("SCAN FAIL: controllers do not pass the functional clocks");
            errors = errors + 1;
        end

        if (errors == 0) begin
            $display("SCAN PASS");
        end
        else begin
            $display("SCAN FAIL: %0d errors", errors);
            $error("scan test failed");
        end
        $finish;
    end

endmodule

`timescale 1ns/1ps
// Clock controller simulation with the capture select field and the kit's cell models
module occ_tb;

    localparam integer CORE = 0;
    localparam integer LINK = 1;

    localparam integer SHIFT = 0;
    localparam integer SELECTED = 1;
    localparam integer SHORTEST = 2;
    localparam integer EARLY = 3;
    localparam integer EARLY_RESUME = 4;
    localparam integer OTHER = 5;
    localparam integer NONE = 6;
    localparam integer FUNCTIONAL = 7;
    localparam integer IGNORE = 8;
    localparam integer CASES = 8;

    localparam real TOLERANCE = 0.05;
    localparam real SCAN_HALF = 20.0;
    localparam real LONG_WINDOW = 120.0;
    localparam real EARLY_RISE = 40.0;
    localparam integer REPEATS = 6;

    reg clk_core;
    reg clk_link;
    reg clk_scan;
    reg test_mode;
    reg scan_en;
    reg scan_in;
    wire core_capture;
    wire link_capture;
    wire core_out;
    wire link_out;

    real    core_period;
    integer core_period_ps;
    real    core_high;
    real    core_low;
    real core_phase;
    real link_phase;
    real half_period [0:1];
    real shortest_window [0:1];

    integer bucket [0:1];
    integer rise_bucket [0:1];
    reg     level_known [0:1];
    real    last_rise [0:1];
    real    last_fall [0:1];
    real    first_capture_rise [0:1];
    real    last_capture_rise [0:1];
    real    scan_en_fall;
    integer pulse_count [0:1][1:2];
    real    pulse_min [0:1][1:2];
    real    pulse_max [0:1][1:2];
    integer extra_pulses [0:1];
    integer window_pulses [0:1];
    reg     source_pending [0:1];
    reg     source_armed [0:1];

    integer windows [0:1][0:CASES-1];
    integer expected_pulses [0:1][0:CASES-1];
    integer seen_pulses [0:1][0:CASES-1];
    integer window_min [0:1][0:CASES-1];
    integer window_max [0:1][0:CASES-1];
    integer high_count [0:1][0:CASES-1];
    integer low_count [0:1][0:CASES-1];
    real    high_min [0:1][0:CASES-1];
    real    high_max [0:1][0:CASES-1];
    real    low_min [0:1][0:CASES-1];
    real    low_max [0:1][0:CASES-1];

    integer failures;
    integer d;
    integer c;
    integer r;

    // Design
    capture_select u_capture_select (
        .clk_scan     (clk_scan),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .core_capture (core_capture),
        .link_capture (link_capture)
    );

    clock_ctrl u_occ_core (
        .clk_func       (clk_core),
        .clk_scan       (clk_scan),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .capture_enable (core_capture),
        .clk_out        (core_out)
    );

    clock_ctrl u_occ_link (
        .clk_func       (clk_link),
        .clk_scan       (clk_scan),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .capture_enable (link_capture),
        .clk_out        (link_out)
    );

    // Functional clocks at a random phase, the core period from +core_period_ns (8.695 ns by
    // default) and 6.666 ns. The core settings are made here, ahead of the phase, so that the
    // order of the $urandom calls and hence every seed stays as it was.
    initial begin
        if (!$value$plusargs("core_period_ns=%f", core_period)) begin
            core_period = 8.695;
        end
        core_period_ps = $rtoi(core_period * 1000.0 + 0.5);
        if (core_period_ps < 2) begin
            $fatal(1, "core period of %0.3f ns", core_period);
        end
        core_period = core_period_ps / 1000.0;

        // The odd picosecond goes to the low half, as in the 4.347/4.348 ns clock this replaces
        core_high = (core_period_ps / 2) / 1000.0;
        core_low = (core_period_ps - core_period_ps / 2) / 1000.0;
        half_period[CORE] = core_period / 2.0;

        // 105 ns at 8.695 ns is not exactly twelve periods (104.34 ns), so we scale the 105 ns
        // window with the period and keep it at 105 ns by default.
        shortest_window[CORE] = $rtoi(105.0 * core_period / 8.695 * 1000.0 + 0.5) / 1000.0;

        clk_core = 1'b0;
        core_phase = $urandom % core_period_ps / 1000.0;
        #(core_phase);
        forever begin
            clk_core = 1'b1;
            #(core_high);
            clk_core = 1'b0;
            #(core_low);
        end
    end

    initial begin
        clk_link = 1'b0;
        link_phase = $urandom % 6666 / 1000.0;
        #(link_phase);
        forever begin
            clk_link = 1'b1;
            #3.333;
            clk_link = 1'b0;
            #3.333;
        end
    end

    // Failure count
    task fail_count;
        begin
            failures = failures + 1;
        end
    endtask

    // Width statistics and limits. A low phase that follows a functional pulse only has to be as
    // wide as the functional half period, because its length is set by the tester.
    task record(input integer domain, input integer case_index, input is_high, input real width);
        real low_limit;
        begin
            if (case_index == SHIFT && rise_bucket[domain] == SHIFT) begin
                low_limit = SCAN_HALF - TOLERANCE;
            end else begin
                low_limit = half_period[domain] - TOLERANCE;
            end

            if (is_high) begin
                if (high_count[domain][case_index] == 0 || width < high_min[domain][case_index]) begin
                    high_min[domain][case_index] = width;
                end
                if (high_count[domain][case_index] == 0 || width > high_max[domain][case_index]) begin
                    high_max[domain][case_index] = width;
                end
                high_count[domain][case_index] = high_count[domain][case_index] + 1;
                if (case_index == SHIFT && (width < SCAN_HALF - TOLERANCE || width > SCAN_HALF + TOLERANCE)) begin
                    $error("domain %0d shift: high pulse of %0.3f ns at %0.3f ns", domain, width, $realtime);
                    fail_count;
                end
                if (case_index != SHIFT && (width < half_period[domain] - TOLERANCE || width > half_period[domain] + TOLERANCE)) begin
                    $error("domain %0d case %0d: high pulse of %0.3f ns at %0.3f ns", domain, case_index, width, $realtime);
                    fail_count;
                end
            end else begin
                if (low_count[domain][case_index] == 0 || width < low_min[domain][case_index]) begin
                    low_min[domain][case_index] = width;
                end
                if (low_count[domain][case_index] == 0 || width > low_max[domain][case_index]) begin
                    low_max[domain][case_index] = width;
                end
                low_count[domain][case_index] = low_count[domain][case_index] + 1;
                if (width < low_limit) begin
                    $error("domain %0d case %0d: low pulse of %0.3f ns at %0.3f ns", domain, case_index, width, $realtime);
                    fail_count;
                end
                if (case_index == FUNCTIONAL && width > half_period[domain] + TOLERANCE) begin
                    $error("domain %0d functional: low gap of %0.3f ns at %0.3f ns", domain, width, $realtime);
                    fail_count;
                end
            end
        end
    endtask

    // Capture pulse widths by position in the window
    task capture_pulse(input integer domain, input integer position, input real width);
        begin
            if (position < 1 || position > 2) begin
                extra_pulses[domain] = extra_pulses[domain] + 1;
            end else begin
                if (pulse_count[domain][position] == 0 || width < pulse_min[domain][position]) begin
                    pulse_min[domain][position] = width;
                end
                if (pulse_count[domain][position] == 0 || width > pulse_max[domain][position]) begin
                    pulse_max[domain][position] = width;
                end
                pulse_count[domain][position] = pulse_count[domain][position] + 1;
            end
        end
    endtask

    task print_capture_pulses(input integer domain);
        integer position;
        begin
            $write("capture pulses after scan_en falls, %4s:", domain == CORE ? "core" : "link");
            for (position = 1; position <= 2; position = position + 1) begin
                if (pulse_count[domain][position] > 0) begin
                    $write(" %s %0d x %0.3f..%0.3f ns,", position == 1 ? "first" : "second", pulse_count[domain][position],
                           pulse_min[domain][position], pulse_max[domain][position]);
                end else begin
                    $write(" %s none,", position == 1 ? "first" : "second");
                end
            end
            $display(" later %0d", extra_pulses[domain]);
        end
    endtask

    // Output edges
    task output_edge(input integer domain, input value);
        real now;
        begin
            now = $realtime;
            if (value !== 1'b0 && value !== 1'b1) begin
                if (bucket[domain] != IGNORE) begin
                    $error("domain %0d: clk_out unknown at %0.3f ns", domain, now);
                    fail_count;
                end
                level_known[domain] = 1'b0;
            end else if (value) begin
                if (level_known[domain] && bucket[domain] != IGNORE) begin
                    record(domain, bucket[domain], 1'b0, now - last_fall[domain]);
                end
                rise_bucket[domain] = level_known[domain] ? bucket[domain] : IGNORE;
                last_rise[domain] = now;
                level_known[domain] = 1'b1;

                if (bucket[domain] == SHIFT || bucket[domain] == FUNCTIONAL) begin
                    if (source_armed[domain] && !source_pending[domain]) begin
                        $error("domain %0d case %0d: clk_out rise at %0.3f ns without a source pulse", domain, bucket[domain], now);
                        fail_count;
                    end
                    source_pending[domain] = 1'b0;
                    seen_pulses[domain][bucket[domain]] = seen_pulses[domain][bucket[domain]] + 1;
                end else if (bucket[domain] != IGNORE) begin
                    window_pulses[domain] = window_pulses[domain] + 1;
                    if (window_pulses[domain] == 1) begin
                        first_capture_rise[domain] = now;
                    end
                    last_capture_rise[domain] = now;
                end
            end else begin
                if (level_known[domain] && rise_bucket[domain] != IGNORE) begin
                    record(domain, rise_bucket[domain], 1'b1, now - last_rise[domain]);
                    if (rise_bucket[domain] != SHIFT && rise_bucket[domain] != FUNCTIONAL) begin
                        capture_pulse(domain, window_pulses[domain], now - last_rise[domain]);
                    end
                end
                last_fall[domain] = now;
                level_known[domain] = 1'b1;
            end
        end
    endtask

    always @(core_out) begin
        output_edge(CORE, core_out);
    end

    always @(link_out) begin
        output_edge(LINK, link_out);
    end

    // Source pulses, each must reach clk_out before the next one
    task source_rise(input integer domain);
        begin
            if (source_pending[domain]) begin
                $error("domain %0d case %0d: source pulse at %0.3f ns missing at clk_out", domain, bucket[domain], $realtime);
                fail_count;
            end
            source_pending[domain] = 1'b1;
            source_armed[domain] = 1'b1;
            expected_pulses[domain][bucket[domain]] = expected_pulses[domain][bucket[domain]] + 1;
        end
    endtask

    always @(posedge clk_scan) begin
        for (d = 0; d < 2; d = d + 1) begin
            if (bucket[d] == SHIFT) begin
                source_rise(d);
            end
        end
    end

    always @(posedge clk_core) begin
        if (bucket[CORE] == FUNCTIONAL) begin
            source_rise(CORE);
        end
    end

    always @(posedge clk_link) begin
        if (bucket[LINK] == FUNCTIONAL) begin
            source_rise(LINK);
        end
    end

    task set_bucket(input integer domain, input integer case_index);
        begin
            if (source_pending[domain]) begin
                $error("domain %0d case %0d: last source pulse missing at clk_out", domain, bucket[domain]);
                fail_count;
            end
            source_pending[domain] = 1'b0;
            source_armed[domain] = 1'b0;
            bucket[domain] = case_index;
        end
    endtask

    // Tester cycle, 40 ns, clk_scan high in the second half
    task shift_cycle(input bit_value);
        begin
            #2.0;
            scan_en = 1'b1;
            scan_in = bit_value;
            #18.0;
            clk_scan = 1'b1;
            #20.0;
            clk_scan = 1'b0;
        end
    endtask

    // One capture window, timed from the fall of scan_en
    task close_window(input integer domain, input integer case_index, input integer expected);
        begin
            windows[domain][case_index] = windows[domain][case_index] + 1;
            expected_pulses[domain][case_index] = expected_pulses[domain][case_index] + expected;
            seen_pulses[domain][case_index] = seen_pulses[domain][case_index] + window_pulses[domain];
            if (windows[domain][case_index] == 1 || window_pulses[domain] < window_min[domain][case_index]) begin
                window_min[domain][case_index] = window_pulses[domain];
            end
            if (windows[domain][case_index] == 1 || window_pulses[domain] > window_max[domain][case_index]) begin
                window_max[domain][case_index] = window_pulses[domain];
            end
            if (window_pulses[domain] != expected) begin
                $error("domain %0d case %0d: %0d pulses in the window ending at %0.3f ns, %0d expected",
                       domain, case_index, window_pulses[domain], $realtime, expected);
                fail_count;
            end

            // The capture multicycle on the chain tails rests on this: the second pulse rises by
            // the fifth functional edge after scan_en falls, plus the controller's own cell delay.
            if (expected > 0 && window_pulses[domain] == expected &&
                last_capture_rise[domain] > scan_en_fall + 5.0 * 2.0 * half_period[domain] + 0.5) begin
                $error("domain %0d case %0d: last capture pulse at %0.3f ns, later than five periods after scan_en fell at %0.3f ns",
                       domain, case_index, last_capture_rise[domain], scan_en_fall);
                fail_count;
            end

            // The fall reaches the state only through the two synchronizer flops, so the first
            // pulse can rise no sooner than the fourth functional edge, three periods after the fall.
            if (window_pulses[domain] > 0 &&
                first_capture_rise[domain] < scan_en_fall + 3.0 * 2.0 * half_period[domain] - TOLERANCE) begin
                $error("domain %0d case %0d: first capture pulse at %0.3f ns, sooner than three periods after scan_en fell at %0.3f ns",
                       domain, case_index, first_capture_rise[domain], scan_en_fall);
                fail_count;
            end
        end
    endtask

    task capture(input [1:0] field, input integer core_case, input integer link_case, input real rise_time, input real resume_time);
        begin
            shift_cycle($urandom % 2);
            shift_cycle(field[1]);
            shift_cycle(field[0]);

            #($urandom % 2000 / 1000.0 + 2.0);
            window_pulses[CORE] = 0;
            window_pulses[LINK] = 0;
            set_bucket(CORE, core_case);
            set_bucket(LINK, link_case);
            scan_en = 1'b0;
            scan_en_fall = $realtime;

            #(rise_time);
            scan_en = 1'b1;
            #(resume_time - rise_time - 0.5);
            close_window(CORE, core_case, field == 2'b01 ? 2 : 0);
            close_window(LINK, link_case, field == 2'b10 ? 2 : 0);
            set_bucket(CORE, SHIFT);
            set_bucket(LINK, SHIFT);
            #0.5;
            clk_scan = 1'b1;
            #20.0;
            clk_scan = 1'b0;

            shift_cycle($urandom % 2);
            shift_cycle($urandom % 2);
        end
    endtask

    // Table
    task print_row(input integer domain, input integer case_index);
        reg [8*40-1:0] case_name;
        reg [8*4-1:0] mode_name;
        begin
            mode_name = domain == CORE ? "core" : "link";
            case (case_index)
                SHIFT: case_name = "shift";
                SELECTED: case_name = "capture, 120 ns window";
                SHORTEST: $sformat(case_name, "capture, %0g ns window", shortest_window[domain]);
                EARLY: case_name = "scan_en back at 40 ns";
                EARLY_RESUME: case_name = "scan_en at 40, clk_scan at 58 ns";
                OTHER: case_name = "other domain selected";
                NONE: case_name = "no domain selected";
                default: case_name = "test_mode 0";
            endcase

            if (case_index == SHIFT || case_index == FUNCTIONAL) begin
                $write("| %4s | %32s | %7s | %6s | %8d | %8d |", mode_name, case_name, "-", "-",
                       expected_pulses[domain][case_index], seen_pulses[domain][case_index]);
            end else begin
                $write("| %4s | %32s | %7d | %2d..%2d | %8d | %8d |", mode_name, case_name, windows[domain][case_index],
                       window_min[domain][case_index], window_max[domain][case_index],
                       expected_pulses[domain][case_index], seen_pulses[domain][case_index]);
            end

            if (high_count[domain][case_index] > 0) begin
                $write(" %8.3f | %8.3f |", high_min[domain][case_index], high_max[domain][case_index]);
            end else begin
                $write(" %8s | %8s |", "-", "-");
            end

            if (low_count[domain][case_index] > 0) begin
                $display(" %8.3f | %8.3f |", low_min[domain][case_index], low_max[domain][case_index]);
            end else begin
                $display(" %8s | %8s |", "-", "-");
            end
        end
    endtask

    // Kit cell delays. The cell models carry zero path delays, so a select change and a clock edge in
    // the same time step would merge into one event. We annotate small unequal delays so that any
    // such overlap shows up at clk_out as a measurable short pulse.
    reg [8*256-1:0] sdf_file;

    initial begin
        if (!$value$plusargs("sdf=%s", sdf_file)) begin
            sdf_file = "tests/cases/occ_cells.sdf";
        end
        $sdf_annotate(sdf_file, occ_tb);
    end

    // Stimulus
    initial begin
        failures = 0;
        half_period[LINK] = 6.666 / 2.0;
        shortest_window[LINK] = 80.0;
        for (d = 0; d < 2; d = d + 1) begin
            pulse_count[d][1] = 0;
            pulse_count[d][2] = 0;
            extra_pulses[d] = 0;
            bucket[d] = IGNORE;
            rise_bucket[d] = IGNORE;
            level_known[d] = 1'b0;
            source_pending[d] = 1'b0;
            source_armed[d] = 1'b0;
            window_pulses[d] = 0;
            for (c = 0; c < CASES; c = c + 1) begin
                windows[d][c] = 0;
                expected_pulses[d][c] = 0;
                seen_pulses[d][c] = 0;
                high_count[d][c] = 0;
                low_count[d][c] = 0;
            end
        end

        clk_scan = 1'b0;
        scan_en = 1'b1;
        scan_in = 1'b0;
        test_mode = 1'b0;

        // Functional mode while the tester shifts and captures
        #40.0;
        set_bucket(CORE, FUNCTIONAL);
        set_bucket(LINK, FUNCTIONAL);
        for (r = 0; r < 2; r = r + 1) begin
            shift_cycle(1'b0);
            shift_cycle(1'b1);
            #2.0;
            scan_en = 1'b0;
            #(LONG_WINDOW);
            shift_cycle(1'b1);
        end
        @(negedge clk_core);
        set_bucket(CORE, IGNORE);
        @(negedge clk_link);
        set_bucket(LINK, IGNORE);

        // Test mode, the controllers clear themselves while scan_en is high
        #1.0;
        test_mode = 1'b1;
        scan_en = 1'b1;
        repeat (4) begin
            shift_cycle(1'b0);
        end
        set_bucket(CORE, SHIFT);
        set_bucket(LINK, SHIFT);
        repeat (4) begin
            shift_cycle($urandom % 2);
        end

        for (r = 0; r < REPEATS; r = r + 1) begin
            capture(2'b01, SELECTED, OTHER, LONG_WINDOW, LONG_WINDOW + 18.0);
            capture(2'b10, OTHER, SELECTED, LONG_WINDOW, LONG_WINDOW + 18.0);
            capture(2'b01, SHORTEST, OTHER, shortest_window[CORE], shortest_window[CORE] + 18.0);
            capture(2'b10, OTHER, SHORTEST, shortest_window[LINK], shortest_window[LINK] + 18.0);
            capture(2'b01, EARLY, OTHER, EARLY_RISE, LONG_WINDOW + 18.0);
            capture(2'b10, OTHER, EARLY, EARLY_RISE, LONG_WINDOW + 18.0);
            capture(2'b01, EARLY_RESUME, OTHER, EARLY_RISE, EARLY_RISE + 18.0);
            capture(2'b10, OTHER, EARLY_RESUME, EARLY_RISE, EARLY_RISE + 18.0);
            capture(2'b00, NONE, NONE, LONG_WINDOW, LONG_WINDOW + 18.0);
            capture(2'b11, NONE, NONE, LONG_WINDOW, LONG_WINDOW + 18.0);
        end

        #30.0;
        set_bucket(CORE, IGNORE);
        set_bucket(LINK, IGNORE);

        $display("core period %0.3f ns", core_period);
        $display("clock phases: core %0.3f ns, link %0.3f ns", core_phase, link_phase);
        print_capture_pulses(CORE);
        print_capture_pulses(LINK);
        $display("| mode | %32s | windows |   each | expected |     seen | high min | high max |  low min |  low max |", "case");
        for (d = 0; d < 2; d = d + 1) begin
            for (c = 0; c < CASES; c = c + 1) begin
                print_row(d, c);
            end
        end

        if (failures == 0) begin
            $display("OCC PASS");
        end else begin
            $error("%0d checks failed", failures);
            $display("OCC FAIL");
        end
        $finish;
    end

endmodule

// On-chip clock controller for one functional clock domain.
// In shift the output follows clk_scan. When scan_en falls we synchronize the fall into clk_func,
// open the clock gate for exactly two functional pulses if this domain is selected, and close it
// again. The mux only changes while both of its inputs are low, and it returns to clk_scan only
// once scan_en is high and our own state shows the gate closed.
module clock_ctrl (
    input  clk_func,
    input  clk_scan,
    input  test_mode,
    input  scan_en,
    input  capture_enable,
    output clk_out
);

    localparam ARMED   = 3'd0;
    localparam FIRST   = 3'd1;
    localparam SECOND  = 3'd2;
    localparam CLOSING = 3'd3;
    localparam DONE    = 3'd4;

    wire       scan_en_sync;
    reg  [2:0] state;
    reg  [2:0] state_next;
    wire       gate_open;
    reg        gate_closed;
    wire       functional_mode;
    wire       select_functional;
    wire       gated_clk;

    // Scan enable into clk_func
    sync_2ff u_scan_en_sync (
        .clk (clk_func),
        .d   (scan_en),
        .q   (scan_en_sync)
    );

    // Capture sequence
    always @(*) begin
        case (state)
            ARMED: begin
                if (scan_en_sync) begin
                    state_next = ARMED;
                end else if (capture_enable) begin
                    state_next = FIRST;
                end else begin
                    state_next = DONE;
                end
            end
            FIRST: begin
                state_next = SECOND;
            end
            SECOND: begin
                state_next = CLOSING;
            end
            CLOSING: begin
                state_next = DONE;
            end
            DONE: begin
                if (scan_en_sync) begin
                    state_next = ARMED;
                end else begin
                    state_next = DONE;
                end
            end
            default: begin
                state_next = DONE;
            end
        endcase
    end

    // The mux select takes gate_closed from its own flop, because a decode of the state bits can
    // glitch on the FIRST to SECOND step while a pulse is rising. CLOSING covers the high phase of
    // the second pulse, so the mux can never be moved back while that pulse is high.
    always @(posedge clk_func) begin
        state <= state_next;
        gate_closed <= (state_next == ARMED) | (state_next == DONE);
    end

    // The gate lets through the pulses that follow FIRST and SECOND
    assign gate_open = (state == FIRST) | (state == SECOND);

    // Gate and mux
    assign functional_mode = ~test_mode;

    clock_gate u_gate (
        .clk         (clk_func),
        .enable      (gate_open),
        .test_enable (functional_mode),
        .gated_clk   (gated_clk)
    );

    assign select_functional = ~(test_mode & scan_en & gate_closed);

    clock_mux u_mux (
        .clk0    (clk_scan),
        .clk1    (gated_clk),
        .select  (select_functional),
        .clk_out (clk_out)
    );

endmodule

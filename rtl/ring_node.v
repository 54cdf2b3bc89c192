// Register ring node. Every ring byte leaves eight clk_ring cycles after it came in, and a frame
// addressed to us is handed to clk_core by a four-phase request and acknowledge with the request
// held. The core side runs it on the register bus and returns read data through a holding register,
// whose bytes replace the frame's data bytes on their way out. The core side also keeps the error log.
// LANES only keeps the parameter list alike across the blocks, because CAPABILITY is read from the scheduler
/* verilator lint_off UNUSEDPARAM */
module ring_node #(
    parameter LANES = 4
) (
    input         clk_ring,
    input         ring_rst,
    input         clk_core,
    input         core_rst,
    input         rst_ring_n,
    input  [7:0]  ring_in_data,
    input         ring_in_frame,
    output [7:0]  ring_out_data,
    output        ring_out_frame,
    output        reg_write_en,
    output [7:0]  reg_addr,
    output [31:0] reg_write_data,
    input  [31:0] reg_read_data,
    input         commit_pending,
    input  [5:0]  status_window_count,
    input  [3:0]  status_queue_count,
    input         status_decision_busy,
    input         fmt_flushing,
    input         sched_err_valid,
    input  [7:0]  sched_err_tag,
    input  [3:0]  sched_err_cause,
    output        sched_err_ready,
    input         stage_err_valid,
    input  [7:0]  stage_err_tag,
    input  [3:0]  stage_err_cause,
    output        stage_err_ready
);
/* verilator lint_on UNUSEDPARAM */

    localparam [7:0] ADDR_STATUS   = 8'h01;
    localparam [7:0] ADDR_ERR_POP  = 8'h06;
    localparam [7:0] ADDR_ERR_CTRL = 8'h07;

    // Positions counted in clk_ring edges from the edge that accepts a frame
    localparam [3:0] POSITION_WRITE_REQUEST = 4'd4;
    localparam [3:0] POSITION_CONTROL_OUT   = 4'd5;
    localparam [3:0] POSITION_DATA_FIRST    = 4'd7;
    localparam [3:0] POSITION_LAST          = 4'd10;

    integer i;

    // Ring side

    reg  [7:0]  pipe_data [0:7];
    reg  [7:0]  pipe_frame;
    reg  [3:0]  position;
    reg         request;
    reg         request_write;
    reg  [7:0]  request_address;
    reg  [31:0] request_data;
    reg         read_served;
    wire        acknowledge_seen;

    wire [7:0]  accept_control;
    wire        accept_for_node;
    wire        ring_idle;
    wire        accept;
    wire [7:0]  out_control;
    wire        out_is_control;
    wire        serve_now;
    wire        substitute;
    reg  [7:0]  substitute_byte;
    reg  [7:0]  out_data_next;

    reg         acknowledge;
    reg  [31:0] holding;

    sync_2ff u_acknowledge_sync (
        .clk (clk_ring),
        .d   (acknowledge),
        .q   (acknowledge_seen)
    );

    // Frame decode, control byte in stage 1 and address in stage 0
    assign accept_control = pipe_data[1];
    assign accept_for_node = pipe_frame[1] & ~accept_control[6] & (accept_control[5:0] == 6'd0);
    assign ring_idle = (position == 4'd0) & ~request & ~acknowledge_seen;
    assign accept = accept_for_node & ring_idle;

    // Request side of the handshake. A read asks at once, a write once its four data bytes are
    // in stages 3 to 0. The request stays up until the read data have left, so the core never
    // reloads the holding register while we still take bytes from it.
    always @(posedge clk_ring) begin
        if (ring_rst) begin
            position <= 4'd0;
            request <= 1'b0;
            request_write <= 1'b0;
            request_address <= 8'd0;
            request_data <= 32'd0;
            read_served <= 1'b0;
        end else begin
            if (accept) begin
                position <= 4'd1;
                request_write <= ~accept_control[7];
                request_address <= pipe_data[0];
                request <= accept_control[7];
                read_served <= 1'b0;
            end else if (position == POSITION_LAST) begin
                position <= 4'd0;
            end else if (position != 4'd0) begin
                position <= position + 4'd1;
            end

            if ((position == POSITION_WRITE_REQUEST) & request_write) begin
                request_data <= {pipe_data[3], pipe_data[2], pipe_data[1], pipe_data[0]};
                request <= 1'b1;
            end

            if (serve_now & ~request_write) begin
                read_served <= 1'b1;
            end

            if (request & acknowledge_seen & (position == 4'd0)) begin
                request <= 1'b0;
            end
        end
    end

    // The served bit goes on at position 5, so a read's acknowledge must rise within three clk_ring
    // cycles (120 ns) of the request. It takes at most five clk_core cycles (43.5 ns), counting one
    // lost to a metastable first sync flop. A read not acknowledged in time leaves refused.
    assign out_control = pipe_data[6];
    assign out_is_control = pipe_frame[6];
    assign serve_now = (position == POSITION_CONTROL_OUT) & (request_write | acknowledge_seen);
    assign substitute = read_served & (position >= POSITION_DATA_FIRST) & (position <= POSITION_LAST);

    // Read data, most significant byte first
    always @(*) begin
        case (position)
            4'd7: substitute_byte = holding[31:24];
            4'd8: substitute_byte = holding[23:16];
            4'd9: substitute_byte = holding[15:8];
            default: substitute_byte = holding[7:0];
        endcase
    end

    // Output byte
    always @(*) begin
        out_data_next = pipe_data[6];
        if (out_is_control & ~out_control[6] & (out_control[5:0] != 6'd0)) begin
            out_data_next = {out_control[7:6], out_control[5:0] - 6'd1};
        end else if (out_is_control & serve_now) begin
            out_data_next = out_control | 8'h40;
        end else if (out_is_control & ~out_control[6]) begin
            // Refused: marked served with hop 63, which no serving node leaves, so the next node
            // passes it on and firmware sees that it must repeat the frame.
            out_data_next = {out_control[7], 1'b1, 6'h3f};
        end else if (substitute) begin
            out_data_next = substitute_byte;
        end
    end

    // Byte pipeline, eight stages
    always @(posedge clk_ring) begin
        if (ring_rst) begin
            pipe_frame <= 8'd0;
            for (i = 0; i < 8; i = i + 1) begin
                pipe_data[i] <= 8'd0;
            end
        end else begin
            pipe_frame <= {pipe_frame[6:0], ring_in_frame};
            pipe_data[0] <= ring_in_data;
            for (i = 1; i < 7; i = i + 1) begin
                pipe_data[i] <= pipe_data[i-1];
            end
            pipe_data[7] <= out_data_next;
        end
    end

    assign ring_out_data = pipe_data[7];
    assign ring_out_frame = pipe_frame[7];

    // Core side

    wire        ring_reset_core;
    wire        request_seen;
    reg         access;
    reg         bus_write;
    reg  [7:0]  bus_address;
    reg  [31:0] bus_data;
    wire        access_done;
    wire        bus_read_done;
    wire        bus_write_done;
    reg  [31:0] read_value;

    reg  [11:0] log_entry [0:7];
    reg  [2:0]  log_head;
    reg  [2:0]  log_tail;
    reg  [3:0]  log_count;
    reg         log_overflow;
    wire        log_valid;
    wire        log_pop;
    wire        log_full;
    wire        event_valid;
    reg  [11:0] event_entry;
    wire        event_stored;
    wire        overflow_clear;
    wire [31:0] status_word;
    wire [31:0] pop_word;

    reset_sync u_ring_reset_core (
        .clk   (clk_core),
        .rst_n (rst_ring_n),
        .rst   (ring_reset_core)
    );

    sync_2ff u_request_sync (
        .clk (clk_core),
        .d   (request),
        .q   (request_seen)
    );

    // Core handshake. Only the ring reset clears it, so a core reset can never change the
    // holding register or drop the acknowledge while the ring side may still be sampling them.
    // A read that meets a core reset is acknowledged with zero data. A write has already left
    // served, so it waits out the core reset and is carried out at the first edge after it.
    assign access_done = access & (~bus_write | (~core_rst & ~commit_pending));
    assign bus_read_done = access_done & ~core_rst & ~bus_write;
    assign bus_write_done = access_done & ~core_rst & bus_write;

    always @(posedge clk_core) begin
        if (ring_reset_core) begin
            access <= 1'b0;
            acknowledge <= 1'b0;
            bus_write <= 1'b0;
            bus_address <= 8'd0;
        end else if (~access & ~acknowledge & request_seen) begin
            access <= 1'b1;
            bus_write <= request_write;
            bus_address <= request_address;
        end else if (access_done) begin
            access <= 1'b0;
            acknowledge <= 1'b1;
        end else if (acknowledge & ~request_seen) begin
            acknowledge <= 1'b0;
        end
    end

    // The request fields have been stable for two clk_core cycles when we copy them
    always @(posedge clk_core) begin
        if (~access & ~acknowledge & request_seen) begin
            bus_data <= request_data;
        end
    end

    always @(*) begin
        case (bus_address)
            ADDR_STATUS: read_value = status_word;
            ADDR_ERR_POP: read_value = pop_word;
            default: read_value = reg_read_data;
        endcase
    end

    // Holding register, zero for a read that met a core reset
    always @(posedge clk_core) begin
        if (access_done & ~bus_write) begin
            holding <= core_rst ? 32'd0 : read_value;
        end
    end

    // Register bus
    assign reg_write_en = bus_write_done;
    assign reg_addr = bus_address;
    assign reg_write_data = bus_data;

    // Error sources in fixed priority
    assign sched_err_ready = ~core_rst;
    assign stage_err_ready = ~core_rst & ~sched_err_valid;
    assign event_valid = ~core_rst & (sched_err_valid | stage_err_valid);

    always @(*) begin
        if (sched_err_valid) begin
            event_entry = {sched_err_cause, sched_err_tag};
        end else begin
            event_entry = {stage_err_cause, stage_err_tag};
        end
    end

    // Error log
    assign log_pop = bus_read_done & (bus_address == ADDR_ERR_POP) & log_valid;
    assign log_full = log_count == 4'd8;
    assign event_stored = event_valid & (~log_full | log_pop);
    assign overflow_clear = bus_write_done & (bus_address == ADDR_ERR_CTRL) & bus_data[0];

    always @(posedge clk_core) begin
        if (core_rst) begin
            log_head <= 3'd0;
            log_tail <= 3'd0;
            log_count <= 4'd0;
            log_overflow <= 1'b0;
        end else begin
            if (event_stored) begin
                log_tail <= log_tail + 3'd1;
            end

            if (log_pop) begin
                log_head <= log_head + 3'd1;
            end

            if (event_stored & ~log_pop) begin
                log_count <= log_count + 4'd1;
            end else if (log_pop & ~event_stored) begin
                log_count <= log_count - 4'd1;
            end

            // A lost event wins over a clear in the same cycle
            if (event_valid & ~event_stored) begin
                log_overflow <= 1'b1;
            end else if (overflow_clear) begin
                log_overflow <= 1'b0;
            end
        end
    end

    always @(posedge clk_core) begin
        if (event_stored) begin
            log_entry[log_tail] <= event_entry;
        end
    end

    // Status words
    assign status_word = {11'd0, log_overflow, log_count, 2'd0, status_decision_busy, fmt_flushing,
                          status_queue_count, 2'd0, status_window_count};
    assign log_valid = log_count != 4'd0;
    assign pop_word = {log_valid, log_overflow, 18'd0, log_valid ? log_entry[log_head] : 12'd0};

endmodule

// Link transmitter: connection handshake and the 64-bit word stream to the port layer.
// For each staged frame we request a connection with the frame's tag and word count, prefetch its
// words from the FIFO into a four-word output queue while we wait, and send them once granted.
// A core reset cuts the frame in progress with one extra word that carries last and abort.
module link_tx (
    input             clk,
    input             rst,
    input             fifo_rst,

    output            read_enable,
    input      [63:0] read_data,
    input             read_valid,
    input             desc_valid,
    input      [7:0]  desc_tag,
    input      [7:0]  desc_words,
    input             desc_abort,
    output            desc_pop,

    output            link_tx_valid,
    input             link_tx_ready,
    output     [63:0] link_tx_data,
    output            link_tx_last,
    output            link_tx_abort,
    output            link_conn_req,
    output reg [7:0]  link_conn_tag,
    output reg [7:0]  link_conn_words,
    input             link_conn_ack
);

    reg valid_register;
    reg request_register;

    localparam [1:0] IDLE    = 2'd0;
    localparam [1:0] REQUEST = 2'd1;
    localparam [1:0] SEND    = 2'd2;

    reg  [1:0]  state;
    reg  [1:0]  state_next;
    reg  [7:0]  fetch_left;
    reg  [7:0]  arrive_left;
    reg         frame_abort;
    reg         frame_cut;
    reg         cut_pending;
    reg  [2:0]  outstanding;

    // output queue, entry 0 drives the port
    reg  [63:0] entry_data0;
    reg  [63:0] entry_data1;
    reg  [63:0] entry_data2;
    reg  [63:0] entry_data3;
    reg  [3:0]  entry_last;
    reg  [3:0]  entry_abort;
    reg  [2:0]  count;
    reg  [2:0]  count_next;

    wire        pop;
    wire        push;
    wire        push_last;
    wire [2:0]  count_after_pop;
    wire        cut_start;
    wire        cut_insert;
    wire        offered_kept;
    wire [3:0]  load;

    // nothing offered while in reset
    assign link_tx_valid = valid_register & ~rst;
    assign link_conn_req = request_register & ~rst;

    assign pop = link_tx_valid & link_tx_ready;
    assign desc_pop = pop & entry_last[0] & ~frame_cut;

    // frame sequencing
    always @(*) begin
        state_next = state;
        case (state)
            IDLE: begin
                if (desc_valid & ~fifo_rst) begin
                    state_next = REQUEST;
                end
            end
            REQUEST: begin
                if (link_conn_ack) begin
                    state_next = SEND;
                end
            end
            default: begin
                if (pop & entry_last[0]) begin
                    state_next = IDLE;
                end
            end
        endcase
    end

    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            request_register <= 1'b0;
            link_conn_tag <= 8'd0;
            link_conn_words <= 8'd0;
            frame_abort <= 1'b0;
        end else begin
            state <= state_next;
            if ((state == IDLE) & (state_next == REQUEST)) begin
                request_register <= 1'b1;
                link_conn_tag <= desc_tag;
                link_conn_words <= desc_words;
                frame_abort <= desc_abort;
            end else if ((state == REQUEST) & link_conn_ack) begin
                request_register <= 1'b0;
            end
        end
    end

    // prefetch
    // A read is issued only while fewer than four words are read and not yet sent, which is what
    // the queue holds. The count is registered, so link_tx_ready never reaches the macro pins.
    assign read_enable = (state != IDLE) & ~frame_cut & (fetch_left != 8'd0) & (outstanding != 3'd4);

    always @(posedge clk) begin
        if (rst) begin
            fetch_left <= 8'd0;
            arrive_left <= 8'd0;
            outstanding <= 3'd0;
        end else if (state == IDLE) begin
            fetch_left <= desc_words;
            arrive_left <= desc_words;
            outstanding <= 3'd0;
        end else begin
            if (read_enable) begin
                fetch_left <= fetch_left - 8'd1;
            end
            if (push) begin
                arrive_left <= arrive_left - 8'd1;
            end
            outstanding <= outstanding + {2'd0, read_enable} - {2'd0, pop};
        end
    end

    // core reset cut
    // The word on offer stays until it is taken. If it was not the frame's last, one zero word
    // with last and abort follows, and the frame's descriptor is not popped because the FIFO has
    // been emptied under it.
    assign cut_start = fifo_rst & ~frame_cut & ((state == REQUEST) | ((state == SEND) & ~(pop & entry_last[0])));
    assign offered_kept = link_tx_valid & ~pop;
    assign cut_insert = (state == SEND) & cut_pending & ((count == 3'd0) | pop);

    always @(posedge clk) begin
        if (rst) begin
            frame_cut <= 1'b0;
            cut_pending <= 1'b0;
        end else if (cut_start) begin
            frame_cut <= 1'b1;
            cut_pending <= ~(offered_kept & entry_last[0]);
        end else if (cut_insert) begin
            cut_pending <= 1'b0;
        end else if (state == IDLE) begin
            frame_cut <= 1'b0;
        end
    end

    // output queue
    assign push = read_valid & ~fifo_rst & ~frame_cut;
    assign push_last = arrive_left == 8'd1;
    assign count_after_pop = count - {2'd0, pop};
    assign load = {4{push}} & (4'd1 << count_after_pop);

    always @(*) begin
        if (cut_start) begin
            count_next = {2'd0, offered_kept};
        end else if (cut_insert) begin
            count_next = 3'd1;
        end else begin
            count_next = count_after_pop + {2'd0, push};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            count <= 3'd0;
            valid_register <= 1'b0;
        end else begin
            count <= count_next;
            valid_register <= (state_next == SEND) & (count_next != 3'd0);
        end
    end

    always @(posedge clk) begin
        if (cut_insert) begin
            entry_data0 <= 64'd0;
        end else if (load[0]) begin
            entry_data0 <= read_data;
        end else if (pop) begin
            entry_data0 <= entry_data1;
        end

        if (load[1]) begin
            entry_data1 <= read_data;
        end else if (pop) begin
            entry_data1 <= entry_data2;
        end

        if (load[2]) begin
            entry_data2 <= read_data;
        end else if (pop) begin
            entry_data2 <= entry_data3;
        end

        if (load[3]) begin
            entry_data3 <= read_data;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            entry_last <= 4'd0;
            entry_abort <= 4'd0;
        end else begin
            if (cut_insert) begin
                entry_last[0] <= 1'b1;
                entry_abort[0] <= 1'b1;
            end else if (load[0]) begin
                entry_last[0] <= push_last;
                entry_abort[0] <= push_last & frame_abort;
            end else if (pop) begin
                entry_last[0] <= entry_last[1];
                entry_abort[0] <= entry_abort[1];
            end

            if (load[1]) begin
                entry_last[1] <= push_last;
                entry_abort[1] <= push_last & frame_abort;
            end else if (pop) begin
                entry_last[1] <= entry_last[2];
                entry_abort[1] <= entry_abort[2];
            end

            if (load[2]) begin
                entry_last[2] <= push_last;
                entry_abort[2] <= push_last & frame_abort;
            end else if (pop) begin
                entry_last[2] <= entry_last[3];
                entry_abort[2] <= entry_abort[3];
            end

            if (load[3]) begin
                entry_last[3] <= push_last;
                entry_abort[3] <= push_last & frame_abort;
            end
        end
    end

    assign link_tx_data = entry_data0;
    assign link_tx_last = entry_last[0];
    assign link_tx_abort = entry_abort[0];

endmodule

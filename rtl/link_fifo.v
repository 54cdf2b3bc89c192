// Link FIFO from the core clock to the link clock, with its frame descriptor queue.
// Two 256x32 two-port macros form one 256x64 word FIFO, written on the core clock and read on the
// link clock, beside a four-entry flop queue of frame descriptors. The link side reads only words
// that a descriptor covers, so only the read pointer and the two descriptor pointers cross, each
// as a Gray code. A reset of either domain empties both sides.
module link_fifo (
    input             clk_core,
    input             core_rst,
    input             rst_core_n,
    input             clk_link,
    input             link_rst,
    input             rst_link_n,

    output            core_fifo_rst,
    input             write_enable,
    input      [63:0] write_data,
    output reg [8:0]  read_count,
    input             desc_write,
    input      [7:0]  desc_write_tag,
    input      [7:0]  desc_write_words,
    input             desc_write_last,
    input             desc_write_abort,
    output            desc_full,
    output            desc_pending,
    output reg        desc_done,
    output reg        desc_done_last,

    output            link_fifo_rst,
    input             read_enable,
    output reg [63:0] read_data,
    output reg        read_valid,
    output            desc_valid,
    output     [7:0]  desc_tag,
    output     [7:0]  desc_words,
    output            desc_abort,
    input             desc_pop
);

    wire       link_rst_core;
    wire       core_rst_link;

    // core side
    reg  [8:0] write_pointer;
    wire [8:0] read_gray_core;
    reg  [2:0] desc_write_pointer;
    reg  [2:0] desc_write_gray;
    reg  [2:0] desc_walk;
    wire [2:0] desc_read_gray_core;
    wire [2:0] desc_read_core;
    wire       write_now;

    reg  [7:0] desc_tag_store [0:3];
    reg  [7:0] desc_words_store [0:3];
    reg  [3:0] desc_last_store;
    reg  [3:0] desc_abort_store;

    // link side
    reg  [8:0] read_pointer;
    reg  [8:0] read_gray;
    reg        read_pending;
    reg  [2:0] desc_read_pointer;
    reg  [2:0] desc_read_gray;
    wire [2:0] desc_write_gray_link;
    wire [8:0] read_pointer_next;
    wire [2:0] desc_read_next;
    wire       read_now;
    wire [31:0] read_data_low;
    wire [31:0] read_data_high;

    // reset of the other domain
    reset_sync u_link_rst_core (
        .clk(clk_core),
        .rst_n(rst_link_n),
        .rst(link_rst_core)
    );

    reset_sync u_core_rst_link (
        .clk(clk_link),
        .rst_n(rst_core_n),
        .rst(core_rst_link)
    );

    assign core_fifo_rst = core_rst | link_rst_core;
    assign link_fifo_rst = link_rst | core_rst_link;

    // word write
    assign write_now = write_enable & ~core_fifo_rst;

    always @(posedge clk_core) begin
        if (core_fifo_rst) begin
            write_pointer <= 9'd0;
        end else if (write_now) begin
            write_pointer <= write_pointer + 9'd1;
        end
    end

    // read pointer into the core clock
    sync_2ff #(.WIDTH(9)) u_read_sync (
        .clk(clk_core),
        .d(read_gray),
        .q(read_gray_core)
    );

    integer bit_index;
    reg [8:0] read_binary_core;

    always @(*) begin
        read_binary_core[8] = read_gray_core[8];
        for (bit_index = 7; bit_index >= 0; bit_index = bit_index - 1) begin
            read_binary_core[bit_index] = read_binary_core[bit_index + 1] ^ read_gray_core[bit_index];
        end
    end

    always @(posedge clk_core) begin
        if (core_fifo_rst) begin
            read_count <= 9'd0;
        end else begin
            read_count <= read_binary_core;
        end
    end

    // descriptor write
    always @(posedge clk_core) begin
        if (core_fifo_rst) begin
            desc_write_pointer <= 3'd0;
            desc_write_gray <= 3'd0;
        end else if (desc_write) begin
            desc_write_pointer <= desc_write_pointer + 3'd1;
            desc_write_gray <= (desc_write_pointer + 3'd1) ^ ((desc_write_pointer + 3'd1) >> 1);
        end
    end

    always @(posedge clk_core) begin
        if (desc_write) begin
            desc_tag_store[desc_write_pointer[1:0]] <= desc_write_tag;
            desc_words_store[desc_write_pointer[1:0]] <= desc_write_words;
            desc_last_store[desc_write_pointer[1:0]] <= desc_write_last;
            desc_abort_store[desc_write_pointer[1:0]] <= desc_write_abort;
        end
    end

    // consumed descriptors back in the core clock
    sync_2ff #(.WIDTH(3)) u_desc_read_sync (
        .clk(clk_core),
        .d(desc_read_gray),
        .q(desc_read_gray_core)
    );

    assign desc_read_core = {desc_read_gray_core[2], ^desc_read_gray_core[2:1], ^desc_read_gray_core};

    always @(posedge clk_core) begin
        if (core_fifo_rst) begin
            desc_walk <= 3'd0;
            desc_done <= 1'b0;
            desc_done_last <= 1'b0;
        end else begin
            desc_done <= desc_walk != desc_read_core;
            desc_done_last <= desc_last_store[desc_walk[1:0]];
            if (desc_walk != desc_read_core) begin
                desc_walk <= desc_walk + 3'd1;
            end
        end
    end

    assign desc_pending = desc_write_pointer != desc_walk;
    assign desc_full = (desc_write_pointer[2] != desc_walk[2]) & (desc_write_pointer[1:0] == desc_walk[1:0]);

    // word read
    assign read_now = read_enable & ~link_fifo_rst;
    assign read_pointer_next = read_pointer + 9'd1;

    always @(posedge clk_link) begin
        if (link_fifo_rst) begin
            read_pointer <= 9'd0;
            read_gray <= 9'd0;
        end else if (read_now) begin
            read_pointer <= read_pointer_next;
            read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
        end
    end

    always @(posedge clk_link) begin
        if (link_fifo_rst) begin
            read_pending <= 1'b0;
            read_valid <= 1'b0;
        end else begin
            read_pending <= read_now;
            read_valid <= read_pending;
        end
    end

    sram_fifo u_fifo_lo (
        .write_clk(clk_core),
        .write_enable(write_now),
        .write_address(write_pointer[7:0]),
        .write_data(write_data[31:0]),
        .read_clk(clk_link),
        .read_enable(read_now),
        .read_address(read_pointer[7:0]),
        .read_data(read_data_low)
    );

    sram_fifo u_fifo_hi (
        .write_clk(clk_core),
        .write_enable(write_now),
        .write_address(write_pointer[7:0]),
        .write_data(write_data[63:32]),
        .read_clk(clk_link),
        .read_enable(read_now),
        .read_address(read_pointer[7:0]),
        .read_data(read_data_high)
    );

    // Port B's data leave only about 0.5 ns at 150 MHz, so these flops take them with no logic
    // in front and load every cycle. read_valid marks the cycles that hold a read.
    always @(posedge clk_link) begin
        read_data <= {read_data_high, read_data_low};
    end

    // descriptors
    sync_2ff #(.WIDTH(3)) u_desc_write_sync (
        .clk(clk_link),
        .d(desc_write_gray),
        .q(desc_write_gray_link)
    );

    assign desc_read_next = desc_read_pointer + 3'd1;

    always @(posedge clk_link) begin
        if (link_fifo_rst) begin
            desc_read_pointer <= 3'd0;
            desc_read_gray <= 3'd0;
        end else if (desc_pop) begin
            desc_read_pointer <= desc_read_next;
            desc_read_gray <= desc_read_next ^ (desc_read_next >> 1);
        end
    end

    // An entry is read in the link clock only while the synchronized write pointer shows it
    // written, and the core side rewrites it only after the read pointer has come back.
    assign desc_valid = ~link_fifo_rst & (desc_read_gray != desc_write_gray_link);
    assign desc_tag = desc_tag_store[desc_read_pointer[1:0]];
    assign desc_words = desc_words_store[desc_read_pointer[1:0]];
    assign desc_abort = desc_abort_store[desc_read_pointer[1:0]];

endmodule

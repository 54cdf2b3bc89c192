// Frame builder between the sector banks and the link FIFO.
// Full banks are read in allocation order, one word per cycle while the FIFO has room, and cut into
// frames of at most 128 words. A frame's descriptor is queued only once its last word has passed
// the three read stages into the FIFO. After a link reset, every command with a word in the FIFO or
// in the open frame is discarded, and its banks are dropped until a bank of a later command shows up.
module frame_builder (
    input             clk,
    input             rst,
    input             fifo_rst,

    input      [5:0]  bank_full,
    input      [17:0] bank_entry,
    input      [47:0] bank_tag,
    input      [59:0] bank_words,
    input      [5:0]  bank_last,
    input      [5:0]  bank_abort,
    output reg [5:0]  bank_release,
    output reg        read_enable,
    output reg [2:0]  read_bank,
    output reg [8:0]  read_address,

    output            fifo_write,
    input      [8:0]  fifo_read_count,
    output            desc_write,
    output     [7:0]  desc_tag,
    output     [7:0]  desc_words,
    output            desc_last,
    output            desc_abort,
    input             desc_full,
    input             desc_pending,
    input             desc_done,
    input             desc_done_last,

    output            cmd_delivered,
    output reg        discard_en,
    output reg [2:0]  discard_last_entry
);

    localparam [1:0] IDLE  = 2'd0;
    localparam [1:0] READ  = 2'd1;
    localparam [1:0] DRAIN = 2'd2;

    reg [1:0] state;
    reg [2:0] bank;
    reg [2:0] current_entry;
    reg [7:0] current_tag;
    reg       current_last;
    reg       current_abort;
    reg [9:0] words_left;
    reg [8:0] word_address;
    reg [7:0] frame_left;
    reg [7:0] frame_words;
    reg [8:0] issue_count;
    reg       stage1_valid;
    reg       stage2_valid;
    reg       stage3_valid;
    reg [2:0] last_entry;
    reg       discard_active;
    reg [2:0] discard_entry;
    reg       fifo_rst_seen;

    reg        selected_full;
    reg  [2:0] selected_entry;
    reg  [7:0] selected_tag;
    reg  [9:0] selected_words;
    reg        selected_last;
    reg        selected_abort;
    wire       drop_bank;
    wire [2:0] next_bank;
    wire [8:0] fifo_used;
    wire       fifo_room;
    wire       issue;
    wire       drained;
    wire       bank_done;
    wire       link_reset_start;
    wire       open_frame;

    // bank at the read pointer
    always @(*) begin
        case (bank)
            3'd0: begin
                selected_full = bank_full[0];
                selected_entry = bank_entry[2:0];
                selected_tag = bank_tag[7:0];
                selected_words = bank_words[9:0];
                selected_last = bank_last[0];
                selected_abort = bank_abort[0];
            end
            3'd1: begin
                selected_full = bank_full[1];
                selected_entry = bank_entry[5:3];
                selected_tag = bank_tag[15:8];
                selected_words = bank_words[19:10];
                selected_last = bank_last[1];
                selected_abort = bank_abort[1];
            end
            3'd2: begin
                selected_full = bank_full[2];
                selected_entry = bank_entry[8:6];
                selected_tag = bank_tag[23:16];
                selected_words = bank_words[29:20];
                selected_last = bank_last[2];
                selected_abort = bank_abort[2];
            end
            3'd3: begin
                selected_full = bank_full[3];
                selected_entry = bank_entry[11:9];
                selected_tag = bank_tag[31:24];
                selected_words = bank_words[39:30];
                selected_last = bank_last[3];
                selected_abort = bank_abort[3];
            end
            3'd4: begin
                selected_full = bank_full[4];
                selected_entry = bank_entry[14:12];
                selected_tag = bank_tag[39:32];
                selected_words = bank_words[49:40];
                selected_last = bank_last[4];
                selected_abort = bank_abort[4];
            end
            default: begin
                selected_full = bank_full[5];
                selected_entry = bank_entry[17:15];
                selected_tag = bank_tag[47:40];
                selected_words = bank_words[59:50];
                selected_last = bank_last[5];
                selected_abort = bank_abort[5];
            end
        endcase
    end
    assign next_bank = (bank == 3'd5) ? 3'd0 : bank + 3'd1;

    assign drop_bank = discard_active & (selected_entry == discard_entry);

    // FIFO room counts every word already requested from a bank
    assign fifo_used = issue_count - fifo_read_count;
    assign fifo_room = fifo_used != 9'd256;
    assign issue = (state == READ) & fifo_room;

    // The last word of a frame is in the FIFO once nothing is left in the read stages
    assign drained = ~read_enable & ~stage1_valid & ~stage2_valid & ~stage3_valid;
    assign desc_write = ~fifo_rst & (state == DRAIN) & drained & ~desc_full;
    assign bank_done = words_left == 10'd0;

    assign desc_tag = current_tag;
    assign desc_words = frame_words;
    assign desc_last = current_last & bank_done;
    assign desc_abort = current_abort & bank_done;

    // frame sequencing
    always @(posedge clk) begin
        if (fifo_rst) begin
            state <= IDLE;
            read_enable <= 1'b0;
            issue_count <= 9'd0;
        end else begin
            read_enable <= issue;
            if (issue) begin
                issue_count <= issue_count + 9'd1;
            end
            case (state)
                IDLE: begin
                    if (selected_full & ~drop_bank) begin
                        state <= READ;
                    end
                end
                READ: begin
                    if (issue & (frame_left == 8'd1)) begin
                        state <= DRAIN;
                    end
                end
                default: begin
                    if (desc_write) begin
                        state <= bank_done ? IDLE : READ;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            bank <= 3'd0;
            bank_release <= 6'd0;
        end else begin
            bank_release <= 6'd0;
            if (~fifo_rst & (state == IDLE) & selected_full & drop_bank) begin
                bank_release <= 6'd1 << bank;
                bank <= next_bank;
            end
            if (~fifo_rst & desc_write & bank_done) begin
                bank_release <= 6'd1 << bank;
                bank <= next_bank;
            end
        end
    end

    // word and frame counts
    always @(posedge clk) begin
        if ((state == IDLE) & selected_full) begin
            current_entry <= selected_entry;
            current_tag <= selected_tag;
            current_last <= selected_last;
            current_abort <= selected_abort;
            words_left <= selected_words;
            word_address <= 9'd0;
            frame_left <= (selected_words > 10'd128) ? 8'd128 : selected_words[7:0];
            frame_words <= (selected_words > 10'd128) ? 8'd128 : selected_words[7:0];
        end else if (issue) begin
            words_left <= words_left - 10'd1;
            word_address <= word_address + 9'd1;
            frame_left <= frame_left - 8'd1;
        end else if (desc_write) begin
            frame_left <= (words_left > 10'd128) ? 8'd128 : words_left[7:0];
            frame_words <= (words_left > 10'd128) ? 8'd128 : words_left[7:0];
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            read_bank <= bank;
            read_address <= word_address;
        end
    end

    // read stages, matching the bank, capture and mux registers
    always @(posedge clk) begin
        if (fifo_rst) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
        end else begin
            stage1_valid <= read_enable;
            stage2_valid <= stage1_valid;
            stage3_valid <= stage2_valid;
        end
    end

    assign fifo_write = stage3_valid;

    // descriptors taken by the link side
    // The delivered pulse comes straight from the FIFO's consumed-descriptor register, so it is
    // never in the same cycle as a discard, which follows the start of a link reset by one cycle.
    assign cmd_delivered = desc_done & desc_done_last;

    // link reset discard
    assign link_reset_start = fifo_rst & ~fifo_rst_seen & ~rst;
    assign open_frame = state != IDLE;

    always @(posedge clk) begin
        fifo_rst_seen <= fifo_rst;
    end

    always @(posedge clk) begin
        if (rst) begin
            last_entry <= 3'd0;
            discard_active <= 1'b0;
            discard_entry <= 3'd0;
            discard_en <= 1'b0;
            discard_last_entry <= 3'd0;
        end else begin
            discard_en <= link_reset_start & (open_frame | desc_pending);
            if (link_reset_start) begin
                discard_last_entry <= open_frame ? current_entry : last_entry;
            end
            if (link_reset_start & (open_frame | desc_pending)) begin
                discard_active <= 1'b1;
                discard_entry <= open_frame ? current_entry : last_entry;
            end else if (~fifo_rst & (state == IDLE) & selected_full & ~drop_bank) begin
                discard_active <= 1'b0;
            end
            if (desc_write) begin
                last_entry <= current_entry;
            end
        end
    end

endmodule

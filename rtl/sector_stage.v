// Sector staging between the formatter and the frame builder.
// Each sector from the formatter goes into the next of six banks in round-robin order, or is dropped
// when its command is discarded or already aborted, and a bank is handed to the frame builder at
// the sector's fmt_last. Bank reads come back through one capture register per bank pair and a
// 3:1 mux register, three cycles after the frame builder's read request.
module sector_stage (
    input             clk,
    input             rst,

    input             fmt_valid,
    output            fmt_ready,
    input      [63:0] fmt_data,
    input             fmt_last,
    output reg        fmt_flush_req,
    input             fmt_flush_ack,

    input             q_fmt_valid,
    input      [2:0]  q_fmt_entry,
    input      [7:0]  q_fmt_tag,
    input      [7:0]  q_fmt_length,
    input             q_fmt_discarded,
    output reg        fmt_cmd_done,

    output reg        err_valid,
    input             err_ready,
    output reg [7:0]  err_tag,
    output     [3:0]  err_cause,

    output reg [5:0]  bank_full,
    output     [17:0] bank_entry,
    output     [47:0] bank_tag,
    output     [59:0] bank_words,
    output     [5:0]  bank_last,
    output     [5:0]  bank_abort,
    input      [5:0]  bank_release,

    input             read_enable,
    input      [2:0]  read_bank,
    input      [8:0]  read_address,
    output reg [63:0] read_data
);

    reg ready_register;

    // sector in progress
    reg        in_sector;
    reg        sector_keep;
    reg [2:0]  sector_bank;
    reg [9:0]  word_count;
    reg [2:0]  sector_entry;
    reg [7:0]  sector_tag;
    reg        sector_final;

    // command in progress
    reg [7:0]  sector_number;
    reg        command_aborted;
    reg        err_long;

    // bank ownership
    reg [2:0]  alloc_bank;
    reg [5:0]  bank_busy;
    reg        close_valid;
    reg [2:0]  close_bank;

    reg [2:0]  meta_entry [0:5];
    reg [7:0]  meta_tag [0:5];
    reg [9:0]  meta_words [0:5];
    reg [5:0]  meta_last;
    reg [5:0]  meta_abort;

    // bank write stage
    reg        write_valid;
    reg [2:0]  write_bank;
    reg [8:0]  write_address;
    reg [63:0] write_data;

    // read capture
    reg        capture_odd;
    reg [1:0]  capture_pair;
    reg [1:0]  mux_pair;
    reg [63:0] capture0;
    reg [63:0] capture1;
    reg [63:0] capture2;

    wire [63:0] bank_read_data0;
    wire [63:0] bank_read_data1;
    wire [63:0] bank_read_data2;
    wire [63:0] bank_read_data3;
    wire [63:0] bank_read_data4;
    wire [63:0] bank_read_data5;
    wire [5:0]  bank_write;
    wire [5:0]  bank_read;

    wire       accept;
    wire       start;
    wire       finish;
    wire       drop_command;
    wire       keep;
    wire [2:0] current_bank;
    wire [2:0] current_entry;
    wire [7:0] current_tag;
    wire       current_final;
    wire [9:0] word_index;
    wire       short_sector;
    wire       long_sector;
    wire       sector_error;
    wire [9:0] kept_words;
    wire       gap_open;
    wire       ready_next;

    // word acceptance
    // no word taken while in reset
    assign fmt_ready = ready_register & ~rst;
    assign accept = fmt_valid & fmt_ready & ~fmt_flush_req;
    assign start = accept & ~in_sector;
    assign finish = accept & fmt_last;

    // the first word of a sector decides keep or drop
    assign drop_command = ~q_fmt_valid | q_fmt_discarded | command_aborted;
    assign keep = in_sector ? sector_keep : ~drop_command;
    assign current_bank = in_sector ? sector_bank : alloc_bank;
    assign current_entry = in_sector ? sector_entry : q_fmt_entry;
    assign current_tag = in_sector ? sector_tag : q_fmt_tag;
    assign current_final = in_sector ? sector_final : (sector_number + 8'd1 == q_fmt_length);

    // words from 513 on are dropped, and the sector counts as long
    assign word_index = in_sector ? word_count : 10'd0;
    assign short_sector = ~word_index[9] & (word_index != 10'd511);
    assign long_sector = word_index[9];
    assign sector_error = short_sector | long_sector;
    assign kept_words = long_sector ? 10'd512 : word_index + 10'd1;

    always @(posedge clk) begin
        if (rst) begin
            in_sector <= 1'b0;
            sector_keep <= 1'b0;
            sector_bank <= 3'd0;
            word_count <= 10'd0;
            sector_entry <= 3'd0;
            sector_tag <= 8'd0;
            sector_final <= 1'b0;
        end else if (accept) begin
            in_sector <= ~fmt_last;
            word_count <= long_sector ? word_index : word_index + 10'd1;
            if (start) begin
                sector_keep <= keep;
                sector_bank <= alloc_bank;
                sector_entry <= q_fmt_entry;
                sector_tag <= q_fmt_tag;
                sector_final <= current_final;
            end
        end
    end

    // command progress
    always @(posedge clk) begin
        if (rst) begin
            sector_number <= 8'd0;
            command_aborted <= 1'b0;
            fmt_cmd_done <= 1'b0;
        end else begin
            fmt_cmd_done <= finish & current_final;
            if (finish) begin
                if (current_final) begin
                    sector_number <= 8'd0;
                    command_aborted <= 1'b0;
                end else begin
                    sector_number <= sector_number + 8'd1;
                    command_aborted <= command_aborted | (keep & sector_error);
                end
            end
        end
    end

    // formatter ready
    // The cycle after a sector ends is always a gap, so the next sector is decided on settled
    // bank, error and queue state. The cycle of fmt_cmd_done is a gap too, because the queue
    // head moves at its end.
    assign gap_open = q_fmt_valid & ~fmt_cmd_done & ~err_valid & (drop_command | ~|(bank_busy & (6'd1 << alloc_bank)));
    assign ready_next = (fmt_flush_req & ~fmt_flush_ack) | (~finish & (in_sector | start | gap_open));

    always @(posedge clk) begin
        if (rst) begin
            ready_register <= 1'b0;
            fmt_flush_req <= 1'b1;
        end else begin
            ready_register <= ready_next;
            if (fmt_flush_ack) begin
                fmt_flush_req <= 1'b0;
            end
        end
    end

    // bank allocation and release
    always @(posedge clk) begin
        if (rst) begin
            alloc_bank <= 3'd0;
            bank_busy <= 6'd0;
            bank_full <= 6'd0;
            close_valid <= 1'b0;
            close_bank <= 3'd0;
        end else begin
            close_valid <= finish & keep;
            close_bank <= current_bank;
            if (start & keep) begin
                alloc_bank <= (alloc_bank == 3'd5) ? 3'd0 : alloc_bank + 3'd1;
            end
            bank_busy <= (bank_busy | ({5'd0, start & keep} << alloc_bank)) & ~bank_release;
            bank_full <= (bank_full | ({5'd0, close_valid} << close_bank)) & ~bank_release;
        end
    end

    always @(posedge clk) begin
        if (finish & keep) begin
            meta_entry[current_bank] <= current_entry;
            meta_tag[current_bank] <= current_tag;
            meta_words[current_bank] <= kept_words;
            meta_last[current_bank] <= current_final | sector_error;
            meta_abort[current_bank] <= sector_error;
        end
    end

    assign bank_entry = {meta_entry[5], meta_entry[4], meta_entry[3], meta_entry[2], meta_entry[1], meta_entry[0]};
    assign bank_tag = {meta_tag[5], meta_tag[4], meta_tag[3], meta_tag[2], meta_tag[1], meta_tag[0]};
    assign bank_words = {meta_words[5], meta_words[4], meta_words[3], meta_words[2], meta_words[1], meta_words[0]};
    assign bank_last = meta_last;
    assign bank_abort = meta_abort;

    // short and long sector events
    always @(posedge clk) begin
        if (rst) begin
            err_valid <= 1'b0;
            err_tag <= 8'd0;
            err_long <= 1'b0;
        end else if (finish & keep & sector_error) begin
            err_valid <= 1'b1;
            err_tag <= current_tag;
            err_long <= long_sector;
        end else if (err_ready) begin
            err_valid <= 1'b0;
        end
    end

    // cause 2 short, 3 long
    assign err_cause = {3'b001, err_long};

    // bank write stage
    always @(posedge clk) begin
        if (rst) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= accept & keep & ~long_sector;
        end
    end

    always @(posedge clk) begin
        write_bank <= current_bank;
        write_address <= word_index[8:0];
        write_data <= fmt_data;
    end

    // banks
    assign bank_write = {5'd0, write_valid} << write_bank;
    assign bank_read = {5'd0, read_enable} << read_bank;

    sram_bank u_bank0 (
        .clk(clk),
        .write_enable(bank_write[0]),
        .read_enable(bank_read[0]),
        .address(bank_write[0] ? write_address : read_address),
        .write_data(write_data),
        .read_data(bank_read_data0)
    );

    sram_bank u_bank1 (
        .clk(clk),
        .write_enable(bank_write[1]),
        .read_enable(bank_read[1]),
        .address(bank_write[1] ? write_address : read_address),
        .write_data(write_data),
        .read_data(bank_read_data1)
    );

    sram_bank u_bank2 (
        .clk(clk),
        .write_enable(bank_write[2]),
        .read_enable(bank_read[2]),
        .address(bank_write[2] ? write_address : read_address),
        .write_data(write_data),
        .read_data(bank_read_data2)
    );

    sram_bank u_bank3 (
        .clk(clk),
        .write_enable(bank_write[3]),
        .read_enable(bank_read[3]),
        .address(bank_write[3] ? write_address : read_address),
        .write_data(write_data),
        .read_data(bank_read_data3)
    );

    sram_bank u_bank4 (
        .clk(clk),
        .write_enable(bank_write[4]),
        .read_enable(bank_read[4]),
        .address(bank_write[4] ? write_address : read_address),
        .write_data(write_data),
        .read_data(bank_read_data4)
    );

    sram_bank u_bank5 (
        .clk(clk),
        .write_enable(bank_write[5]),
        .read_enable(bank_read[5]),
        .address(bank_write[5] ? write_address : read_address),
        .write_data(write_data),
        .read_data(bank_read_data5)
    );

    // read capture
    // The capture and mux registers load every cycle, so no enable mux sits behind the macro pins.
    // A bank holds its output between reads, and the frame builder tracks which cycles are valid.
    always @(posedge clk) begin
        capture_odd <= read_bank[0];
        capture_pair <= read_bank[2:1];
        mux_pair <= capture_pair;
        capture0 <= capture_odd ? bank_read_data1 : bank_read_data0;
        capture1 <= capture_odd ? bank_read_data3 : bank_read_data2;
        capture2 <= capture_odd ? bank_read_data5 : bank_read_data4;
        case (mux_pair)
            2'd0: read_data <= capture0;
            2'd1: read_data <= capture1;
            default: read_data <= capture2;
        endcase
    end

endmodule

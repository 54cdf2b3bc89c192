// Load counts of register groups on the free core, link and ring clocks, bound into the testbench
`ifndef LOAD_DUT
`define LOAD_DUT tokay_rpo_tb.dut
`endif
`ifndef LOAD_CORE_CLOCK
`define LOAD_CORE_CLOCK `LOAD_DUT.core_clock
`endif
`ifndef LOAD_LINK_CLOCK
`define LOAD_LINK_CLOCK `LOAD_DUT.link_clock
`endif
`ifndef LOAD_RING_CLOCK
`define LOAD_RING_CLOCK `LOAD_DUT.clk_ring
`endif
`ifndef LOAD_LANES
`define LOAD_LANES 3
`endif

// One group: clock edges, edges at which some bit differs from the edge before, and edges with
// the load condition asserted. Values are sampled before the edge's own updates land.
module load_counter #(
    parameter string NAME = "",
    parameter string CLOCK = "",
    parameter int WIDTH = 1,
    parameter string CONDITION = "-"
) (
    input logic             clock,
    input logic [WIDTH-1:0] value,
    input logic             condition
);

    longint cycles = 0;
    longint changes = 0;
    longint loads = 0;
    logic [WIDTH-1:0] last;

    always @(posedge clock) begin
        if (cycles > 0 && value !== last) changes++;
        if (condition === 1'b1) loads++;
        last = value;
        cycles++;
    end

    // The runner also fails the run on the LOAD FAIL line, because an error raised after $finish
    // leaves the exit code at 0 in some simulators.
    final begin
        $display("LOAD %s %s %0d %0d %0d %0d %s", NAME, CLOCK, WIDTH, cycles, changes, loads, CONDITION);
        if (cycles == 0) begin
            $display("LOAD FAIL %s saw no %s cycles", NAME, CLOCK);
            $error("load monitor: %s saw no %s cycles", NAME, CLOCK);
        end
    end

endmodule

// Enable count of one clock gate on its free clock
module gate_counter #(
    parameter string NAME = ""
) (
    input logic clock,
    input logic enable
);

    longint cycles = 0;
    longint enabled = 0;

    always @(posedge clock) begin
        if (enable === 1'b1) enabled++;
        cycles++;
    end

    final begin
        $display("GATE %s %0d %0d", NAME, cycles, enabled);
        if (cycles == 0) begin
            $display("LOAD FAIL gate %s saw no clock cycles", NAME);
            $error("load monitor: gate %s saw no clock cycles", NAME);
        end
    end

endmodule

module load_monitor;

    wire core_clock = `LOAD_CORE_CLOCK;
    wire link_clock = `LOAD_LINK_CLOCK;
    wire ring_clock = `LOAD_RING_CLOCK;
    wire core_rst = `LOAD_DUT.core_rst;

    // seek table, shadow and active sets
    logic [20*15-1:0] shadow_start;
    logic [16*16-1:0] shadow_base;
    logic [16*16-1:0] shadow_slope;
    logic [20*15-1:0] active_start;
    logic [16*16-1:0] active_base;
    logic [16*16-1:0] active_slope;

    for (genvar k = 1; k < 16; k++) begin : g_start
        assign shadow_start[20*(k-1) +: 20] = `LOAD_DUT.u_sched.u_table.shadow_start[k];
        assign active_start[20*(k-1) +: 20] = `LOAD_DUT.u_sched.u_table.active_start[k];
    end

    for (genvar k = 0; k < 16; k++) begin : g_segment
        assign shadow_base[16*k +: 16] = `LOAD_DUT.u_sched.u_table.shadow_base[k];
        assign shadow_slope[16*k +: 16] = `LOAD_DUT.u_sched.u_table.shadow_slope[k];
        assign active_base[16*k +: 16] = `LOAD_DUT.u_sched.u_table.active_base[k];
        assign active_slope[16*k +: 16] = `LOAD_DUT.u_sched.u_table.active_slope[k];
    end

    wire [843:0] shadow_set = {`LOAD_DUT.u_sched.u_table.shadow_settle,
                               `LOAD_DUT.u_sched.u_table.shadow_head_switch,
                               shadow_start, shadow_base, shadow_slope};
    wire [843:0] active_set = {`LOAD_DUT.u_sched.u_table.settle,
                               `LOAD_DUT.u_sched.u_table.head_switch,
                               active_start, active_base, active_slope};
    wire [155:0] lookup = {`LOAD_DUT.u_sched.u_table.segment_offset,
                           `LOAD_DUT.u_sched.u_table.segment_base,
                           `LOAD_DUT.u_sched.u_table.segment_slope};

    load_counter #("table_shadow", "clk_core", 844, "rst|reg_write_en") u_shadow (
        .clock(core_clock),
        .value(shadow_set),
        .condition(core_rst | `LOAD_DUT.u_sched.u_table.reg_write_en)
    );

    load_counter #("table_active", "clk_core", 844, "rst|(commit_pending&~decision_running)") u_active (
        .clock(core_clock),
        .value(active_set),
        .condition(core_rst | (`LOAD_DUT.u_sched.u_table.commit_pending
                               & ~`LOAD_DUT.u_sched.u_table.decision_running))
    );

    load_counter #("table_lookup", "clk_core", 156) u_lookup (
        .clock(core_clock),
        .value(lookup),
        .condition(1'b0)
    );

    load_counter #("table_commit", "clk_core", 1) u_commit (
        .clock(core_clock),
        .value(`LOAD_DUT.u_sched.u_table.commit_pending),
        .condition(1'b0)
    );

`ifdef LOAD_TABLE_GATES
    gate_counter #("u_sched.u_table.u_shadow_gate.u_cell") u_shadow_gate (
        .clock(core_clock),
        .enable(`LOAD_DUT.u_sched.u_table.u_shadow_gate.enable)
    );

    gate_counter #("u_sched.u_table.u_active_gate.u_cell") u_active_gate (
        .clock(core_clock),
        .enable(`LOAD_DUT.u_sched.u_table.u_active_gate.enable)
    );
`endif

    // evaluator lanes
    for (genvar lane = 0; lane < `LOAD_LANES; lane++) begin : g_lane
        `define LANE `LOAD_DUT.u_sched.g_lane[lane].u_lane
        wire [5:0] valid = {`LANE.mux_valid, `LANE.stage1_valid, `LANE.stage2_valid,
                            `LANE.stage3_valid, `LANE.stage4_valid, `LANE.stage5_valid};
        wire [5:0] first = {`LANE.mux_first, `LANE.stage1_first, `LANE.stage2_first,
                            `LANE.stage3_first, `LANE.stage4_first, `LANE.stage5_first};
        wire [40:0] mux = {`LANE.mux_entry, `LANE.mux_slot};
        wire [38:0] stage1 = {`LANE.stage1_distance, `LANE.stage1_same_cyl, `LANE.stage1_head_differ,
                              `LANE.stage1_start, `LANE.stage1_slot};
        wire [18:0] stage2 = {`LANE.stage2_same_cyl, `LANE.stage2_head_differ, `LANE.stage2_start,
                              `LANE.stage2_slot};
        wire [90:0] stage3 = {`LANE.stage3_same_cyl, `LANE.stage3_head_differ, `LANE.stage3_start,
                              `LANE.stage3_slot, `LANE.stage3_product_low, `LANE.stage3_product_high,
                              `LANE.stage3_base};
        wire [34:0] stage4 = {`LANE.stage4_same_cyl, `LANE.stage4_head_differ, `LANE.stage4_start,
                              `LANE.stage4_slot, `LANE.stage4_seek};
        wire [44:0] stage5 = {`LANE.stage5_start, `LANE.stage5_slot, `LANE.stage5_positioning,
                              `LANE.stage5_arrival};
        wire [22:0] best = {`LANE.best_valid, `LANE.best_access, `LANE.best_slot};
        `undef LANE

        load_counter #($sformatf("lane%0d", lane), "clk_core", 305, "any stage valid") u_lane (
            .clock(core_clock),
            .value({valid, first, mux, stage1, stage2, stage3, stage4, stage5, best}),
            .condition(|valid)
        );
    end

    // reorder window, its gated entries and the valid bits
    logic [32*48-1:0] entries;
    logic [31:0]      entry_enables;

    for (genvar slot = 0; slot < 32; slot++) begin : g_entry
        assign entries[48*slot +: 48] = `LOAD_DUT.u_sched.u_window.g_entry[slot].entry;
        assign entry_enables[slot] = `LOAD_DUT.u_sched.u_window.g_entry[slot].u_gate.enable;

        gate_counter #($sformatf("u_sched.u_window.g_entry[%0d].u_gate.u_cell", slot)) u_gate (
            .clock(core_clock),
            .enable(entry_enables[slot])
        );
    end

    load_counter #("window_entries", "clk_core", 1536, "any entry gate enabled") u_entries (
        .clock(core_clock),
        .value(entries),
        .condition(|entry_enables)
    );

    load_counter #("window_valid", "clk_core", 38, "rst|write_en|clear_en") u_window_valid (
        .clock(core_clock),
        .value({`LOAD_DUT.u_sched.u_window.entry_valid, `LOAD_DUT.u_sched.u_window.valid_count}),
        .condition(core_rst | `LOAD_DUT.u_sched.u_window.write_en | `LOAD_DUT.u_sched.u_window.clear_en)
    );

    // position tracker
    load_counter #("tracker", "clk_core", 68) u_tracker (
        .clock(core_clock),
        .value({`LOAD_DUT.u_sched.u_tracker.tick_period, `LOAD_DUT.u_sched.u_tracker.tick_count,
                `LOAD_DUT.u_sched.u_tracker.cyl, `LOAD_DUT.u_sched.u_tracker.head,
                `LOAD_DUT.u_sched.u_tracker.angle}),
        .condition(1'b0)
    );

    // sector stage
    `define STAGE `LOAD_DUT.u_stage
    logic [6*3-1:0]  meta_entry;
    logic [6*8-1:0]  meta_tag;
    logic [6*10-1:0] meta_words;

    for (genvar bank = 0; bank < 6; bank++) begin : g_meta
        assign meta_entry[3*bank +: 3] = `STAGE.meta_entry[bank];
        assign meta_tag[8*bank +: 8] = `STAGE.meta_tag[bank];
        assign meta_words[10*bank +: 10] = `STAGE.meta_words[bank];
    end

    wire [37:0] stage_sector = {`STAGE.ready_register, `STAGE.in_sector, `STAGE.sector_keep,
                                `STAGE.sector_bank, `STAGE.word_count, `STAGE.sector_entry,
                                `STAGE.sector_tag, `STAGE.sector_final, `STAGE.sector_number,
                                `STAGE.command_aborted, `STAGE.err_long};
    wire [19:0] stage_banks = {`STAGE.alloc_bank, `STAGE.bank_busy, `STAGE.close_valid,
                               `STAGE.close_bank, `STAGE.bank_full, `STAGE.fmt_flush_req};
    wire [137:0] stage_meta = {meta_entry, meta_tag, meta_words, `STAGE.meta_last, `STAGE.meta_abort};
    wire [76:0] stage_write = {`STAGE.write_valid, `STAGE.write_bank, `STAGE.write_address,
                               `STAGE.write_data};
    wire [260:0] stage_read = {`STAGE.capture_odd, `STAGE.capture_pair, `STAGE.mux_pair,
                               `STAGE.capture0, `STAGE.capture1, `STAGE.capture2, `STAGE.read_data};
    wire [9:0] stage_events = {`STAGE.fmt_cmd_done, `STAGE.err_valid, `STAGE.err_tag};
    `undef STAGE

    load_counter #("stage", "clk_core", 544) u_stage (
        .clock(core_clock),
        .value({stage_sector, stage_banks, stage_meta, stage_write, stage_read, stage_events}),
        .condition(1'b0)
    );

    // frame builder
    `define FRAMES `LOAD_DUT.u_frames
    wire [95:0] frames = {`FRAMES.state, `FRAMES.bank, `FRAMES.current_entry, `FRAMES.current_tag,
                           `FRAMES.current_last, `FRAMES.current_abort, `FRAMES.words_left,
                           `FRAMES.word_address, `FRAMES.frame_left, `FRAMES.frame_words,
                           `FRAMES.issue_count, `FRAMES.stage1_valid, `FRAMES.stage2_valid,
                           `FRAMES.stage3_valid, `FRAMES.last_entry, `FRAMES.discard_active,
                           `FRAMES.discard_entry, `FRAMES.fifo_rst_seen, `FRAMES.bank_release,
                           `FRAMES.read_enable, `FRAMES.read_bank, `FRAMES.read_address,
                           `FRAMES.discard_en, `FRAMES.discard_last_entry};
    `undef FRAMES

    load_counter #("frames", "clk_core", 96) u_frames (
        .clock(core_clock),
        .value(frames),
        .condition(1'b0)
    );

    // ring node, core side and ring side
    `define RING `LOAD_DUT.u_ring
    logic [8*12-1:0] log_entry;
    logic [8*8-1:0]  pipe_data;

    for (genvar index = 0; index < 8; index++) begin : g_ring
        assign log_entry[12*index +: 12] = `RING.log_entry[index];
        assign pipe_data[8*index +: 8] = `RING.pipe_data[index];
    end

    wire [195:0] ring_core = {`RING.access, `RING.acknowledge, `RING.bus_write, `RING.bus_address,
                              `RING.bus_data, `RING.holding, `RING.reset_seen, `RING.drop_pending,
                              `RING.drop_tag, log_entry, `RING.log_head, `RING.log_tail,
                              `RING.log_count, `RING.log_overflow,
                              `RING.u_ring_reset_core.u_sync.stage1, `RING.u_ring_reset_core.u_sync.stage2,
                              `RING.u_request_sync.stage1, `RING.u_request_sync.stage2};
    wire [120:0] ring_ring = {pipe_data, `RING.pipe_frame, `RING.position, `RING.request,
                              `RING.request_write, `RING.request_address, `RING.request_data,
                              `RING.read_served, `RING.u_acknowledge_sync.stage1,
                              `RING.u_acknowledge_sync.stage2};
    `undef RING

    load_counter #("ring.clk_core", "clk_core", 196) u_ring_core (
        .clock(core_clock),
        .value(ring_core),
        .condition(1'b0)
    );

    load_counter #("ring.clk_ring", "clk_ring", 121) u_ring_ring (
        .clock(ring_clock),
        .value(ring_ring),
        .condition(1'b0)
    );

    // link FIFO, core side and link side
    `define FIFO `LOAD_DUT.u_link_fifo
    logic [4*8-1:0] desc_tag_store;
    logic [4*8-1:0] desc_words_store;

    for (genvar index = 0; index < 4; index++) begin : g_desc
        assign desc_tag_store[8*index +: 8] = `FIFO.desc_tag_store[index];
        assign desc_words_store[8*index +: 8] = `FIFO.desc_words_store[index];
    end

    wire [126:0] fifo_core = {`FIFO.write_pointer, `FIFO.read_count, `FIFO.desc_write_pointer,
                              `FIFO.desc_write_gray, desc_tag_store, desc_words_store,
                              `FIFO.desc_last_store, `FIFO.desc_abort_store, `FIFO.desc_walk,
                              `FIFO.desc_done, `FIFO.desc_done_last,
                              `FIFO.u_read_sync.stage1, `FIFO.u_read_sync.stage2,
                              `FIFO.u_desc_read_sync.stage1, `FIFO.u_desc_read_sync.stage2,
                              `FIFO.u_link_rst_core.u_sync.stage1, `FIFO.u_link_rst_core.u_sync.stage2};
    wire [97:0] fifo_link = {`FIFO.read_pointer, `FIFO.read_gray, `FIFO.read_pending, `FIFO.read_valid,
                             `FIFO.read_data, `FIFO.desc_read_pointer, `FIFO.desc_read_gray,
                             `FIFO.u_desc_write_sync.stage1, `FIFO.u_desc_write_sync.stage2,
                             `FIFO.u_core_rst_link.u_sync.stage1, `FIFO.u_core_rst_link.u_sync.stage2};
    `undef FIFO

    load_counter #("link_fifo.clk_core", "clk_core", 127) u_fifo_core (
        .clock(core_clock),
        .value(fifo_core),
        .condition(1'b0)
    );

    load_counter #("link_fifo.clk_link", "clk_link", 98) u_fifo_link (
        .clock(link_clock),
        .value(fifo_link),
        .condition(1'b0)
    );

    // link stream
    `define TX `LOAD_DUT.u_link_tx
    wire [308:0] link_tx = {`TX.state, `TX.request_register, `TX.link_conn_tag, `TX.link_conn_words,
                            `TX.frame_abort, `TX.fetch_left, `TX.arrive_left, `TX.outstanding,
                            `TX.frame_cut, `TX.cut_pending, `TX.count, `TX.valid_register,
                            `TX.entry_data0, `TX.entry_data1, `TX.entry_data2, `TX.entry_data3,
                            `TX.entry_last, `TX.entry_abort};
    `undef TX

    load_counter #("link_tx", "clk_link", 309) u_link_tx (
        .clock(link_clock),
        .value(link_tx),
        .condition(1'b0)
    );

endmodule

bind tokay_rpo_tb load_monitor u_load_monitor();

// Head position from servo wedge reports, interpolated between wedges.
// Between reports the angle advances one tick every TICK_PERIOD cycles, but
// it stops at the last tick of the current wedge until the next report.
module pos_tracker (
    input             clk,
    input             rst,
    input             servo_valid,
    input      [7:0]  servo_wedge,
    input      [19:0] servo_cyl,
    input      [3:0]  servo_head,
    input             reg_write_en,
    input      [7:0]  reg_addr,
    input      [31:0] reg_write_data,
    output     [31:0] reg_read_data,
    output reg [19:0] cyl,
    output reg [3:0]  head,
    output reg [11:0] angle
);

    localparam ADDR_TICK_PERIOD = 8'h02;

    reg [15:0] tick_period;
    reg [15:0] tick_count;

    wire tick_wrap;

    assign tick_wrap = (tick_count >= tick_period - 16'd1);
    assign reg_read_data = (reg_addr == ADDR_TICK_PERIOD) ? {16'd0, tick_period} : 32'd0;

    // tick period register
    always @(posedge clk) begin
        if (rst) begin
            tick_period <= 16'd234;
        end else if (reg_write_en & (reg_addr == ADDR_TICK_PERIOD)) begin
            tick_period <= reg_write_data[15:0];
        end
    end

    // position
    always @(posedge clk) begin
        if (rst) begin
            cyl <= 20'd0;
            head <= 4'd0;
            angle <= 12'd0;
            tick_count <= 16'd0;
        end else if (servo_valid) begin
            cyl <= servo_cyl;
            head <= servo_head;
            angle <= {servo_wedge, 4'd0};
            tick_count <= 16'd0;
        end else if (tick_period != 16'd0) begin
            if (tick_wrap) begin
                tick_count <= 16'd0;
                if (angle[3:0] != 4'd15) begin
                    angle <= angle + 12'd1;
                end
            end else begin
                tick_count <= tick_count + 16'd1;
            end
        end
    end

endmodule

// Copy setup stage that finds the window bank and row of a match source.
module lzd_engine_setup #(
    parameter INDEX = 0
) (
    input             clk,
    input             rst,
    input             clear,
    input             start,
    input             go,
    input             op_valid,
    input      [12:0] op_literals,
    input      [12:0] op_match,
    input      [1:0]  op_kind,
    input      [5:0]  op_distance,
    input      [8:0]  op_first,
    input      [8:0]  op_last,
    input      [2:0]  op_rotate,
    input             op_skip,
    input      [2:0]  op_end_lane,
    output            push,
    output            push_window,
    output reg [12:0] push_literals,
    output reg [12:0] push_match,
    output reg [1:0]  push_kind,
    output reg [5:0]  push_distance,
    output reg [8:0]  push_first,
    output reg [8:0]  push_last,
    output reg [2:0]  push_rotate,
    output reg        push_skip,
    output reg [2:0]  push_end_lane,
    output     [3:0]  push_bank,
    output     [7:0]  push_row
);

    // Window word g = 512 * INDEX + first. With x = g div 4 = 64a + b,
    // x div 3 = 21a + (a + b) div 3, so the division by 12 needs only a
    // 7-bit division by 3, done here as a multiply by 43 and a shift.
    localparam [9:0] SLOT_QUARTER = INDEX * 128;

    wire [9:0] quarter = SLOT_QUARTER + {3'd0, op_first[8:2]};
    wire [6:0] part_sum = {3'd0, quarter[9:6]} + {1'b0, quarter[5:0]};
    wire [7:0] part_high = {4'd0, quarter[9:6]} * 8'd21;

    reg        held_valid;
    reg [6:0]  held_sum;
    reg [7:0]  held_high;
    reg [1:0]  held_low;

    always @(posedge clk) begin
        if (rst | clear | start)
            held_valid <= 1'b0;
        else if (go)
            held_valid <= op_valid;
    end

    always @(posedge clk) begin
        if (go & op_valid) begin
            push_literals <= op_literals;
            push_match <= op_match;
            push_kind <= op_kind;
            push_distance <= op_distance;
            push_first <= op_first;
            push_last <= op_last;
            push_rotate <= op_rotate;
            push_skip <= op_skip;
            push_end_lane <= op_end_lane;
            held_sum <= part_sum;
            held_high <= part_high;
            held_low <= op_first[1:0];
        end
    end

    // BANK AND ROW
    wire [5:0]  third;
    wire [6:0]  fraction_unused;
    wire [1:0]  third_times = third[1:0] + {third[0], 1'b0};
    wire [1:0]  remainder = held_sum[1:0] - third_times;

    assign {third, fraction_unused} = {6'd0, held_sum} * 13'd43;

    assign push = go & held_valid;
    assign push_window = go & held_valid & (push_kind == 2'd3);
    assign push_row = held_high + {2'd0, third};
    assign push_bank = {remainder[1:0], held_low};

endmodule

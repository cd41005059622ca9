// Copy queue and per-cycle plan of output lanes for the execute stage.
module lzd_engine_plan (
    input             clk,
    input             rst,
    input             clear,
    input             start,
    input             push,
    input      [12:0] push_literals,
    input      [12:0] push_match,
    input      [1:0]  push_kind,
    input      [5:0]  push_distance,
    output            room,             // space for one more copy
    input             advance,
    output reg        plan_valid,
    output reg [3:0]  plan_count,       // output bytes of the cycle
    output reg [2:0]  plan_gap,         // 8 - plan_count
    output reg [3:0]  plan_take,        // literal bytes of the cycle
    output reg [7:0]  plan_literal,     // lanes taken from the literal stream
    output reg [1:0]  plan_kind,
    output reg        plan_window,
    output reg [5:0]  plan_far,
    output reg [31:0] plan_near
);

    // COPY QUEUE
    localparam DEPTH_BITS = 3;
    localparam DEPTH = 1 << DEPTH_BITS;

    reg [12:0]         queue_literals [0:DEPTH-1];
    reg [12:0]         queue_match [0:DEPTH-1];
    reg [1:0]          queue_kind [0:DEPTH-1];
    reg [5:0]          queue_distance [0:DEPTH-1];
    reg [DEPTH_BITS-1:0] queue_head;
    reg [DEPTH_BITS-1:0] queue_tail;
    reg [DEPTH_BITS:0]   queue_count;

    assign room = ~queue_count[DEPTH_BITS];

    always @(posedge clk) begin
        if (push) begin
            queue_literals[queue_tail] <= push_literals;
            queue_match[queue_tail] <= push_match;
            queue_kind[queue_tail] <= push_kind;
            queue_distance[queue_tail] <= push_distance;
        end
    end

    // CURRENT COPY
    // The source registers keep the last match offset, because a literal
    // run after a match needs it once delta literals are added.
    reg        current;
    reg [12:0] literal_left;
    reg [12:0] match_left;
    reg [1:0]  source_kind;
    reg [5:0]  source_distance;

    wire       full = literal_left[12:3] != 10'd0;
    wire [3:0] take = full ? 4'd8 : {1'b0, literal_left[2:0]};
    wire [3:0] space = 4'd8 - take;
    wire       match_fits = (match_left[12:4] == 9'd0) & (match_left[3:0] <= space);
    wire [3:0] match_now = full ? 4'd0 : match_fits ? match_left[3:0] : space;
    wire [3:0] count = take + match_now;
    wire       last = full ? ((literal_left == 13'd8) & (match_left == 13'd0)) : match_fits;
    wire       step = current & (~plan_valid | advance);
    wire       load = (~current | (step & last)) & (queue_count != {(DEPTH_BITS+1){1'b0}});

    always @(posedge clk) begin
        if (rst | clear | start) begin
            queue_head <= {DEPTH_BITS{1'b0}};
            queue_tail <= {DEPTH_BITS{1'b0}};
            queue_count <= {(DEPTH_BITS+1){1'b0}};
            current <= 1'b0;
        end else begin
            if (push)
                queue_tail <= queue_tail + 1'b1;
            if (load)
                queue_head <= queue_head + 1'b1;
            if (push & ~load)
                queue_count <= queue_count + 1'b1;
            else if (load & ~push)
                queue_count <= queue_count - 1'b1;
            if (load)
                current <= 1'b1;
            else if (step & last)
                current <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (load) begin
            literal_left <= queue_literals[queue_head];
            match_left <= queue_match[queue_head];
            if (queue_kind[queue_head] != 2'd0) begin
                source_kind <= queue_kind[queue_head];
                source_distance <= queue_distance[queue_head];
            end
        end else if (step) begin
            literal_left <= full ? literal_left - 13'd8 : 13'd0;
            match_left <= match_left - {9'd0, match_now};
        end
    end

    // LANE SELECTS
    // For an offset d under 8, output lane i repeats the byte d back from
    // its position, which is a literal lane of the same cycle or one of the
    // seven newest bypass bytes. Code bit 3 picks the literal lane. The
    // codes come straight from registers, because in a cycle of eight
    // literals they are not used.
    function [3:0] near_code;
        input [2:0] distance;
        input [2:0] first;
        input [2:0] lane;
        reg   [2:0] phase;
        reg   [3:0] reach;
        begin
            phase = (lane - first) % distance;
            reach = {1'b0, first} + {1'b0, phase};
            if (reach >= {1'b0, distance})
                near_code = {1'b1, reach[2:0] - distance};
            else
                near_code = {1'b0, distance - 3'd1 - reach[2:0]};
        end
    endfunction

    reg [31:0] near_next;
    reg [7:0]  literal_next;
    integer    lane;

    always @(*) begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
            near_next[4*lane +: 4] = near_code(source_distance[2:0], literal_left[2:0], lane[2:0]);
            literal_next[lane] = lane < take;
        end
    end

    // PLAN REGISTER
    always @(posedge clk) begin
        if (rst | clear | start)
            plan_valid <= 1'b0;
        else if (step)
            plan_valid <= 1'b1;
        else if (advance)
            plan_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (step) begin
            plan_count <= count;
            plan_gap <= 3'd0 - count[2:0];
            plan_take <= take;
            plan_literal <= literal_next;
            plan_kind <= (match_now != 4'd0) ? source_kind : 2'd0;
            plan_window <= (match_now != 4'd0) & (source_kind == 2'd3);
            plan_far <= source_distance;
            plan_near <= near_next;
        end
    end

endmodule

// Token checks and copy source position for each decoded token.
module lzd_engine_check (
    input             clk,
    input             rst,
    input             clear,
    input             start,
    input             go,
    input      [12:0] out_len,
    input      [12:0] lit_len,
    input      [12:0] cmd_len,
    input             record_valid,
    input      [13:0] record_literals,
    input      [13:0] record_match,
    input      [15:0] record_offset,
    input             record_end,
    input      [12:0] record_used,
    input             record_bad,
    output reg        malformed,        // pulse
    output reg        finished,         // pulse: the ending record passed
    output reg        op_valid,
    output reg [12:0] op_literals,
    output reg [12:0] op_match,
    output reg [1:0]  op_kind,          // 0 literals only, 1 offset under 8, 2 bypass, 3 window
    output reg [5:0]  op_distance,      // offset under 8, or offset - 8 for the bypass
    output reg [8:0]  op_first,         // first and last source word
    output reg [8:0]  op_last,
    output reg [2:0]  op_rotate,        // source lane of output lane 0
    output reg        op_skip,          // first cycle needs no word below op_first
    output reg [2:0]  op_end_lane       // lane of the last source byte
);

    // POSITIONS
    reg [12:0] position;                // output bytes before the record
    reg [12:0] literals_used;

    reg        sum_valid;
    reg [13:0] sum_literals;
    reg [13:0] sum_match;
    reg [15:0] sum_offset;
    reg        sum_end;
    reg [12:0] sum_used;
    reg        sum_bad;
    reg [15:0] sum_match_start;         // output position of the first match byte
    reg [15:0] sum_stop;                // output position after the record
    reg [15:0] sum_literals_used;

    wire [15:0] match_start = {3'd0, position} + {2'd0, record_literals};
    wire [15:0] stop = {3'd0, position} + {2'd0, record_literals} + {2'd0, record_match};
    wire [15:0] used_next = {3'd0, literals_used} + {2'd0, record_literals};

    always @(posedge clk) begin
        if (rst | clear) begin
            sum_valid <= 1'b0;
            position <= 13'd0;
            literals_used <= 13'd0;
        end else if (start) begin
            sum_valid <= 1'b0;
            position <= 13'd0;
            literals_used <= 13'd0;
        end else if (go) begin
            sum_valid <= record_valid;
            if (record_valid) begin
                position <= stop[12:0];
                literals_used <= used_next[12:0];
            end
        end
    end

    always @(posedge clk) begin
        if (go & record_valid) begin
            sum_literals <= record_literals;
            sum_match <= record_match;
            sum_offset <= record_offset;
            sum_end <= record_end;
            sum_used <= record_used;
            sum_bad <= record_bad;
            sum_match_start <= match_start;
            sum_stop <= stop;
            sum_literals_used <= used_next;
        end
    end

    // CHECKS
    wire has_match = sum_match != 14'd0;
    wire literal_past_end = sum_match_start > {3'd0, out_len};
    wire literal_short = sum_literals_used > {3'd0, lit_len};
    wire match_past_end = has_match & (sum_stop > {3'd0, out_len});
    wire offset_zero = has_match & (sum_offset == 16'd0);
    wire offset_high = has_match & (sum_offset[15:12] != 4'd0);
    wire offset_far = has_match & ({4'd0, sum_offset[11:0]} > sum_match_start);
    wire end_left = sum_end & ((sum_used != cmd_len) | (sum_literals_used[12:0] != lit_len));
    wire fail = sum_bad | literal_past_end | literal_short | match_past_end |
                offset_zero | offset_high | offset_far | end_left;

    // SOURCE
    wire [11:0] source = sum_match_start[11:0] - sum_offset[11:0];
    wire [11:0] source_end = sum_stop[11:0] - sum_offset[11:0] - 12'd1;
    wire [2:0]  start_lane = sum_literals[2:0];
    wire        near = sum_offset[11:3] == 9'd0;
    wire        bypass = (sum_offset[11:6] == 6'd0) | (sum_offset[11:0] == 12'd64);
    wire [5:0]  far_distance = sum_offset[5:0] - 6'd8;

    always @(posedge clk) begin
        if (rst | clear | start) begin
            malformed <= 1'b0;
            finished <= 1'b0;
            op_valid <= 1'b0;
        end else if (go) begin
            malformed <= sum_valid & fail;
            finished <= sum_valid & sum_end & ~fail;
            op_valid <= sum_valid & ~fail & ((sum_literals != 14'd0) | has_match);
        end else begin
            malformed <= 1'b0;
            finished <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (go & sum_valid) begin
            op_literals <= sum_literals[12:0];
            op_match <= sum_match[12:0];
            op_kind <= ~has_match ? 2'd0 : near ? 2'd1 : bypass ? 2'd2 : 2'd3;
            op_distance <= near ? {3'd0, sum_offset[2:0]} : far_distance;
            op_first <= source[11:3];
            op_last <= source_end[11:3];
            op_rotate <= source[2:0] - start_lane;
            op_skip <= source[2:0] < start_lane;
            op_end_lane <= source_end[2:0];
        end
    end

endmodule

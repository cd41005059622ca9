// Literal and command stream pointers, FIFO credits and next read of one engine.
module lzd_input_stream (
    input         clk,
    input         rst,
    input         clear,
    input         stopping,
    input         load,                 // chunk assigned to this engine
    input  [36:0] load_lit_addr,        // byte address bits 39:3
    input  [9:0]  load_lit_words,
    input  [36:0] load_cmd_addr,
    input  [9:0]  load_cmd_words,
    input         grant,                // read taken this cycle
    input         lit_pop,
    input         cmd_pop,
    output        fetching,
    output        cand_valid,
    output        cand_cmd,
    output [33:0] cand_block,
    output [2:0]  cand_first,
    output [2:0]  cand_last
);

    reg  [33:0] lit_block;
    reg  [2:0]  lit_first;
    reg  [9:0]  lit_remain;
    reg  [33:0] cmd_block;
    reg  [2:0]  cmd_first;
    reg  [9:0]  cmd_remain;
    reg  [7:0]  lit_credit;             // 0 to 128 words
    reg  [6:0]  cmd_credit;             // 0 to 64 words
    reg         prefer_cmd;
    reg  [2:0]  spacing;                // cycles until the next read may be offered

    reg         next_valid;
    reg         next_cmd;
    reg  [3:0]  next_count;
    reg  [2:0]  next_last;

    // WORDS IN THE NEXT BLOCK OF EACH STREAM
    wire [3:0] lit_room = 4'd8 - {1'b0, lit_first};
    wire [3:0] cmd_room = 4'd8 - {1'b0, cmd_first};
    wire       lit_short = lit_remain < {6'd0, lit_room};
    wire       cmd_short = cmd_remain < {6'd0, cmd_room};
    wire [3:0] lit_count = lit_short ? lit_remain[3:0] : lit_room;
    wire [3:0] cmd_count = cmd_short ? cmd_remain[3:0] : cmd_room;

    // The staging buffer passes a word a cycle into the FIFO, so reads are
    // spaced by the words of the last one. Closer reads would not fill the
    // FIFO sooner and would only hold up other engines and the next header in
    // the R stream.
    wire read_room = spacing <= 3'd1;
    wire lit_ok = (lit_remain != 10'd0) & (lit_credit >= {4'd0, lit_count}) & read_room;
    wire cmd_ok = (cmd_remain != 10'd0) & (cmd_credit >= {3'd0, cmd_count}) & read_room;

    wire       pick_cmd = prefer_cmd ? cmd_ok : ~lit_ok;
    wire [3:0] pick_count = pick_cmd ? cmd_count : lit_count;
    wire [2:0] pick_first = pick_cmd ? cmd_first : lit_first;

    // CANDIDATE REGISTER
    // The candidate is computed from pointers that only change on a grant or a
    // chunk load, so it is withheld for the cycle after a grant.
    always @(posedge clk) begin
        if (rst | clear) begin
            next_valid <= 1'b0;
        end else begin
            next_valid <= (lit_ok | cmd_ok) & ~grant & ~stopping;
        end
    end

    always @(posedge clk) begin
        next_cmd <= pick_cmd;
        next_count <= pick_count;
        next_last <= pick_first + pick_count[2:0] - 3'd1;
    end

    // STREAM POINTERS
    wire take_lit = grant & ~next_cmd;
    wire take_cmd = grant & next_cmd;

    always @(posedge clk) begin
        if (rst | clear) begin
            lit_remain <= 10'd0;
            cmd_remain <= 10'd0;
            prefer_cmd <= 1'b0;
        end else if (load) begin
            lit_remain <= load_lit_words;
            cmd_remain <= load_cmd_words;
        end else begin
            if (take_lit)
                lit_remain <= lit_remain - {6'd0, next_count};
            if (take_cmd)
                cmd_remain <= cmd_remain - {6'd0, next_count};
            if (grant)
                prefer_cmd <= ~next_cmd;
        end
    end

    always @(posedge clk) begin
        if (load) begin
            lit_block <= load_lit_addr[36:3];
            lit_first <= load_lit_addr[2:0];
            cmd_block <= load_cmd_addr[36:3];
            cmd_first <= load_cmd_addr[2:0];
        end else begin
            if (take_lit) begin
                lit_block <= lit_block + 34'd1;
                lit_first <= 3'd0;
            end
            if (take_cmd) begin
                cmd_block <= cmd_block + 34'd1;
                cmd_first <= 3'd0;
            end
        end
    end

    // READ SPACING
    wire [2:0] spacing_start = next_count[2:0] - 3'd1;   // 1 to 8 words give 0 to 7

    always @(posedge clk) begin
        if (rst | clear)
            spacing <= 3'd0;
        else if (grant)
            spacing <= spacing_start;
        else if (spacing != 3'd0)
            spacing <= spacing - 3'd1;
    end

    // FIFO CREDITS
    wire [3:0] lit_spend = take_lit ? next_count : 4'd0;
    wire [3:0] cmd_spend = take_cmd ? next_count : 4'd0;

    always @(posedge clk) begin
        if (rst | clear) begin
            lit_credit <= 8'd128;
            cmd_credit <= 7'd64;
        end else begin
            lit_credit <= lit_credit - {4'd0, lit_spend} + {7'd0, lit_pop};
            cmd_credit <= cmd_credit - {3'd0, cmd_spend} + {6'd0, cmd_pop};
        end
    end

    assign fetching = (lit_remain != 10'd0) | (cmd_remain != 10'd0);
    assign cand_valid = next_valid;
    assign cand_cmd = next_cmd;
    assign cand_block = next_cmd ? cmd_block : lit_block;
    assign cand_first = next_cmd ? cmd_first : lit_first;
    assign cand_last = next_last;

endmodule

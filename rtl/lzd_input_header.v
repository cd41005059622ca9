// Chunk header checks and stream address arithmetic, three stages.
module lzd_input_header #(
    parameter DELTA = 0
) (
    input         clk,
    input         rst,
    input         clear,
    input         word_valid,
    input  [63:0] word,
    input  [36:0] header_addr,          // byte address bits 39:3, stable while parsing
    input  [40:0] source_end,           // byte address one past the source
    output        done,                 // pulse: fields below are valid
    output        malformed,
    output        short,                // chunk passes the source end
    output        at_end,               // chunk ends exactly at the source end
    output        next_fits,            // a full header fits after the chunk
    output [12:0] out_len,
    output [12:0] lit_len,
    output [12:0] cmd_len,
    output        delta,
    output [36:0] lit_addr,
    output [9:0]  lit_words,
    output [36:0] cmd_addr,
    output [9:0]  cmd_words,
    output [36:0] end_addr
);

    // FIELD CHECKS
    wire [12:0] field_out = word[12:0];
    wire [12:0] field_lit = word[28:16];
    wire [12:0] field_cmd = word[44:32];
    wire        field_delta = word[48];

    wire reserved_set = (word[15:13] != 3'd0) |
                        (word[31:29] != 3'd0) |
                        (word[47:45] != 3'd0) |
                        (word[63:49] != 15'd0);
    wire out_bad = (field_out == 13'd0) | (field_out > 13'd4096);
    wire lit_bad = field_lit > field_out;
    wire cmd_bad = (field_cmd == 13'd0) | (field_cmd > 13'd4096);
    wire delta_bad = (DELTA == 0) & field_delta;

    wire [10:0] lit_round = {1'b0, field_lit[12:3]} + {10'd0, field_lit[2:0] != 3'd0};
    wire [10:0] cmd_round = {1'b0, field_cmd[12:3]} + {10'd0, field_cmd[2:0] != 3'd0};

    // Word offsets of the command stream and of the next header, counted
    // from the header word. They are formed here from the raw fields, so
    // that the next stage has only the address sums.
    wire        lit_partial = field_lit[2:0] != 3'd0;
    wire        cmd_partial = field_cmd[2:0] != 3'd0;
    wire [11:0] cmd_offset = {2'd0, field_lit[12:3]} + {10'd0, lit_partial, ~lit_partial};
    wire [11:0] end_offset = {2'd0, field_lit[12:3]} + {2'd0, field_cmd[12:3]} +
                             {10'd0, lit_partial & cmd_partial, lit_partial ^ cmd_partial} + 12'd1;

    reg         stage1_valid;
    reg         stage1_bad;
    reg  [12:0] stage1_out;
    reg  [12:0] stage1_lit;
    reg  [12:0] stage1_cmd;
    reg         stage1_delta;
    reg  [10:0] stage1_lit_words;
    reg  [10:0] stage1_cmd_words;
    reg  [11:0] stage1_cmd_offset;
    reg  [11:0] stage1_end_offset;

    always @(posedge clk) begin
        if (rst | clear)
            stage1_valid <= 1'b0;
        else
            stage1_valid <= word_valid;
    end

    // Oversized lengths are flagged as malformed, so their word counts are
    // clamped only by width and never used.
    always @(posedge clk) begin
        stage1_bad <= reserved_set | out_bad | lit_bad | cmd_bad | delta_bad;
        stage1_out <= field_out;
        stage1_lit <= field_lit;
        stage1_cmd <= field_cmd;
        stage1_delta <= field_delta;
        stage1_lit_words <= lit_round;
        stage1_cmd_words <= cmd_round;
        stage1_cmd_offset <= cmd_offset;
        stage1_end_offset <= end_offset;
    end

    // STREAM ADDRESSES
    reg         stage2_valid;
    reg         stage2_bad;
    reg  [12:0] stage2_out;
    reg  [12:0] stage2_lit;
    reg  [12:0] stage2_cmd;
    reg         stage2_delta;
    reg  [9:0]  stage2_lit_words;
    reg  [9:0]  stage2_cmd_words;
    reg  [36:0] stage2_lit_addr;
    reg  [36:0] stage2_cmd_addr;
    reg  [37:0] stage2_end_addr;

    always @(posedge clk) begin
        if (rst | clear)
            stage2_valid <= 1'b0;
        else
            stage2_valid <= stage1_valid;
    end

    // The sums are split at bit 12. The upper part of the header address is
    // incremented ahead, because the address is stable while a header is
    // parsed, and the carry out of the lower part selects it.
    reg  [25:0] addr_high_next;

    always @(posedge clk)
        addr_high_next <= {1'b0, header_addr[36:12]} + 26'd1;

    wire [12:0] cmd_low = {1'b0, header_addr[11:0]} + {1'b0, stage1_cmd_offset};
    wire [12:0] end_low = {1'b0, header_addr[11:0]} + {1'b0, stage1_end_offset};
    wire [25:0] addr_high = {1'b0, header_addr[36:12]};

    always @(posedge clk) begin
        stage2_bad <= stage1_bad;
        stage2_out <= stage1_out;
        stage2_lit <= stage1_lit;
        stage2_cmd <= stage1_cmd;
        stage2_delta <= stage1_delta;
        stage2_lit_words <= stage1_lit_words[9:0];
        stage2_cmd_words <= stage1_cmd_words[9:0];
        stage2_lit_addr <= header_addr + 37'd1;
        stage2_cmd_addr <= {cmd_low[12] ? addr_high_next[24:0] : addr_high[24:0], cmd_low[11:0]};
        stage2_end_addr <= {end_low[12] ? addr_high_next : addr_high, end_low[11:0]};
    end

    // SOURCE END COMPARE
    wire [41:0] remaining = {1'b0, source_end} - {1'b0, stage2_end_addr, 3'd0};
    wire        remaining_negative = remaining[41];
    wire        remaining_zero = remaining == 42'd0;
    wire        remaining_header = ~remaining_negative & (remaining[40:3] != 38'd0);

    reg         stage3_valid;
    reg         stage3_bad;
    reg         stage3_short;
    reg         stage3_at_end;
    reg         stage3_fits;
    reg  [12:0] stage3_out;
    reg  [12:0] stage3_lit;
    reg  [12:0] stage3_cmd;
    reg         stage3_delta;
    reg  [9:0]  stage3_lit_words;
    reg  [9:0]  stage3_cmd_words;
    reg  [36:0] stage3_lit_addr;
    reg  [36:0] stage3_cmd_addr;
    reg  [36:0] stage3_end_addr;

    always @(posedge clk) begin
        if (rst | clear)
            stage3_valid <= 1'b0;
        else
            stage3_valid <= stage2_valid;
    end

    always @(posedge clk) begin
        stage3_bad <= stage2_bad;
        stage3_short <= remaining_negative;
        stage3_at_end <= remaining_zero;
        stage3_fits <= remaining_header;
        stage3_out <= stage2_out;
        stage3_lit <= stage2_lit;
        stage3_cmd <= stage2_cmd;
        stage3_delta <= stage2_delta;
        stage3_lit_words <= stage2_lit_words;
        stage3_cmd_words <= stage2_cmd_words;
        stage3_lit_addr <= stage2_lit_addr;
        stage3_cmd_addr <= stage2_cmd_addr;
        stage3_end_addr <= stage2_end_addr[36:0];
    end

    assign done = stage3_valid;
    assign malformed = stage3_bad;
    assign short = stage3_short;
    assign at_end = stage3_at_end;
    assign next_fits = stage3_fits;
    assign out_len = stage3_out;
    assign lit_len = stage3_lit;
    assign cmd_len = stage3_cmd;
    assign delta = stage3_delta;
    assign lit_addr = stage3_lit_addr;
    assign lit_words = stage3_lit_words;
    assign cmd_addr = stage3_cmd_addr;
    assign cmd_words = stage3_cmd_words;
    assign end_addr = stage3_end_addr;

endmodule

// Token decoder that joins token fields into literal and match lengths.
module lzd_engine_decode (
    input             clk,
    input             rst,
    input             clear,
    input             start,
    input             go,
    input      [12:0] out_len,
    input             item_valid,
    input      [7:0]  item_byte,
    input      [15:0] item_offset,
    input             item_lead_missing,
    input             item_rest_missing,
    input      [12:0] item_start,
    output            item_take,
    output            done,
    output reg        record_valid,
    output reg [13:0] record_literals,
    output reg [13:0] record_match,
    output reg [15:0] record_offset,
    output reg        record_end,       // the chunk ends with this record
    output reg [12:0] record_used,      // command bytes used, on the end record
    output reg        record_bad        // missing command byte or match field on the ending token
);

    localparam TOKEN = 3'd0;
    localparam LITERAL_EXT = 3'd1;
    localparam OFFSET = 3'd2;
    localparam MATCH_EXT = 3'd3;
    localparam MATCH_DONE = 3'd4;
    localparam FINISHED = 3'd5;

    reg [2:0]  state;
    reg [12:0] left;                    // output bytes not yet decoded
    reg [13:0] literal_sum;
    reg [13:0] match_sum;
    reg [3:0]  match_field;
    reg [15:0] offset_hold;

    wire [3:0]  token_literals = item_byte[7:4];
    wire [3:0]  token_match = item_byte[3:0];
    wire [4:0]  token_plus = {1'b0, token_match} + 5'd4;
    wire        token_ends = (left[12:4] == 9'd0) & (left[3:0] == token_literals);
    wire        extension_ends = (literal_sum == {1'b0, left});
    wire [13:0] literal_next = {1'b0, literal_sum[12:0]} + {6'd0, item_byte};
    wire [13:0] match_next = {1'b0, match_sum[12:0]} + {6'd0, item_byte};
    wire [4:0]  field_plus = {1'b0, match_field} + 5'd4;

    // Remainders are formed for every token shape in parallel, so the
    // decode conditions only pick one of them.
    wire [12:0] left_token = left - {9'd0, token_literals} - {8'd0, token_plus};
    wire [12:0] left_offset = left - literal_sum[12:0] - {8'd0, field_plus};
    wire [12:0] left_match = left - literal_sum[12:0] - match_sum[12:0];

    assign item_take = go & item_valid & (state != MATCH_DONE) & (state != FINISHED);
    assign done = state == FINISHED;

    // DECODE
    reg        emit;
    reg [13:0] emit_literals;
    reg [13:0] emit_match;
    reg        emit_end;
    reg [12:0] emit_used;
    reg        emit_bad;
    reg [2:0]  state_next;
    reg [1:0]  left_pick;               // which remainder becomes left

    always @(*) begin
        emit = 1'b0;
        emit_literals = 14'd0;
        emit_match = 14'd0;
        emit_end = 1'b0;
        emit_used = item_start;
        emit_bad = 1'b0;
        state_next = state;
        left_pick = 2'd0;
        case (state)
            TOKEN: begin
                if (left == 13'd0) begin
                    emit = 1'b1;
                    emit_end = 1'b1;
                    state_next = FINISHED;
                end else if (item_lead_missing) begin
                    emit = 1'b1;
                    emit_bad = 1'b1;
                    state_next = FINISHED;
                end else if (token_literals == 4'hf) begin
                    state_next = LITERAL_EXT;
                end else if (token_ends) begin
                    emit = 1'b1;
                    emit_literals = {10'd0, token_literals};
                    emit_end = 1'b1;
                    emit_used = item_start + 13'd1;
                    emit_bad = token_match != 4'd0;
                    state_next = FINISHED;
                end else if (item_rest_missing) begin
                    emit = 1'b1;
                    emit_bad = 1'b1;
                    state_next = FINISHED;
                end else if (token_match == 4'hf) begin
                    state_next = MATCH_EXT;
                end else begin
                    emit = 1'b1;
                    emit_literals = {10'd0, token_literals};
                    emit_match = {9'd0, token_plus};
                    left_pick = 2'd1;
                end
            end
            LITERAL_EXT: begin
                if (item_lead_missing) begin
                    emit = 1'b1;
                    emit_bad = 1'b1;
                    state_next = FINISHED;
                end else if (item_byte != 8'hff) begin
                    state_next = OFFSET;
                end
            end
            OFFSET: begin
                if (extension_ends) begin
                    emit = 1'b1;
                    emit_literals = literal_sum;
                    emit_end = 1'b1;
                    emit_bad = match_field != 4'd0;
                    state_next = FINISHED;
                end else if (item_lead_missing | item_rest_missing) begin
                    emit = 1'b1;
                    emit_bad = 1'b1;
                    state_next = FINISHED;
                end else if (match_field == 4'hf) begin
                    state_next = MATCH_EXT;
                end else begin
                    emit = 1'b1;
                    emit_literals = literal_sum;
                    emit_match = {9'd0, field_plus};
                    left_pick = 2'd2;
                    state_next = TOKEN;
                end
            end
            MATCH_EXT: begin
                if (item_lead_missing) begin
                    emit = 1'b1;
                    emit_bad = 1'b1;
                    state_next = FINISHED;
                end else if (item_byte != 8'hff) begin
                    state_next = MATCH_DONE;
                end
            end
            MATCH_DONE: begin
                emit = 1'b1;
                emit_literals = literal_sum;
                emit_match = match_sum;
                left_pick = 2'd3;
                state_next = TOKEN;
            end
            default: begin
            end
        endcase
    end

    wire step = item_take | (go & (state == MATCH_DONE));

    // STATE
    always @(posedge clk) begin
        if (rst | clear) begin
            state <= FINISHED;
            left <= 13'd0;
            record_valid <= 1'b0;
        end else if (start) begin
            state <= TOKEN;
            left <= out_len;
            record_valid <= 1'b0;
        end else if (go) begin
            record_valid <= step & emit;
            if (step) begin
                state <= state_next;
                case (left_pick)
                    2'd1: left <= left_token;
                    2'd2: left <= left_offset;
                    2'd3: left <= left_match;
                    default: left <= left;
                endcase
            end
        end
    end

    // LENGTH ACCUMULATORS
    // Bit 13 is sticky, so a run of extension bytes can never wrap back
    // into range.
    always @(posedge clk) begin
        if (item_take) begin
            case (state)
                TOKEN: begin
                    literal_sum <= {10'd0, token_literals};
                    match_sum <= 14'd19;
                    match_field <= token_match;
                    offset_hold <= item_offset;
                end
                LITERAL_EXT: begin
                    literal_sum <= {literal_sum[13] | literal_next[13], literal_next[12:0]};
                end
                OFFSET: begin
                    offset_hold <= item_offset;
                end
                MATCH_EXT: begin
                    match_sum <= {match_sum[13] | match_next[13], match_next[12:0]};
                end
                default: begin
                end
            endcase
        end
    end

    // RECORD
    always @(posedge clk) begin
        if (go & step & emit) begin
            record_literals <= emit_literals;
            record_match <= emit_match;
            record_offset <= (state == MATCH_DONE) ? offset_hold : item_offset;
            record_end <= emit_end;
            record_used <= emit_used;
            record_bad <= emit_bad;
        end
    end

endmodule

// Command byte splitter that cuts the command stream into token fields.
module lzd_engine_command (
    input              clk,
    input              rst,
    input              clear,
    input              start,
    input              enable,
    input      [12:0]  cmd_len,
    input      [127:0] ring,            // two-word ring
    input              capture,
    output             release_word,
    input              item_take,
    output reg         item_valid,
    output reg [7:0]   item_byte,
    output reg [15:0]  item_offset,
    output reg         item_lead_missing,   // first byte lies past the stream
    output reg         item_rest_missing,   // a later byte lies past the stream
    output reg [12:0]  item_start
);

    localparam TOKEN = 2'd0;
    localparam LITERAL_EXT = 2'd1;
    localparam OFFSET = 2'd2;
    localparam MATCH_EXT = 2'd3;

    reg [1:0]  state;
    reg [3:0]  match_field;
    reg [12:0] index;                   // next command byte
    reg [12:0] remain;                  // cmd_len - index
    reg [4:0]  avail;                   // ring bytes from index on

    // BYTE WINDOW
    wire [255:0] ring_twice = {ring, ring};
    wire [23:0]  ring_shifted = ring_twice[{1'b0, index[3:0], 3'b000} +: 24];
    wire [7:0]   byte0 = ring_shifted[7:0];
    wire [7:0]   byte1 = ring_shifted[15:8];
    wire [7:0]   byte2 = ring_shifted[23:16];

    wire missing0 = remain == 13'd0;
    wire missing1 = remain[12:1] == 12'd0;
    wire missing2 = (remain[12:2] == 11'd0) & (remain[1:0] != 2'd3);
    wire ready0 = (avail != 5'd0) | missing0;
    wire ready1 = (avail[4:1] != 4'd0) | missing1;
    wire ready2 = (avail > 5'd2) | missing2;

    // FIELD SELECT
    reg       emit;
    reg [1:0] count;
    reg [1:0] state_next;
    reg [15:0] offset_pick;
    reg       lead_missing;
    reg       rest_missing;

    always @(*) begin
        emit = 1'b0;
        count = 2'd0;
        state_next = state;
        offset_pick = {byte2, byte1};
        lead_missing = missing0;
        rest_missing = 1'b0;
        case (state)
            TOKEN: begin
                if (missing0) begin
                    emit = 1'b1;
                end else if (ready0 & (byte0[7:4] == 4'hf)) begin
                    emit = 1'b1;
                    count = 2'd1;
                    state_next = LITERAL_EXT;
                end else if (ready0 & ready1 & ready2) begin
                    emit = 1'b1;
                    count = 2'd3;
                    rest_missing = missing1 | missing2;
                    state_next = (byte0[3:0] == 4'hf) ? MATCH_EXT : TOKEN;
                end
            end
            LITERAL_EXT: begin
                if (ready0) begin
                    emit = 1'b1;
                    count = 2'd1;
                    if (missing0 | (byte0 != 8'hff))
                        state_next = OFFSET;
                end
            end
            OFFSET: begin
                if (ready0 & ready1) begin
                    emit = 1'b1;
                    count = 2'd2;
                    offset_pick = {byte1, byte0};
                    rest_missing = missing1;
                    state_next = (match_field == 4'hf) ? MATCH_EXT : TOKEN;
                end
            end
            default: begin
                if (ready0) begin
                    emit = 1'b1;
                    count = 2'd1;
                    if (missing0 | (byte0 != 8'hff))
                        state_next = TOKEN;
                end
            end
        endcase
    end

    // Past the end of the stream the index stops at cmd_len, so only
    // bytes that exist are counted and released.
    wire       load = ~item_valid | item_take;
    wire       fire = enable & load & emit;
    wire [1:0] used = ((remain[12:2] == 11'd0) & (remain[1:0] < count)) ? remain[1:0] : count;
    wire [1:0] step = fire ? used : 2'd0;

    // Both counters are stepped by 1 to 3 in parallel with the field select
    wire [12:0] index_one = index + 13'd1;
    wire [12:0] index_two = index + 13'd2;
    wire [12:0] index_three = index + 13'd3;
    wire [12:0] remain_one = remain - 13'd1;
    wire [12:0] remain_two = remain - 13'd2;
    wire [12:0] remain_three = remain - 13'd3;

    assign release_word = ({1'b0, index[2:0]} + {2'd0, step}) >= 4'd8;

    // STATE
    always @(posedge clk) begin
        if (rst | clear) begin
            state <= TOKEN;
            index <= 13'd0;
            remain <= 13'd0;
            avail <= 5'd0;
            item_valid <= 1'b0;
        end else if (start) begin
            state <= TOKEN;
            index <= 13'd0;
            remain <= cmd_len;
            avail <= 5'd0;
            item_valid <= 1'b0;
        end else begin
            if (fire)
                state <= state_next;
            case (step)
                2'd1: begin
                    index <= index_one;
                    remain <= remain_one;
                end
                2'd2: begin
                    index <= index_two;
                    remain <= remain_two;
                end
                2'd3: begin
                    index <= index_three;
                    remain <= remain_three;
                end
                default: begin
                end
            endcase
            avail <= avail + {1'b0, capture, 3'b000} - {3'd0, step};
            if (load)
                item_valid <= fire;
        end
    end

    // ITEM
    always @(posedge clk) begin
        if (fire) begin
            item_byte <= byte0;
            item_offset <= offset_pick;
            item_lead_missing <= lead_missing;
            item_rest_missing <= rest_missing;
            item_start <= index;
            if (state == TOKEN)
                match_field <= byte0[3:0];
        end
    end

endmodule

// Drain reorder buffer, in-order retirement and the drain status for the engines.
module lzd_placement_reorder #(
    parameter ENGINES = 6
) (
    input                clk,
    input                rst,
    input                clear,
    input                scan_en,

    input  [3:0]         drn_ret_valid,
    input  [19:0]        drn_ret_tag,
    input  [255:0]       drn_ret_data,

    input                row_allocate,
    input  [2:0]         allocate_row,
    output [7:0]         row_free,

    input                chunk_valid,   // head chunk
    input  [2:0]         chunk_engine,
    input  [11:0]        chunk_last,    // index of the chunk's last byte
    input                chunk_single,  // chunk fits in one group
    input                follow_valid,  // chunk after the head
    input  [2:0]         follow_engine,
    input  [11:0]        follow_last,
    input                follow_single,
    output               chunk_pop,

    input                space,         // the realigner can take a group
    output               group_fire,
    output [255:0]       group_data,    // row of the group fired last cycle
    output [5:0]         group_bytes,   // 1 to 32
    output               busy,

    output [2:0]         drain_slot,
    output               drain_active,
    output [9:0]         drain_ptr,
    output [ENGINES-1:0] drain_start,
    output [ENGINES-1:0] drain_end
);

    // RETIRE STATE
    reg       active;
    reg [2:0] engine;
    reg [6:0] group;
    reg [6:0] last_group;
    reg [3:0] last_lanes;
    reg [2:0] last_words;
    reg [5:0] last_bytes;

    // The final-group flag and the present bits of the current row are kept
    // in registers, so that the retire decision is only a few gates deep.
    reg        final_group;
    wire [3:0] current_present;
    wire [3:0] need = final_group ? last_lanes : 4'b1111;
    wire       complete = (current_present & need) == need;

    assign group_fire = active && complete && space;
    assign chunk_pop = group_fire && final_group;

    // The next chunk starts in the cycle that retires the last group of the
    // current one, unless both belong to the same engine. That case keeps a
    // one-cycle gap so that an engine never sees its drain_end and drain_start
    // in the same cycle.
    wire        chain = chunk_pop && follow_valid && (follow_engine != engine);
    wire        begin_chunk = (!active && chunk_valid) || chain;
    wire [2:0]  begin_engine = active ? follow_engine : chunk_engine;
    wire [11:0] begin_last = active ? follow_last : chunk_last;
    wire        begin_single = active ? follow_single : chunk_single;

    assign group_bytes = final_group ? last_bytes : 6'd32;
    assign busy = active;

    wire [7:0] retire_mask = group_fire ? (8'd1 << group[2:0]) : 8'd0;

    // ROWS IN USE
    // A row is held from the cycle its group is requested until that group
    // retires.
    reg [7:0] row_busy;

    always @(posedge clk) begin
        if (rst | clear)
            row_busy <= 8'd0;
        else
            row_busy <= (row_busy & ~retire_mask) | (row_allocate ? (8'd1 << allocate_row) : 8'd0);
    end

    assign row_free = ~row_busy;

    // REORDER BUFFER
    // Slot {row, lane} holds chunk word 4*row + lane modulo 32, so a return's
    // tag gives its row and the lane gives the rest. Each slot has its own
    // clock gate in place of a load enable.
    //
    // The realigner reads a fired row in the next cycle, straight from the
    // slots. This is safe because a request for the reused row needs at least
    // four cycles to come back through the bank and channel registers.
    reg [2:0] fired_row;

    always @(posedge clk) begin
        if (group_fire)
            fired_row <= group[2:0];
    end

    wire [2:0] next_row = begin_chunk ? 3'd0 : (group_fire ? group[2:0] + 3'd1 : group[2:0]);

    genvar i;
    genvar r;
    generate
        for (i = 0; i < 4; i = i + 1) begin : lane
            wire [2:0]  return_row = drn_ret_tag[5*i+2 +: 3];
            wire [7:0]  arrive = drn_ret_valid[i] ? (8'd1 << return_row) : 8'd0;
            wire [63:0] slot_word [0:7];
            reg  [7:0]  present;
            reg         present_current;
            wire [7:0]  present_next = (present & ~retire_mask) | arrive;

            // The lane bits of the tag repeat the lane number
            wire unused_tag = &{1'b0, drn_ret_tag[5*i +: 2]};

            for (r = 0; r < 8; r = r + 1) begin : slot
                wire       slot_clk;
                reg [63:0] word;

                lzd_clock_gate gate (
                    .clk         (clk),
                    .enable      (arrive[r]),
                    .test_enable (scan_en),
                    .gated_clk   (slot_clk)
                );

                always @(posedge slot_clk) begin
                    word <= drn_ret_data[64*i +: 64];
                end

                assign slot_word[r] = word;
            end

            always @(posedge clk) begin
                if (rst | clear) begin
                    present <= 8'd0;
                    present_current <= 1'b0;
                end else begin
                    present <= present_next;
                    present_current <= present_next[next_row];
                end
            end

            assign current_present[i] = present_current;
            assign group_data[64*i +: 64] = slot_word[fired_row];
        end
    endgenerate

    // CHUNK START
    wire [8:0]  words_minus_one = begin_last[11:3];

    reg [3:0] start_lanes;

    always @(*) begin
        case (words_minus_one[1:0])
            2'd0: start_lanes = 4'b0001;
            2'd1: start_lanes = 4'b0011;
            2'd2: start_lanes = 4'b0111;
            default: start_lanes = 4'b1111;
        endcase
    end

    always @(posedge clk) begin
        if (rst | clear)
            active <= 1'b0;
        else if (begin_chunk)
            active <= 1'b1;
        else if (chunk_pop)
            active <= 1'b0;
    end

    always @(posedge clk) begin
        if (begin_chunk) begin
            engine <= begin_engine;
            group <= 7'd0;
            final_group <= begin_single;
            last_group <= words_minus_one[8:2];
            last_lanes <= start_lanes;
            last_words <= {1'b0, words_minus_one[1:0]} + 3'd1;
            last_bytes <= {1'b0, begin_last[4:0]} + 6'd1;
        end else if (group_fire) begin
            group <= group + 7'd1;
            final_group <= group + 7'd1 == last_group;
        end
    end

    // DRAIN STATUS
    reg [2:0]         slot_q;
    reg               active_q;
    reg [9:0]         pointer_q;
    reg [ENGINES-1:0] start_q;
    reg [ENGINES-1:0] end_q;

    wire [ENGINES-1:0] begin_select = {{(ENGINES-1){1'b0}}, 1'b1} << begin_engine;
    wire [ENGINES-1:0] engine_select = {{(ENGINES-1){1'b0}}, 1'b1} << engine;
    wire [2:0]         group_words = final_group ? last_words : 3'd4;

    always @(posedge clk) begin
        if (rst | clear) begin
            slot_q <= 3'd0;
            active_q <= 1'b0;
            pointer_q <= 10'd0;
            start_q <= {ENGINES{1'b0}};
            end_q <= {ENGINES{1'b0}};
        end else begin
            start_q <= begin_chunk ? begin_select : {ENGINES{1'b0}};
            end_q <= chunk_pop ? engine_select : {ENGINES{1'b0}};
            if (begin_chunk) begin
                slot_q <= begin_engine;
                active_q <= 1'b1;
                pointer_q <= 10'd0;
            end else if (group_fire) begin
                active_q <= !final_group;
                pointer_q <= pointer_q + {7'd0, group_words};
            end
        end
    end

    assign drain_slot = slot_q;
    assign drain_active = active_q;
    assign drain_ptr = pointer_q;
    assign drain_start = start_q;
    assign drain_end = end_q;

endmodule

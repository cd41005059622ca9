// Window read stream with reorder buffer and source word aligner.
module lzd_engine_reader (
    input              clk,
    input              data_clk,
    input              rst,
    input              clear,
    input              start,
    input              halt,
    input              push,
    input      [8:0]   push_first,
    input      [8:0]   push_last,
    input      [3:0]   push_bank,
    input      [7:0]   push_row,
    input      [2:0]   push_rotate,
    input              push_skip,
    input      [2:0]   push_end_lane,
    output             room,
    input      [9:0]   written,         // chunk words sent for writing
    input      [11:0]  write_busy,
    input              write_send,
    input      [3:0]   write_send_bank,
    output reg         rd_valid,
    output reg [3:0]   rd_bank,
    output reg [7:0]   rd_row,
    output reg [2:0]   rd_tag,
    input      [11:0]  rd_grant,
    input      [1:0]   ret_valid,
    input      [5:0]   ret_tag,
    input      [127:0] ret_data,
    input              consume,
    output reg         view_valid,
    output reg [63:0]  view
);

    // SOURCE QUEUE
    localparam DEPTH_BITS = 3;
    localparam DEPTH = 1 << DEPTH_BITS;

    reg [8:0] queue_first [0:DEPTH-1];
    reg [8:0] queue_last [0:DEPTH-1];
    reg [3:0] queue_bank [0:DEPTH-1];
    reg [7:0] queue_row [0:DEPTH-1];
    reg [2:0] queue_rotate [0:DEPTH-1];
    reg       queue_skip [0:DEPTH-1];
    reg [2:0] queue_end_lane [0:DEPTH-1];
    reg [DEPTH_BITS-1:0] queue_tail;
    reg [DEPTH_BITS-1:0] issue_head;
    reg [DEPTH_BITS-1:0] align_head;
    reg [DEPTH_BITS:0]   issue_count;   // entries not yet taken by the issue side
    reg [DEPTH_BITS:0]   align_count;   // entries not yet taken by the aligner

    assign room = ~align_count[DEPTH_BITS];

    always @(posedge clk) begin
        if (push) begin
            queue_first[queue_tail] <= push_first;
            queue_last[queue_tail] <= push_last;
            queue_bank[queue_tail] <= push_bank;
            queue_row[queue_tail] <= push_row;
            queue_rotate[queue_tail] <= push_rotate;
            queue_skip[queue_tail] <= push_skip;
            queue_end_lane[queue_tail] <= push_end_lane;
        end
    end

    // SOURCE WORD STEPPING
    // Words are prepared in stream order into two issue entries, and each
    // takes the tag of its stream position. The older entry goes first, but
    // the younger one may pass it while its bank is busy.
    reg        step_active;
    reg [8:0]  step_word;
    reg [8:0]  step_last;
    reg [3:0]  step_bank;
    reg [7:0]  step_row;
    reg [2:0]  step_tag;
    reg [3:0]  span;                    // tags from the oldest held word to the next prepared one
    reg [1:0]  entry_count;
    reg [11:0] read_busy;
    reg [7:0]  outstanding;

    wire prepare = step_active & ~halt & ~entry_count[1] & ~span[3];
    wire step_end = prepare & (step_word == step_last);
    wire issue_load = (~step_active | step_end) & (issue_count != {(DEPTH_BITS+1){1'b0}});

    always @(posedge clk) begin
        if (rst | clear | start) begin
            step_active <= 1'b0;
        end else begin
            if (issue_load)
                step_active <= 1'b1;
            else if (step_end)
                step_active <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (issue_load) begin
            step_word <= queue_first[issue_head];
            step_last <= queue_last[issue_head];
            step_bank <= queue_bank[issue_head];
            step_row <= queue_row[issue_head];
        end else if (prepare) begin
            step_word <= step_word + 9'd1;
            if (step_bank == 4'd11) begin
                step_bank <= 4'd0;
                step_row <= step_row + 8'd1;
            end else begin
                step_bank <= step_bank + 4'd1;
            end
        end
    end

    // READ ISSUE
    reg [8:0] entry_word [0:1];
    reg [3:0] entry_bank [0:1];
    reg [7:0] entry_row [0:1];
    reg [2:0] entry_tag [0:1];

    wire old_ready = (entry_count != 2'd0) & ~read_busy[entry_bank[0]] & ~write_busy[entry_bank[0]] &
                     ~(write_send & (write_send_bank == entry_bank[0])) & ({1'b0, entry_word[0]} < written);
    wire new_ready = entry_count[1] & ~read_busy[entry_bank[1]] & ~write_busy[entry_bank[1]] &
                     ~(write_send & (write_send_bank == entry_bank[1])) & ({1'b0, entry_word[1]} < written);
    wire issue_old = ~halt & old_ready;
    wire issue_new = ~halt & new_ready & ~old_ready;
    wire issue = issue_old | issue_new;
    wire [3:0] issue_bank = issue_old ? entry_bank[0] : entry_bank[1];
    wire [2:0] issue_tag = issue_old ? entry_tag[0] : entry_tag[1];

    // Entry 0 is refilled from entry 1 when it issues, and a prepared word
    // goes to the lowest free entry.
    wire       fill_first = (entry_count == 2'd0) | ((entry_count == 2'd1) & issue_old);

    always @(posedge clk) begin
        if (rst | clear | start) begin
            entry_count <= 2'd0;
            rd_valid <= 1'b0;
        end else begin
            entry_count <= entry_count - {1'b0, issue} + {1'b0, prepare};
            rd_valid <= issue;
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            rd_bank <= issue_bank;
            rd_row <= issue_old ? entry_row[0] : entry_row[1];
            rd_tag <= issue_tag;
        end
        if (issue_old & entry_count[1]) begin
            entry_word[0] <= entry_word[1];
            entry_bank[0] <= entry_bank[1];
            entry_row[0] <= entry_row[1];
            entry_tag[0] <= entry_tag[1];
        end
        if (prepare & fill_first) begin
            entry_word[0] <= step_word;
            entry_bank[0] <= step_bank;
            entry_row[0] <= step_row;
            entry_tag[0] <= step_tag;
        end
        if (prepare & ~fill_first) begin
            entry_word[1] <= step_word;
            entry_bank[1] <= step_bank;
            entry_row[1] <= step_row;
            entry_tag[1] <= step_tag;
        end
    end

    // REORDER BUFFER
    // A return is taken only for a tag that is out, so a return that is
    // still in flight across a clear can't fill a freed entry.
    reg [63:0] slot_data [0:7];
    reg [7:0]  slot_valid;

    wire [2:0] tag0 = ret_tag[2:0];
    wire [2:0] tag1 = ret_tag[5:3];
    wire       take0 = ret_valid[0] & outstanding[tag0];
    wire       take1 = ret_valid[1] & outstanding[tag1];

    always @(posedge data_clk) begin
        if (take0)
            slot_data[tag0] <= ret_data[63:0];
        if (take1)
            slot_data[tag1] <= ret_data[127:64];
    end

    // ALIGNER
    reg       align_active;
    reg [9:0] align_word;               // window word of the low half, one below first when skipping
    reg [8:0] align_last;
    reg [2:0] align_rotate;
    reg       align_skip;
    reg [2:0] align_end_lane;
    reg [2:0] align_tag;                // tag of the oldest word still held

    wire       low_need = ~align_skip;
    wire       at_last = align_word == {1'b0, align_last};
    wire       high_need = (align_rotate != 3'd0) & ~at_last;
    wire [2:0] low_tag = align_tag;
    wire [2:0] high_tag = low_need ? align_tag + 3'd1 : align_tag;
    wire       frame_ready = align_active & (~low_need | slot_valid[low_tag]) &
                             (~high_need | slot_valid[high_tag]);
    wire [9:0] align_next_word = align_word + 10'd1;
    wire       frame_last = at_last | ((align_next_word == {1'b0, align_last}) & (align_end_lane < align_rotate));
    wire       produce = frame_ready & ~halt & (~view_valid | consume);
    wire       free_low = produce & low_need;
    wire       free_high = produce & frame_last & high_need;
    wire [1:0] freed = {1'b0, free_low} + {1'b0, free_high};
    wire       align_load = (~align_active | (produce & frame_last)) & (align_count != {(DEPTH_BITS+1){1'b0}});

    wire [127:0] frame_pair = {slot_data[high_tag], slot_data[low_tag]};
    wire [63:0]  frame_shifted = frame_pair[{1'b0, align_rotate, 3'b000} +: 64];

    always @(posedge clk) begin
        if (rst | clear | start) begin
            align_active <= 1'b0;
            align_tag <= 3'd0;
            view_valid <= 1'b0;
        end else begin
            if (align_load)
                align_active <= 1'b1;
            else if (produce & frame_last)
                align_active <= 1'b0;
            align_tag <= align_tag + {1'b0, freed};
            if (produce)
                view_valid <= 1'b1;
            else if (consume)
                view_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (align_load) begin
            align_word <= {1'b0, queue_first[align_head]} - {9'd0, queue_skip[align_head]};
            align_last <= queue_last[align_head];
            align_rotate <= queue_rotate[align_head];
            align_skip <= queue_skip[align_head];
            align_end_lane <= queue_end_lane[align_head];
        end else if (produce) begin
            align_word <= align_next_word;
            align_skip <= 1'b0;
        end
    end

    // ALIGNED FRAME
    always @(posedge data_clk) begin
        if (produce)
            view <= frame_shifted;
    end

    // TAGS AND QUEUE POINTERS
    reg [7:0] issue_mask;
    reg [7:0] return_mask;
    reg [7:0] free_mask;

    always @(*) begin
        issue_mask = 8'd0;
        return_mask = 8'd0;
        free_mask = 8'd0;
        issue_mask[issue_tag] = issue;
        return_mask[tag0] = take0;
        if (take1)
            return_mask[tag1] = 1'b1;
        free_mask[low_tag] = free_low;
        if (free_high)
            free_mask[high_tag] = 1'b1;
    end

    always @(posedge clk) begin
        if (rst | clear | start) begin
            queue_tail <= {DEPTH_BITS{1'b0}};
            issue_head <= {DEPTH_BITS{1'b0}};
            align_head <= {DEPTH_BITS{1'b0}};
            issue_count <= {(DEPTH_BITS+1){1'b0}};
            align_count <= {(DEPTH_BITS+1){1'b0}};
            step_tag <= 3'd0;
            span <= 4'd0;
            read_busy <= 12'd0;
            outstanding <= 8'd0;
            slot_valid <= 8'd0;
        end else begin
            if (push)
                queue_tail <= queue_tail + 1'b1;
            if (issue_load)
                issue_head <= issue_head + 1'b1;
            if (align_load)
                align_head <= align_head + 1'b1;
            issue_count <= issue_count + push - issue_load;
            align_count <= align_count + push - align_load;
            if (prepare)
                step_tag <= step_tag + 3'd1;
            span <= span + {3'd0, prepare} - {2'd0, freed};
            read_busy <= (read_busy & ~rd_grant) | (issue ? 12'd1 << issue_bank : 12'd0);
            outstanding <= (outstanding | issue_mask) & ~return_mask;
            slot_valid <= (slot_valid | return_mask) & ~free_mask;
        end
    end

endmodule

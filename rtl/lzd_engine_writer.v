// Word assembly and window write port of one copy engine.
module lzd_engine_writer #(
    parameter INDEX = 0
) (
    input              clk,
    input              data_clk,
    input              rst,
    input              clear,
    input              start,
    input              halt,
    input      [12:0]  out_len,
    input              advance,
    input      [3:0]   plan_count,
    input      [119:0] recent,          // newest 15 bypass bytes
    output             room,            // the execute stage may run this cycle
    output             idle,            // every byte assembled and every write granted
    output     [9:0]   written,
    output     [11:0]  write_busy,
    output             write_send,
    output     [3:0]   write_send_bank,
    input              previous_ended,  // drain has ended the previous chunk of the slot
    input      [9:0]   previous_words,
    input              drain_here,      // drain is on this slot
    input      [9:0]   drain_ptr,
    output reg         wr_valid,
    output reg [3:0]   wr_bank,
    output reg [7:0]   wr_row,
    output reg [63:0]  wr_data,
    input      [11:0]  wr_grant
);

    localparam integer SLOT_BASE = INDEX * 512;
    localparam integer BASE_BANK_VALUE = SLOT_BASE % 12;
    localparam integer BASE_ROW_VALUE = SLOT_BASE / 12;
    localparam [3:0]   BASE_BANK = BASE_BANK_VALUE[3:0];
    localparam [7:0]   BASE_ROW = BASE_ROW_VALUE[7:0];

    // WORD ASSEMBLY
    // The bypass holds the newest bytes, so a finished word is read back
    // from it in the cycle after the execute stage ran.
    reg        fired;
    reg [3:0]  fired_count;
    reg [12:0] position;                // bytes assembled
    reg        flush;                   // partial last word still to send
    reg        complete;

    wire [12:0] position_next = position + {9'd0, fired_count};
    wire        word_done = fired & (({1'b0, position[2:0]} + fired_count) >= 4'd8);
    wire [2:0]  end_lane = position_next[2:0];

    // Lane l of a finished word is bypass byte end_lane + 7 - l. The last
    // word takes eight zero bytes below the bypass instead, so that its
    // unused lanes are zero.
    wire [183:0] padded = {recent, 64'd0};
    wire [3:0]   extract_shift = flush ? {1'b0, position[2:0]} : {1'b0, end_lane} + 4'd8;
    wire [63:0]  padded_shifted = padded[{1'b0, extract_shift, 3'b000} +: 64];
    reg  [63:0]  word;
    integer      lane;

    always @(*) begin
        for (lane = 0; lane < 8; lane = lane + 1)
            word[8*lane +: 8] = padded_shifted[8*(7-lane) +: 8];
    end

    // WRITE QUEUE
    reg [63:0] queue_data [0:2];
    reg [1:0]  queue_head;
    reg [1:0]  queue_tail;
    reg [1:0]  queue_count;

    wire push = word_done | (flush & (queue_count != 2'd3));

    assign room = ({1'b0, queue_count} + {2'd0, fired}) <= 3'd2;

    always @(posedge data_clk) begin
        if (push)
            queue_data[queue_tail] <= word;
    end

    always @(posedge clk) begin
        if (rst | clear | start) begin
            fired <= 1'b0;
            position <= 13'd0;
            flush <= 1'b0;
            complete <= 1'b0;
        end else begin
            fired <= advance;
            fired_count <= plan_count;
            if (fired) begin
                position <= position_next;
                if (position_next == out_len) begin
                    complete <= 1'b1;
                    flush <= end_lane != 3'd0;
                end
            end else if (push) begin
                flush <= 1'b0;
            end
        end
    end

    // WRITE ISSUE
    reg  [9:0]  sent;
    reg  [3:0]  send_bank;
    reg  [7:0]  send_row;
    reg  [11:0] busy;

    wire gate = previous_ended | (sent >= previous_words) | (drain_here & (drain_ptr > sent));
    wire send = ~halt & (queue_count != 2'd0) & ~busy[send_bank] & gate;
    wire pop = send;

    always @(posedge clk) begin
        if (rst | clear) begin
            queue_head <= 2'd0;
            queue_tail <= 2'd0;
            queue_count <= 2'd0;
            sent <= 10'd0;
            send_bank <= BASE_BANK;
            send_row <= BASE_ROW;
            busy <= 12'd0;
            wr_valid <= 1'b0;
        end else begin
            if (push)
                queue_tail <= (queue_tail == 2'd2) ? 2'd0 : queue_tail + 2'd1;
            if (pop)
                queue_head <= (queue_head == 2'd2) ? 2'd0 : queue_head + 2'd1;
            if (push & ~pop)
                queue_count <= queue_count + 2'd1;
            else if (pop & ~push)
                queue_count <= queue_count - 2'd1;
            wr_valid <= send;
            busy <= (busy & ~wr_grant) | (send ? 12'd1 << send_bank : 12'd0);
            if (start) begin
                sent <= 10'd0;
                send_bank <= BASE_BANK;
                send_row <= BASE_ROW;
            end else if (send) begin
                sent <= sent + 10'd1;
                if (send_bank == 4'd11) begin
                    send_bank <= 4'd0;
                    send_row <= send_row + 8'd1;
                end else begin
                    send_bank <= send_bank + 4'd1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (send) begin
            wr_bank <= send_bank;
            wr_row <= send_row;
        end
    end

    always @(posedge data_clk) begin
        if (send)
            wr_data <= queue_data[queue_head];
    end

    assign idle = complete & ~flush & (queue_count == 2'd0) & (busy == 12'd0);
    assign written = sent;
    assign write_busy = busy;
    assign write_send = send;
    assign write_send_bank = send_bank;

endmodule

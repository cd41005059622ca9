// Copy engine that decodes one chunk at a time into its window slot.
module lzd_engine #(
    parameter INDEX = 0
) (
    input          clk,
    input          rst,
    input          clear,
    input          scan_en,
    input          chunk_valid,
    input  [12:0]  chunk_out_len,
    input  [12:0]  chunk_lit_len,
    input  [12:0]  chunk_cmd_len,
    input          chunk_delta,
    output         chunk_ready,
    input          fifo_valid,
    input          fifo_cmd,
    input  [63:0]  fifo_data,
    output         lit_pop,
    output         cmd_pop,
    output         wr_valid,
    output [3:0]   wr_bank,
    output [7:0]   wr_row,
    output [63:0]  wr_data,
    output         rd_valid,
    output [3:0]   rd_bank,
    output [7:0]   rd_row,
    output [2:0]   rd_tag,
    input  [11:0]  wr_grant,
    input  [11:0]  rd_grant,
    input  [1:0]   ret_valid,
    input  [5:0]   ret_tag,
    input  [127:0] ret_data,
    input  [2:0]   drain_slot,
    input          drain_active,
    input  [9:0]   drain_ptr,
    input          drain_start,
    input          drain_end,
    output         chunk_done,
    output         error
);

    localparam [2:0] SLOT = INDEX;

    // Delta chunks are refused by the input unit in this revision
    wire delta_unused = chunk_delta;

    // CHUNK QUEUE
    reg [12:0] queue_out [0:1];
    reg [12:0] queue_lit [0:1];
    reg [12:0] queue_cmd [0:1];
    reg        queue_head;
    reg        queue_tail;
    reg [1:0]  queue_count;
    reg        ready_q;

    reg        active;
    reg [12:0] out_len;
    reg [12:0] lit_len;
    reg [12:0] cmd_len;
    reg        decoded;                 // every token checked
    reg        done_q;
    reg        error_q;

    // The previous chunk flags describe the last finished chunk of this
    // slot. A drain end that arrives before its drain start belongs to the
    // chunk before that one and is ignored.
    reg        previous_started;
    reg        previous_ended;
    reg [9:0]  previous_words;

    wire       writer_idle;
    wire       start = ~active & (queue_count != 2'd0) & previous_started & ~error_q;
    wire       finish = active & decoded & writer_idle;
    wire [1:0] count_next = queue_count + {1'b0, chunk_valid} - {1'b0, start};
    wire [9:0] out_words = out_len[12:3] + {9'd0, out_len[2:0] != 3'd0};

    always @(posedge clk) begin
        if (chunk_valid) begin
            queue_out[queue_tail] <= chunk_out_len;
            queue_lit[queue_tail] <= chunk_lit_len;
            queue_cmd[queue_tail] <= chunk_cmd_len;
        end
        if (start) begin
            out_len <= queue_out[queue_head];
            lit_len <= queue_lit[queue_head];
            cmd_len <= queue_cmd[queue_head];
        end
    end

    wire check_malformed;
    wire check_finished;

    always @(posedge clk) begin
        if (rst | clear) begin
            queue_head <= 1'b0;
            queue_tail <= 1'b0;
            queue_count <= 2'd0;
            ready_q <= 1'b0;
            active <= 1'b0;
            decoded <= 1'b0;
            done_q <= 1'b0;
            error_q <= 1'b0;
            previous_started <= 1'b1;
            previous_ended <= 1'b1;
            previous_words <= 10'd0;
        end else begin
            if (chunk_valid)
                queue_tail <= ~queue_tail;
            if (start)
                queue_head <= ~queue_head;
            queue_count <= count_next;
            ready_q <= ~count_next[1];
            if (start)
                active <= 1'b1;
            else if (finish)
                active <= 1'b0;
            if (start)
                decoded <= 1'b0;
            else if (check_finished)
                decoded <= 1'b1;
            done_q <= finish;
            if (check_malformed)
                error_q <= 1'b1;
            if (finish) begin
                previous_started <= 1'b0;
                previous_ended <= 1'b0;
                previous_words <= out_words;
            end else begin
                if (drain_start)
                    previous_started <= 1'b1;
                if (drain_end & (previous_started | drain_start))
                    previous_ended <= 1'b1;
            end
        end
    end

    // DRAIN STATUS
    // Registered here, because the drain pointer only grows while the
    // drain stays on this slot, so a value one cycle old is still safe.
    reg       drain_here;
    reg [9:0] drain_ptr_q;

    always @(posedge clk) begin
        if (rst | clear)
            drain_here <= 1'b0;
        else
            drain_here <= drain_active & (drain_slot == SLOT);
        drain_ptr_q <= drain_ptr;
    end

    // CLOCK GATE
    wire data_clk;

    lzd_clock_gate data_gate (
        .clk         (clk),
        .enable      (active | (queue_count != 2'd0)),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    // STREAM FIFOS
    wire        halt = error_q;
    wire        lit_wen;
    wire [6:0]  lit_waddr;
    wire [63:0] lit_wdata;
    wire        lit_ren;
    wire [6:0]  lit_raddr;
    wire [63:0] lit_rdata;
    wire        lit_capture;
    wire        lit_release;
    wire [255:0] lit_ring;

    wire        cmd_wen;
    wire [5:0]  cmd_waddr;
    wire [63:0] cmd_wdata;
    wire        cmd_ren;
    wire [5:0]  cmd_raddr;
    wire [63:0] cmd_rdata;
    wire        cmd_capture;
    wire        cmd_release;
    wire [127:0] cmd_ring;

    lzd_sram_2p128x64 literal_memory (
        .clk   (clk),
        .wen   (lit_wen),
        .waddr (lit_waddr),
        .wdata (lit_wdata),
        .ren   (lit_ren),
        .raddr (lit_raddr),
        .rdata (lit_rdata)
    );

    lzd_sram_2p64x64 command_memory (
        .clk   (clk),
        .wen   (cmd_wen),
        .waddr (cmd_waddr),
        .wdata (cmd_wdata),
        .ren   (cmd_ren),
        .raddr (cmd_raddr),
        .rdata (cmd_rdata)
    );

    lzd_engine_fifo #(
        .ADDR_BITS (7),
        .RING_BITS (2)
    ) literal_fifo (
        .clk          (clk),
        .data_clk     (data_clk),
        .rst          (rst),
        .clear        (clear),
        .halt         (halt),
        .fill_valid   (fifo_valid & ~fifo_cmd),
        .fill_data    (fifo_data),
        .mem_wen      (lit_wen),
        .mem_waddr    (lit_waddr),
        .mem_wdata    (lit_wdata),
        .mem_ren      (lit_ren),
        .mem_raddr    (lit_raddr),
        .mem_rdata    (lit_rdata),
        .start        (start),
        .length       (queue_lit[queue_head]),
        .release_word (lit_release),
        .capture      (lit_capture),
        .pop          (lit_pop),
        .ring         (lit_ring)
    );

    lzd_engine_fifo #(
        .ADDR_BITS (6),
        .RING_BITS (1)
    ) command_fifo (
        .clk          (clk),
        .data_clk     (data_clk),
        .rst          (rst),
        .clear        (clear),
        .halt         (halt),
        .fill_valid   (fifo_valid & fifo_cmd),
        .fill_data    (fifo_data),
        .mem_wen      (cmd_wen),
        .mem_waddr    (cmd_waddr),
        .mem_wdata    (cmd_wdata),
        .mem_ren      (cmd_ren),
        .mem_raddr    (cmd_raddr),
        .mem_rdata    (cmd_rdata),
        .start        (start),
        .length       (queue_cmd[queue_head]),
        .release_word (cmd_release),
        .capture      (cmd_capture),
        .pop          (cmd_pop),
        .ring         (cmd_ring)
    );

    // DECODE
    wire        plan_room;
    wire        reader_room;
    wire        go = active & ~halt & plan_room & reader_room;
    wire        decode_done;
    wire        item_take;
    wire        item_valid;
    wire [7:0]  item_byte;
    wire [15:0] item_offset;
    wire        item_lead_missing;
    wire        item_rest_missing;
    wire [12:0] item_start;

    lzd_engine_command command (
        .clk               (clk),
        .rst               (rst),
        .clear             (clear),
        .start             (start),
        .enable            (active & ~decode_done & ~halt),
        .cmd_len           (queue_cmd[queue_head]),
        .ring              (cmd_ring),
        .capture           (cmd_capture),
        .release_word      (cmd_release),
        .item_take         (item_take),
        .item_valid        (item_valid),
        .item_byte         (item_byte),
        .item_offset       (item_offset),
        .item_lead_missing (item_lead_missing),
        .item_rest_missing (item_rest_missing),
        .item_start        (item_start)
    );

    wire        record_valid;
    wire [13:0] record_literals;
    wire [13:0] record_match;
    wire [15:0] record_offset;
    wire        record_end;
    wire [12:0] record_used;
    wire        record_bad;

    lzd_engine_decode decode (
        .clk               (clk),
        .rst               (rst),
        .clear             (clear),
        .start             (start),
        .go                (go),
        .out_len           (queue_out[queue_head]),
        .item_valid        (item_valid),
        .item_byte         (item_byte),
        .item_offset       (item_offset),
        .item_lead_missing (item_lead_missing),
        .item_rest_missing (item_rest_missing),
        .item_start        (item_start),
        .item_take         (item_take),
        .done              (decode_done),
        .record_valid      (record_valid),
        .record_literals   (record_literals),
        .record_match      (record_match),
        .record_offset     (record_offset),
        .record_end        (record_end),
        .record_used       (record_used),
        .record_bad        (record_bad)
    );

    wire        op_valid;
    wire [12:0] op_literals;
    wire [12:0] op_match;
    wire [1:0]  op_kind;
    wire [5:0]  op_distance;
    wire [8:0]  op_first;
    wire [8:0]  op_last;
    wire [2:0]  op_rotate;
    wire        op_skip;
    wire [2:0]  op_end_lane;

    lzd_engine_check check (
        .clk             (clk),
        .rst             (rst),
        .clear           (clear),
        .start           (start),
        .go              (go),
        .out_len         (out_len),
        .lit_len         (lit_len),
        .cmd_len         (cmd_len),
        .record_valid    (record_valid),
        .record_literals (record_literals),
        .record_match    (record_match),
        .record_offset   (record_offset),
        .record_end      (record_end),
        .record_used     (record_used),
        .record_bad      (record_bad),
        .malformed       (check_malformed),
        .finished        (check_finished),
        .op_valid        (op_valid),
        .op_literals     (op_literals),
        .op_match        (op_match),
        .op_kind         (op_kind),
        .op_distance     (op_distance),
        .op_first        (op_first),
        .op_last         (op_last),
        .op_rotate       (op_rotate),
        .op_skip         (op_skip),
        .op_end_lane     (op_end_lane)
    );

    // COPY SETUP
    wire        push;
    wire        push_window;
    wire [12:0] push_literals;
    wire [12:0] push_match;
    wire [1:0]  push_kind;
    wire [5:0]  push_distance;
    wire [8:0]  push_first;
    wire [8:0]  push_last;
    wire [2:0]  push_rotate;
    wire        push_skip;
    wire [2:0]  push_end_lane;
    wire [3:0]  push_bank;
    wire [7:0]  push_row;

    lzd_engine_setup #(
        .INDEX (INDEX)
    ) setup (
        .clk           (clk),
        .rst           (rst),
        .clear         (clear),
        .start         (start),
        .go            (go),
        .op_valid      (op_valid),
        .op_literals   (op_literals),
        .op_match      (op_match),
        .op_kind       (op_kind),
        .op_distance   (op_distance),
        .op_first      (op_first),
        .op_last       (op_last),
        .op_rotate     (op_rotate),
        .op_skip       (op_skip),
        .op_end_lane   (op_end_lane),
        .push          (push),
        .push_window   (push_window),
        .push_literals (push_literals),
        .push_match    (push_match),
        .push_kind     (push_kind),
        .push_distance (push_distance),
        .push_first    (push_first),
        .push_last     (push_last),
        .push_rotate   (push_rotate),
        .push_skip     (push_skip),
        .push_end_lane (push_end_lane),
        .push_bank     (push_bank),
        .push_row      (push_row)
    );

    // EXECUTE CONTROL
    wire        plan_valid;
    wire [3:0]  plan_count;
    wire [2:0]  plan_gap;
    wire [3:0]  plan_take;
    wire [7:0]  plan_literal;
    wire [1:0]  plan_kind;
    wire        plan_window;
    wire [5:0]  plan_far;
    wire [31:0] plan_near;
    wire [63:0] literal_view;
    wire [3:0]  literal_count;
    wire        window_valid;
    wire [63:0] window_view;
    wire        writer_room;

    wire advance = plan_valid & ~halt & writer_room & (literal_count >= plan_take) &
                   (~plan_window | window_valid);

    lzd_engine_plan plan (
        .clk           (clk),
        .rst           (rst),
        .clear         (clear),
        .start         (start),
        .push          (push),
        .push_literals (push_literals),
        .push_match    (push_match),
        .push_kind     (push_kind),
        .push_distance (push_distance),
        .room          (plan_room),
        .advance       (advance),
        .plan_valid    (plan_valid),
        .plan_count    (plan_count),
        .plan_gap      (plan_gap),
        .plan_take     (plan_take),
        .plan_literal  (plan_literal),
        .plan_kind     (plan_kind),
        .plan_window   (plan_window),
        .plan_far      (plan_far),
        .plan_near     (plan_near)
    );

    lzd_engine_literal literal (
        .clk          (clk),
        .data_clk     (data_clk),
        .rst          (rst),
        .clear        (clear),
        .start        (start),
        .ring         (lit_ring),
        .capture      (lit_capture),
        .advance      (advance),
        .take         (plan_take),
        .release_word (lit_release),
        .view         (literal_view),
        .view_count   (literal_count)
    );

    // WINDOW READS
    wire [9:0]  written;
    wire [11:0] write_busy;
    wire        write_send;
    wire [3:0]  write_send_bank;

    lzd_engine_reader reader (
        .clk             (clk),
        .data_clk        (data_clk),
        .rst             (rst),
        .clear           (clear),
        .start           (start),
        .halt            (halt),
        .push            (push_window),
        .push_first      (push_first),
        .push_last       (push_last),
        .push_bank       (push_bank),
        .push_row        (push_row),
        .push_rotate     (push_rotate),
        .push_skip       (push_skip),
        .push_end_lane   (push_end_lane),
        .room            (reader_room),
        .written         (written),
        .write_busy      (write_busy),
        .write_send      (write_send),
        .write_send_bank (write_send_bank),
        .rd_valid        (rd_valid),
        .rd_bank         (rd_bank),
        .rd_row          (rd_row),
        .rd_tag          (rd_tag),
        .rd_grant        (rd_grant),
        .ret_valid       (ret_valid),
        .ret_tag         (ret_tag),
        .ret_data        (ret_data),
        .consume         (advance & plan_window),
        .view_valid      (window_valid),
        .view            (window_view)
    );

    // EXECUTE
    wire [119:0] recent;

    lzd_engine_execute execute (
        .data_clk     (data_clk),
        .advance      (advance),
        .plan_gap     (plan_gap),
        .plan_literal (plan_literal),
        .plan_kind    (plan_kind),
        .plan_far     (plan_far),
        .plan_near    (plan_near),
        .literal_view (literal_view),
        .window_view  (window_view),
        .recent       (recent)
    );

    // WINDOW WRITES
    lzd_engine_writer #(
        .INDEX (INDEX)
    ) writer (
        .clk             (clk),
        .data_clk        (data_clk),
        .rst             (rst),
        .clear           (clear),
        .start           (start),
        .halt            (halt),
        .out_len         (out_len),
        .advance         (advance),
        .plan_count      (plan_count),
        .recent          (recent),
        .room            (writer_room),
        .idle            (writer_idle),
        .written         (written),
        .write_busy      (write_busy),
        .write_send      (write_send),
        .write_send_bank (write_send_bank),
        .previous_ended  (previous_ended),
        .previous_words  (previous_words),
        .drain_here      (drain_here),
        .drain_ptr       (drain_ptr_q),
        .wr_valid        (wr_valid),
        .wr_bank         (wr_bank),
        .wr_row          (wr_row),
        .wr_data         (wr_data),
        .wr_grant        (wr_grant)
    );

    assign chunk_ready = ready_q;
    assign chunk_done = done_q;
    assign error = error_q;

endmodule

// Placement unit: chunk queue, drain, realigner and AXI write master.
module lzd_placement #(
    parameter ENGINES = 6
) (
    input                clk,
    input                rst,
    input                clear,
    input                scan_en,

    // JOB
    input                job_start,
    input  [39:0]        job_dst_addr,
    input                src_done,
    input                stop,
    output               job_done,
    output               idle,
    output               b_error,

    // CHUNK QUEUE
    input                cq_push,
    input  [2:0]         cq_engine,
    input  [12:0]        cq_len,
    output               cq_ready,

    // ENGINES
    input  [ENGINES-1:0] chunk_done,
    output [2:0]         drain_slot,
    output               drain_active,
    output [9:0]         drain_ptr,
    output [ENGINES-1:0] drain_start,
    output [ENGINES-1:0] drain_end,

    // WINDOW DRAIN BUS
    output [3:0]         drn_valid,
    output [15:0]        drn_bank,
    output [31:0]        drn_row,
    output [19:0]        drn_tag,
    input  [11:0]        drn_grant,
    input  [3:0]         drn_ret_valid,
    input  [19:0]        drn_ret_tag,
    input  [255:0]       drn_ret_data,

    // AXI4 WRITE MASTER
    output               awvalid,
    input                awready,
    output [39:0]        awaddr,
    output [7:0]         awlen,
    output [2:0]         awsize,
    output [1:0]         awburst,
    output [3:0]         awid,
    output               wvalid,
    input                wready,
    output [255:0]       wdata,
    output [31:0]        wstrb,
    output               wlast,
    input                bvalid,
    output               bready,
    input  [1:0]         bresp,
    input  [3:0]         bid
);

    // CHUNK QUEUE
    wire        issue_valid;
    wire [2:0]  issue_engine;
    wire [11:0] issue_last;
    wire        issue_take;
    wire        retire_valid;
    wire [2:0]  retire_engine;
    wire [11:0] retire_last;
    wire        retire_single;
    wire        follow_valid;
    wire [2:0]  follow_engine;
    wire [11:0] follow_last;
    wire        follow_single;
    wire        retire_pop;
    wire        queue_empty;

    lzd_placement_queue #(
        .ENGINES (ENGINES)
    ) queue (
        .clk           (clk),
        .rst           (rst),
        .clear         (clear),
        .push          (cq_push),
        .push_engine   (cq_engine),
        .push_length   (cq_len),
        .push_ready    (cq_ready),
        .chunk_done    (chunk_done),
        .issue_valid   (issue_valid),
        .issue_engine  (issue_engine),
        .issue_last    (issue_last),
        .issue_take    (issue_take),
        .retire_valid  (retire_valid),
        .retire_engine (retire_engine),
        .retire_last   (retire_last),
        .retire_single (retire_single),
        .follow_valid  (follow_valid),
        .follow_engine (follow_engine),
        .follow_last   (follow_last),
        .follow_single (follow_single),
        .retire_pop    (retire_pop),
        .empty         (queue_empty)
    );

    // DRAIN REQUESTS
    wire [7:0] row_free;
    wire       row_allocate;
    wire [2:0] allocate_row;

    lzd_placement_request request (
        .clk          (clk),
        .rst          (rst),
        .clear        (clear),
        .chunk_valid  (issue_valid),
        .chunk_engine (issue_engine),
        .chunk_last   (issue_last),
        .chunk_take   (issue_take),
        .row_free     (row_free),
        .row_allocate (row_allocate),
        .allocate_row (allocate_row),
        .drn_grant    (drn_grant),
        .drn_valid    (drn_valid),
        .drn_bank     (drn_bank),
        .drn_row      (drn_row),
        .drn_tag      (drn_tag)
    );

    // REORDER AND RETIRE
    wire         space;
    wire         group_fire;
    wire [255:0] group_data;
    wire [5:0]   group_bytes;
    wire         retire_busy;

    lzd_placement_reorder #(
        .ENGINES (ENGINES)
    ) reorder (
        .clk           (clk),
        .rst           (rst),
        .clear         (clear),
        .scan_en       (scan_en),
        .drn_ret_valid (drn_ret_valid),
        .drn_ret_tag   (drn_ret_tag),
        .drn_ret_data  (drn_ret_data),
        .row_allocate  (row_allocate),
        .allocate_row  (allocate_row),
        .row_free      (row_free),
        .chunk_valid   (retire_valid),
        .chunk_engine  (retire_engine),
        .chunk_last    (retire_last),
        .chunk_single  (retire_single),
        .follow_valid  (follow_valid),
        .follow_engine (follow_engine),
        .follow_last   (follow_last),
        .follow_single (follow_single),
        .chunk_pop     (retire_pop),
        .space         (space),
        .group_fire    (group_fire),
        .group_data    (group_data),
        .group_bytes   (group_bytes),
        .busy          (retire_busy),
        .drain_slot    (drain_slot),
        .drain_active  (drain_active),
        .drain_ptr     (drain_ptr),
        .drain_start   (drain_start),
        .drain_end     (drain_end)
    );

    // REALIGNER
    wire         length_known;
    wire         stream_end = length_known && queue_empty && !retire_busy;
    wire         consume;
    wire         beat_valid;
    wire [255:0] beat_data;
    wire [4:0]   beat_first;
    wire [5:0]   beat_end;
    wire         realign_empty;

    lzd_placement_realign realign (
        .clk         (clk),
        .rst         (rst),
        .clear       (clear),
        .scan_en     (scan_en),
        .job_start   (job_start),
        .job_align   (job_dst_addr[4:0]),
        .group_fire  (group_fire),
        .group_data  (group_data),
        .group_bytes (group_bytes),
        .stream_end  (stream_end),
        .space       (space),
        .consume     (consume),
        .beat_valid  (beat_valid),
        .beat_data   (beat_data),
        .beat_first  (beat_first),
        .beat_end    (beat_end),
        .empty       (realign_empty)
    );

    // WRITE MASTER
    wire finished;

    lzd_placement_write write (
        .clk          (clk),
        .rst          (rst),
        .clear        (clear),
        .scan_en      (scan_en),
        .job_start    (job_start),
        .job_dst_addr (job_dst_addr),
        .push         (cq_push),
        .push_length  (cq_len),
        .src_done     (src_done),
        .stop         (stop),
        .beat_valid   (beat_valid),
        .beat_data    (beat_data),
        .beat_first   (beat_first),
        .beat_end     (beat_end),
        .consume      (consume),
        .space        (space),
        .length_known (length_known),
        .finished     (finished),
        .idle         (idle),
        .b_error      (b_error),
        .awvalid      (awvalid),
        .awready      (awready),
        .awaddr       (awaddr),
        .awlen        (awlen),
        .awsize       (awsize),
        .awburst      (awburst),
        .awid         (awid),
        .wvalid       (wvalid),
        .wready       (wready),
        .wdata        (wdata),
        .wstrb        (wstrb),
        .wlast        (wlast),
        .bvalid       (bvalid),
        .bready       (bready),
        .bresp        (bresp),
        .bid          (bid)
    );

    // JOB COMPLETION
    // A job with no chunk never completes here, because the register file
    // finishes a zero-length job itself.
    reg job_running;
    reg any_chunk;
    reg done_q;

    always @(posedge clk) begin
        if (rst) begin
            job_running <= 1'b0;
            any_chunk <= 1'b0;
        end else if (job_start) begin
            job_running <= 1'b1;
            any_chunk <= 1'b0;
        end else if (clear) begin
            job_running <= 1'b0;
            any_chunk <= 1'b0;
        end else begin
            if (done_q)
                job_running <= 1'b0;
            if (cq_push)
                any_chunk <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst | clear)
            done_q <= 1'b0;
        else
            done_q <= !done_q && job_running && any_chunk && !stop && finished && realign_empty && queue_empty && !retire_busy;
    end

    assign job_done = done_q;

endmodule

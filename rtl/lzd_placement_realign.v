// Realigner that packs drained bytes back to back into beats at the destination alignment.
module lzd_placement_realign (
    input          clk,
    input          rst,
    input          clear,
    input          scan_en,

    input          job_start,
    input  [4:0]   job_align,

    input          group_fire,
    input  [255:0] group_data,      // reorder row of the group fired last cycle
    input  [5:0]   group_bytes,
    input          stream_end,      // every group of the job has fired
    input          space,           // the write FIFO has a free beat
    output         consume,

    output         beat_valid,
    output [255:0] beat_data,
    output [4:0]   beat_first,      // first strobed byte
    output [5:0]   beat_end,        // one past the last strobed byte
    output         empty
);

    // FILL POSITION
    // position is the byte lane of the current beat that the next stream
    // byte goes to. pending is set while the current beat holds bytes that no
    // beat has carried yet.
    reg [4:0] position;
    reg       pending;
    reg [4:0] align;

    wire [5:0] sum = {1'b0, position} + group_bytes;
    wire       emit = sum[5];
    wire       flush = stream_end && pending && space;

    assign consume = (group_fire && emit) || flush;

    always @(posedge clk) begin
        if (job_start) begin
            position <= job_align;
            align <= job_align;
        end else if (rst | clear) begin
            position <= 5'd0;
        end else if (group_fire) begin
            position <= sum[4:0];
        end
    end

    always @(posedge clk) begin
        if (rst | clear)
            pending <= 1'b0;
        else if (group_fire)
            pending <= sum[4:0] != 5'd0;
        else if (flush)
            pending <= 1'b0;
    end

    // GROUP STAGE
    // The group's bytes stay in the reorder buffer for this stage.
    reg          group_valid;
    reg          group_flush;
    reg          group_emit;
    reg  [4:0]   group_position;

    always @(posedge clk) begin
        if (rst | clear) begin
            group_valid <= 1'b0;
            group_flush <= 1'b0;
        end else begin
            group_valid <= group_fire | flush;
            group_flush <= flush;
        end
    end

    always @(posedge clk) begin
        group_emit <= emit;
        group_position <= position;
    end

    // ROTATE STAGE
    wire         rotate_clk;
    wire [255:0] rotated;
    reg  [255:0] rotate_word;
    reg          rotate_valid;
    reg          rotate_flush;
    reg          rotate_emit;
    reg  [4:0]   rotate_position;

    lzd_placement_rotate rotator (
        .data    (group_data),
        .amount  (group_position),
        .rotated (rotated)
    );

    lzd_clock_gate rotate_gate (
        .clk         (clk),
        .enable      (group_valid & ~group_flush),
        .test_enable (scan_en),
        .gated_clk   (rotate_clk)
    );

    always @(posedge rotate_clk) begin
        rotate_word <= rotated;
    end

    always @(posedge clk) begin
        if (rst | clear) begin
            rotate_valid <= 1'b0;
            rotate_flush <= 1'b0;
        end else begin
            rotate_valid <= group_valid;
            rotate_flush <= group_flush;
        end
    end

    always @(posedge clk) begin
        rotate_emit <= group_emit;
        rotate_position <= group_position;
    end

    // MERGE STAGE
    // Lanes below the fill position come from the partial beat, the rest from
    // the new group. An emitted beat leaves the wrapped bytes of the group as
    // the next partial beat.
    wire         partial_clk;
    wire [255:0] merged;
    reg  [255:0] partial;
    reg          first;

    genvar k;
    generate
        for (k = 0; k < 32; k = k + 1) begin : lane
            assign merged[8*k +: 8] = (k < rotate_position) ? partial[8*k +: 8] : rotate_word[8*k +: 8];
        end
    endgenerate

    lzd_clock_gate partial_gate (
        .clk         (clk),
        .enable      (rotate_valid & ~rotate_flush),
        .test_enable (scan_en),
        .gated_clk   (partial_clk)
    );

    always @(posedge partial_clk) begin
        partial <= rotate_emit ? rotate_word : merged;
    end

    assign beat_valid = rotate_valid && (rotate_flush || rotate_emit);
    assign beat_data = rotate_flush ? partial : merged;
    assign beat_first = first ? align : 5'd0;
    assign beat_end = rotate_flush ? {1'b0, rotate_position} : 6'd32;

    always @(posedge clk) begin
        if (job_start)
            first <= 1'b1;
        else if (rst | clear)
            first <= 1'b0;
        else if (beat_valid)
            first <= 1'b0;
    end

    assign empty = !group_valid && !rotate_valid && !pending;

endmodule

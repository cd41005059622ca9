// AXI write master with bursts planned from the known job length, a beat FIFO and response counting.
module lzd_placement_write (
    input          clk,
    input          rst,
    input          clear,
    input          scan_en,

    input          job_start,
    input  [39:0]  job_dst_addr,
    input          push,
    input  [12:0]  push_length,
    input          src_done,
    input          stop,

    input          beat_valid,
    input  [255:0] beat_data,
    input  [4:0]   beat_first,
    input  [5:0]   beat_end,
    input          consume,
    output         space,

    output         length_known,    // src_done seen and every chunk length counted
    output         finished,        // every beat of the job written and answered
    output         idle,
    output         b_error,

    output         awvalid,
    input          awready,
    output [39:0]  awaddr,
    output [7:0]   awlen,
    output [2:0]   awsize,
    output [1:0]   awburst,
    output [3:0]   awid,
    output         wvalid,
    input          wready,
    output [255:0] wdata,
    output [31:0]  wstrb,
    output         wlast,
    input          bvalid,
    output         bready,
    input  [1:0]   bresp,
    input  [3:0]   bid
);

    localparam FIFO_DEPTH = 3'd4;

    // KNOWN BEATS
    // available counts the job's beats that lie below the bytes pushed so far
    // and are not yet in a burst. The partial last beat joins once src_done
    // is seen in a cycle without a push. Pushed beats and the last beat are
    // added a cycle late, and known rises with the last beat.
    reg [6:0]  page_beat;           // next burst, beat within its 4 KiB page
    reg [27:0] page;
    reg [27:0] page_next;           // page plus one
    reg [4:0]  fill;                // destination alignment plus bytes pushed, modulo 32
    reg        any_chunk;
    reg        closing;
    reg        known;
    reg        tail_beat;
    reg [15:0] available;

    wire [13:0] fill_sum = {9'd0, fill} + {1'b0, push_length};
    reg  [8:0]  push_beats;         // beats completed by last cycle's push
    wire        known_now = src_done && !push && !closing;

    // BURST CHOICE
    reg  [2:0] fifo_count;
    reg  [7:0] write_credit;        // beats of presented bursts not yet in the W register
    reg  [3:0] owed_responses;
    reg        aw_valid;
    reg        skid_valid;
    reg        enter_q;

    wire [4:0] boundary_room = (page_beat[6:4] == 3'b111) ? (5'd16 - {1'b0, page_beat[3:0]}) : 5'd16;
    wire       available_full = available >= {11'd0, boundary_room};
    wire [4:0] burst_beats = available_full ? boundary_room : available[4:0];
    wire       pressure = fifo_count != 3'd0 && write_credit == 8'd0 && !aw_valid && !skid_valid && !enter_q;

    // The burst is chosen from last cycle's counts and registered. Only a
    // commit lowers available, so the choice is still safe a cycle later, and
    // a cycle without a commit follows each commit to refresh it.
    reg [4:0] choice_beats;
    reg       choice_full;
    reg       choice_some;
    reg       choice_known;
    reg       choice_pressure;
    reg       choice_cross;         // the burst ends its 4 KiB page
    reg       commit_q;

    // A short burst goes out only at the end of the job, or when a beat is
    // waiting in the FIFO that no burst covers yet. The response limit leaves
    // room for the two bursts not yet counted in owed_responses.
    wire commit = !stop && !commit_q && !skid_valid && owed_responses < 4'd6 && choice_some &&
                  (choice_full || choice_known || choice_pressure);

    wire [3:0]  burst_length = choice_beats[3:0] - 4'd1;
    // Pushed beats and the last beat never arrive in the same cycle
    wire [8:0]  increase = push_beats | {8'd0, tail_beat};
    wire [15:0] net_change = {7'd0, increase} - {11'd0, choice_beats};
    wire [15:0] keep_sum = available + {7'd0, increase};
    wire [15:0] burst_sum = available + net_change;
    wire [6:0]  page_sum = page_beat + {2'd0, choice_beats};
    wire        room_cross = ({1'b0, page_beat} + {3'd0, burst_beats}) > 8'd127;

    always @(posedge clk) begin
        if (rst | clear | job_start) begin
            choice_full <= 1'b0;
            choice_some <= 1'b0;
            choice_known <= 1'b0;
            choice_pressure <= 1'b0;
            commit_q <= 1'b0;
            push_beats <= 9'd0;
        end else begin
            push_beats <= push ? fill_sum[13:5] : 9'd0;
            choice_full <= available_full;
            choice_some <= available != 16'd0;
            choice_known <= known;
            choice_pressure <= pressure;
            commit_q <= commit;
        end
    end

    always @(posedge clk) begin
        choice_beats <= burst_beats;
        choice_cross <= room_cross;
    end

    always @(posedge clk) begin
        if (rst | clear | job_start) begin
            any_chunk <= 1'b0;
            closing <= 1'b0;
            known <= 1'b0;
            tail_beat <= 1'b0;
            available <= 16'd0;
        end else begin
            any_chunk <= any_chunk | push;
            closing <= closing | known_now;
            known <= closing;
            tail_beat <= known_now && any_chunk && fill != 5'd0;
            available <= commit ? burst_sum : keep_sum;
        end
    end

    always @(posedge clk) begin
        if (job_start) begin
            page_beat <= job_dst_addr[11:5];
            page <= job_dst_addr[39:12];
            fill <= job_dst_addr[4:0];
        end else begin
            if (commit) begin
                page_beat <= page_sum;
                if (choice_cross)
                    page <= page_next;
            end
            if (push)
                fill <= fill_sum[4:0];
        end
    end

    // A page is crossed at most once in 16 cycles, so page_next is always
    // up to date two cycles after a crossing.
    always @(posedge clk) begin
        page_next <= page + 28'd1;
    end

    // AW REGISTER AND SKID
    // A burst counts as issued once it is in the AW register. A burst still
    // in the skid register when stop rises is dropped, so no AW appears after
    // the stop. enter_q marks the cycle after a burst enters the AW register.
    reg [34:0] aw_address;
    reg [3:0]  aw_length;
    reg [34:0] skid_address;
    reg [3:0]  skid_length;
    reg [3:0]  enter_length;

    wire enter_if_ready = (skid_valid & ~stop) | commit;
    wire enter_if_waiting = ~aw_valid & commit;

    always @(posedge clk) begin
        if (rst | clear) begin
            aw_valid <= 1'b0;
            skid_valid <= 1'b0;
            enter_q <= 1'b0;
        end else begin
            aw_valid <= awready ? enter_if_ready : (aw_valid | commit);
            skid_valid <= awready ? 1'b0 : ((skid_valid | (commit & aw_valid)) & ~stop);
            enter_q <= awready ? enter_if_ready : enter_if_waiting;
        end
    end

    always @(posedge clk) begin
        if (commit) begin
            skid_address <= {page, page_beat};
            skid_length <= burst_length;
        end
    end

    always @(posedge clk) begin
        if (awready ? skid_valid : 1'b0) begin
            aw_address <= skid_address;
            aw_length <= skid_length;
        end else if (awready ? commit : enter_if_waiting) begin
            aw_address <= {page, page_beat};
            aw_length <= burst_length;
        end
    end

    always @(posedge clk) begin
        enter_length <= awready ? (skid_valid ? skid_length : burst_length) : burst_length;
    end

    assign awvalid = aw_valid;
    assign awaddr = {aw_address, 5'd0};
    assign awlen = {4'd0, aw_length};
    assign awsize = 3'd5;
    assign awburst = 2'd1;
    assign awid = 4'd0;

    // BURST LENGTHS FOR WLAST
    // At most seven bursts await a response, so eight entries always suffice.
    reg [3:0] burst_store [0:7];
    reg [2:0] burst_write;
    reg [2:0] burst_read;
    reg [3:0] beat_count;

    always @(posedge clk) begin
        if (enter_q)
            burst_store[burst_write] <= enter_length;
    end

    wire last_beat = beat_count == burst_store[burst_read];

    // BEAT FIFO
    // Each entry has its own clock gate in place of a load enable.
    reg  [1:0]   fifo_write;
    reg  [1:0]   fifo_read;
    reg  [2:0]   credit;
    wire [255:0] fifo_data [0:3];
    wire [4:0]   fifo_first [0:3];
    wire [5:0]   fifo_end [0:3];

    genvar f;
    generate
        for (f = 0; f < 4; f = f + 1) begin : entry
            wire        entry_clk;
            reg [266:0] beat;

            lzd_clock_gate gate (
                .clk         (clk),
                .enable      (beat_valid && fifo_write == f),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                beat <= {beat_end, beat_first, beat_data};
            end

            assign fifo_data[f] = beat[255:0];
            assign fifo_first[f] = beat[260:256];
            assign fifo_end[f] = beat[266:261];
        end
    endgenerate

    assign space = credit != 3'd0;

    // W REGISTER AND SKID
    // A beat is pushed toward the port while the skid register is empty, so
    // every counter works from registers alone and wready only steers the W
    // and skid registers. During a stop every owed beat goes out with zero
    // strobes, a beat already waiting in the skid register included, and the
    // FIFO is left alone.
    reg         w_valid;
    reg [255:0] w_data;
    reg [31:0]  w_strb;
    reg         w_last;
    reg         w_skid_valid;
    reg [255:0] w_skid_data;
    reg [31:0]  w_skid_strb;
    reg         w_skid_last;

    wire [4:0] head_first = fifo_first[fifo_read];
    wire [5:0] head_end = fifo_end[fifo_read];
    wire       has_beat = write_credit != 8'd0 && (stop || fifo_count != 3'd0);
    wire       push_beat = has_beat & ~w_skid_valid;
    wire       take = push_beat & ~stop;

    wire [31:0] from_first = 32'hffff_ffff << head_first;
    wire [32:0] below_end = (33'd1 << head_end) - 33'd1;
    wire [31:0] head_strobe = stop ? 32'd0 : (from_first & below_end[31:0]);
    wire [31:0] skid_strobe = stop ? 32'd0 : w_skid_strb;

    always @(posedge clk) begin
        if (push_beat) begin
            w_skid_data <= fifo_data[fifo_read];
            w_skid_strb <= head_strobe;
            w_skid_last <= last_beat;
        end
    end

    always @(posedge clk) begin
        if (wready ? (w_skid_valid | push_beat) : (~w_valid & push_beat)) begin
            w_data <= (wready & w_skid_valid) ? w_skid_data : fifo_data[fifo_read];
            w_strb <= (wready & w_skid_valid) ? skid_strobe : head_strobe;
        end
    end

    // WLAST is held known from reset so that no control output is unknown
    always @(posedge clk) begin
        if (rst)
            w_last <= 1'b0;
        else if (wready ? (w_skid_valid | push_beat) : (~w_valid & push_beat))
            w_last <= (wready & w_skid_valid) ? w_skid_last : last_beat;
    end

    wire [7:0] credit_add = write_credit + (enter_q ? {4'd0, enter_length} + 8'd1 : 8'd0);
    wire [2:0] count_add = fifo_count + {2'd0, beat_valid};
    wire [2:0] credit_free = credit - {2'd0, consume};

    always @(posedge clk) begin
        if (rst | clear) begin
            w_valid <= 1'b0;
            w_skid_valid <= 1'b0;
            write_credit <= 8'd0;
            beat_count <= 4'd0;
            burst_write <= 3'd0;
            burst_read <= 3'd0;
            fifo_write <= 2'd0;
            fifo_read <= 2'd0;
            fifo_count <= 3'd0;
            credit <= FIFO_DEPTH;
        end else begin
            w_valid <= wready ? (w_skid_valid | push_beat) : (w_valid | push_beat);
            w_skid_valid <= wready ? 1'b0 : (w_skid_valid | (push_beat & w_valid));
            write_credit <= push_beat ? credit_add - 8'd1 : credit_add;
            beat_count <= push_beat ? (last_beat ? 4'd0 : beat_count + 4'd1) : beat_count;
            burst_write <= burst_write + {2'd0, enter_q};
            burst_read <= burst_read + {2'd0, push_beat & last_beat};
            fifo_write <= fifo_write + {1'b0, beat_valid};
            fifo_read <= fifo_read + {1'b0, take};
            fifo_count <= take ? count_add - 3'd1 : count_add;
            credit <= take ? credit_free + 3'd1 : credit_free;
        end
    end

    assign wvalid = w_valid;
    assign wdata = w_data;
    assign wstrb = w_strb;
    assign wlast = w_last;

    // B CHANNEL
    // bready is held high from reset, so every response is taken as it comes.
    reg       ready_q;
    reg       b_seen;
    reg [1:0] b_code;
    reg       b_error_q;
    reg       idle_q;

    always @(posedge clk) begin
        if (rst) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= 1'b1;
        end
    end

    always @(posedge clk) begin
        b_code <= bresp;
    end

    always @(posedge clk) begin
        if (rst | clear) begin
            b_seen <= 1'b0;
            b_error_q <= 1'b0;
            owed_responses <= 4'd0;
            idle_q <= 1'b1;
        end else begin
            b_seen <= bvalid & ready_q;
            b_error_q <= b_seen && b_code != 2'd0;
            owed_responses <= owed_responses + {3'd0, enter_q} - {3'd0, b_seen};
            idle_q <= write_credit == 8'd0 && !w_valid && !w_skid_valid && !aw_valid && !skid_valid && !enter_q && owed_responses == 4'd0 && !b_seen;
        end
    end

    assign bready = ready_q;
    assign b_error = b_error_q;
    assign idle = idle_q;
    assign length_known = known;
    // Response IDs are not checked
    wire unused_bid = &{1'b0, bid, below_end[32]};

    assign finished = known && available == 16'd0 && write_credit == 8'd0 && !w_valid && !w_skid_valid && !aw_valid && !skid_valid && !enter_q && owed_responses == 4'd0 && !b_seen;

endmodule

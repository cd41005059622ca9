// Input unit: AXI read master, header parsing, chunk assignment and engine FIFO fill.
module lzd_input #(
    parameter ENGINES = 6,
    parameter DELTA = 0
) (
    input                    clk,
    input                    rst,
    input                    clear,
    input                    job_start,
    input  [39:0]            job_src_addr,
    input  [31:0]            job_src_len,
    input                    stop,
    output                   src_done,
    output                   idle,
    output                   r_error,
    output                   header_error,
    output                   short_source,
    output                   arvalid,
    input                    arready,
    output [39:0]            araddr,
    output [7:0]             arlen,
    output [2:0]             arsize,
    output [1:0]             arburst,
    output [3:0]             arid,
    input                    rvalid,
    output                   rready,
    input  [255:0]           rdata,
    input  [1:0]             rresp,
    input                    rlast,
    input  [3:0]             rid,
    output [ENGINES-1:0]     chunk_valid,
    output [ENGINES*13-1:0]  chunk_out_len,
    output [ENGINES*13-1:0]  chunk_lit_len,
    output [ENGINES*13-1:0]  chunk_cmd_len,
    output [ENGINES-1:0]     chunk_delta,
    input  [ENGINES-1:0]     chunk_ready,
    output [ENGINES-1:0]     fifo_valid,
    output [ENGINES-1:0]     fifo_cmd,
    output [ENGINES*64-1:0]  fifo_data,
    input  [ENGINES-1:0]     lit_pop,
    input  [ENGINES-1:0]     cmd_pop,
    output                   cq_push,
    output [2:0]             cq_engine,
    output [12:0]            cq_len,
    input                    cq_ready
);

    localparam E = ENGINES;

    // Reads return in order with one ID, so the burst end is counted here and
    // the beat's own last and ID fields are not needed.
    wire unused_beat_fields = rlast | (|rid);
    wire unused_src_offset = |job_src_addr[2:0];

    // JOB STATE
    reg         job_active;
    reg         halted;                 // own error seen, stop not yet arrived
    wire [40:0] source_end;

    // The job control lowers stop in the clear cycle itself, so clear also
    // holds off new reads and assignments for that cycle.
    wire stopping = stop | halted | clear;

    // HEADER TRACKING
    reg  [36:0] header_addr;            // next header, byte address bits 39:3
    reg         header_at_end;          // every header of the source parsed
    reg         header_fits;            // a whole header lies before the source end
    reg         header_busy;            // header read issued and not yet parsed

    // PARSED HEADER QUEUE
    reg  [1:0]  parsed_count;
    reg  [12:0] parsed_out [0:1];
    reg  [12:0] parsed_lit [0:1];
    reg  [12:0] parsed_cmd [0:1];
    reg         parsed_delta [0:1];
    reg  [36:0] parsed_lit_addr [0:1];
    reg  [9:0]  parsed_lit_words [0:1];
    reg  [36:0] parsed_cmd_addr [0:1];
    reg  [9:0]  parsed_cmd_words [0:1];

    // READ REQUEST REGISTERS
    reg         hold_valid;             // next read, behind the port register
    reg  [33:0] hold_block;
    reg         port_valid;
    reg  [33:0] port_block;
    reg  [6:0]  pending;                // reads issued and not fully returned

    // READ DESTINATION RECORD
    reg  [10:0] record [0:63];          // header, engine, command, first word, last word
    reg  [5:0]  record_tail;
    reg  [5:0]  record_head;
    reg  [10:0] head_entry;
    reg         beat_second;

    // R CHANNEL REGISTERS
    reg         beat_valid;             // boundary register
    reg  [255:0] beat_data;
    reg  [1:0]  beat_resp;
    reg         skid_valid;
    reg  [255:0] skid_data;
    reg  [1:0]  skid_resp;
    reg         ready_q;

    // ENGINE INTERFACE REGISTERS
    reg  [E-1:0] assign_valid;
    reg  [12:0] assign_out;
    reg  [12:0] assign_lit;
    reg  [12:0] assign_cmd;
    reg         assign_delta;
    reg         push_q;
    reg  [2:0]  push_engine;
    reg  [12:0] push_len;

    reg         src_done_q;
    reg         r_error_q;
    reg         header_error_q;
    reg         short_source_q;

    integer i;

    // PER-ENGINE STREAMS AND STAGING
    wire [E-1:0]    engine_grant;
    wire [E-1:0]    engine_load;
    wire [E-1:0]    engine_fetching;
    wire [E-1:0]    cand_valid;
    wire [E-1:0]    cand_cmd;
    wire [E*34-1:0] cand_block;
    wire [E*3-1:0]  cand_first;
    wire [E*3-1:0]  cand_last;
    wire [E-1:0]    stage_write;
    wire [E-1:0]    stage_room;

    wire [1:0]   current_first;
    wire [1:0]   current_last;
    wire         current_cmd;
    wire [255:0] current_data;

    genvar g;
    generate
        for (g = 0; g < E; g = g + 1) begin : engine
            lzd_input_stream stream (
                .clk            (clk),
                .rst            (rst),
                .clear          (clear),
                .stopping       (stopping),
                .load           (engine_load[g]),
                .load_lit_addr  (parsed_lit_addr[0]),
                .load_lit_words (parsed_lit_words[0]),
                .load_cmd_addr  (parsed_cmd_addr[0]),
                .load_cmd_words (parsed_cmd_words[0]),
                .grant          (engine_grant[g]),
                .lit_pop        (lit_pop[g]),
                .cmd_pop        (cmd_pop[g]),
                .fetching       (engine_fetching[g]),
                .cand_valid     (cand_valid[g]),
                .cand_cmd       (cand_cmd[g]),
                .cand_block     (cand_block[34*g +: 34]),
                .cand_first     (cand_first[3*g +: 3]),
                .cand_last      (cand_last[3*g +: 3])
            );

            lzd_input_staging staging (
                .clk         (clk),
                .rst         (rst),
                .clear       (clear),
                .write       (stage_write[g]),
                .write_cmd   (current_cmd),
                .write_first (current_first),
                .write_last  (current_last),
                .write_data  (current_data),
                .room        (stage_room[g]),
                .fifo_valid  (fifo_valid[g]),
                .fifo_cmd    (fifo_cmd[g]),
                .fifo_data   (fifo_data[64*g +: 64])
            );
        end
    endgenerate

    // HEADER PARSER
    wire        parse_word_valid;
    wire        parse_done;
    wire        parse_malformed;
    wire        parse_short;
    wire        parse_at_end;
    wire        parse_fits;
    wire [12:0] parse_out;
    wire [12:0] parse_lit;
    wire [12:0] parse_cmd;
    wire        parse_delta;
    wire [36:0] parse_lit_addr;
    wire [9:0]  parse_lit_words;
    wire [36:0] parse_cmd_addr;
    wire [9:0]  parse_cmd_words;
    wire [36:0] parse_end_addr;

    lzd_input_header #(
        .DELTA (DELTA)
    ) header (
        .clk         (clk),
        .rst         (rst),
        .clear       (clear),
        .word_valid  (parse_word_valid),
        .word        (current_data[64*head_entry[4:3] +: 64]),
        .header_addr (header_addr),
        .source_end  (source_end),
        .done        (parse_done),
        .malformed   (parse_malformed),
        .short       (parse_short),
        .at_end      (parse_at_end),
        .next_fits   (parse_fits),
        .out_len     (parse_out),
        .lit_len     (parse_lit),
        .cmd_len     (parse_cmd),
        .delta       (parse_delta),
        .lit_addr    (parse_lit_addr),
        .lit_words   (parse_lit_words),
        .cmd_addr    (parse_cmd_addr),
        .cmd_words   (parse_cmd_words),
        .end_addr    (parse_end_addr)
    );

    wire parse_accept = parse_done & ~stopping & ~parse_malformed & ~parse_short;

    // READ ISSUE
    // A read enters the hold register when it is empty or is sure to move on
    // this cycle. Header reads go first, data reads rotate over the engines.
    wire hold_free = ~hold_valid | ~port_valid;
    wire issue_open = job_active & ~stopping & hold_free & ~pending[6];

    wire header_want = job_active & ~header_busy & ~header_at_end & header_fits &
                       (parsed_count != 2'd2);
    wire header_missing = job_active & ~stopping & ~header_busy & ~header_at_end &
                          ~header_fits;

    wire issue_header = issue_open & header_want;
    wire issue_data = issue_open & ~header_want & (|cand_valid);

    reg  [E-1:0] rotate_last;           // one-hot, engine granted last

    // Engines above the last grant go first, then the lowest one.
    wire [E-1:0] rotate_above = ~(rotate_last | (rotate_last - {{(E-1){1'b0}}, 1'b1}));
    wire [E-1:0] rotate_upper = cand_valid & rotate_above;
    wire [E-1:0] rotate_pool = (rotate_upper != {E{1'b0}}) ? rotate_upper : cand_valid;
    wire [E-1:0] rotate_pick = rotate_pool & (~rotate_pool + {{(E-1){1'b0}}, 1'b1});

    assign engine_grant = issue_data ? rotate_pick : {E{1'b0}};

    reg  [33:0] pick_block;
    reg         pick_cmd;
    reg  [2:0]  pick_engine;
    reg  [2:0]  pick_first;
    reg  [2:0]  pick_last;

    always @(*) begin
        pick_block = 34'd0;
        pick_cmd = 1'b0;
        pick_engine = 3'd0;
        pick_first = 3'd0;
        pick_last = 3'd0;
        for (i = 0; i < E; i = i + 1) begin
            if (rotate_pick[i]) begin
                pick_block = pick_block | cand_block[34*i +: 34];
                pick_cmd = pick_cmd | cand_cmd[i];
                pick_engine = pick_engine | i[2:0];
                pick_first = pick_first | cand_first[3*i +: 3];
                pick_last = pick_last | cand_last[3*i +: 3];
            end
        end
    end

    wire        issue = issue_header | issue_data;
    wire [33:0] issue_block = issue_header ? header_addr[36:3] : pick_block;
    wire [10:0] issue_entry = issue_header ?
                              {1'b1, 3'd0, 1'b0, header_addr[2:0], header_addr[2:0]} :
                              {1'b0, pick_engine, pick_cmd, pick_first, pick_last};

    always @(posedge clk) begin
        if (rst | clear)
            rotate_last <= {{(E-1){1'b0}}, 1'b1};
        else if (issue_data)
            rotate_last <= rotate_pick;
    end

    always @(posedge clk) begin
        if (issue) begin
            hold_block <= issue_block;
            record[record_tail] <= issue_entry;
        end
    end

    // AR PORT
    // arready only steers the port and hold registers, one mux level deep.
    wire hold_live = hold_valid & ~stopping;
    wire hold_stuck = hold_valid & port_valid & ~stopping;

    always @(posedge clk) begin
        if (rst) begin
            port_valid <= 1'b0;
            hold_valid <= 1'b0;
        end else begin
            port_valid <= arready ? hold_live : (port_valid | hold_live);
            hold_valid <= hold_stuck ? ~arready : issue;
        end
    end

    always @(posedge clk) begin
        port_block <= arready ? hold_block : (port_valid ? port_block : hold_block);
    end

    // R CHANNEL
    // The boundary and skid registers hold at most two beats. rready is
    // lowered a cycle ahead whenever a third beat could arrive before one
    // leaves, so every accepted beat has a place.
    wire         current_valid = skid_valid | beat_valid;
    wire [1:0]   current_resp = skid_valid ? skid_resp : beat_resp;
    assign       current_data = skid_valid ? skid_data : beat_data;

    wire         entry_header = head_entry[10];
    wire [2:0]   entry_engine = head_entry[9:7];
    wire         entry_cmd = head_entry[6];
    wire [2:0]   entry_first = head_entry[5:3];
    wire [2:0]   entry_last = head_entry[2:0];

    wire beat_words = beat_second ? entry_last[2] : ~entry_first[2];
    wire beat_error = current_resp != 2'b00;
    wire beat_drop = stopping | beat_error | ~beat_words;
    wire beat_to_header = current_valid & entry_header & ~beat_drop;
    wire beat_to_stage = current_valid & ~entry_header & ~beat_drop;

    assign current_cmd = entry_cmd;
    assign current_first = (beat_second & ~entry_first[2]) ? 2'd0 : entry_first[1:0];
    assign current_last = (~beat_second & entry_last[2]) ? 2'd3 : entry_last[1:0];

    reg stage_room_sel;
    always @(*) begin
        stage_room_sel = 1'b0;
        for (i = 0; i < E; i = i + 1) begin
            if (entry_engine == i[2:0])
                stage_room_sel = stage_room[i];
        end
    end

    wire beat_leave = current_valid & (beat_drop | entry_header | stage_room_sel);

    generate
        for (g = 0; g < E; g = g + 1) begin : write_select
            assign stage_write[g] = beat_to_stage & stage_room_sel & (entry_engine == g);
        end
    endgenerate

    assign parse_word_valid = beat_to_header;

    wire [1:0] held_beats = {1'b0, beat_valid} + {1'b0, skid_valid};
    wire [1:0] held_after = held_beats - {1'b0, beat_leave} + {1'b0, ready_q};

    always @(posedge clk) begin
        if (rst) begin
            beat_valid <= 1'b0;
            skid_valid <= 1'b0;
            ready_q <= 1'b0;
        end else begin
            beat_valid <= ready_q ? rvalid : (beat_valid & skid_valid & ~beat_leave);
            skid_valid <= skid_valid ? (~beat_leave | beat_valid) : (beat_valid & ~beat_leave);
            ready_q <= held_after <= 2'd1;
        end
    end

    // While rready is high the boundary register is always vacated, so it
    // loads on rready alone and each R input passes one mux.
    always @(posedge clk) begin
        if (ready_q) begin
            beat_data <= rdata;
            beat_resp <= rresp;
        end
    end

    always @(posedge clk) begin
        if (beat_valid & (skid_valid ? beat_leave : ~beat_leave)) begin
            skid_data <= beat_data;
            skid_resp <= beat_resp;
        end
    end

    // RECORD POINTERS
    // The head entry is reloaded every cycle, so an entry written in the
    // cycle it becomes the head is seen one cycle later, long before its data.
    wire       read_complete = beat_leave & beat_second;
    wire [5:0] head_next = record_head + {5'd0, read_complete};
    wire       hold_dropped = hold_valid & stopping;

    always @(posedge clk) begin
        if (rst | clear) begin
            record_tail <= 6'd0;
            record_head <= 6'd0;
            beat_second <= 1'b0;
            pending <= 7'd0;
        end else begin
            if (issue)
                record_tail <= record_tail + 6'd1;
            record_head <= head_next;
            if (beat_leave)
                beat_second <= ~beat_second;
            pending <= pending + {6'd0, issue} - {6'd0, read_complete} - {6'd0, hold_dropped};
        end
    end

    always @(posedge clk) begin
        head_entry <= record[head_next];
    end

    // HEADER STATE
    always @(posedge clk) begin
        if (rst | clear) begin
            job_active <= 1'b0;
            halted <= 1'b0;
            header_busy <= 1'b0;
            header_at_end <= 1'b1;
            header_fits <= 1'b0;
        end else begin
            if (job_start) begin
                job_active <= 1'b1;
                header_at_end <= job_src_len == 32'd0;
                header_fits <= job_src_len[31:3] != 29'd0;
            end
            if (issue_header)
                header_busy <= 1'b1;
            if (parse_accept) begin
                header_busy <= 1'b0;
                header_at_end <= parse_at_end;
                header_fits <= parse_fits;
            end
            if (header_missing | (parse_done & ~stopping & (parse_malformed | parse_short)) |
                (beat_leave & beat_error & ~stopping))
                halted <= 1'b1;
        end
    end

    // The source end is summed over two cycles, the upper bits in the cycle
    // after the job starts. The first header returns several cycles later.
    reg         source_upper;
    reg  [19:0] source_addr_high;
    reg  [11:0] source_len_high;
    reg  [20:0] source_low;             // bits 19:0 and their carry
    reg  [20:0] source_high;            // bits 40:20

    always @(posedge clk) begin
        if (rst)
            source_upper <= 1'b0;
        else
            source_upper <= job_start;
    end

    always @(posedge clk) begin
        if (job_start) begin
            source_low <= {1'b0, job_src_addr[19:3], 3'd0} + {1'b0, job_src_len[19:0]};
            source_addr_high <= job_src_addr[39:20];
            source_len_high <= job_src_len[31:20];
        end
        if (source_upper)
            source_high <= {1'b0, source_addr_high} + {9'd0, source_len_high} + {20'd0, source_low[20]};
    end

    assign source_end = {source_high, source_low[19:0]};

    always @(posedge clk) begin
        if (job_start) begin
            header_addr <= job_src_addr[39:3];
        end else if (parse_accept) begin
            header_addr <= parse_end_addr;
        end
    end

    // CHUNK ASSIGNMENT
    // The lowest engine that has queue room and no chunk still being fetched
    // takes the oldest parsed header. Assignments are at least two cycles
    // apart so that both registered ready inputs have seen the last one.
    // Eligibility is registered to keep the stream pointers off the load
    // enables. It lags a cycle, which the two-cycle spacing already covers,
    // and an engine stays fetching for at least two cycles after its load.
    reg [E-1:0] eligible;
    reg [E-1:0] assign_pick;
    reg [2:0]   assign_engine;
    reg         assign_found;

    always @(posedge clk) begin
        if (rst | clear)
            eligible <= {E{1'b0}};
        else
            eligible <= chunk_ready & ~engine_fetching & ~assign_valid & ~engine_load;
    end

    always @(*) begin
        assign_pick = {E{1'b0}};
        assign_engine = 3'd0;
        assign_found = 1'b0;
        for (i = E - 1; i >= 0; i = i - 1) begin
            if (eligible[i]) begin
                assign_pick = {E{1'b0}};
                assign_pick[i] = 1'b1;
                assign_engine = i[2:0];
                assign_found = 1'b1;
            end
        end
    end

    wire assign_now = (parsed_count != 2'd0) & assign_found & cq_ready & ~push_q & ~stopping;

    assign engine_load = assign_now ? assign_pick : {E{1'b0}};

    always @(posedge clk) begin
        if (rst | clear) begin
            assign_valid <= {E{1'b0}};
            push_q <= 1'b0;
        end else begin
            assign_valid <= engine_load;
            push_q <= assign_now;
        end
    end

    always @(posedge clk) begin
        if (assign_now) begin
            assign_out <= parsed_out[0];
            assign_lit <= parsed_lit[0];
            assign_cmd <= parsed_cmd[0];
            assign_delta <= parsed_delta[0];
            push_engine <= assign_engine;
            push_len <= parsed_out[0];
        end
    end

    // PARSED QUEUE UPDATE
    wire [1:0] parsed_slot = parsed_count - {1'b0, assign_now};

    always @(posedge clk) begin
        if (rst | clear)
            parsed_count <= 2'd0;
        else
            parsed_count <= parsed_slot + {1'b0, parse_accept};
    end

    always @(posedge clk) begin
        if (assign_now) begin
            parsed_out[0] <= parsed_out[1];
            parsed_lit[0] <= parsed_lit[1];
            parsed_cmd[0] <= parsed_cmd[1];
            parsed_delta[0] <= parsed_delta[1];
            parsed_lit_addr[0] <= parsed_lit_addr[1];
            parsed_lit_words[0] <= parsed_lit_words[1];
            parsed_cmd_addr[0] <= parsed_cmd_addr[1];
            parsed_cmd_words[0] <= parsed_cmd_words[1];
        end
        if (parse_accept) begin
            parsed_out[parsed_slot[0]] <= parse_out;
            parsed_lit[parsed_slot[0]] <= parse_lit;
            parsed_cmd[parsed_slot[0]] <= parse_cmd;
            parsed_delta[parsed_slot[0]] <= parse_delta;
            parsed_lit_addr[parsed_slot[0]] <= parse_lit_addr;
            parsed_lit_words[parsed_slot[0]] <= parse_lit_words;
            parsed_cmd_addr[parsed_slot[0]] <= parse_cmd_addr;
            parsed_cmd_words[parsed_slot[0]] <= parse_cmd_words;
        end
    end

    // STATUS AND ERROR PULSES
    always @(posedge clk) begin
        if (rst | clear) begin
            src_done_q <= 1'b0;
            r_error_q <= 1'b0;
            header_error_q <= 1'b0;
            short_source_q <= 1'b0;
        end else begin
            src_done_q <= job_active & header_at_end & ~header_busy & (parsed_count == 2'd0) & ~stopping;
            r_error_q <= beat_leave & beat_error & ~stopping;
            header_error_q <= parse_done & parse_malformed & ~stopping;
            short_source_q <= (header_missing | (parse_done & ~parse_malformed & parse_short)) & ~stopping;
        end
    end

    // OUTPUTS
    assign src_done = src_done_q;
    assign idle = pending == 7'd0;
    assign r_error = r_error_q;
    assign header_error = header_error_q;
    assign short_source = short_source_q;

    assign arvalid = port_valid;
    assign araddr = {port_block, 6'd0};
    assign arlen = 8'd1;
    assign arsize = 3'd5;
    assign arburst = 2'b01;
    assign arid = 4'd0;
    assign rready = ready_q;

    assign chunk_valid = assign_valid;
    assign chunk_out_len = {E{assign_out}};
    assign chunk_lit_len = {E{assign_lit}};
    assign chunk_cmd_len = {E{assign_cmd}};
    assign chunk_delta = {E{assign_delta}};

    assign cq_push = push_q;
    assign cq_engine = push_engine;
    assign cq_len = push_len;

endmodule

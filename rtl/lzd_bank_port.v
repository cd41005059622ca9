// Request registers, arbiter and read-data registers of one window bank.
module lzd_bank_port #(
    parameter ENGINES = 6,
    parameter BANK = 0
) (
    input                   clk,
    input                   rst,
    input                   clear,
    input                   scan_en,

    // ENGINE REQUESTS
    input  [ENGINES-1:0]    eng_wr_valid,
    input  [ENGINES*4-1:0]  eng_wr_bank,
    input  [ENGINES*8-1:0]  eng_wr_row,
    input  [ENGINES*64-1:0] eng_wr_data,
    input  [ENGINES-1:0]    eng_rd_valid,
    input  [ENGINES*4-1:0]  eng_rd_bank,
    input  [ENGINES*8-1:0]  eng_rd_row,
    input  [ENGINES*3-1:0]  eng_rd_tag,
    output [ENGINES-1:0]    eng_wr_grant,
    output [ENGINES-1:0]    eng_rd_grant,

    // DRAIN LANE OF THIS COLUMN
    input                   drn_valid,
    input  [3:0]            drn_bank,
    input  [7:0]            drn_row,
    input  [4:0]            drn_tag,
    output                  drn_grant,

    // MACRO
    output                  sram_ce,
    output                  sram_we,
    output [7:0]            sram_addr,
    output [63:0]           sram_wdata,
    input  [63:0]           sram_rdata,

    // OLDEST HELD READ
    output                  held_valid,
    output                  held_drain,
    output [2:0]            held_engine,
    output [4:0]            held_tag,
    output [63:0]           held_data,
    input                   held_taken
);

    localparam [17:0] ENGINE_NUMBER = {3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0};

    wire [ENGINES-1:0]    write_grant;
    wire [ENGINES-1:0]    read_grant;
    wire                  drain_pop;

    wire [ENGINES-1:0]    write_pending;
    wire [ENGINES*8-1:0]  write_row;
    wire [ENGINES*64-1:0] write_data;
    wire [ENGINES-1:0]    read_pending;
    wire [ENGINES*8-1:0]  read_row;
    wire [ENGINES*3-1:0]  read_tag;

    genvar e;

    // ENGINE WRITE ENTRIES
    // Each entry has its own clock gate, so the row and data flops load
    // without an enable mux.
    generate
        for (e = 0; e < ENGINES; e = e + 1) begin : write_entry
            wire       load;
            wire       gated_clk;
            reg        pending;
            reg [7:0]  row;
            reg [63:0] data;

            assign load = eng_wr_valid[e] & (eng_wr_bank[4*e +: 4] == BANK);

            lzd_clock_gate gate (
                .clk         (clk),
                .enable      (load),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                row <= eng_wr_row[8*e +: 8];
                data <= eng_wr_data[64*e +: 64];
            end

            always @(posedge clk) begin
                if (rst || clear)
                    pending <= 1'b0;
                else if (load)
                    pending <= 1'b1;
                else if (write_grant[e])
                    pending <= 1'b0;
            end

            assign write_pending[e] = pending;
            assign write_row[8*e +: 8] = row;
            assign write_data[64*e +: 64] = data;
        end
    endgenerate

    // ENGINE READ ENTRIES
    generate
        for (e = 0; e < ENGINES; e = e + 1) begin : read_entry
            wire      load;
            reg       pending;
            reg [7:0] row;
            reg [2:0] tag;

            assign load = eng_rd_valid[e] & (eng_rd_bank[4*e +: 4] == BANK);

            always @(posedge clk) begin
                if (load) begin
                    row <= eng_rd_row[8*e +: 8];
                    tag <= eng_rd_tag[3*e +: 3];
                end
            end

            always @(posedge clk) begin
                if (rst || clear)
                    pending <= 1'b0;
                else if (load)
                    pending <= 1'b1;
                else if (read_grant[e])
                    pending <= 1'b0;
            end

            assign read_pending[e] = pending;
            assign read_row[8*e +: 8] = row;
            assign read_tag[3*e +: 3] = tag;
        end
    endgenerate

    // DRAIN ENTRIES
    // Two entries in arrival order. The head always sits in the first
    // entry so that the arbiter sees it straight from a flop.
    wire       drain_load;
    reg  [1:0] drain_valid;
    reg  [7:0] drain_row_head;
    reg  [4:0] drain_tag_head;
    reg  [7:0] drain_row_next;
    reg  [4:0] drain_tag_next;

    assign drain_load = drn_valid & (drn_bank == BANK);

    always @(posedge clk) begin
        if (rst || clear)
            drain_valid <= 2'b00;
        else if (drain_load && !drain_pop)
            drain_valid <= {drain_valid[0], 1'b1};
        else if (drain_pop && !drain_load)
            drain_valid <= {1'b0, drain_valid[1]};
    end

    always @(posedge clk) begin
        if (drain_pop || !drain_valid[0]) begin
            if (drain_valid[1]) begin
                drain_row_head <= drain_row_next;
                drain_tag_head <= drain_tag_next;
            end else begin
                drain_row_head <= drn_row;
                drain_tag_head <= drn_tag;
            end
        end
        if (drain_load) begin
            drain_row_next <= drn_row;
            drain_tag_next <= drn_tag;
        end
    end

    // READ-DATA ROOM
    // A read is granted only while fewer than two reads are in the macro
    // or held, counted from flops alone to keep the arbiter path short.
    reg  [1:0] slot_valid;
    reg        inflight;
    wire       read_room;

    assign read_room = ~((slot_valid[0] & slot_valid[1]) | ((slot_valid[0] | slot_valid[1]) & inflight));

    // ARBITERS
    // Writes and reads keep separate round-robin pointers and the two groups
    // take turns when both have work. A read pointer that moves only on read
    // grants stops the lowest engine from winning every time room reopens.
    wire [ENGINES-1:0] write_pick;
    wire [ENGINES:0]   read_request;    // engine reads, then the drain
    wire [ENGINES:0]   read_pick;
    wire               write_any;
    wire               read_any;
    wire               read_turn;
    reg                read_won_last;   // reads won the last contested cycle

    assign read_request = {drain_valid[0], read_pending};
    assign write_any = |write_pending;
    assign read_any = read_room & |read_request;
    assign read_turn = read_any & ~(write_any & read_won_last);

    lzd_window_arbiter #(
        .WIDTH (ENGINES)
    ) write_arbiter (
        .clk     (clk),
        .rst     (rst),
        .clear   (clear),
        .request (write_pending),
        .accept  (~read_turn),
        .grant   (write_pick)
    );

    lzd_window_arbiter #(
        .WIDTH (ENGINES + 1)
    ) read_arbiter (
        .clk     (clk),
        .rst     (rst),
        .clear   (clear),
        .request (read_request),
        .accept  (read_turn),
        .grant   (read_pick)
    );

    always @(posedge clk) begin
        if (rst || clear)
            read_won_last <= 1'b0;
        else if (write_any && read_any)
            read_won_last <= read_turn;
    end

    assign write_grant = write_pick & {ENGINES{~read_turn}};
    assign read_grant = read_pick[ENGINES-1:0] & {ENGINES{read_turn}};
    assign drain_pop = read_pick[ENGINES] & read_turn;

    // MACRO PINS
    reg [7:0]  write_row_select;
    reg [7:0]  read_row_select;
    reg [63:0] wdata_select;
    reg [2:0]  engine_select;
    reg [2:0]  tag_select;
    integer i;

    always @(*) begin
        write_row_select = 8'd0;
        read_row_select = {8{read_pick[ENGINES]}} & drain_row_head;
        wdata_select = 64'd0;
        engine_select = 3'd0;
        tag_select = 3'd0;
        for (i = 0; i < ENGINES; i = i + 1) begin
            write_row_select = write_row_select | ({8{write_pick[i]}} & write_row[8*i +: 8]);
            read_row_select = read_row_select | ({8{read_pick[i]}} & read_row[8*i +: 8]);
            wdata_select = wdata_select | ({64{write_pick[i]}} & write_data[64*i +: 64]);
            engine_select = engine_select | ({3{read_pick[i]}} & ENGINE_NUMBER[3*i +: 3]);
            tag_select = tag_select | ({3{read_pick[i]}} & read_tag[3*i +: 3]);
        end
    end

    assign sram_ce = write_any | read_any;
    assign sram_we = ~read_turn & write_any;
    assign sram_addr = read_turn ? read_row_select : write_row_select;
    assign sram_wdata = wdata_select;

    // GRANT PULSES
    reg [ENGINES-1:0] write_grant_pulse;
    reg [ENGINES-1:0] read_grant_pulse;
    reg               drain_grant_pulse;

    always @(posedge clk) begin
        if (rst || clear) begin
            write_grant_pulse <= {ENGINES{1'b0}};
            read_grant_pulse <= {ENGINES{1'b0}};
            drain_grant_pulse <= 1'b0;
        end else begin
            write_grant_pulse <= write_grant;
            read_grant_pulse <= read_grant;
            drain_grant_pulse <= drain_pop;
        end
    end

    assign eng_wr_grant = write_grant_pulse;
    assign eng_rd_grant = read_grant_pulse;
    assign drn_grant = drain_grant_pulse;

    // READ IN THE MACRO
    reg       inflight_drain;
    reg [2:0] inflight_engine;
    reg [4:0] inflight_tag;

    always @(posedge clk) begin
        if (rst || clear)
            inflight <= 1'b0;
        else
            inflight <= read_turn;
    end

    always @(posedge clk) begin
        inflight_drain <= read_pick[ENGINES];
        inflight_engine <= engine_select;
        inflight_tag <= read_pick[ENGINES] ? drain_tag_head : {2'b00, tag_select};
    end

    // READ-DATA REGISTERS
    // The macro output is captured into the reserved slot whatever the
    // arbiter does in that cycle, because it is valid for one cycle only.
    // Each slot has its own clock gate, so the macro output reaches the
    // flops without an enable mux.
    reg        slot_fill;
    reg        slot_head;
    wire [1:0]   slot_drain;
    wire [5:0]   slot_engine;
    wire [9:0]   slot_tag;
    wire [127:0] slot_data;

    always @(posedge clk) begin
        if (rst || clear) begin
            slot_valid <= 2'b00;
            slot_fill <= 1'b0;
            slot_head <= 1'b0;
        end else begin
            if (inflight) begin
                slot_valid[slot_fill] <= 1'b1;
                slot_fill <= ~slot_fill;
            end
            if (held_taken) begin
                slot_valid[slot_head] <= 1'b0;
                slot_head <= ~slot_head;
            end
        end
    end

    genvar s;
    generate
        for (s = 0; s < 2; s = s + 1) begin : slot
            localparam [0:0] INDEX = s;

            wire       load;
            wire       gated_clk;
            reg        drain;
            reg [2:0]  engine;
            reg [4:0]  tag;
            reg [63:0] data;

            assign load = inflight & (slot_fill == INDEX);

            lzd_clock_gate gate (
                .clk         (clk),
                .enable      (load),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                drain <= inflight_drain;
                engine <= inflight_engine;
                tag <= inflight_tag;
                data <= sram_rdata;
            end

            assign slot_drain[s] = drain;
            assign slot_engine[3*s +: 3] = engine;
            assign slot_tag[5*s +: 5] = tag;
            assign slot_data[64*s +: 64] = data;
        end
    endgenerate

    assign held_valid = slot_valid[slot_head];
    assign held_drain = slot_drain[slot_head];
    assign held_engine = slot_head ? slot_engine[5:3] : slot_engine[2:0];
    assign held_tag = slot_head ? slot_tag[9:5] : slot_tag[4:0];
    assign held_data = slot_head ? slot_data[127:64] : slot_data[63:0];

endmodule

// Drain read requests, four chunk words a cycle over the four lanes, with bank credits.
module lzd_placement_request (
    input         clk,
    input         rst,
    input         clear,

    input         chunk_valid,
    input  [2:0]  chunk_engine,
    input  [11:0] chunk_last,     // index of the chunk's last byte
    output        chunk_take,

    input  [7:0]  row_free,       // reorder rows that can take a new group
    output        row_allocate,
    output [2:0]  allocate_row,

    input  [11:0] drn_grant,
    output [3:0]  drn_valid,
    output [15:0] drn_bank,
    output [31:0] drn_row,
    output [19:0] drn_tag
);

    // GROUP SEQUENCER
    // A group is four consecutive chunk words. Slots start on a bank that is a
    // multiple of four, so word 4k+i always goes to lane i, and the four words
    // of a group share one row.
    reg       active;
    reg [6:0] group;
    reg [6:0] last_group;
    reg [3:0] last_lanes;
    reg [1:0] bank_set;             // banks 4*bank_set to 4*bank_set+3
    reg [7:0] row;

    reg [1:0] start_set;
    reg [7:0] start_row;

    always @(*) begin
        case (chunk_engine)
            3'd1: begin start_set = 2'd2; start_row = 8'd42;  end
            3'd2: begin start_set = 2'd1; start_row = 8'd85;  end
            3'd3: begin start_set = 2'd0; start_row = 8'd128; end
            3'd4: begin start_set = 2'd2; start_row = 8'd170; end
            3'd5: begin start_set = 2'd1; start_row = 8'd213; end
            default: begin start_set = 2'd0; start_row = 8'd0; end
        endcase
    end

    wire [8:0]  words_minus_one = chunk_last[11:3];
    wire        unused_last = &{1'b0, chunk_last[2:0]};

    reg [3:0] start_lanes;

    always @(*) begin
        case (words_minus_one[1:0])
            2'd0: start_lanes = 4'b0001;
            2'd1: start_lanes = 4'b0011;
            2'd2: start_lanes = 4'b0111;
            default: start_lanes = 4'b1111;
        endcase
    end

    wire       final_group = group == last_group;
    wire [3:0] need = final_group ? last_lanes : 4'b1111;
    wire [3:0] lane_space;
    wire       step = active && row_free[group[2:0]] && (&lane_space);

    // The next chunk is taken in the cycle of the last group of the current one
    assign chunk_take = (!active || (step && final_group)) && chunk_valid;
    assign row_allocate = step;
    assign allocate_row = group[2:0];

    always @(posedge clk) begin
        if (rst | clear)
            active <= 1'b0;
        else if (chunk_take)
            active <= 1'b1;
        else if (step && final_group)
            active <= 1'b0;
    end

    always @(posedge clk) begin
        if (chunk_take) begin
            group <= 7'd0;
            last_group <= words_minus_one[8:2];
            last_lanes <= start_lanes;
            bank_set <= start_set;
            row <= start_row;
        end else if (step) begin
            group <= group + 7'd1;
            bank_set <= (bank_set == 2'd2) ? 2'd0 : bank_set + 2'd1;
            row <= row + {7'd0, bank_set == 2'd2};
        end
    end

    // BANK CREDITS
    // Two drain entries at each bank. A credit is taken when a request is sent
    // and returned on the bank's grant pulse.
    wire [11:0] bank_issue;
    wire [23:0] credit_flat;

    genvar b;
    generate
        for (b = 0; b < 12; b = b + 1) begin : bank_credit
            reg [1:0] credit;

            always @(posedge clk) begin
                if (rst | clear)
                    credit <= 2'd2;
                else
                    credit <= credit - {1'b0, bank_issue[b]} + {1'b0, drn_grant[b]};
            end

            assign credit_flat[2*b +: 2] = credit;
        end
    endgenerate

    // LANES
    // Each lane has a two-entry queue. A new request goes straight to the
    // lane's output register when the queue is empty and the bank has credit.
    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : lane
            localparam [1:0] LANE = i;

            reg [12:0] entry [0:1];     // bank set, row, group
            reg        read_pointer;
            reg        write_pointer;
            reg [1:0]  count;
            reg        out_valid;
            reg [1:0]  out_set;
            reg [7:0]  out_row;
            reg [2:0]  out_group;

            wire        queued = count != 2'd0;
            wire        fresh = step && need[i];
            wire [12:0] fresh_entry = {bank_set, row, group[2:0]};
            wire [12:0] candidate = queued ? entry[read_pointer] : fresh_entry;
            wire [1:0]  candidate_set = candidate[12:11];

            reg credit_ok;

            always @(*) begin
                case (candidate_set)
                    2'd0: credit_ok = credit_flat[2*i +: 2] != 2'd0;
                    2'd1: credit_ok = credit_flat[2*(i+4) +: 2] != 2'd0;
                    default: credit_ok = credit_flat[2*(i+8) +: 2] != 2'd0;
                endcase
            end

            wire send = (queued | fresh) & credit_ok;
            wire pop = send & queued;
            wire keep = fresh & ~(send & ~queued);

            assign lane_space[i] = count != 2'd2;
            assign bank_issue[i] = send && candidate_set == 2'd0;
            assign bank_issue[i+4] = send && candidate_set == 2'd1;
            assign bank_issue[i+8] = send && candidate_set == 2'd2;

            always @(posedge clk) begin
                if (keep)
                    entry[write_pointer] <= fresh_entry;
            end

            always @(posedge clk) begin
                if (rst | clear) begin
                    read_pointer <= 1'b0;
                    write_pointer <= 1'b0;
                    count <= 2'd0;
                    out_valid <= 1'b0;
                end else begin
                    read_pointer <= read_pointer ^ pop;
                    write_pointer <= write_pointer ^ keep;
                    count <= count + {1'b0, keep} - {1'b0, pop};
                    out_valid <= send;
                end
            end

            always @(posedge clk) begin
                if (send) begin
                    out_set <= candidate_set;
                    out_row <= candidate[10:3];
                    out_group <= candidate[2:0];
                end
            end

            assign drn_valid[i] = out_valid;
            assign drn_bank[4*i +: 4] = {out_set, LANE};
            assign drn_row[8*i +: 8] = out_row;
            assign drn_tag[5*i +: 5] = {out_group, LANE};
        end
    endgenerate

endmodule

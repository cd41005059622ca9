// Chunk queue in stream order with a finished-chunk count for each engine.
module lzd_placement_queue #(
    parameter ENGINES = 6
) (
    input                clk,
    input                rst,
    input                clear,

    input                push,
    input  [2:0]         push_engine,
    input  [12:0]        push_length,
    output               push_ready,
    input  [ENGINES-1:0] chunk_done,

    output               issue_valid,   // entry at the issue pointer is finished
    output [2:0]         issue_engine,
    output [11:0]        issue_last,    // index of the chunk's last byte
    input                issue_take,

    output               retire_valid,  // head entry already taken for issue
    output [2:0]         retire_engine,
    output [11:0]        retire_last,
    output               retire_single, // chunk fits in one group of four words
    output               follow_valid,  // entry after the head already taken for issue
    output [2:0]         follow_engine,
    output [11:0]        follow_last,
    output               follow_single,
    input                retire_pop,

    output               empty
);

    // STORAGE
    // Entries keep the length less one and a one-group flag, worked out at
    // the push, to keep the arithmetic off the read paths.
    reg [15:0] entry [0:15];        // single, last byte, engine

    wire [11:0] push_last = push_length[11:0] - 12'd1;   // 4096 wraps to 4095
    wire        push_single = push_last[11:5] == 7'd0;
    wire        unused_length = &{1'b0, push_length[12]};

    reg [4:0] tail;
    reg [4:0] issue_pointer;
    reg [4:0] head;
    reg [3:0] follow;
    reg       ready;

    always @(posedge clk) begin
        if (push)
            entry[tail[3:0]] <= {push_single, push_last, push_engine};
    end

    // POINTERS
    wire [4:0] count = tail - head;
    wire [4:0] count_next = count + {4'd0, push} - {4'd0, retire_pop};
    wire [4:0] taken_count = issue_pointer - head;

    always @(posedge clk) begin
        if (rst | clear) begin
            tail <= 5'd0;
            issue_pointer <= 5'd0;
            head <= 5'd0;
            follow <= 4'd1;
            ready <= 1'b0;
        end else begin
            tail <= tail + {4'd0, push};
            issue_pointer <= issue_pointer + {4'd0, issue_take};
            head <= head + {4'd0, retire_pop};
            follow <= follow + {3'd0, retire_pop};
            // One entry of margin, so that a push decided from last cycle's ready still fits
            ready <= count_next <= 5'd14;
        end
    end

    assign push_ready = ready;
    assign empty = head == tail;

    // FINISHED CHUNKS PER ENGINE
    wire [7:0] engine_finished;

    genvar e;
    generate
        for (e = 0; e < 8; e = e + 1) begin : finished_count
            if (e < ENGINES) begin : present
                reg [1:0] count_done;
                wire taken = issue_take && (issue_engine == e);

                always @(posedge clk) begin
                    if (rst | clear)
                        count_done <= 2'd0;
                    else
                        count_done <= count_done + {1'b0, chunk_done[e]} - {1'b0, taken};
                end

                assign engine_finished[e] = count_done != 2'd0;
            end else begin : absent
                assign engine_finished[e] = 1'b0;
            end
        end
    endgenerate

    // READ PORTS
    wire [15:0] issue_entry = entry[issue_pointer[3:0]];
    wire [15:0] retire_entry = entry[head[3:0]];
    wire [15:0] follow_entry = entry[follow];
    wire        unused_issue = &{1'b0, issue_entry[15]};

    assign issue_engine = issue_entry[2:0];
    assign issue_last = issue_entry[14:3];
    assign issue_valid = (issue_pointer != tail) && engine_finished[issue_engine];

    assign retire_engine = retire_entry[2:0];
    assign retire_last = retire_entry[14:3];
    assign retire_single = retire_entry[15];
    assign retire_valid = head != issue_pointer;

    assign follow_engine = follow_entry[2:0];
    assign follow_last = follow_entry[14:3];
    assign follow_single = follow_entry[15];
    assign follow_valid = taken_count > 5'd1;

endmodule

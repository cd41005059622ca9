// Two-beat staging buffer that feeds one engine's FIFOs a word a cycle.
module lzd_input_staging (
    input          clk,
    input          rst,
    input          clear,
    input          write,
    input          write_cmd,
    input  [1:0]   write_first,         // first valid word of the beat
    input  [1:0]   write_last,          // last valid word of the beat
    input  [255:0] write_data,
    output         room,
    output         fifo_valid,
    output         fifo_cmd,
    output [63:0]  fifo_data
);

    reg  [1:0]   slot_valid;
    reg  [1:0]   slot_cmd;
    reg  [1:0]   slot_word [0:1];       // next word to send
    reg  [1:0]   slot_last [0:1];
    reg  [255:0] slot_data [0:1];
    reg          write_slot;
    reg          read_slot;

    reg          out_valid;
    reg          out_cmd;
    reg  [63:0]  out_data;

    assign room = ~slot_valid[write_slot];

    // BEAT WRITE
    always @(posedge clk) begin
        if (write) begin
            slot_cmd[write_slot] <= write_cmd;
            slot_last[write_slot] <= write_last;
            slot_data[write_slot] <= write_data;
        end
    end

    // WORD READ
    wire         send = slot_valid[read_slot];
    wire [1:0]   send_word = slot_word[read_slot];
    wire         send_end = send_word == slot_last[read_slot];
    wire [255:0] send_beat = slot_data[read_slot];

    always @(posedge clk) begin
        if (rst | clear) begin
            slot_valid <= 2'b00;
            write_slot <= 1'b0;
            read_slot <= 1'b0;
        end else begin
            if (write) begin
                slot_valid[write_slot] <= 1'b1;
                slot_word[write_slot] <= write_first;
                write_slot <= ~write_slot;
            end
            if (send) begin
                if (send_end) begin
                    slot_valid[read_slot] <= 1'b0;
                    read_slot <= ~read_slot;
                end else begin
                    slot_word[read_slot] <= send_word + 2'd1;
                end
            end
        end
    end

    // FIFO WORD REGISTER
    always @(posedge clk) begin
        if (rst | clear) begin
            out_valid <= 1'b0;
            out_cmd <= 1'b0;
        end else begin
            out_valid <= send;
            out_cmd <= send & slot_cmd[read_slot];
        end
    end

    always @(posedge clk) begin
        out_data <= send_beat[64*send_word +: 64];
    end

    assign fifo_valid = out_valid;
    assign fifo_cmd = out_cmd;
    assign fifo_data = out_data;

endmodule

// Literal aligner that shows the next eight literal bytes from lane 0.
module lzd_engine_literal (
    input              clk,
    input              data_clk,
    input              rst,
    input              clear,
    input              start,
    input      [255:0] ring,
    input              capture,
    input              advance,
    input      [3:0]   take,
    output             release_word,
    output reg [63:0]  view,
    output reg [3:0]   view_count       // valid bytes of view, 0 to 8
);

    reg [4:0] index;                    // ring byte of view lane 0
    reg [5:0] avail;                    // ring bytes from index on

    // Sums are formed before the late advance signal picks one of them
    wire [4:0] index_taken = index + {1'b0, take};
    wire [5:0] avail_taken = avail - {2'd0, take};
    wire       crossing = ({1'b0, index[2:0]} + take) >= 4'd8;
    wire [4:0] index_next = advance ? index_taken : index;
    wire [5:0] avail_left = advance ? avail_taken : avail;

    assign release_word = advance & crossing;

    // The view is taken from the ring as it stands, so a word captured in
    // this cycle is counted from the next cycle on.
    wire [511:0] ring_twice = {ring, ring};
    wire [63:0]  ring_shifted = ring_twice[{1'b0, index_next, 3'b000} +: 64];

    always @(posedge clk) begin
        if (rst | clear | start) begin
            index <= 5'd0;
            avail <= 6'd0;
            view_count <= 4'd0;
        end else begin
            index <= index_next;
            avail <= avail_left + {2'd0, capture, 3'b000};
            view_count <= (avail_left[5:3] != 3'd0) ? 4'd8 : {1'b0, avail_left[2:0]};
        end
    end

    always @(posedge data_clk) begin
        view <= ring_shifted[63:0];
    end

endmodule

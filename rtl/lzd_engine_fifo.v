// Pointers and read-ahead ring of one engine stream FIFO.
module lzd_engine_fifo #(
    parameter ADDR_BITS = 7,
    parameter RING_BITS = 2             // ring of 2 ** RING_BITS words
) (
    input                  clk,
    input                  data_clk,
    input                  rst,
    input                  clear,
    input                  halt,
    input                  fill_valid,
    input  [63:0]          fill_data,
    output                 mem_wen,
    output [ADDR_BITS-1:0] mem_waddr,
    output [63:0]          mem_wdata,
    output                 mem_ren,
    output [ADDR_BITS-1:0] mem_raddr,
    input  [63:0]          mem_rdata,
    input                  start,
    input  [12:0]          length,          // stream bytes of the new chunk
    input                  release_word,
    output                 capture,
    output                 pop,
    output [64*(1<<RING_BITS)-1:0] ring
);

    reg [ADDR_BITS-1:0] write_ptr;
    reg [ADDR_BITS-1:0] read_ptr;
    reg [ADDR_BITS:0]   stored;             // written, not yet read
    reg [9:0]           left;               // chunk words not yet read
    localparam RING_WORDS = 1 << RING_BITS;

    reg [RING_BITS:0]   held;               // ring words read, not yet released
    reg                 capture_q;
    reg [RING_BITS-1:0] slot;
    reg [63:0]          ring_word [0:RING_WORDS-1];

    wire [9:0]  length_words = length[12:3] + {9'd0, length[2:0] != 3'd0};
    wire        fetch = ~halt & (left != 10'd0) & (stored != {(ADDR_BITS+1){1'b0}}) & ~held[RING_BITS];

    // WRITE SIDE
    always @(posedge clk) begin
        if (rst | clear)
            write_ptr <= {ADDR_BITS{1'b0}};
        else if (fill_valid)
            write_ptr <= write_ptr + 1'b1;
    end

    // READ SIDE
    always @(posedge clk) begin
        if (rst | clear) begin
            read_ptr <= {ADDR_BITS{1'b0}};
            stored <= {(ADDR_BITS+1){1'b0}};
            left <= 10'd0;
            held <= {(RING_BITS+1){1'b0}};
            capture_q <= 1'b0;
            slot <= {RING_BITS{1'b0}};
        end else begin
            if (fetch)
                read_ptr <= read_ptr + 1'b1;
            if (fill_valid & ~fetch)
                stored <= stored + 1'b1;
            else if (fetch & ~fill_valid)
                stored <= stored - 1'b1;
            capture_q <= fetch;

            // Every word of a chunk is read before the next chunk starts
            if (start) begin
                left <= length_words;
                held <= {(RING_BITS+1){1'b0}};
                slot <= {RING_BITS{1'b0}};
            end else begin
                if (fetch)
                    left <= left - 1'b1;
                if (fetch & ~release_word)
                    held <= held + 1'b1;
                else if (release_word & ~fetch)
                    held <= held - 1'b1;
                if (capture_q)
                    slot <= slot + 1'b1;
            end
        end
    end

    // RING
    always @(posedge data_clk) begin
        if (capture_q)
            ring_word[slot] <= mem_rdata;
    end

    assign mem_wen = fill_valid;
    assign mem_waddr = write_ptr;
    assign mem_wdata = fill_data;
    assign mem_ren = fetch;
    assign mem_raddr = read_ptr;
    assign capture = capture_q;
    assign pop = capture_q;
    genvar word;

    generate
        for (word = 0; word < RING_WORDS; word = word + 1) begin : ring_out
            assign ring[64*word +: 64] = ring_word[word];
        end
    endgenerate

endmodule

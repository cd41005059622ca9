// Round-robin arbiter with a registered rotating priority mask.
module lzd_window_arbiter #(
    parameter WIDTH = 13
) (
    input              clk,
    input              rst,
    input              clear,
    input  [WIDTH-1:0] request,
    input              accept,      // the grant is used this cycle
    output [WIDTH-1:0] grant
);

    reg  [WIDTH-1:0] after_last;    // requesters above the last winner
    wire [WIDTH-1:0] masked_request;
    wire [WIDTH-1:0] masked_grant;
    wire [WIDTH-1:0] plain_grant;
    wire [WIDTH-1:0] after_grant;

    assign masked_request = request & after_last;

    // PRIORITY PICKS
    // Each bit looks at all lower bits at once, so the pick is a flat
    // OR tree rather than a ripple chain.
    genvar i;
    generate
        for (i = 0; i < WIDTH; i = i + 1) begin : pick
            if (i == 0) begin : lowest
                assign masked_grant[i] = masked_request[i];
                assign plain_grant[i] = request[i];
                assign after_grant[i] = 1'b0;
            end else begin : upper
                assign masked_grant[i] = masked_request[i] & ~|masked_request[i-1:0];
                assign plain_grant[i] = request[i] & ~|request[i-1:0];
                assign after_grant[i] = |grant[i-1:0];
            end
        end
    endgenerate

    assign grant = (|masked_request) ? masked_grant : plain_grant;

    // PRIORITY MASK
    always @(posedge clk) begin
        if (rst || clear)
            after_last <= {WIDTH{1'b0}};
        else if (accept && |request)
            after_last <= after_grant;
    end

endmodule

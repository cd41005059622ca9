// Two-flop synchronizer for a level signal.
module lzd_sync (
    input  clk,
    input  rst,
    input  d,
    output q
);

    reg first;
    reg second;

    always @(posedge clk) begin
        if (rst) begin
            first <= 1'b0;
            second <= 1'b0;
        end else begin
            first <= d;
            second <= first;
        end
    end

    assign q = second;

endmodule

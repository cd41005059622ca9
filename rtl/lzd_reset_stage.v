// Local copy of the synchronized reset for one unit.
module lzd_reset_stage (
    input      clk,
    input      rst_in,
    output reg rst_out
);

    always @(posedge clk)
        rst_out <= rst_in;

endmodule

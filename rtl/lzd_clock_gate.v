// Latch-based clock gate, mapped to ICGx1 in synthesis.
module lzd_clock_gate (
    input  clk,
    input  enable,
    input  test_enable,
    output gated_clk
);

    reg enable_latched;

    always @(*) begin
        if (!clk)
            enable_latched = enable | test_enable;
    end

    assign gated_clk = clk & enable_latched;

endmodule

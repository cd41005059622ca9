// Reset synchronizer: asynchronous assertion, release after three clock edges.
module lzd_reset_sync (
    input  clk,
    input  rst_n_async,
    input  scan_mode,
    output rst
);

    reg [2:0] stages;

    always @(posedge clk or negedge rst_n_async) begin
        if (!rst_n_async)
            stages <= 3'b000;
        else
            stages <= {stages[1:0], 1'b1};
    end

    // Scan shift must not reset the logic it shifts through
    assign rst = ~(stages[2] | scan_mode);

endmodule

// Simulation model of the single-port 256x64 macro.
module fakeram_256x64 (
    input             clk,
    input             ce_in,
    input             we_in,
    input      [7:0]  addr_in,
    input      [63:0] wd_in,
    output reg [63:0] rd_out
);

    reg [63:0] mem [0:255];

    // Output is defined only in the cycle after a read; otherwise it shows
    // a scrambled word so that a reader that holds on to it is caught.
    always @(posedge clk) begin
        if (ce_in && we_in) begin
            mem[addr_in] <= wd_in;
            rd_out <= ~wd_in ^ 64'h5a5a_a5a5_3c3c_c3c3;
        end else if (ce_in) begin
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {rd_out[31:0], ~rd_out[63:32]};
        end
    end

endmodule

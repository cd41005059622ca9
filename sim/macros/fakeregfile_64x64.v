// Simulation model of the two-port 64x64 register file macro.
module fakeregfile_64x64 (
    input             wclk,
    input             wen_in,
    input      [5:0]  waddr_in,
    input      [63:0] wdata_in,
    input      [63:0] wmask_in,
    input             rclk,
    input             ren_in,
    input      [5:0]  raddr_in,
    output reg [63:0] rdata_out
);

    reg [63:0] mem [0:63];

    always @(posedge wclk) begin
        if (wen_in)
            mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end

    // Read data is defined only in the cycle after a read
    always @(posedge rclk) begin
        if (ren_in)
            rdata_out <= mem[raddr_in];
        else
            rdata_out <= {rdata_out[31:0], ~rdata_out[63:32]};
    end

endmodule

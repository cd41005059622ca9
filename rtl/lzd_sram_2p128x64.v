// Literal FIFO wrapper around the two-port 128x64 register file macro.
module lzd_sram_2p128x64 (
    input         clk,
    input         wen,
    input  [6:0]  waddr,
    input  [63:0] wdata,
    input         ren,
    input  [6:0]  raddr,
    output [63:0] rdata
);

    // Whole words only, so the write mask is tied on
    fakeregfile_128x64 macro (
        .wclk      (clk),
        .wen_in    (wen),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  ({64{1'b1}}),
        .rclk      (clk),
        .ren_in    (ren),
        .raddr_in  (raddr),
        .rdata_out (rdata)
    );

endmodule

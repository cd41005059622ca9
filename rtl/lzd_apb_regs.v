// APB3 slave and the pclk half of the register crossing.
module lzd_apb_regs (
    input         clk,
    input         rst,
    input         aclk_in_reset,
    input         psel,
    input         penable,
    input         pwrite,
    input  [11:0] paddr,
    input  [31:0] pwdata,
    output [31:0] prdata,
    output        pready,
    output        pslverr,
    output        xreq,
    output        xwrite,
    output [11:0] xaddr,
    output [31:0] xwdata,
    input         xack,
    input  [31:0] xrdata,
    input         xerr
);

    localparam [1:0] STATE_IDLE    = 2'd0;
    localparam [1:0] STATE_REQUEST = 2'd1;
    localparam [1:0] STATE_REPLY   = 2'd2;
    localparam [1:0] STATE_RELEASE = 2'd3;

    // SYNCHRONIZERS
    wire ack;
    wire far_reset;

    // Both synchronizers stay out of reset, so they hold the real levels as
    // soon as reset ends.
    lzd_sync ack_sync (
        .clk (clk),
        .rst (1'b0),
        .d   (xack),
        .q   (ack)
    );

    lzd_sync reset_sync (
        .clk (clk),
        .rst (1'b0),
        .d   (aclk_in_reset),
        .q   (far_reset)
    );

    reg [1:0]  state;
    reg        request_q;
    reg        write_q;
    reg [11:0] addr_q;
    reg [31:0] wdata_q;
    reg        ready_q;
    reg        slverr_q;
    reg [31:0] rdata_q;

    // The crossing starts only in the access phase and never while the last
    // reply is still on the bus, so each transfer is forwarded once.
    wire access = psel & penable & ~ready_q;

    // ACCESS SEQUENCE
    // While the aclk side is in reset an access is answered with an error at
    // once, and a request already raised is withdrawn the same way.
    always @(posedge clk) begin
        if (rst) begin
            state <= STATE_RELEASE;
            request_q <= 1'b0;
            ready_q <= 1'b0;
            slverr_q <= 1'b0;
        end else begin
            ready_q <= 1'b0;
            slverr_q <= 1'b0;
            case (state)
                STATE_IDLE: begin
                    if (access & far_reset) begin
                        ready_q <= 1'b1;
                        slverr_q <= 1'b1;
                    end else if (access & ~ack) begin
                        state <= STATE_REQUEST;
                        request_q <= 1'b1;
                    end
                end
                STATE_REQUEST: begin
                    if (far_reset) begin
                        state <= STATE_RELEASE;
                        request_q <= 1'b0;
                        ready_q <= 1'b1;
                        slverr_q <= 1'b1;
                    end else if (ack) begin
                        state <= STATE_REPLY;
                        request_q <= 1'b0;
                    end
                end
                STATE_REPLY: begin
                    state <= STATE_RELEASE;
                    ready_q <= 1'b1;
                    slverr_q <= xerr;
                end
                default: begin
                    if (~ack)
                        state <= STATE_IDLE;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (access & (state == STATE_IDLE)) begin
            write_q <= pwrite;
            addr_q <= paddr;
            wdata_q <= pwdata;
        end
    end

    always @(posedge clk) begin
        if (rst)
            rdata_q <= 32'd0;
        else if (state == STATE_REPLY)
            rdata_q <= xrdata;
        else if (ready_q)
            rdata_q <= 32'd0;
    end

    assign prdata = rdata_q;
    assign pready = ready_q;
    assign pslverr = slverr_q;
    assign xreq = request_q;
    assign xwrite = write_q;
    assign xaddr = addr_q;
    assign xwdata = wdata_q;

endmodule

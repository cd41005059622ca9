// Four-state reset check: no control output may be unknown after reset.
`timescale 1ns/1ps
module fourstate_tb;

    reg aclk = 1'b0;
    reg pclk = 1'b0;
    reg aresetn = 1'b0;
    reg presetn = 1'b0;

    wire        rd_axi_arvalid;
    wire [39:0] rd_axi_araddr;
    wire [7:0]  rd_axi_arlen;
    wire [2:0]  rd_axi_arsize;
    wire [1:0]  rd_axi_arburst;
    wire [3:0]  rd_axi_arid;
    wire        rd_axi_rready;
    wire        wr_axi_awvalid;
    wire [39:0] wr_axi_awaddr;
    wire [7:0]  wr_axi_awlen;
    wire [2:0]  wr_axi_awsize;
    wire [1:0]  wr_axi_awburst;
    wire [3:0]  wr_axi_awid;
    wire        wr_axi_wvalid;
    wire [255:0] wr_axi_wdata;
    wire [31:0] wr_axi_wstrb;
    wire        wr_axi_wlast;
    wire        wr_axi_bready;
    wire [31:0] apb_prdata;
    wire        apb_pready;
    wire        apb_pslverr;
    wire        irq;
    wire [15:0] scan_out;

    lacewing dut (
        .aclk           (aclk),
        .aresetn        (aresetn),
        .pclk           (pclk),
        .presetn        (presetn),
        .rd_axi_arvalid (rd_axi_arvalid),
        .rd_axi_arready (1'b0),
        .rd_axi_araddr  (rd_axi_araddr),
        .rd_axi_arlen   (rd_axi_arlen),
        .rd_axi_arsize  (rd_axi_arsize),
        .rd_axi_arburst (rd_axi_arburst),
        .rd_axi_arid    (rd_axi_arid),
        .rd_axi_rvalid  (1'b0),
        .rd_axi_rready  (rd_axi_rready),
        .rd_axi_rdata   (256'd0),
        .rd_axi_rresp   (2'd0),
        .rd_axi_rlast   (1'b0),
        .rd_axi_rid     (4'd0),
        .wr_axi_awvalid (wr_axi_awvalid),
        .wr_axi_awready (1'b0),
        .wr_axi_awaddr  (wr_axi_awaddr),
        .wr_axi_awlen   (wr_axi_awlen),
        .wr_axi_awsize  (wr_axi_awsize),
        .wr_axi_awburst (wr_axi_awburst),
        .wr_axi_awid    (wr_axi_awid),
        .wr_axi_wvalid  (wr_axi_wvalid),
        .wr_axi_wready  (1'b0),
        .wr_axi_wdata   (wr_axi_wdata),
        .wr_axi_wstrb   (wr_axi_wstrb),
        .wr_axi_wlast   (wr_axi_wlast),
        .wr_axi_bvalid  (1'b0),
        .wr_axi_bready  (wr_axi_bready),
        .wr_axi_bresp   (2'd0),
        .wr_axi_bid     (4'd0),
        .apb_psel       (1'b0),
        .apb_penable    (1'b0),
        .apb_pwrite     (1'b0),
        .apb_paddr      (12'd0),
        .apb_pwdata     (32'd0),
        .apb_prdata     (apb_prdata),
        .apb_pready     (apb_pready),
        .apb_pslverr    (apb_pslverr),
        .irq            (irq),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .scan_in        (16'd0),
        .scan_out       (scan_out)
    );

    always #0.5 aclk = ~aclk;
    always #5 pclk = ~pclk;

    // CONTROL OUTPUTS
    wire [10:0] control = {rd_axi_arvalid, rd_axi_rready, wr_axi_awvalid,
                           wr_axi_wvalid, wr_axi_wlast, wr_axi_bready,
                           apb_pready, apb_pslverr, irq, scan_out[0], scan_out[15]};

    integer cycle;
    integer failures;

    initial begin
        failures = 0;
        #40;
        aresetn = 1'b1;
        presetn = 1'b1;

        // Three synchronizer edges, then every later cycle is checked
        #40;
        for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
            @(posedge aclk);
            #0.1;
            if (^control === 1'bx) begin
                failures = failures + 1;
                if (failures < 10)
                    $display("FOURSTATE unknown control output %b at %0t", control, $time);
            end
        end

        if (failures == 0)
            $display("FOURSTATE PASS");
        else
            $display("FOURSTATE FAIL %0d cycles with an unknown control output", failures);
        $finish;
    end

endmodule

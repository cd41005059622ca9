// Lacewing-LZD streaming LZ decompression block.
module lacewing #(
    parameter ENGINES = 4,
    parameter DELTA = 0
) (
    input          aclk,
    input          pclk,
    input          aresetn,
    input          presetn,

    output         rd_axi_arvalid,
    input          rd_axi_arready,
    output [39:0]  rd_axi_araddr,
    output [7:0]   rd_axi_arlen,
    output [2:0]   rd_axi_arsize,
    output [1:0]   rd_axi_arburst,
    output [3:0]   rd_axi_arid,
    input          rd_axi_rvalid,
    output         rd_axi_rready,
    input  [255:0] rd_axi_rdata,
    input  [1:0]   rd_axi_rresp,
    input          rd_axi_rlast,
    input  [3:0]   rd_axi_rid,

    output         wr_axi_awvalid,
    input          wr_axi_awready,
    output [39:0]  wr_axi_awaddr,
    output [7:0]   wr_axi_awlen,
    output [2:0]   wr_axi_awsize,
    output [1:0]   wr_axi_awburst,
    output [3:0]   wr_axi_awid,
    output         wr_axi_wvalid,
    input          wr_axi_wready,
    output [255:0] wr_axi_wdata,
    output [31:0]  wr_axi_wstrb,
    output         wr_axi_wlast,
    input          wr_axi_bvalid,
    output         wr_axi_bready,
    input  [1:0]   wr_axi_bresp,
    input  [3:0]   wr_axi_bid,

    input          apb_psel,
    input          apb_penable,
    input          apb_pwrite,
    input  [11:0]  apb_paddr,
    input  [31:0]  apb_pwdata,
    output [31:0]  apb_prdata,
    output         apb_pready,
    output         apb_pslverr,

    output         irq,

    input          scan_en,
    input          scan_mode,
    input  [15:0]  scan_in,
    output [15:0]  scan_out
);

    localparam E = ENGINES;

    // RESETS
    wire rst;
    wire prst;

    lzd_reset_sync areset_sync (
        .clk         (aclk),
        .rst_n_async (aresetn),
        .scan_mode   (scan_mode),
        .rst         (rst)
    );

    // The window and each engine take the reset through a register of their
    // own, so that no reset net spans the die. They enter and leave reset one
    // cycle after the units that drive the ports, which start no job then.
    wire rst_window;

    lzd_reset_stage window_reset (
        .clk     (aclk),
        .rst_in  (rst),
        .rst_out (rst_window)
    );

    lzd_reset_sync preset_sync (
        .clk         (pclk),
        .rst_n_async (presetn),
        .scan_mode   (scan_mode),
        .rst         (prst)
    );

    // Chains are stitched after synthesis, so the scan ports are placeholders
    // here.
    wire unused_scan_in = |scan_in;
    assign scan_out = 16'd0;

    // REGISTER CROSSING
    wire        xreq;
    wire        xwrite;
    wire [11:0] xaddr;
    wire [31:0] xwdata;
    wire        xack;
    wire [31:0] xrdata;
    wire        xerr;

    lzd_apb_regs apb (
        .clk           (pclk),
        .rst           (prst),
        .aclk_in_reset (rst),
        .psel          (apb_psel),
        .penable       (apb_penable),
        .pwrite        (apb_pwrite),
        .paddr         (apb_paddr),
        .pwdata        (apb_pwdata),
        .prdata        (apb_prdata),
        .pready        (apb_pready),
        .pslverr       (apb_pslverr),
        .xreq          (xreq),
        .xwrite        (xwrite),
        .xaddr         (xaddr),
        .xwdata        (xwdata),
        .xack          (xack),
        .xrdata        (xrdata),
        .xerr          (xerr)
    );

    // JOB CONTROL
    wire         clear;
    wire         job_start;
    wire [39:0]  job_src_addr;
    wire [31:0]  job_src_len;
    wire [39:0]  job_dst_addr;
    wire         stop;
    wire         src_done;
    wire         in_idle;
    wire         r_error;
    wire         header_error;
    wire         short_source;
    wire         job_done;
    wire         pl_idle;
    wire         b_error;
    wire [E-1:0] eng_error;

    lzd_regfile #(
        .ENGINES (E),
        .DELTA   (DELTA)
    ) regfile (
        .clk          (aclk),
        .rst          (rst),
        .xreq         (xreq),
        .xwrite       (xwrite),
        .xaddr        (xaddr),
        .xwdata       (xwdata),
        .xack         (xack),
        .xrdata       (xrdata),
        .xerr         (xerr),
        .clear        (clear),
        .job_start    (job_start),
        .job_src_addr (job_src_addr),
        .job_src_len  (job_src_len),
        .job_dst_addr (job_dst_addr),
        .stop         (stop),
        .src_done     (src_done),
        .in_idle      (in_idle),
        .r_error      (r_error),
        .header_error (header_error),
        .short_source (short_source),
        .job_done     (job_done),
        .pl_idle      (pl_idle),
        .b_error      (b_error),
        .eng_error    (eng_error),
        .irq          (irq)
    );

    // INPUT UNIT
    wire [E-1:0]    chunk_valid;
    wire [E*13-1:0] chunk_out_len;
    wire [E*13-1:0] chunk_lit_len;
    wire [E*13-1:0] chunk_cmd_len;
    wire [E-1:0]    chunk_delta;
    wire [E-1:0]    chunk_ready;
    wire [E-1:0]    fifo_valid;
    wire [E-1:0]    fifo_cmd;
    wire [E*64-1:0] fifo_data;
    wire [E-1:0]    lit_pop;
    wire [E-1:0]    cmd_pop;
    wire            cq_push;
    wire [2:0]      cq_engine;
    wire [12:0]     cq_len;
    wire            cq_ready;

    lzd_input #(
        .ENGINES (E),
        .DELTA   (DELTA)
    ) input_unit (
        .clk           (aclk),
        .rst           (rst),
        .clear         (clear),
        .job_start     (job_start),
        .job_src_addr  (job_src_addr),
        .job_src_len   (job_src_len),
        .stop          (stop),
        .src_done      (src_done),
        .idle          (in_idle),
        .r_error       (r_error),
        .header_error  (header_error),
        .short_source  (short_source),
        .arvalid       (rd_axi_arvalid),
        .arready       (rd_axi_arready),
        .araddr        (rd_axi_araddr),
        .arlen         (rd_axi_arlen),
        .arsize        (rd_axi_arsize),
        .arburst       (rd_axi_arburst),
        .arid          (rd_axi_arid),
        .rvalid        (rd_axi_rvalid),
        .rready        (rd_axi_rready),
        .rdata         (rd_axi_rdata),
        .rresp         (rd_axi_rresp),
        .rlast         (rd_axi_rlast),
        .rid           (rd_axi_rid),
        .chunk_valid   (chunk_valid),
        .chunk_out_len (chunk_out_len),
        .chunk_lit_len (chunk_lit_len),
        .chunk_cmd_len (chunk_cmd_len),
        .chunk_delta   (chunk_delta),
        .chunk_ready   (chunk_ready),
        .fifo_valid    (fifo_valid),
        .fifo_cmd      (fifo_cmd),
        .fifo_data     (fifo_data),
        .lit_pop       (lit_pop),
        .cmd_pop       (cmd_pop),
        .cq_push       (cq_push),
        .cq_engine     (cq_engine),
        .cq_len        (cq_len),
        .cq_ready      (cq_ready)
    );

    // ENGINE TO WINDOW BUSES
    wire [E-1:0]     eng_wr_valid;
    wire [E*4-1:0]   eng_wr_bank;
    wire [E*8-1:0]   eng_wr_row;
    wire [E*64-1:0]  eng_wr_data;
    wire [E-1:0]     eng_rd_valid;
    wire [E*4-1:0]   eng_rd_bank;
    wire [E*8-1:0]   eng_rd_row;
    wire [E*3-1:0]   eng_rd_tag;
    wire [E*12-1:0]  eng_wr_grant;
    wire [E*12-1:0]  eng_rd_grant;
    wire [E*2-1:0]   eng_ret_valid;
    wire [E*6-1:0]   eng_ret_tag;
    wire [E*128-1:0] eng_ret_data;

    // DRAIN STATUS
    wire [E-1:0] chunk_done;
    wire [2:0]   drain_slot;
    wire         drain_active;
    wire [9:0]   drain_ptr;
    wire [E-1:0] drain_start;
    wire [E-1:0] drain_end;

    // ENGINES
    genvar g;
    generate
        for (g = 0; g < E; g = g + 1) begin : engine
            wire rst_engine;

            lzd_reset_stage engine_reset (
                .clk     (aclk),
                .rst_in  (rst),
                .rst_out (rst_engine)
            );

            lzd_engine #(
                .INDEX (g)
            ) copy_engine (
                .clk           (aclk),
                .rst           (rst_engine),
                .clear         (clear),
                .scan_en       (scan_en),
                .chunk_valid   (chunk_valid[g]),
                .chunk_out_len (chunk_out_len[13*g +: 13]),
                .chunk_lit_len (chunk_lit_len[13*g +: 13]),
                .chunk_cmd_len (chunk_cmd_len[13*g +: 13]),
                .chunk_delta   (chunk_delta[g]),
                .chunk_ready   (chunk_ready[g]),
                .fifo_valid    (fifo_valid[g]),
                .fifo_cmd      (fifo_cmd[g]),
                .fifo_data     (fifo_data[64*g +: 64]),
                .lit_pop       (lit_pop[g]),
                .cmd_pop       (cmd_pop[g]),
                .wr_valid      (eng_wr_valid[g]),
                .wr_bank       (eng_wr_bank[4*g +: 4]),
                .wr_row        (eng_wr_row[8*g +: 8]),
                .wr_data       (eng_wr_data[64*g +: 64]),
                .rd_valid      (eng_rd_valid[g]),
                .rd_bank       (eng_rd_bank[4*g +: 4]),
                .rd_row        (eng_rd_row[8*g +: 8]),
                .rd_tag        (eng_rd_tag[3*g +: 3]),
                .wr_grant      (eng_wr_grant[12*g +: 12]),
                .rd_grant      (eng_rd_grant[12*g +: 12]),
                .ret_valid     (eng_ret_valid[2*g +: 2]),
                .ret_tag       (eng_ret_tag[6*g +: 6]),
                .ret_data      (eng_ret_data[128*g +: 128]),
                .drain_slot    (drain_slot),
                .drain_active  (drain_active),
                .drain_ptr     (drain_ptr),
                .drain_start   (drain_start[g]),
                .drain_end     (drain_end[g]),
                .chunk_done    (chunk_done[g]),
                .error         (eng_error[g])
            );
        end
    endgenerate

    // WINDOW
    wire [3:0]   drn_valid;
    wire [15:0]  drn_bank;
    wire [31:0]  drn_row;
    wire [19:0]  drn_tag;
    wire [11:0]  drn_grant;
    wire [3:0]   drn_ret_valid;
    wire [19:0]  drn_ret_tag;
    wire [255:0] drn_ret_data;

    lzd_window #(
        .ENGINES (E)
    ) window (
        .clk           (aclk),
        .rst           (rst_window),
        .clear         (clear),
        .scan_en       (scan_en),
        .eng_wr_valid  (eng_wr_valid),
        .eng_wr_bank   (eng_wr_bank),
        .eng_wr_row    (eng_wr_row),
        .eng_wr_data   (eng_wr_data),
        .eng_rd_valid  (eng_rd_valid),
        .eng_rd_bank   (eng_rd_bank),
        .eng_rd_row    (eng_rd_row),
        .eng_rd_tag    (eng_rd_tag),
        .eng_wr_grant  (eng_wr_grant),
        .eng_rd_grant  (eng_rd_grant),
        .eng_ret_valid (eng_ret_valid),
        .eng_ret_tag   (eng_ret_tag),
        .eng_ret_data  (eng_ret_data),
        .drn_valid     (drn_valid),
        .drn_bank      (drn_bank),
        .drn_row       (drn_row),
        .drn_tag       (drn_tag),
        .drn_grant     (drn_grant),
        .drn_ret_valid (drn_ret_valid),
        .drn_ret_tag   (drn_ret_tag),
        .drn_ret_data  (drn_ret_data)
    );

    // PLACEMENT UNIT
    lzd_placement #(
        .ENGINES (E)
    ) placement (
        .clk           (aclk),
        .rst           (rst),
        .clear         (clear),
        .scan_en       (scan_en),
        .job_start     (job_start),
        .job_dst_addr  (job_dst_addr),
        .src_done      (src_done),
        .stop          (stop),
        .job_done      (job_done),
        .idle          (pl_idle),
        .b_error       (b_error),
        .cq_push       (cq_push),
        .cq_engine     (cq_engine),
        .cq_len        (cq_len),
        .cq_ready      (cq_ready),
        .chunk_done    (chunk_done),
        .drain_slot    (drain_slot),
        .drain_active  (drain_active),
        .drain_ptr     (drain_ptr),
        .drain_start   (drain_start),
        .drain_end     (drain_end),
        .drn_valid     (drn_valid),
        .drn_bank      (drn_bank),
        .drn_row       (drn_row),
        .drn_tag       (drn_tag),
        .drn_grant     (drn_grant),
        .drn_ret_valid (drn_ret_valid),
        .drn_ret_tag   (drn_ret_tag),
        .drn_ret_data  (drn_ret_data),
        .awvalid       (wr_axi_awvalid),
        .awready       (wr_axi_awready),
        .awaddr        (wr_axi_awaddr),
        .awlen         (wr_axi_awlen),
        .awsize        (wr_axi_awsize),
        .awburst       (wr_axi_awburst),
        .awid          (wr_axi_awid),
        .wvalid        (wr_axi_wvalid),
        .wready        (wr_axi_wready),
        .wdata         (wr_axi_wdata),
        .wstrb         (wr_axi_wstrb),
        .wlast         (wr_axi_wlast),
        .bvalid        (wr_axi_bvalid),
        .bready        (wr_axi_bready),
        .bresp         (wr_axi_bresp),
        .bid           (wr_axi_bid)
    );

endmodule

// Output window of twelve banks with their ports and two return channels.
module lzd_window #(
    parameter ENGINES = 6
) (
    input                    clk,
    input                    rst,
    input                    clear,
    input                    scan_en,

    // ENGINES
    input  [ENGINES-1:0]     eng_wr_valid,
    input  [ENGINES*4-1:0]   eng_wr_bank,
    input  [ENGINES*8-1:0]   eng_wr_row,
    input  [ENGINES*64-1:0]  eng_wr_data,
    input  [ENGINES-1:0]     eng_rd_valid,
    input  [ENGINES*4-1:0]   eng_rd_bank,
    input  [ENGINES*8-1:0]   eng_rd_row,
    input  [ENGINES*3-1:0]   eng_rd_tag,
    output [ENGINES*12-1:0]  eng_wr_grant,
    output [ENGINES*12-1:0]  eng_rd_grant,
    output [ENGINES*2-1:0]   eng_ret_valid,
    output [ENGINES*6-1:0]   eng_ret_tag,
    output [ENGINES*128-1:0] eng_ret_data,

    // DRAIN
    input  [3:0]             drn_valid,
    input  [15:0]            drn_bank,
    input  [31:0]            drn_row,
    input  [19:0]            drn_tag,
    output [11:0]            drn_grant,
    output [3:0]             drn_ret_valid,
    output [19:0]            drn_ret_tag,
    output [255:0]           drn_ret_data
);

    wire [12*ENGINES-1:0] bank_wr_grant;    // bank b, engine e at [ENGINES*b + e]
    wire [12*ENGINES-1:0] bank_rd_grant;
    wire [11:0]           held_valid;
    wire [11:0]           held_drain;
    wire [35:0]           held_engine;
    wire [59:0]           held_tag;
    wire [767:0]          held_data;
    wire [11:0]           held_taken;

    genvar b;
    genvar e;
    genvar c;
    genvar k;

    // BANKS
    generate
        for (b = 0; b < 12; b = b + 1) begin : bank
            wire        sram_ce;
            wire        sram_we;
            wire [7:0]  sram_addr;
            wire [63:0] sram_wdata;
            wire [63:0] sram_rdata;

            lzd_bank_port #(
                .ENGINES (ENGINES),
                .BANK    (b)
            ) port (
                .clk          (clk),
                .rst          (rst),
                .clear        (clear),
                .scan_en      (scan_en),
                .eng_wr_valid (eng_wr_valid),
                .eng_wr_bank  (eng_wr_bank),
                .eng_wr_row   (eng_wr_row),
                .eng_wr_data  (eng_wr_data),
                .eng_rd_valid (eng_rd_valid),
                .eng_rd_bank  (eng_rd_bank),
                .eng_rd_row   (eng_rd_row),
                .eng_rd_tag   (eng_rd_tag),
                .eng_wr_grant (bank_wr_grant[ENGINES*b +: ENGINES]),
                .eng_rd_grant (bank_rd_grant[ENGINES*b +: ENGINES]),
                .drn_valid    (drn_valid[b%4]),
                .drn_bank     (drn_bank[4*(b%4) +: 4]),
                .drn_row      (drn_row[8*(b%4) +: 8]),
                .drn_tag      (drn_tag[5*(b%4) +: 5]),
                .drn_grant    (drn_grant[b]),
                .sram_ce      (sram_ce),
                .sram_we      (sram_we),
                .sram_addr    (sram_addr),
                .sram_wdata   (sram_wdata),
                .sram_rdata   (sram_rdata),
                .held_valid   (held_valid[b]),
                .held_drain   (held_drain[b]),
                .held_engine  (held_engine[3*b +: 3]),
                .held_tag     (held_tag[5*b +: 5]),
                .held_data    (held_data[64*b +: 64]),
                .held_taken   (held_taken[b])
            );

            lzd_sram_sp256x64 sram (
                .clk   (clk),
                .ce    (sram_ce),
                .we    (sram_we),
                .addr  (sram_addr),
                .wdata (sram_wdata),
                .rdata (sram_rdata)
            );
        end
    endgenerate

    // GRANTS BY ENGINE
    generate
        for (e = 0; e < ENGINES; e = e + 1) begin : engine_grant
            for (b = 0; b < 12; b = b + 1) begin : bank_bit
                assign eng_wr_grant[12*e + b] = bank_wr_grant[ENGINES*b + e];
                assign eng_rd_grant[12*e + b] = bank_rd_grant[ENGINES*b + e];
            end
        end
    endgenerate

    // RETURN CHANNELS
    // Channel c takes columns 2c and 2c+1. Its bank k is the window bank
    // 4*(k/2) + 2c + k%2, so drain lane 2c + k%2 owns it.
    generate
        for (c = 0; c < 2; c = c + 1) begin : channel
            wire [5:0]             channel_valid;
            wire [5:0]             channel_drain;
            wire [17:0]            channel_engine;
            wire [29:0]            channel_tag;
            wire [383:0]           channel_data;
            wire [5:0]             channel_taken;
            wire [ENGINES-1:0]     ret_valid;
            wire [ENGINES*3-1:0]   ret_tag;
            wire [ENGINES*64-1:0]  ret_data;

            for (k = 0; k < 6; k = k + 1) begin : member
                localparam WINDOW_BANK = 4 * (k / 2) + 2 * c + k % 2;

                assign channel_valid[k] = held_valid[WINDOW_BANK];
                assign channel_drain[k] = held_drain[WINDOW_BANK];
                assign channel_engine[3*k +: 3] = held_engine[3*WINDOW_BANK +: 3];
                assign channel_tag[5*k +: 5] = held_tag[5*WINDOW_BANK +: 5];
                assign channel_data[64*k +: 64] = held_data[64*WINDOW_BANK +: 64];
                assign held_taken[WINDOW_BANK] = channel_taken[k];
            end

            lzd_return_select #(
                .ENGINES (ENGINES)
            ) select (
                .clk           (clk),
                .rst           (rst),
                .clear         (clear),
                .held_valid    (channel_valid),
                .held_drain    (channel_drain),
                .held_engine   (channel_engine),
                .held_tag      (channel_tag),
                .held_data     (channel_data),
                .held_taken    (channel_taken),
                .eng_ret_valid (ret_valid),
                .eng_ret_tag   (ret_tag),
                .eng_ret_data  (ret_data),
                .drn_ret_valid (drn_ret_valid[2*c +: 2]),
                .drn_ret_tag   (drn_ret_tag[10*c +: 10]),
                .drn_ret_data  (drn_ret_data[128*c +: 128])
            );

            for (e = 0; e < ENGINES; e = e + 1) begin : engine_return
                assign eng_ret_valid[2*e + c] = ret_valid[e];
                assign eng_ret_tag[6*e + 3*c +: 3] = ret_tag[3*e +: 3];
                assign eng_ret_data[128*e + 64*c +: 64] = ret_data[64*e +: 64];
            end
        end
    endgenerate

endmodule

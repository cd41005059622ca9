// Return channel that hands six banks' held reads to engines and drain lanes.
module lzd_return_select #(
    parameter ENGINES = 6
) (
    input                   clk,
    input                   rst,
    input                   clear,

    // HELD READS OF THE SIX BANKS
    // Bank k of the channel belongs to drain lane k mod 2 of the channel.
    input  [5:0]            held_valid,
    input  [5:0]            held_drain,
    input  [17:0]           held_engine,
    input  [29:0]           held_tag,
    input  [383:0]          held_data,
    output [5:0]            held_taken,

    // RETURN REGISTERS
    output [ENGINES-1:0]    eng_ret_valid,
    output [ENGINES*3-1:0]  eng_ret_tag,
    output [ENGINES*64-1:0] eng_ret_data,
    output [1:0]            drn_ret_valid,
    output [9:0]            drn_ret_tag,
    output [127:0]          drn_ret_data
);

    wire [ENGINES*6-1:0] engine_pick;   // engine e takes bank k at [6*e + k]
    wire [5:0]           lane_pick;     // lane l takes bank l + 2j at [3*l + j]
    reg  [5:0]           taken;

    genvar e;
    genvar l;

    // ENGINE RETURNS
    generate
        for (e = 0; e < ENGINES; e = e + 1) begin : engine_return
            localparam [2:0] INDEX = e;

            reg  [5:0]  request;
            reg  [2:0]  tag_select;
            reg  [63:0] data_select;
            reg         valid;
            reg  [2:0]  tag;
            reg  [63:0] data;
            wire [5:0]  pick;
            integer     k;

            always @(*) begin
                for (k = 0; k < 6; k = k + 1)
                    request[k] = held_valid[k] & ~held_drain[k] & (held_engine[3*k +: 3] == INDEX);
            end

            lzd_window_arbiter #(
                .WIDTH (6)
            ) arbiter (
                .clk     (clk),
                .rst     (rst),
                .clear   (clear),
                .request (request),
                .accept  (1'b1),
                .grant   (pick)
            );

            always @(*) begin
                tag_select = 3'd0;
                data_select = 64'd0;
                for (k = 0; k < 6; k = k + 1) begin
                    tag_select = tag_select | ({3{pick[k]}} & held_tag[5*k +: 3]);
                    data_select = data_select | ({64{pick[k]}} & held_data[64*k +: 64]);
                end
            end

            always @(posedge clk) begin
                if (rst || clear)
                    valid <= 1'b0;
                else
                    valid <= |request;
            end

            always @(posedge clk) begin
                tag <= tag_select;
                data <= data_select;
            end

            assign engine_pick[6*e +: 6] = pick;
            assign eng_ret_valid[e] = valid;
            assign eng_ret_tag[3*e +: 3] = tag;
            assign eng_ret_data[64*e +: 64] = data;
        end
    endgenerate

    // DRAIN LANE RETURNS
    generate
        for (l = 0; l < 2; l = l + 1) begin : lane_return
            reg  [2:0]  request;
            reg  [4:0]  tag_select;
            reg  [63:0] data_select;
            reg         valid;
            reg  [4:0]  tag;
            reg  [63:0] data;
            wire [2:0]  pick;
            integer     j;

            always @(*) begin
                for (j = 0; j < 3; j = j + 1)
                    request[j] = held_valid[l+2*j] & held_drain[l+2*j];
            end

            lzd_window_arbiter #(
                .WIDTH (3)
            ) arbiter (
                .clk     (clk),
                .rst     (rst),
                .clear   (clear),
                .request (request),
                .accept  (1'b1),
                .grant   (pick)
            );

            always @(*) begin
                tag_select = 5'd0;
                data_select = 64'd0;
                for (j = 0; j < 3; j = j + 1) begin
                    tag_select = tag_select | ({5{pick[j]}} & held_tag[5*(l+2*j) +: 5]);
                    data_select = data_select | ({64{pick[j]}} & held_data[64*(l+2*j) +: 64]);
                end
            end

            always @(posedge clk) begin
                if (rst || clear)
                    valid <= 1'b0;
                else
                    valid <= |request;
            end

            always @(posedge clk) begin
                tag <= tag_select;
                data <= data_select;
            end

            assign lane_pick[3*l +: 3] = pick;
            assign drn_ret_valid[l] = valid;
            assign drn_ret_tag[5*l +: 5] = tag;
            assign drn_ret_data[64*l +: 64] = data;
        end
    endgenerate

    // FREED REGISTERS
    integer bank;
    integer engine;

    always @(*) begin
        for (bank = 0; bank < 6; bank = bank + 1) begin
            taken[bank] = lane_pick[3*(bank%2) + bank/2];
            for (engine = 0; engine < ENGINES; engine = engine + 1)
                taken[bank] = taken[bank] | engine_pick[6*engine + bank];
        end
    end

    assign held_taken = taken;

endmodule

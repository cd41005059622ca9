// Execute stage with the 64-byte bypass of the newest output bytes.
module lzd_engine_execute (
    input              data_clk,
    input              advance,
    input      [2:0]   plan_gap,
    input      [7:0]   plan_literal,
    input      [1:0]   plan_kind,
    input      [5:0]   plan_far,
    input      [31:0]  plan_near,
    input      [63:0]  literal_view,
    input      [63:0]  window_view,
    output     [119:0] recent           // newest 15 output bytes, newest in byte 0
);

    reg [511:0] bypass;                 // byte 0 is the newest output byte

    // BYPASS SOURCES
    // Offsets 8 to 64 read the eight bypass bytes far to far + 7, lane i
    // taking byte far + 7 - i.
    wire [63:0] far_shifted = bypass[{plan_far, 3'b000} +: 64];

    reg [63:0] out;
    reg [7:0]  near_byte;
    reg [7:0]  match_byte;
    integer    lane;

    always @(*) begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
            if (plan_near[4*lane + 3])
                near_byte = literal_view[8*plan_near[4*lane +: 3] +: 8];
            else
                near_byte = bypass[8*plan_near[4*lane +: 3] +: 8];
            case (plan_kind)
                2'd1: match_byte = near_byte;
                2'd2: match_byte = far_shifted[8*(7-lane) +: 8];
                default: match_byte = window_view[8*lane +: 8];
            endcase
            out[8*lane +: 8] = plan_literal[lane] ? literal_view[8*lane +: 8] : match_byte;
        end
    end

    // BYPASS SHIFT
    // Lane 7 enters next to the old newest byte, so the byte order is
    // reversed and the unused lanes drop off the low end.
    reg [63:0] out_reversed;

    always @(*) begin
        for (lane = 0; lane < 8; lane = lane + 1)
            out_reversed[8*lane +: 8] = out[8*(7-lane) +: 8];
    end

    wire [575:0] joined = {bypass, out_reversed};
    wire [511:0] joined_shifted = joined[{4'd0, plan_gap, 3'b000} +: 512];

    always @(posedge data_clk) begin
        if (advance)
            bypass <= joined_shifted;
    end

    assign recent = bypass[119:0];

endmodule

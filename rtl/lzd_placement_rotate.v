// Byte rotator towards higher byte lanes, built as a five-stage log shifter.
module lzd_placement_rotate (
    input  [255:0] data,
    input  [4:0]   amount,
    output [255:0] rotated
);

    wire [255:0] by1 = amount[0] ? {data[247:0], data[255:248]} : data;
    wire [255:0] by2 = amount[1] ? {by1[239:0], by1[255:240]} : by1;
    wire [255:0] by4 = amount[2] ? {by2[223:0], by2[255:224]} : by2;
    wire [255:0] by8 = amount[3] ? {by4[191:0], by4[255:192]} : by4;

    assign rotated = amount[4] ? {by8[127:0], by8[255:128]} : by8;

endmodule

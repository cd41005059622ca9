--- a/rtl/lacewing.v
+++ b/rtl/lacewing.v
@@ -1,7 +1,7 @@
 // Lacewing-LZD streaming LZ decompression block.
 module lacewing #(
     parameter ENGINES = 4,
-    parameter DELTA = 0
+    parameter DELTA = 1
 ) (
     input          aclk,
     input          pclk,
--- a/rtl/lzd_engine.v
+++ b/rtl/lzd_engine.v
@@ -41,13 +41,11 @@
 
     localparam [2:0] SLOT = INDEX;
 
-    // Delta chunks are refused by the input unit in this revision
-    wire delta_unused = chunk_delta;
-
     // CHUNK QUEUE
     reg [12:0] queue_out [0:1];
     reg [12:0] queue_lit [0:1];
     reg [12:0] queue_cmd [0:1];
+    reg        queue_delta [0:1];
     reg        queue_head;
     reg        queue_tail;
     reg [1:0]  queue_count;
@@ -57,6 +55,7 @@
     reg [12:0] out_len;
     reg [12:0] lit_len;
     reg [12:0] cmd_len;
+    reg        delta;
     reg        decoded;                 // every token checked
     reg        done_q;
     reg        error_q;
@@ -79,11 +78,13 @@
             queue_out[queue_tail] <= chunk_out_len;
             queue_lit[queue_tail] <= chunk_lit_len;
             queue_cmd[queue_tail] <= chunk_cmd_len;
+            queue_delta[queue_tail] <= chunk_delta;
         end
         if (start) begin
             out_len <= queue_out[queue_head];
             lit_len <= queue_lit[queue_head];
             cmd_len <= queue_cmd[queue_head];
+            delta <= queue_delta[queue_head];
         end
     end
 
@@ -262,6 +263,7 @@
     wire        item_lead_missing;
     wire        item_rest_missing;
     wire [12:0] item_start;
+    wire        check_hold;
 
     lzd_engine_command command (
         .clk               (clk),
@@ -295,7 +297,7 @@
         .rst               (rst),
         .clear             (clear),
         .start             (start),
-        .go                (go),
+        .go                (go & ~check_hold),
         .out_len           (queue_out[queue_head]),
         .item_valid        (item_valid),
         .item_byte         (item_byte),
@@ -324,6 +326,7 @@
     wire [2:0]  op_rotate;
     wire        op_skip;
     wire [2:0]  op_end_lane;
+    wire        op_delta;
 
     lzd_engine_check check (
         .clk             (clk),
@@ -331,6 +334,8 @@
         .clear           (clear),
         .start           (start),
         .go              (go),
+        .delta           (delta),
+        .hold            (check_hold),
         .out_len         (out_len),
         .lit_len         (lit_len),
         .cmd_len         (cmd_len),
@@ -352,7 +357,8 @@
         .op_last         (op_last),
         .op_rotate       (op_rotate),
         .op_skip         (op_skip),
-        .op_end_lane     (op_end_lane)
+        .op_end_lane     (op_end_lane),
+        .op_delta        (op_delta)
     );
 
     // COPY SETUP
@@ -367,6 +373,7 @@
     wire [2:0]  push_rotate;
     wire        push_skip;
     wire [2:0]  push_end_lane;
+    wire        push_delta;
     wire [3:0]  push_bank;
     wire [7:0]  push_row;
 
@@ -388,6 +395,7 @@
         .op_rotate     (op_rotate),
         .op_skip       (op_skip),
         .op_end_lane   (op_end_lane),
+        .op_delta      (op_delta),
         .push          (push),
         .push_window   (push_window),
         .push_literals (push_literals),
@@ -399,6 +407,7 @@
         .push_rotate   (push_rotate),
         .push_skip     (push_skip),
         .push_end_lane (push_end_lane),
+        .push_delta    (push_delta),
         .push_bank     (push_bank),
         .push_row      (push_row)
     );
@@ -413,6 +422,9 @@
     wire        plan_window;
     wire [5:0]  plan_far;
     wire [31:0] plan_near;
+    wire        plan_delta;
+    wire        source_load;
+    wire [6:0]  source_shift;
     wire [63:0] literal_view;
     wire [3:0]  literal_count;
     wire        window_valid;
@@ -432,6 +444,7 @@
         .push_match    (push_match),
         .push_kind     (push_kind),
         .push_distance (push_distance),
+        .push_delta    (push_delta),
         .room          (plan_room),
         .advance       (advance),
         .plan_valid    (plan_valid),
@@ -442,7 +455,10 @@
         .plan_kind     (plan_kind),
         .plan_window   (plan_window),
         .plan_far      (plan_far),
-        .plan_near     (plan_near)
+        .plan_near     (plan_near),
+        .plan_delta    (plan_delta),
+        .source_load   (source_load),
+        .source_shift  (source_shift)
     );
 
     lzd_engine_literal literal (
@@ -510,6 +526,9 @@
         .plan_kind    (plan_kind),
         .plan_far     (plan_far),
         .plan_near    (plan_near),
+        .plan_delta   (plan_delta),
+        .source_load  (source_load),
+        .source_shift (source_shift),
         .literal_view (literal_view),
         .window_view  (window_view),
         .recent       (recent)
--- a/rtl/lzd_engine_check.v
+++ b/rtl/lzd_engine_check.v
@@ -5,6 +5,8 @@
     input             clear,
     input             start,
     input             go,
+    input             delta,            // chunk has delta literals
+    output            hold,             // keep the current record for a second op
     input      [12:0] out_len,
     input      [12:0] lit_len,
     input      [12:0] cmd_len,
@@ -26,7 +28,8 @@
     output reg [8:0]  op_last,
     output reg [2:0]  op_rotate,        // source lane of output lane 0
     output reg        op_skip,          // first cycle needs no word below op_first
-    output reg [2:0]  op_end_lane       // lane of the last source byte
+    output reg [2:0]  op_end_lane,      // lane of the last source byte
+    output reg        op_delta          // literals add the source bytes
 );
 
     // POSITIONS
@@ -43,31 +46,66 @@
     reg [15:0] sum_match_start;         // output position of the first match byte
     reg [15:0] sum_stop;                // output position after the record
     reg [15:0] sum_literals_used;
+    reg [12:0] sum_start;               // output position of the first literal
+    reg        sum_delta;               // literals take a delta source
+    reg        sum_split;               // delta literals and a match, sent as two ops
+
+    // DELTA SOURCE
+    // The last match offset of the chunk, kept from the record before, so
+    // that a literal run can add the bytes at that offset.
+    reg        offset_known;
+    reg [11:0] last_offset;
+    reg        split_second;            // the literal op of a split record has gone
+
+    wire accept = go & ~hold;
+
+    assign hold = sum_valid & sum_split & ~split_second;
 
     wire [15:0] match_start = {3'd0, position} + {2'd0, record_literals};
     wire [15:0] stop = {3'd0, position} + {2'd0, record_literals} + {2'd0, record_match};
     wire [15:0] used_next = {3'd0, literals_used} + {2'd0, record_literals};
 
+    wire has_match = sum_match != 14'd0;
+    wire offset_known_next = offset_known | (sum_valid & has_match);
+    wire record_delta = delta & offset_known_next & (record_literals != 14'd0);
+
     always @(posedge clk) begin
         if (rst | clear) begin
             sum_valid <= 1'b0;
             position <= 13'd0;
             literals_used <= 13'd0;
+            offset_known <= 1'b0;
+            split_second <= 1'b0;
         end else if (start) begin
             sum_valid <= 1'b0;
             position <= 13'd0;
             literals_used <= 13'd0;
-        end else if (go) begin
-            sum_valid <= record_valid;
-            if (record_valid) begin
-                position <= stop[12:0];
-                literals_used <= used_next[12:0];
+            offset_known <= 1'b0;
+            split_second <= 1'b0;
+        end else begin
+            if (accept) begin
+                sum_valid <= record_valid;
+                offset_known <= offset_known_next;
+                if (record_valid) begin
+                    position <= stop[12:0];
+                    literals_used <= used_next[12:0];
+                end
             end
+            if (go)
+                split_second <= hold;
         end
     end
 
     always @(posedge clk) begin
-        if (go & record_valid) begin
+        if (accept & sum_valid & has_match)
+            last_offset <= sum_offset[11:0];
+    end
+
+    always @(posedge clk) begin
+        if (accept & record_valid) begin
+            sum_start <= position;
+            sum_delta <= record_delta;
+            sum_split <= record_delta & (record_match != 14'd0);
             sum_literals <= record_literals;
             sum_match <= record_match;
             sum_offset <= record_offset;
@@ -81,7 +119,6 @@
     end
 
     // CHECKS
-    wire has_match = sum_match != 14'd0;
     wire literal_past_end = sum_match_start > {3'd0, out_len};
     wire literal_short = sum_literals_used > {3'd0, lit_len};
     wire match_past_end = has_match & (sum_stop > {3'd0, out_len});
@@ -100,13 +137,23 @@
     wire        bypass = (sum_offset[11:6] == 6'd0) | (sum_offset[11:0] == 12'd64);
     wire [5:0]  far_distance = sum_offset[5:0] - 6'd8;
 
+    // The match of a split record starts on lane 0 of its own cycle
+    wire [2:0]  match_lane = split_second ? 3'd0 : start_lane;
+
+    wire [11:0] delta_source = sum_start[11:0] - last_offset;
+    wire [11:0] delta_source_end = sum_match_start[11:0] - last_offset - 12'd1;
+    wire        delta_near = last_offset[11:3] == 9'd0;
+    wire        delta_bypass = (last_offset[11:6] == 6'd0) | (last_offset == 12'd64);
+    wire [5:0]  delta_far_distance = last_offset[5:0] - 6'd8;
+    wire        literal_op = sum_delta & ~split_second;
+
     always @(posedge clk) begin
         if (rst | clear | start) begin
             malformed <= 1'b0;
             finished <= 1'b0;
             op_valid <= 1'b0;
         end else if (go) begin
-            malformed <= sum_valid & fail;
+            malformed <= sum_valid & fail & ~split_second;
             finished <= sum_valid & sum_end & ~fail;
             op_valid <= sum_valid & ~fail & ((sum_literals != 14'd0) | has_match);
         end else begin
@@ -117,15 +164,28 @@
 
     always @(posedge clk) begin
         if (go & sum_valid) begin
-            op_literals <= sum_literals[12:0];
-            op_match <= sum_match[12:0];
-            op_kind <= ~has_match ? 2'd0 : near ? 2'd1 : bypass ? 2'd2 : 2'd3;
-            op_distance <= near ? {3'd0, sum_offset[2:0]} : far_distance;
-            op_first <= source[11:3];
-            op_last <= source_end[11:3];
-            op_rotate <= source[2:0] - start_lane;
-            op_skip <= source[2:0] < start_lane;
-            op_end_lane <= source_end[2:0];
+            if (literal_op) begin
+                op_literals <= sum_literals[12:0];
+                op_match <= 13'd0;
+                op_kind <= delta_near ? 2'd1 : delta_bypass ? 2'd2 : 2'd3;
+                op_distance <= delta_near ? {3'd0, last_offset[2:0]} : delta_far_distance;
+                op_first <= delta_source[11:3];
+                op_last <= delta_source_end[11:3];
+                op_rotate <= delta_source[2:0];
+                op_skip <= 1'b0;
+                op_end_lane <= delta_source_end[2:0];
+            end else begin
+                op_literals <= split_second ? 13'd0 : sum_literals[12:0];
+                op_match <= sum_match[12:0];
+                op_kind <= ~has_match ? 2'd0 : near ? 2'd1 : bypass ? 2'd2 : 2'd3;
+                op_distance <= near ? {3'd0, sum_offset[2:0]} : far_distance;
+                op_first <= source[11:3];
+                op_last <= source_end[11:3];
+                op_rotate <= source[2:0] - match_lane;
+                op_skip <= source[2:0] < match_lane;
+                op_end_lane <= source_end[2:0];
+            end
+            op_delta <= literal_op;
         end
     end
 
--- a/rtl/lzd_engine_execute.v
+++ b/rtl/lzd_engine_execute.v
@@ -7,6 +7,9 @@
     input      [1:0]   plan_kind,
     input      [5:0]   plan_far,
     input      [31:0]  plan_near,
+    input              plan_delta,
+    input              source_load,     // the plan register loads this cycle
+    input      [6:0]   source_shift,    // newest-byte index of the next cycle's lane 0 source
     input      [63:0]  literal_view,
     input      [63:0]  window_view,
     output     [119:0] recent           // newest 15 output bytes, newest in byte 0
@@ -19,9 +22,13 @@
     // taking byte far + 7 - i.
     wire [63:0] far_shifted = bypass[{plan_far, 3'b000} +: 64];
 
+    reg [63:0] delta_source;            // added bytes of a bypass or near source
+
     reg [63:0] out;
     reg [7:0]  near_byte;
     reg [7:0]  match_byte;
+    reg [7:0]  source_byte;
+    reg [7:0]  delta_byte;
     integer    lane;
 
     always @(*) begin
@@ -35,7 +42,12 @@
                 2'd2: match_byte = far_shifted[8*(7-lane) +: 8];
                 default: match_byte = window_view[8*lane +: 8];
             endcase
-            out[8*lane +: 8] = plan_literal[lane] ? literal_view[8*lane +: 8] : match_byte;
+            // A delta literal adds the byte that a match of the same source
+            // would copy, taken from registers only, so no adder enters the
+            // bypass loop.
+            source_byte = (plan_kind == 2'd3) ? window_view[8*lane +: 8] : delta_source[8*lane +: 8];
+            delta_byte = literal_view[8*lane +: 8] + (plan_delta ? source_byte : 8'd0);
+            out[8*lane +: 8] = plan_literal[lane] ? delta_byte : match_byte;
         end
     end
 
@@ -57,6 +69,47 @@
             bypass <= joined_shifted;
     end
 
+    // DELTA SOURCE
+    // The bytes that the next cycle's delta literals add are picked one
+    // cycle ahead. Lane i takes byte source_shift - i of {bypass,
+    // out_reversed}, which is this cycle's output below index 8 and the
+    // bypass above. After the bypass select only an 8-way select of the
+    // output follows, in the place of the bypass shift.
+    // The shifter picks an aligned 16-byte block first and the bytes within
+    // it second, because one shift by the whole index took about 2,300 more
+    // cells an engine in synthesis.
+    wire [639:0] bypass_padded = {8'd0, bypass, 120'd0};
+
+    reg [127:0] source_block;
+    integer     group;
+
+    always @(*) begin
+        source_block = bypass_padded[127:0];
+        for (group = 1; group < 9; group = group + 1)
+            if (source_shift[6:3] == group[3:0])
+                source_block = bypass_padded[64*group +: 128];
+    end
+
+    wire [63:0] source_window = source_block[{source_shift[2:0], 3'b000} +: 64];
+
+    reg [63:0] source_next;
+    reg [6:0]  source_index;
+
+    always @(*) begin
+        for (lane = 0; lane < 8; lane = lane + 1) begin
+            source_index = source_shift - lane[6:0];
+            if (source_index < 7'd8)
+                source_next[8*lane +: 8] = out_reversed[8*source_index[2:0] +: 8];
+            else
+                source_next[8*lane +: 8] = source_window[8*(7-lane) +: 8];
+        end
+    end
+
+    always @(posedge data_clk) begin
+        if (source_load)
+            delta_source <= source_next;
+    end
+
     assign recent = bypass[119:0];
 
 endmodule
--- a/rtl/lzd_engine_plan.v
+++ b/rtl/lzd_engine_plan.v
@@ -9,6 +9,7 @@
     input      [12:0] push_match,
     input      [1:0]  push_kind,
     input      [5:0]  push_distance,
+    input             push_delta,
     output            room,             // space for one more copy
     input             advance,
     output reg        plan_valid,
@@ -19,7 +20,10 @@
     output reg [1:0]  plan_kind,
     output reg        plan_window,
     output reg [5:0]  plan_far,
-    output reg [31:0] plan_near
+    output reg [31:0] plan_near,
+    output reg        plan_delta,       // literal lanes add the source bytes
+    output            source_load,      // plan register loads this cycle
+    output     [6:0]  source_shift      // newest-byte index of the next plan's lane 0 source
 );
 
     // COPY QUEUE
@@ -30,6 +34,7 @@
     reg [12:0]         queue_match [0:DEPTH-1];
     reg [1:0]          queue_kind [0:DEPTH-1];
     reg [5:0]          queue_distance [0:DEPTH-1];
+    reg                queue_delta [0:DEPTH-1];
     reg [DEPTH_BITS-1:0] queue_head;
     reg [DEPTH_BITS-1:0] queue_tail;
     reg [DEPTH_BITS:0]   queue_count;
@@ -42,27 +47,41 @@
             queue_match[queue_tail] <= push_match;
             queue_kind[queue_tail] <= push_kind;
             queue_distance[queue_tail] <= push_distance;
+            queue_delta[queue_tail] <= push_delta;
         end
     end
 
     // CURRENT COPY
-    // The source registers keep the last match offset, because a literal
-    // run after a match needs it once delta literals are added.
+    // A delta literal copy carries its own source and no match. Behind an
+    // offset d under 8 it takes d literals a cycle, so every added byte is
+    // already in the bypass.
     reg        current;
+    reg        current_delta;
     reg [12:0] literal_left;
     reg [12:0] match_left;
     reg [1:0]  source_kind;
     reg [5:0]  source_distance;
+    reg [5:0]  source_reach;            // source offset less one
 
-    wire       full = literal_left[12:3] != 10'd0;
-    wire [3:0] take = full ? 4'd8 : {1'b0, literal_left[2:0]};
-    wire [3:0] space = 4'd8 - take;
-    wire       match_fits = (match_left[12:4] == 9'd0) & (match_left[3:0] <= space);
-    wire [3:0] match_now = full ? 4'd0 : match_fits ? match_left[3:0] : space;
-    wire [3:0] count = take + match_now;
-    wire       last = full ? ((literal_left == 13'd8) & (match_left == 13'd0)) : match_fits;
-    wire       step = current & (~plan_valid | advance);
-    wire       load = (~current | (step & last)) & (queue_count != {(DEPTH_BITS+1){1'b0}});
+    wire        near_run = current_delta & (source_kind == 2'd1);
+    wire [2:0]  run_distance = source_distance[2:0];
+    wire        run_above = (literal_left[12:3] != 10'd0) | (literal_left[2:0] > run_distance);
+    wire        full = near_run ? run_above : (literal_left[12:3] != 10'd0);
+    wire [3:0]  take = ~full ? {1'b0, literal_left[2:0]} : near_run ? {1'b0, run_distance} : 4'd8;
+    wire [12:0] literal_full_left = literal_left - 13'd8;
+    wire [12:0] literal_near_left = literal_left - {10'd0, run_distance};
+    wire [3:0]  space = 4'd8 - take;
+    wire        match_fits = (match_left[12:4] == 9'd0) & (match_left[3:0] <= space);
+    wire [3:0]  match_now = full ? 4'd0 : match_fits ? match_left[3:0] : space;
+    wire [3:0]  count = take + match_now;
+    wire        last = full ? (~near_run & (literal_left == 13'd8) & (match_left == 13'd0)) : match_fits;
+    wire        sourced = (match_now != 4'd0) | current_delta;
+    wire        step = current & (~plan_valid | advance);
+    wire        load = (~current | (step & last)) & (queue_count != {(DEPTH_BITS+1){1'b0}});
+
+    // Near distances are the offset itself, bypass distances the offset less 8
+    wire [5:0]  queue_reach = (queue_kind[queue_head] == 2'd1) ? {3'd0, queue_distance[queue_head][2:0]} - 6'd1 :
+                              queue_distance[queue_head] + 6'd7;
 
     always @(posedge clk) begin
         if (rst | clear | start) begin
@@ -90,12 +109,14 @@
         if (load) begin
             literal_left <= queue_literals[queue_head];
             match_left <= queue_match[queue_head];
+            current_delta <= queue_delta[queue_head];
             if (queue_kind[queue_head] != 2'd0) begin
                 source_kind <= queue_kind[queue_head];
                 source_distance <= queue_distance[queue_head];
+                source_reach <= queue_reach;
             end
         end else if (step) begin
-            literal_left <= full ? literal_left - 13'd8 : 13'd0;
+            literal_left <= ~full ? 13'd0 : near_run ? literal_near_left : literal_full_left;
             match_left <= match_left - {9'd0, match_now};
         end
     end
@@ -105,7 +126,8 @@
     // its position, which is a literal lane of the same cycle or one of the
     // seven newest bypass bytes. Code bit 3 picks the literal lane. The
     // codes come straight from registers, because in a cycle of eight
-    // literals they are not used.
+    // literals they are not used. A delta literal cycle starts its source
+    // at lane 0.
     function [3:0] near_code;
         input [2:0] distance;
         input [2:0] first;
@@ -126,13 +148,25 @@
     reg [7:0]  literal_next;
     integer    lane;
 
+    wire [2:0] near_first = current_delta ? 3'd0 : literal_left[2:0];
+
     always @(*) begin
         for (lane = 0; lane < 8; lane = lane + 1) begin
-            near_next[4*lane +: 4] = near_code(source_distance[2:0], literal_left[2:0], lane[2:0]);
+            near_next[4*lane +: 4] = near_code(source_distance[2:0], near_first, lane[2:0]);
             literal_next[lane] = lane < take;
         end
     end
 
+    // DELTA SOURCE SHIFT
+    // The next plan's lane 0 source is byte reach of the bypass that it will
+    // see. After an advance that bypass has the current plan's output in
+    // front, gap bytes short of eight. A step without an advance finds the
+    // bypass settled.
+    wire [3:0] settle = plan_valid ? {1'b0, plan_gap} : 4'd8;
+
+    assign source_load = step;
+    assign source_shift = {1'b0, source_reach} + {3'd0, settle};
+
     // PLAN REGISTER
     always @(posedge clk) begin
         if (rst | clear | start)
@@ -149,10 +183,11 @@
             plan_gap <= 3'd0 - count[2:0];
             plan_take <= take;
             plan_literal <= literal_next;
-            plan_kind <= (match_now != 4'd0) ? source_kind : 2'd0;
-            plan_window <= (match_now != 4'd0) & (source_kind == 2'd3);
+            plan_kind <= sourced ? source_kind : 2'd0;
+            plan_window <= sourced & (source_kind == 2'd3);
             plan_far <= source_distance;
             plan_near <= near_next;
+            plan_delta <= current_delta;
         end
     end
 
--- a/rtl/lzd_engine_setup.v
+++ b/rtl/lzd_engine_setup.v
@@ -17,6 +17,7 @@
     input      [2:0]  op_rotate,
     input             op_skip,
     input      [2:0]  op_end_lane,
+    input             op_delta,
     output            push,
     output            push_window,
     output reg [12:0] push_literals,
@@ -28,6 +29,7 @@
     output reg [2:0]  push_rotate,
     output reg        push_skip,
     output reg [2:0]  push_end_lane,
+    output reg        push_delta,
     output     [3:0]  push_bank,
     output     [7:0]  push_row
 );
@@ -64,6 +66,7 @@
             push_rotate <= op_rotate;
             push_skip <= op_skip;
             push_end_lane <= op_end_lane;
+            push_delta <= op_delta;
             held_sum <= part_sum;
             held_high <= part_high;
             held_low <= op_first[1:0];

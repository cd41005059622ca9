// Register file, descriptor queue and job control in the aclk domain.
module lzd_regfile #(
    parameter ENGINES = 6,
    parameter DELTA = 0
) (
    input                clk,
    input                rst,
    input                xreq,
    input                xwrite,
    input  [11:0]        xaddr,
    input  [31:0]        xwdata,
    output               xack,
    output [31:0]        xrdata,
    output               xerr,
    output               clear,
    output               job_start,
    output [39:0]        job_src_addr,
    output [31:0]        job_src_len,
    output [39:0]        job_dst_addr,
    output               stop,
    input                src_done,
    input                in_idle,
    input                r_error,
    input                header_error,
    input                short_source,
    input                job_done,
    input                pl_idle,
    input                b_error,
    input  [ENGINES-1:0] eng_error,
    output               irq
);

    localparam [31:0] ID_VALUE = (DELTA != 0) ? 32'h4C5A4402 : 32'h4C5A4401;

    localparam [9:0] REG_ID         = 10'h000;
    localparam [9:0] REG_CONFIG     = 10'h001;
    localparam [9:0] REG_STATUS     = 10'h002;
    localparam [9:0] REG_ERROR      = 10'h003;
    localparam [9:0] REG_DONE_COUNT = 10'h004;
    localparam [9:0] REG_IRQ_STATUS = 10'h005;
    localparam [9:0] REG_IRQ_ENABLE = 10'h006;
    localparam [9:0] REG_SRC_LO     = 10'h008;
    localparam [9:0] REG_SRC_HI     = 10'h009;
    localparam [9:0] REG_SRC_LEN    = 10'h00A;
    localparam [9:0] REG_DST_LO     = 10'h00B;
    localparam [9:0] REG_DST_HI     = 10'h00C;
    localparam [9:0] REG_PUSH       = 10'h00D;

    localparam [1:0] JOB_IDLE  = 2'd0;
    localparam [1:0] JOB_RUN   = 2'd1;
    localparam [1:0] JOB_STOP  = 2'd2;
    localparam [1:0] JOB_CLEAR = 2'd3;

    // The plain status inputs reach every unit through registers, so the stop
    // waits this many cycles before it trusts the idle levels.
    localparam [1:0] STOP_SETTLE = 2'd3;

    // CROSSING
    wire request;

    // The synchronizer is left out of reset so that it shows the real request
    // level as soon as reset ends, which the wait for a low request needs.
    lzd_sync request_sync (
        .clk (clk),
        .rst (1'b0),
        .d   (xreq),
        .q   (request)
    );

    reg        ack_q;
    reg        armed;                   // request seen low since reset or last access
    reg [31:0] read_q;
    reg        error_q;

    wire access = request & armed & ~ack_q;

    always @(posedge clk) begin
        if (rst) begin
            ack_q <= 1'b0;
            armed <= 1'b0;
        end else begin
            if (~request)
                armed <= 1'b1;
            else if (access)
                armed <= 1'b0;
            if (access)
                ack_q <= 1'b1;
            else if (~request)
                ack_q <= 1'b0;
        end
    end

    // REGISTERS
    reg [39:0] src_reg;
    reg [31:0] len_reg;
    reg [39:0] dst_reg;
    reg [3:0]  error_cause;
    reg [2:0]  error_engine;
    reg [31:0] done_count;
    reg [15:0] done_high_next;          // upper half of done_count plus one
    reg [1:0]  irq_status;
    reg [1:0]  irq_enable;
    reg        irq_q;

    // DESCRIPTOR QUEUE
    reg [39:0] queue_src [0:3];
    reg [31:0] queue_len [0:3];
    reg [39:0] queue_dst [0:3];
    reg [1:0]  queue_head;
    reg [1:0]  queue_tail;
    reg [2:0]  queue_count;

    // JOB CONTROL STATE
    reg [1:0]  job_state;
    reg [1:0]  settle;
    reg        stop_q;
    reg        start_q;
    reg        clear_q;
    reg [39:0] job_src_q;
    reg [31:0] job_len_q;
    reg [39:0] job_dst_q;

    // ACCESS DECODE
    wire [9:0] word = xaddr[11:2];
    wire       unused_byte_offset = |xaddr[1:0];

    wire hit_id         = word == REG_ID;
    wire hit_config     = word == REG_CONFIG;
    wire hit_status     = word == REG_STATUS;
    wire hit_error      = word == REG_ERROR;
    wire hit_done_count = word == REG_DONE_COUNT;
    wire hit_irq_status = word == REG_IRQ_STATUS;
    wire hit_irq_enable = word == REG_IRQ_ENABLE;
    wire hit_src_lo     = word == REG_SRC_LO;
    wire hit_src_hi     = word == REG_SRC_HI;
    wire hit_src_len    = word == REG_SRC_LEN;
    wire hit_dst_lo     = word == REG_DST_LO;
    wire hit_dst_hi     = word == REG_DST_HI;
    wire hit_push       = word == REG_PUSH;

    wire hit_read_only = hit_id | hit_config | hit_status | hit_done_count;
    wire hit_any = hit_read_only | hit_error | hit_irq_status | hit_irq_enable |
                   hit_src_lo | hit_src_hi | hit_src_len | hit_dst_lo | hit_dst_hi | hit_push;
    wire queue_full = queue_count == 3'd4;

    wire access_error = ~hit_any | (xwrite & hit_read_only) | (xwrite & hit_push & queue_full);
    wire write = access & xwrite & ~access_error;

    wire busy = job_state != JOB_IDLE;
    wire stopping = job_state == JOB_STOP;

    // Completion is taken from the placement unit alone, which already waits
    // for the source to be fully parsed.
    wire unused_src_done = src_done;

    reg [31:0] read_value;
    always @(*) begin
        read_value = 32'd0;
        if (hit_id)
            read_value = ID_VALUE;
        if (hit_config)
            read_value[3:0] = ENGINES;
        if (hit_status)
            read_value[6:0] = {queue_count, 2'b00, stopping, busy};
        if (hit_error)
            read_value[10:0] = {error_engine, 4'd0, error_cause};
        if (hit_done_count)
            read_value = done_count;
        if (hit_irq_status)
            read_value[1:0] = irq_status;
        if (hit_irq_enable)
            read_value[1:0] = irq_enable;
        if (hit_src_lo)
            read_value = src_reg[31:0];
        if (hit_src_hi)
            read_value[7:0] = src_reg[39:32];
        if (hit_src_len)
            read_value = len_reg;
        if (hit_dst_lo)
            read_value = dst_reg[31:0];
        if (hit_dst_hi)
            read_value[7:0] = dst_reg[39:32];
    end

    always @(posedge clk) begin
        if (access) begin
            read_q <= (xwrite | access_error) ? 32'd0 : read_value;
            error_q <= access_error;
        end
    end

    // DESCRIPTOR REGISTERS
    always @(posedge clk) begin
        if (rst) begin
            src_reg <= 40'd0;
            len_reg <= 32'd0;
            dst_reg <= 40'd0;
            irq_enable <= 2'b00;
        end else if (write) begin
            if (hit_src_lo)
                src_reg[31:0] <= xwdata;
            if (hit_src_hi)
                src_reg[39:32] <= xwdata[7:0];
            if (hit_src_len)
                len_reg <= xwdata;
            if (hit_dst_lo)
                dst_reg[31:0] <= xwdata;
            if (hit_dst_hi)
                dst_reg[39:32] <= xwdata[7:0];
            if (hit_irq_enable)
                irq_enable <= xwdata[1:0];
        end
    end

    // QUEUE PUSH AND POP
    wire push = write & hit_push;
    wire pop = (job_state == JOB_IDLE) & (queue_count != 3'd0);
    wire pop_empty = queue_len[queue_head] == 32'd0;

    always @(posedge clk) begin
        if (push) begin
            queue_src[queue_tail] <= src_reg;
            queue_len[queue_tail] <= len_reg;
            queue_dst[queue_tail] <= dst_reg;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            queue_head <= 2'd0;
            queue_tail <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            if (push)
                queue_tail <= queue_tail + 2'd1;
            if (pop)
                queue_head <= queue_head + 2'd1;
            queue_count <= queue_count + {2'd0, push} - {2'd0, pop};
        end
    end

    // STATUS INPUT REGISTERS
    // The units sit across the floorplan, so their status is registered here
    // before it meets the job control.
    reg               r_error_q;
    reg               b_error_q;
    reg               header_error_q;
    reg               short_source_q;
    reg [ENGINES-1:0] eng_error_q;
    reg               job_done_q;
    reg               in_idle_q;
    reg               pl_idle_q;

    always @(posedge clk) begin
        if (rst) begin
            r_error_q <= 1'b0;
            b_error_q <= 1'b0;
            header_error_q <= 1'b0;
            short_source_q <= 1'b0;
            eng_error_q <= {ENGINES{1'b0}};
            job_done_q <= 1'b0;
            in_idle_q <= 1'b0;
            pl_idle_q <= 1'b0;
        end else begin
            r_error_q <= r_error;
            b_error_q <= b_error;
            header_error_q <= header_error;
            short_source_q <= short_source;
            eng_error_q <= eng_error;
            job_done_q <= job_done;
            in_idle_q <= in_idle;
            pl_idle_q <= pl_idle;
        end
    end

    // JOB COMPLETION
    // The placement unit reports the last B, but a read whose bytes were all
    // used can still owe its second beat. The job completes only once the
    // input unit is idle too, because the clear empties its read record.
    reg placed_q;

    always @(posedge clk) begin
        if (rst | clear_q)
            placed_q <= 1'b0;
        else if ((job_state == JOB_RUN) & job_done_q)
            placed_q <= 1'b1;
    end

    // JOB CONTROL
    // The first cause seen ends the job. Causes arriving together are taken
    // in the order of their codes, a header fault ahead of an engine fault.
    wire any_engine_error = |eng_error_q;
    wire fault = r_error_q | b_error_q | header_error_q | any_engine_error | short_source_q;
    wire run_fault = (job_state == JOB_RUN) & fault;
    wire run_done = (job_state == JOB_RUN) & ~fault & (job_done_q | placed_q) & in_idle_q;
    wire empty_done = pop & pop_empty;
    wire stop_end = stopping & (settle == 2'd0) & in_idle_q & pl_idle_q;

    reg [2:0] lowest_engine;
    reg [3:0] fault_cause;
    reg [2:0] fault_engine;
    integer   e;

    always @(*) begin
        lowest_engine = 3'd0;
        for (e = ENGINES - 1; e >= 0; e = e - 1) begin
            if (eng_error_q[e])
                lowest_engine = e[2:0];
        end
    end

    always @(*) begin
        fault_cause = 4'd4;
        fault_engine = 3'd0;
        if (r_error_q) begin
            fault_cause = 4'd1;
        end else if (b_error_q) begin
            fault_cause = 4'd2;
        end else if (header_error_q) begin
            fault_cause = 4'd3;
            fault_engine = 3'd7;
        end else if (any_engine_error) begin
            fault_cause = 4'd3;
            fault_engine = lowest_engine;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            job_state <= JOB_IDLE;
            settle <= 2'd0;
            stop_q <= 1'b0;
            start_q <= 1'b0;
            clear_q <= 1'b0;
        end else begin
            start_q <= pop & ~pop_empty;
            clear_q <= empty_done | run_done | stop_end;
            if (run_fault)
                stop_q <= 1'b1;
            else if (stop_end)
                stop_q <= 1'b0;
            case (job_state)
                JOB_IDLE: begin
                    if (empty_done) begin
                        job_state <= JOB_CLEAR;
                    end else if (pop) begin
                        job_state <= JOB_RUN;
                    end
                end
                JOB_RUN: begin
                    if (run_fault) begin
                        job_state <= JOB_STOP;
                        settle <= STOP_SETTLE;
                    end else if (run_done) begin
                        job_state <= JOB_CLEAR;
                    end
                end
                JOB_STOP: begin
                    if (settle != 2'd0)
                        settle <= settle - 2'd1;
                    if (stop_end)
                        job_state <= JOB_CLEAR;
                end
                default: begin
                    job_state <= JOB_IDLE;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (pop) begin
            job_src_q <= queue_src[queue_head];
            job_len_q <= queue_len[queue_head];
            job_dst_q <= queue_dst[queue_head];
        end
    end

    // STATUS, ERROR AND INTERRUPT
    wire done_event = empty_done | run_done;

    always @(posedge clk) begin
        if (rst) begin
            error_cause <= 4'd0;
            error_engine <= 3'd0;
            done_count <= 32'd0;
            done_high_next <= 16'd1;
            irq_status <= 2'b00;
            irq_q <= 1'b0;
        end else begin
            if (write & hit_error) begin
                error_cause <= 4'd0;
                error_engine <= 3'd0;
            end
            if (run_fault) begin
                error_cause <= fault_cause;
                error_engine <= fault_engine;
            end
            // The upper half steps at most once in 65,536 events, so its
            // increment is registered ahead.
            done_high_next <= done_count[31:16] + 16'd1;
            if (done_event)
                done_count[15:0] <= done_count[15:0] + 16'd1;
            if (done_event & (&done_count[15:0]))
                done_count[31:16] <= done_high_next;
            if (write & hit_irq_status)
                irq_status <= irq_status & ~xwdata[1:0];
            if (done_event)
                irq_status[0] <= 1'b1;
            if (run_fault)
                irq_status[1] <= 1'b1;
            irq_q <= |(irq_status & irq_enable);
        end
    end

    // OUTPUTS
    assign xack = ack_q;
    assign xrdata = read_q;
    assign xerr = error_q;
    assign clear = clear_q;
    assign job_start = start_q;
    assign job_src_addr = job_src_q;
    assign job_src_len = job_len_q;
    assign job_dst_addr = job_dst_q;
    assign stop = stop_q;
    assign irq = irq_q;

endmodule

`timescale 1ns/1ps

module lacewing_tb;

    // MEMORY MAP
    // Both windows straddle a 4 GiB line, so the first job of a run carries
    // into address bits 39:32 on both ports.
    localparam longint SOURCE_BASE = 40'h37_FFF0_0000;
    localparam int SOURCE_WORDS = 262144;
    localparam longint SOURCE_START = SOURCE_BASE + 40'h000F_FC00;
    localparam longint DEST_BASE = 40'h5C_FFF0_0000;
    localparam int DEST_BYTES = 4194304;
    localparam longint DEST_START = DEST_BASE + 40'h000F_FD00;

    // REGISTERS
    localparam logic [11:0] REG_ID = 12'h000;
    localparam logic [11:0] REG_CONFIG = 12'h004;
    localparam logic [11:0] REG_STATUS = 12'h008;
    localparam logic [11:0] REG_ERROR = 12'h00C;
    localparam logic [11:0] REG_DONE_COUNT = 12'h010;
    localparam logic [11:0] REG_IRQ_STATUS = 12'h014;
    localparam logic [11:0] REG_IRQ_ENABLE = 12'h018;
    localparam logic [11:0] REG_SRC_LO = 12'h020;
    localparam logic [11:0] REG_SRC_HI = 12'h024;
    localparam logic [11:0] REG_SRC_LEN = 12'h028;
    localparam logic [11:0] REG_DST_LO = 12'h02C;
    localparam logic [11:0] REG_DST_HI = 12'h030;
    localparam logic [11:0] REG_PUSH = 12'h034;

    localparam logic [31:0] ID_BASE = 32'h4C5A4401;
    localparam logic [31:0] ID_DELTA = 32'h4C5A4402;

    localparam int COMPLETE = 0;
    localparam int STOPPABLE = 1;

    localparam int CAUSE_NONE = 0;
    localparam int CAUSE_READ = 1;
    localparam int CAUSE_WRITE = 2;
    localparam int CAUSE_MALFORMED = 3;
    localparam int CAUSE_TRUNCATED = 4;

    // CLOCKS AND RESETS
    logic aclk;
    logic pclk;
    logic aresetn;
    logic presetn;

    // DUT PORTS
    logic         rd_axi_arvalid;
    logic         rd_axi_arready;
    logic [39:0]  rd_axi_araddr;
    logic [7:0]   rd_axi_arlen;
    logic [2:0]   rd_axi_arsize;
    logic [1:0]   rd_axi_arburst;
    logic [3:0]   rd_axi_arid;
    logic         rd_axi_rvalid;
    logic         rd_axi_rready;
    logic [255:0] rd_axi_rdata;
    logic [1:0]   rd_axi_rresp;
    logic         rd_axi_rlast;
    logic [3:0]   rd_axi_rid;

    logic         wr_axi_awvalid;
    logic         wr_axi_awready;
    logic [39:0]  wr_axi_awaddr;
    logic [7:0]   wr_axi_awlen;
    logic [2:0]   wr_axi_awsize;
    logic [1:0]   wr_axi_awburst;
    logic [3:0]   wr_axi_awid;
    logic         wr_axi_wvalid;
    logic         wr_axi_wready;
    logic [255:0] wr_axi_wdata;
    logic [31:0]  wr_axi_wstrb;
    logic         wr_axi_wlast;
    logic         wr_axi_bvalid;
    logic         wr_axi_bready;
    logic [1:0]   wr_axi_bresp;
    logic [3:0]   wr_axi_bid;

    logic         apb_psel;
    logic         apb_penable;
    logic         apb_pwrite;
    logic [11:0]  apb_paddr;
    logic [31:0]  apb_pwdata;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;
    logic         irq;
    logic         scan_en;
    logic         scan_mode;
    logic [15:0]  scan_in;
    logic [15:0]  scan_out;

    // FABRIC SETTINGS
    int     read_latency_min;
    int     read_latency_max;
    int     read_beat_gap;
    int     arready_gap;
    int     rvalid_gap;
    logic   hold_ar;
    longint read_error_beat;
    longint read_beats;
    longint read_requests;
    int     read_outstanding;
    int     read_errors;

    int     awready_gap;
    int     wready_gap;
    int     bdelay_min;
    int     bdelay_max;
    logic   hold_aw;
    logic   hold_w;
    longint write_error_burst;
    int     write_error_job;
    longint write_bursts;
    longint write_responses;
    longint acked_bytes;
    int     write_outstanding;
    int     write_errors;
    int     apb_errors;

    lacewing dut (
        .aclk           (aclk),
        .pclk           (pclk),
        .aresetn        (aresetn),
        .presetn        (presetn),
        .rd_axi_arvalid (rd_axi_arvalid),
        .rd_axi_arready (rd_axi_arready),
        .rd_axi_araddr  (rd_axi_araddr),
        .rd_axi_arlen   (rd_axi_arlen),
        .rd_axi_arsize  (rd_axi_arsize),
        .rd_axi_arburst (rd_axi_arburst),
        .rd_axi_arid    (rd_axi_arid),
        .rd_axi_rvalid  (rd_axi_rvalid),
        .rd_axi_rready  (rd_axi_rready),
        .rd_axi_rdata   (rd_axi_rdata),
        .rd_axi_rresp   (rd_axi_rresp),
        .rd_axi_rlast   (rd_axi_rlast),
        .rd_axi_rid     (rd_axi_rid),
        .wr_axi_awvalid (wr_axi_awvalid),
        .wr_axi_awready (wr_axi_awready),
        .wr_axi_awaddr  (wr_axi_awaddr),
        .wr_axi_awlen   (wr_axi_awlen),
        .wr_axi_awsize  (wr_axi_awsize),
        .wr_axi_awburst (wr_axi_awburst),
        .wr_axi_awid    (wr_axi_awid),
        .wr_axi_wvalid  (wr_axi_wvalid),
        .wr_axi_wready  (wr_axi_wready),
        .wr_axi_wdata   (wr_axi_wdata),
        .wr_axi_wstrb   (wr_axi_wstrb),
        .wr_axi_wlast   (wr_axi_wlast),
        .wr_axi_bvalid  (wr_axi_bvalid),
        .wr_axi_bready  (wr_axi_bready),
        .wr_axi_bresp   (wr_axi_bresp),
        .wr_axi_bid     (wr_axi_bid),
        .apb_psel       (apb_psel),
        .apb_penable    (apb_penable),
        .apb_pwrite     (apb_pwrite),
        .apb_paddr      (apb_paddr),
        .apb_pwdata     (apb_pwdata),
        .apb_prdata     (apb_prdata),
        .apb_pready     (apb_pready),
        .apb_pslverr    (apb_pslverr),
        .irq            (irq),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    tb_axi_read_memory #(
        .BASE  (SOURCE_BASE),
        .WORDS (SOURCE_WORDS)
    ) read_memory (
        .aclk            (aclk),
        .aresetn         (aresetn),
        .arvalid         (rd_axi_arvalid),
        .arready         (rd_axi_arready),
        .araddr          (rd_axi_araddr),
        .arlen           (rd_axi_arlen),
        .arsize          (rd_axi_arsize),
        .arburst         (rd_axi_arburst),
        .arid            (rd_axi_arid),
        .rvalid          (rd_axi_rvalid),
        .rready          (rd_axi_rready),
        .rdata           (rd_axi_rdata),
        .rresp           (rd_axi_rresp),
        .rlast           (rd_axi_rlast),
        .rid             (rd_axi_rid),
        .latency_min     (read_latency_min),
        .latency_max     (read_latency_max),
        .beat_gap        (read_beat_gap),
        .arready_gap_pct (arready_gap),
        .rvalid_gap_pct  (rvalid_gap),
        .hold_ar         (hold_ar),
        .error_beat      (read_error_beat),
        .beat_count      (read_beats),
        .ar_count        (read_requests),
        .outstanding     (read_outstanding),
        .errors          (read_errors)
    );

    tb_axi_write_memory #(
        .BASE  (DEST_BASE),
        .BYTES (DEST_BYTES)
    ) write_memory (
        .aclk            (aclk),
        .aresetn         (aresetn),
        .awvalid         (wr_axi_awvalid),
        .awready         (wr_axi_awready),
        .awaddr          (wr_axi_awaddr),
        .awlen           (wr_axi_awlen),
        .awsize          (wr_axi_awsize),
        .awburst         (wr_axi_awburst),
        .awid            (wr_axi_awid),
        .wvalid          (wr_axi_wvalid),
        .wready          (wr_axi_wready),
        .wdata           (wr_axi_wdata),
        .wstrb           (wr_axi_wstrb),
        .wlast           (wr_axi_wlast),
        .bvalid          (wr_axi_bvalid),
        .bready          (wr_axi_bready),
        .bresp           (wr_axi_bresp),
        .bid             (wr_axi_bid),
        .awready_gap_pct (awready_gap),
        .wready_gap_pct  (wready_gap),
        .bdelay_min      (bdelay_min),
        .bdelay_max      (bdelay_max),
        .hold_aw         (hold_aw),
        .hold_w          (hold_w),
        .error_burst     (write_error_burst),
        .error_job       (write_error_job),
        .aw_count        (write_bursts),
        .b_count         (write_responses),
        .acked_bytes     (acked_bytes),
        .outstanding     (write_outstanding),
        .errors          (write_errors)
    );

    tb_apb_master apb (
        .pclk    (pclk),
        .presetn (presetn),
        .psel    (apb_psel),
        .penable (apb_penable),
        .pwrite  (apb_pwrite),
        .paddr   (apb_paddr),
        .pwdata  (apb_pwdata),
        .prdata  (apb_prdata),
        .pready  (apb_pready),
        .pslverr (apb_pslverr),
        .errors  (apb_errors)
    );

    // BENCH STATE
    string  test;
    int     seed;
    real    period_ns;
    real    pclk_ns;
    real    reset_ns;
    real    watchdog_ns;
    int     engines;
    bit     delta_revision;
    logic [31:0] id_value;
    longint expected_done;
    longint source_next;
    longint dest_next;
    logic [31:0] src_lo_value;
    bit     src_lo_known;

    localparam int MAX_JOBS = 1024;
    int     job_total;
    string  job_name [0:MAX_JOBS-1];
    longint job_source [0:MAX_JOBS-1];
    longint job_source_length [0:MAX_JOBS-1];
    longint job_dest [0:MAX_JOBS-1];
    longint job_length [0:MAX_JOBS-1];
    int     job_cause [0:MAX_JOBS-1];
    bit     job_header_fault [0:MAX_JOBS-1];
    int     job_engine [0:MAX_JOBS-1];         // engine a chunk fault must name, -1 for any
    int     job_write [0:MAX_JOBS-1];

    // throughput window
    longint cycle;
    bit     measure;
    longint first_ar_cycle;
    longint last_b_cycle;

    initial begin
        cycle = 0;
        measure = 0;
        first_ar_cycle = -1;
        last_b_cycle = -1;
    end

    always @(posedge aclk) begin
        cycle <= cycle + 1;
        if (measure && rd_axi_arvalid && rd_axi_arready && first_ar_cycle < 0)
            first_ar_cycle <= cycle;
        if (measure && wr_axi_bvalid && wr_axi_bready)
            last_b_cycle <= cycle;
    end

    // JOB ORDER
    // Jobs never overlap, so a job's first read must find every write
    // transaction of the job before it closed.
    int read_job;

    function automatic int source_job(input longint addr);
        for (int j = job_total - 1; j >= 0; j--)
            if (addr + 64 > job_source[j] && addr < job_source[j] + job_source_length[j])
                return j;
        return -1;
    endfunction

    initial
        read_job = -1;

    always @(posedge aclk) begin
        if (aresetn && rd_axi_arvalid && rd_axi_arready) begin
            int job;
            job = source_job(longint'(rd_axi_araddr));
            if (job >= 0 && job != read_job) begin
                if (write_outstanding != 0)
                    fail($sformatf("job %0d (%s): first AR with %0d write transactions of the previous job open",
                                   job, job_name[job], write_outstanding));
                if (job < read_job)
                    fail($sformatf("job %0d (%s): AR after reads of the later job %0d", job, job_name[job], read_job));
                read_job = job;
            end
        end
    end

    // BURSTS AHEAD OF DATA
    // A one-chunk job gives every length in its header, and its data needs
    // another read round trip, the decode and the drain. Its bursts are
    // issued from the header, so in a job of at most 16 beats every beat is
    // in an issued burst before the first W beat. Write data follows the
    // bursts in order, so W beat n belongs to AW beat n.
    int     job_chunks [0:MAX_JOBS-1];
    longint job_issued_beats [0:MAX_JOBS-1];
    bit     job_w_seen [0:MAX_JOBS-1];
    int     burst_job [$];
    longint burst_end [$];          // AW beats issued up to the end of the burst
    longint aw_beats;
    longint w_beats;

    function automatic int dest_job(input longint addr);
        for (int j = job_total - 1; j >= 0; j--)
            if (addr >= (job_dest[j] & ~longint'(31)) && addr < job_dest[j] + job_length[j])
                return j;
        return -1;
    endfunction

    function automatic longint job_beats(input int job);
        return ((job_dest[job] + job_length[job] - 1) >> 5) - (job_dest[job] >> 5) + 1;
    endfunction

    function automatic bit issued_ahead_job(input int job);
        return job >= 0 && job_chunks[job] == 1 && job_cause[job] == CAUSE_NONE && job_length[job] > 0 &&
               job_beats(job) <= 16;
    endfunction

    task automatic first_w_beat(input int job, input bit before_burst);
        if (!issued_ahead_job(job) || job_w_seen[job])
            return;
        job_w_seen[job] = 1;
        if (before_burst || job_issued_beats[job] < job_beats(job))
            fail($sformatf("job %0d (%s): first W beat with %0d of its %0d beats in issued bursts", job, job_name[job],
                           job_issued_beats[job], job_beats(job)));
    endtask

    initial begin
        aw_beats = 0;
        w_beats = 0;
    end

    always @(posedge aclk) begin
        if (!aresetn) begin
            burst_job.delete();
            burst_end.delete();
            aw_beats = 0;
            w_beats = 0;
        end else begin
            if (wr_axi_awvalid && wr_axi_awready) begin
                int job;
                job = dest_job(longint'(wr_axi_awaddr));
                if (job >= 0)
                    job_issued_beats[job] += longint'(wr_axi_awlen) + 1;
                if (w_beats > aw_beats)
                    first_w_beat(job, 1);
                aw_beats += longint'(wr_axi_awlen) + 1;
                burst_job.push_back(job);
                burst_end.push_back(aw_beats);
            end
            if (wr_axi_wvalid && wr_axi_wready) begin
                while (burst_end.size() > 0 && burst_end[0] <= w_beats) begin
                    void'(burst_job.pop_front());
                    void'(burst_end.pop_front());
                end
                if (burst_end.size() > 0)
                    first_w_beat(burst_job[0], 0);
                w_beats++;
            end
        end
    end

    // LAST HANDSHAKES OF EACH JOB
    // Reads and bursts complete in order, so each R and B handshake belongs
    // to the oldest open request.
    int     read_request_job [$];
    int     write_request_job [$];
    bit     read_second_beat;
    longint job_last_r [0:MAX_JOBS-1];
    longint job_last_b [0:MAX_JOBS-1];
    logic   irq_before;
    longint irq_rise;               // first rise since the bench set it to -1

    initial begin
        read_second_beat = 0;
        irq_before = 0;
        irq_rise = 0;
    end

    always @(posedge aclk) begin
        irq_before <= irq;
        if (irq && !irq_before && irq_rise < 0)
            irq_rise <= cycle;
        if (!aresetn) begin
            read_request_job.delete();
            write_request_job.delete();
            read_second_beat = 0;
        end else begin
            if (rd_axi_arvalid && rd_axi_arready)
                read_request_job.push_back(source_job(longint'(rd_axi_araddr)));
            if (rd_axi_rvalid && rd_axi_rready && read_request_job.size() > 0) begin
                if (read_request_job[0] >= 0)
                    job_last_r[read_request_job[0]] = cycle;
                if (read_second_beat)
                    void'(read_request_job.pop_front());
                read_second_beat = !read_second_beat;
            end
            if (wr_axi_awvalid && wr_axi_awready)
                write_request_job.push_back(dest_job(longint'(wr_axi_awaddr)));
            if (wr_axi_bvalid && wr_axi_bready && write_request_job.size() > 0) begin
                if (write_request_job[0] >= 0)
                    job_last_b[write_request_job[0]] = cycle;
                void'(write_request_job.pop_front());
            end
        end
    end

    // FAILURE
    task automatic fail(input string message);
        $display("ERROR %0.3f ns test %s: %s", $realtime, test, message);
        $display("BENCH FAIL");
        $finish;
    endtask

    initial begin
        wait (read_errors + write_errors + apb_errors != 0);
        repeat (20) @(posedge aclk);
        fail($sformatf("models reported %0d read, %0d write and %0d APB errors", read_errors, write_errors, apb_errors));
    end

    initial begin
        watchdog_ns = 1.0e6;
        forever begin
            #1000;
            if ($realtime > watchdog_ns)
                fail($sformatf("watchdog: run not finished after %0.0f ns", watchdog_ns));
        end
    end

    // APB ACCESS
    task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
        bit error;
        bit aborted;
        apb.transfer(0, addr, 0, data, error, aborted);
        if (aborted)
            fail($sformatf("APB read of %h did not complete", addr));
        if (error)
            fail($sformatf("APB read of %h answered with pslverr", addr));
    endtask

    task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
        logic [31:0] ignored;
        bit error;
        bit aborted;
        apb.transfer(1, addr, data, ignored, error, aborted);
        if (aborted)
            fail($sformatf("APB write of %h did not complete", addr));
        if (error)
            fail($sformatf("APB write of %h to %h answered with pslverr", data, addr));
        if (addr == REG_SRC_LO) begin
            src_lo_value = data;
            src_lo_known = 1;
        end
    endtask

    task automatic apb_expect_error(input bit write, input logic [11:0] addr, input logic [31:0] data);
        logic [31:0] ignored;
        bit error;
        bit aborted;
        apb.transfer(write, addr, data, ignored, error, aborted);
        if (aborted)
            fail($sformatf("APB %s of %h did not complete", write ? "write" : "read", addr));
        if (!error)
            fail($sformatf("APB %s of %h completed without pslverr", write ? "write" : "read", addr));
    endtask

    task automatic expect_register(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value);
        logic [31:0] data;
        apb_read(addr, data);
        if ((data & mask) != (value & mask))
            fail($sformatf("register %h reads %h, expected %h under mask %h", addr, data, value, mask));
    endtask

    // FABRIC
    task automatic set_fabric(input int latency_min, input int latency_max, input int read_gap,
                              input int write_gap, input int response_min, input int response_max);
        read_latency_min = latency_min;
        read_latency_max = latency_max;
        arready_gap = read_gap;
        rvalid_gap = read_gap;
        awready_gap = write_gap;
        wready_gap = write_gap;
        bdelay_min = response_min;
        bdelay_max = response_max;
    endtask

    // RESETS
    task automatic aclk_reset_entered();
        write_memory.close_open_jobs();
        expected_done = 0;
        src_lo_known = 0;
    endtask

    // With both resets a positive skew releases presetn that much later,
    // a negative one aresetn.
    task automatic pulse_resets(input bit aclk_domain, input bit pclk_domain, input real length_ns,
                                input real skew_ns = 0.0);
        if (aclk_domain) begin
            aresetn = 0;
            aclk_reset_entered();
        end
        if (pclk_domain)
            presetn = 0;
        #(length_ns);
        if (aclk_domain && pclk_domain && skew_ns > 0.0) begin
            aresetn = 1;
            #(skew_ns);
        end else if (aclk_domain && pclk_domain && skew_ns < 0.0) begin
            presetn = 1;
            #(-skew_ns);
        end
        if (aclk_domain)
            aresetn = 1;
        if (pclk_domain)
            presetn = 1;
    endtask

    // JOB PLACEMENT
    function automatic longint align_up(input longint value, input longint step);
        return (value + step - 1) / step * step;
    endfunction

    task automatic new_job(input string name, input longint source_length, input longint length,
                           input int cause, input bit header_fault, input int kind, output int job,
                           input int source_word = -1);
        longint source;
        longint dest;
        longint reserve;
        if (job_total >= MAX_JOBS)
            fail("job table full");
        job = job_total;
        job_total++;

        if (source_word < 0)
            source = align_up(source_next, 64) + 8 * longint'($urandom_range(7));
        else
            source = align_up(source_next, 64) + 8 * longint'(source_word);
        source_next = source + source_length + 64;
        if (source_next > SOURCE_BASE + 8 * longint'(SOURCE_WORDS) - 128)
            fail("source memory of the bench is full");
        read_memory.add_source(source, source_length);

        // Destinations keep one free beat between jobs, start at every byte
        // lane in turn and now and then just below a 4 KiB line.
        dest = align_up(dest_next, 32) + 32 + ((job * 13 + seed) % 32);
        if (job % 5 == 3)
            dest = align_up(dest, 4096) - 32 * longint'($urandom_range(3)) - ((job * 7) % 32);
        if (dest < dest_next + 32)
            dest = dest + 4096;
        // A job that stops may have bursts issued for the chunk that failed,
        // which then carry zero strobes, so it keeps room for two chunks.
        reserve = (kind == COMPLETE) ? length : length + 8192;
        dest_next = dest + reserve;
        if (dest_next > DEST_BASE + DEST_BYTES - 64)
            fail("destination memory of the bench is full");

        job_name[job] = name;
        job_source[job] = source;
        job_source_length[job] = source_length;
        job_dest[job] = dest;
        job_length[job] = length;
        job_cause[job] = cause;
        job_header_fault[job] = header_fault;
        job_engine[job] = -1;
        job_write[job] = -1;
        job_chunks[job] = 0;
        job_issued_beats[job] = 0;
        job_w_seen[job] = 0;
        if (reserve > 0)
            write_memory.add_job(name, dest, length, reserve, kind, job_write[job]);
    endtask

    function automatic bit header_fault_case(input string name);
        return (name.len() > 8 && name.substr(0, 7) == "bad_hdr_") || (name.len() > 6 && name.substr(0, 5) == "delta_");
    endfunction

    // Loads a case of tests/cases. A cause other than -1 replaces the one of
    // job.hex (error injection), and the job's output then may stop early. A
    // source word of 0 to 7 places the source at that word of a 64-byte block.
    task automatic prepare_case(input string name, input int cause_override, output int job,
                                input int source_word = -1);
        logic [63:0] info [0:3];
        string folder;
        int cause;
        longint length;
        bit header_fault;
        folder = {"tests/cases/", name, "/"};
        for (int i = 0; i < 4; i++)
            info[i] = '1;
        $readmemh({folder, "job.hex"}, info);
        if (info[0] == '1 || info[3] == '1)
            fail($sformatf("case %s: %sjob.hex is missing or short", name, folder));
        cause = int'(info[2]);
        length = longint'(info[1]);
        header_fault = header_fault_case(name);
        if (name.len() > 6 && name.substr(0, 5) == "delta_" && !delta_revision) begin
            // The base revision stops at the first chunk's delta flag.
            cause = CAUSE_MALFORMED;
            length = 0;
        end
        if (cause_override >= 0)
            cause = cause_override;
        new_job(name, longint'(info[0]), length, cause, header_fault, cause == CAUSE_NONE ? COMPLETE : STOPPABLE, job,
                source_word);
        job_chunks[job] = int'(info[3]);
        if (name.len() == 11 && name.substr(0, 9) == "bad_engine")
            job_engine[job] = name.substr(10, 10).atoi();
        read_memory.load({folder, "source.hex"}, job_source[job]);
        if (length > 0)
            write_memory.load_expect({folder, "expect.hex"}, job_dest[job], length);
    endtask

    // JOB CONTROL
    task automatic wait_queue_space();
        logic [31:0] status;
        real deadline;
        deadline = $realtime + 200000.0;
        forever begin
            apb_read(REG_STATUS, status);
            if (status[6:4] < 4)
                return;
            if ($realtime > deadline)
                fail($sformatf("descriptor queue still full after 200 us, STATUS %h", status));
        end
    endtask

    task automatic push_job(input int job, input bit low_bits);
        logic [2:0] ignored_bits;
        ignored_bits = low_bits ? 3'($urandom) : 3'd0;
        wait_queue_space();
        apb_write(REG_SRC_LO, job_source[job][31:0] | {29'd0, ignored_bits});
        apb_write(REG_SRC_HI, {24'd0, job_source[job][39:32]});
        apb_write(REG_SRC_LEN, job_source_length[job][31:0]);
        apb_write(REG_DST_LO, job_dest[job][31:0]);
        apb_write(REG_DST_HI, {24'd0, job_dest[job][39:32]});
        apb_write(REG_PUSH, $urandom);
        if (job_cause[job] == CAUSE_NONE)
            expected_done++;
    endtask

    task automatic wait_idle(input real timeout_ns, input string what);
        logic [31:0] status;
        real deadline;
        deadline = $realtime + timeout_ns;
        forever begin
            apb_read(REG_STATUS, status);
            if ((status & 32'h73) == 0)
                break;
            if ($realtime > deadline)
                fail($sformatf("%s: not idle after %0.0f ns, STATUS %h, %0d read and %0d write transactions open",
                               what, timeout_ns, status, read_outstanding, write_outstanding));
        end
        if (read_outstanding != 0 || write_outstanding != 0)
            fail($sformatf("%s: idle with %0d read and %0d write transactions open", what, read_outstanding, write_outstanding));
    endtask

    task automatic check_done_count(input string what);
        logic [31:0] done;
        apb_read(REG_DONE_COUNT, done);
        if (done != expected_done[31:0])
            fail($sformatf("%s: DONE_COUNT %0d, expected %0d", what, done, expected_done));
    endtask

    task automatic check_output(input int job);
        if (job_cause[job] == CAUSE_NONE && job_write[job] >= 0 && write_memory.missing(job_write[job]) != 0)
            fail($sformatf("job %0d (%s): %0d of %0d output bytes not written", job, job_name[job],
                           write_memory.missing(job_write[job]), job_length[job]));
    endtask

    task automatic check_error(input int job);
        logic [31:0] error;
        apb_read(REG_ERROR, error);
        if (error[3:0] != job_cause[job][3:0])
            fail($sformatf("job %0d (%s): ERROR cause %0d, expected %0d", job, job_name[job], error[3:0], job_cause[job]));
        if (job_cause[job] == CAUSE_MALFORMED) begin
            if (job_header_fault[job] && error[10:8] != 3'd7)
                fail($sformatf("job %0d (%s): ERROR engine %0d for a header fault", job, job_name[job], error[10:8]));
            if (!job_header_fault[job] && error[10:8] >= engines)
                fail($sformatf("job %0d (%s): ERROR engine %0d for a chunk fault", job, job_name[job], error[10:8]));
            if (job_engine[job] >= 0 && error[10:8] != job_engine[job])
                fail($sformatf("job %0d (%s): ERROR engine %0d, expected %0d", job, job_name[job], error[10:8],
                               job_engine[job]));
        end
        apb_write(REG_ERROR, $urandom);
        expect_register(REG_ERROR, 32'hFFFF_FFFF, 0);
    endtask

    // Jobs in order, up to four queued, then every output byte.
    task automatic run_batch(input string names [$], input bit low_bits, input real timeout_ns);
        int first;
        int job;
        first = job_total;
        foreach (names[i])
            prepare_case(names[i], -1, job);
        for (int j = first; j < job_total; j++)
            push_job(j, low_bits);
        wait_idle(timeout_ns, $sformatf("batch of %0d jobs from %s", job_total - first, names[0]));
        check_done_count("batch");
        for (int j = first; j < job_total; j++)
            check_output(j);
        $display("%0.3f ns: %0d jobs done, %0s to %0s", $realtime, job_total - first, names[0], names[names.size() - 1]);
    endtask

    // A job that must stop, queued with a good one behind it.
    task automatic run_stop(input int bad, input string follower, input bit use_irq);
        int good;
        logic [31:0] status;
        prepare_case(follower, -1, good);
        push_job(bad, 0);
        push_job(good, 0);
        if (use_irq) begin
            fork : wait_irq
                wait (irq);
                begin
                    #50000;
                    fail($sformatf("job %0d (%s): no interrupt within 50 us", bad, job_name[bad]));
                end
            join_any
            disable wait_irq;
            apb_read(REG_IRQ_STATUS, status);
            if (!status[1])
                fail($sformatf("job %0d (%s): interrupt with IRQ_STATUS %h, stopped bit clear", bad, job_name[bad], status));
            apb_write(REG_IRQ_STATUS, 32'h2);
        end
        wait_idle(100000.0, job_name[bad]);
        check_error(bad);
        check_done_count(job_name[bad]);
        check_output(good);
        if (use_irq) begin
            apb_read(REG_IRQ_STATUS, status);
            if (status[1:0] != 2'b01)
                fail($sformatf("after %s: IRQ_STATUS %h, expected 1 (stop already cleared, follower done)", job_name[bad], status));
            if (!irq)
                fail($sformatf("after %s: irq low with IRQ_STATUS %h", job_name[bad], status));
            apb_write(REG_IRQ_STATUS, 32'h1);
            expect_register(REG_IRQ_STATUS, 32'h3, 0);
            repeat (4) @(posedge aclk);
            if (irq)
                fail("irq still high after IRQ_STATUS was cleared");
        end else begin
            apb_write(REG_IRQ_STATUS, 32'h3);
        end
    endtask

    // RUNS
    task automatic run_format_a();
        string names [$];
        names = '{"off1", "off2", "off3", "off4", "off5", "off6", "off7", "off8", "off63", "off64", "off65",
                  "off4056", "off4092", "match_ext", "lit_ext"};
        set_fabric(20, 40, 10, 10, 2, 20);
        run_batch(names, 0, 200000.0);
        names = '{"off8", "off1", "off65", "off3", "off64", "off7", "off63"};
        run_batch(names, 1, 100000.0);
    endtask

    task automatic run_format_b();
        string names [$];
        names = '{"len1", "len3", "len7", "len8", "len9", "len4096", "lengths", "lit4096", "cmd_long", "queue_short"};
        set_fabric(20, 60, 15, 15, 2, 30);
        run_batch(names, 1, 200000.0);
        names = '{"len9", "len1", "len8", "len3", "len7", "lengths", "len1", "len1"};
        run_batch(names, 0, 100000.0);
        names = '{"len44", "len130", "len300", "len480", "len300", "len44", "len480", "len130",
                  "len480", "len44", "len130", "len300"};
        run_batch(names, 1, 100000.0);
    endtask

    task automatic run_workload();
        string name;
        int job;
        longint bytes;
        longint cycles;
        real figure;
        real listed;
        int latency_min;
        int latency_max;
        if (!$value$plusargs("case=%s", name))
            name = "asset";
        if (name.len() > 6 && name.substr(0, 5) == "delta_" && !delta_revision)
            fail($sformatf("workload %s needs revision delta", name));

        // Listed figures by case, worst of 1,000 draws rounded down to 0.05
        case (name)
            "asset": listed = 3.70;
            "delta_asset_full": listed = 2.40;
            default: listed = 0.0;
        endcase
        void'($value$plusargs("listed=%f", listed));
        latency_min = 24;
        latency_max = 40;
        void'($value$plusargs("read_latency_min=%d", latency_min));
        void'($value$plusargs("read_latency_max=%d", latency_max));
        if (latency_min < 1 || latency_max < latency_min)
            fail($sformatf("read latency %0d to %0d cycles", latency_min, latency_max));
        $display("%s workload: read latency %0d to %0d cycles", name, latency_min, latency_max);
        set_fabric(latency_min, latency_max, 0, 0, 4, 12);
        prepare_case(name, -1, job);
        if (job_cause[job] != CAUSE_NONE)
            fail($sformatf("workload %s: the case stops with cause %0d", name, job_cause[job]));
        bytes = acked_bytes;
        first_ar_cycle = -1;
        last_b_cycle = -1;
        measure = 1;
        push_job(job, 0);
        wait_idle(400000.0, {name, " workload"});
        measure = 0;
        check_done_count({name, " workload"});
        check_output(job);
        bytes = acked_bytes - bytes;
        cycles = last_b_cycle - first_ar_cycle;
        if (first_ar_cycle < 0 || cycles <= 0)
            fail($sformatf("%s workload: no AR or B handshake seen", name));
        figure = real'(bytes) / real'(cycles) / real'(engines);
        $display("%s workload: %0d bytes acknowledged in %0d cycles with %0d engines", name, bytes, cycles, engines);
        $display("FIGURE engine_bytes_per_cycle %0.2f", figure);
        $display("FIGURE cycles %0d", cycles);
        $display("%s workload: listed %0.2f bytes a cycle per engine", name, listed);
        if (figure < listed)
            fail($sformatf("%s workload: %0.2f bytes a cycle per engine, below the listed %0.2f", name, figure, listed));
    endtask

    task automatic run_mixed();
        string names [$];
        set_fabric(20, 80, 20, 20, 0, 40);
        names = '{"mixed", "queue_short", "lengths", "off4056", "mixed"};
        run_batch(names, 1, 300000.0);
    endtask

    task automatic run_stress();
        string names [$];
        set_fabric(128, 128, 50, 50, 0, 64);
        names = '{"lit4096", "cmd_long", "queue_short", "off64", "off65", "match_ext", "lengths", "mixed"};
        run_batch(names, 0, 600000.0);
        set_fabric(100, 128, 0, 70, 0, 8);
        names = '{"off1", "len4096", "lit_ext"};
        run_batch(names, 0, 200000.0);
        run_owed_beat(0);
        run_owed_beat(1);
    endtask

    // READ BEAT OWED AT COMPLETION
    // All 24 source bytes of owed_first lie in the first beat of each of its
    // reads, and every second beat comes 200 cycles after the first, so the
    // job can write its output and get its B response while its last read
    // still owes a beat. The job behind it must be decoded in full, whether it
    // is queued at once or pushed after that beat has arrived. Two pushes
    // take longer than the first job, so arready is held until both are in.
    task automatic run_owed_beat(input bit push_late);
        string what;
        int first;
        int next;
        logic [31:0] status;
        real deadline;
        what = push_late ? "owed beat, next job pushed late" : "owed beat, next job queued";
        prepare_case("owed_first", -1, first, 0);
        prepare_case("owed_next", -1, next);
        set_fabric(4, 4, 0, 0, 1, 4);
        read_beat_gap = 200;
        apb_write(REG_IRQ_STATUS, 32'h3);
        apb_write(REG_IRQ_ENABLE, 32'h1);
        irq_rise = -1;
        hold_ar = !push_late;
        push_job(first, 0);
        if (push_late) begin
            fork : wait_done
                wait (irq_rise >= 0);
                begin
                    #20000;
                    fail($sformatf("%s: owed_first not done within 20 us", what));
                end
            join_any
            disable wait_done;
            while (read_outstanding != 0)
                @(posedge aclk);
            repeat (20) @(posedge aclk);
            apb_read(REG_STATUS, status);
            if ((status & 32'h73) != 0)
                fail($sformatf("%s: STATUS %h before the next job, expected idle", what, status));
        end
        push_job(next, 0);
        hold_ar = 0;

        // ERROR and the output first, then the open transactions
        deadline = $realtime + 50000.0;
        do begin
            apb_read(REG_STATUS, status);
            if ($realtime > deadline)
                fail($sformatf("%s: not idle after 50 us, STATUS %h", what, status));
        end while ((status & 32'h73) != 0);
        if (irq_rise < 0)
            fail($sformatf("%s: no interrupt", what));
        $display("%s: %0d cycles from the last R of owed_first to irq, %0d from its last B", what,
                 irq_rise - job_last_r[first], irq_rise - job_last_b[first]);
        if (irq_rise <= job_last_r[first])
            fail($sformatf("%s: irq before the last R beat of owed_first", what));
        if (irq_rise - job_last_r[first] > 5)
            fail($sformatf("%s: irq %0d cycles after the last R beat, more than 5", what,
                           irq_rise - job_last_r[first]));
        apb_read(REG_ERROR, status);
        if (status != 0)
            fail($sformatf("%s: ERROR %h", what, status));
        check_done_count(what);
        check_output(first);
        check_output(next);
        wait_idle(1000.0, what);
        apb_write(REG_IRQ_STATUS, 32'h3);
        apb_write(REG_IRQ_ENABLE, 32'h0);
        read_beat_gap = 0;
        $display("%0.3f ns: %s done", $realtime, what);
    endtask

    task automatic run_errors();
        string bad [$];
        string good [$];
        int job;
        logic [31:0] status;
        longint reads;
        longint writes;
        bad = '{"bad_hdr_out0", "bad_hdr_out4097", "bad_hdr_lit_len", "bad_hdr_cmd0", "bad_hdr_cmd4097",
                "bad_hdr_reserved13", "bad_hdr_reserved30", "bad_hdr_reserved47", "bad_hdr_reserved49",
                "bad_hdr_reserved63", "bad_hdr_delta_flag", "bad_off0", "bad_off_far", "bad_off_bit12",
                "bad_off_bit15", "bad_off4095", "bad_match_end", "bad_lit_end", "bad_lit_short", "bad_cmd_short",
                "bad_cmd_short_ext", "bad_cmd_short_token", "bad_cmd_left", "bad_cmd_left_token", "bad_lit_left",
                "bad_end_field", "trunc_header", "trunc_after_header", "trunc_literals", "trunc_padding",
                "trunc_first", "bad_cmd_short_ext_offset", "bad_cmd_short_ext_end"};
        good = '{"off1", "off7", "off63", "len9", "lengths", "off2", "off64"};
        set_fabric(20, 40, 10, 10, 2, 20);
        apb_write(REG_IRQ_ENABLE, 32'h3);
        foreach (bad[i]) begin
            if (delta_revision && bad[i] == "bad_hdr_delta_flag") begin
                $display("NOTE bad_hdr_delta_flag not run: revision delta accepts it and the case holds no output for that");
                continue;
            end
            prepare_case(bad[i], -1, job);
            run_stop(job, good[i % good.size()], i % 2 == 0);
        end

        // The chunk after n chunks of 4096 literals goes to engine n, because
        // each engine before it is still fetching, so its fault names engine n.
        for (int n = 0; n < engines; n++) begin
            prepare_case($sformatf("bad_engine%0d", n), -1, job);
            run_stop(job, good[n % good.size()], n % 2 == 1);
        end

        // read response error on a chosen beat
        prepare_case("lit4096", CAUSE_READ, job);
        read_error_beat = read_beats + 10 + $urandom_range(100);
        run_stop(job, "off5", 1);
        read_error_beat = -1;

        // read response error on the first beat of a job
        prepare_case("queue_short", CAUSE_READ, job);
        read_error_beat = read_beats;
        run_stop(job, "off6", 0);
        read_error_beat = -1;

        // write response error
        prepare_case("lit4096", CAUSE_WRITE, job);
        write_error_burst = write_responses + 1 + $urandom_range(8);
        run_stop(job, "off8", 1);
        write_error_burst = -1;

        // write response error on the last burst of a job
        prepare_case("len4096", CAUSE_WRITE, job);
        write_error_job = job_write[job];
        run_stop(job, "len9", 0);
        write_error_job = -1;

        // zero length, alone and between good jobs
        prepare_case("empty", -1, job);
        reads = read_requests;
        writes = write_bursts;
        push_job(job, 0);
        wait_idle(10000.0, "zero-length job");
        if (read_requests != reads || write_bursts != writes)
            fail("zero-length job: AXI traffic seen");
        check_done_count("zero-length job");
        apb_read(REG_IRQ_STATUS, status);
        if (status[1:0] != 2'b01)
            fail($sformatf("zero-length job: IRQ_STATUS %h, expected 1", status));
        apb_write(REG_IRQ_STATUS, 32'h3);
        begin
            int first;
            int second;
            prepare_case("off4", -1, first);
            new_job("zero_length", 0, 0, CAUSE_NONE, 0, COMPLETE, job);
            prepare_case("len7", -1, second);
            push_job(first, 0);
            push_job(job, 0);
            push_job(second, 0);
            wait_idle(50000.0, "zero-length job between two");
            check_done_count("zero-length job between two");
            check_output(first);
            check_output(second);
        end
    endtask

    task automatic run_registers();
        logic [31:0] value;
        logic [31:0] data;
        logic [11:0] unmapped [$];
        int job;
        int jobs [6];

        // identity and reset values
        expect_register(REG_ID, 32'hFFFF_FFFF, id_value);
        expect_register(12'h003, 32'hFFFF_FFFF, id_value);
        expect_register(REG_STATUS, 32'h73, 0);
        expect_register(REG_ERROR, 32'h0000_070F, 0);
        expect_register(REG_DONE_COUNT, 32'hFFFF_FFFF, 0);
        expect_register(REG_IRQ_STATUS, 32'h3, 0);
        expect_register(REG_IRQ_ENABLE, 32'h3, 0);
        if (irq)
            fail("irq high after reset");

        // read and write
        value = $urandom;
        apb_write(REG_SRC_LO, value);
        expect_register(REG_SRC_LO, 32'hFFFF_FFFF, value);
        apb_write(REG_SRC_HI, ~value);
        expect_register(REG_SRC_HI, 32'hFF, ~value);
        apb_write(REG_SRC_LEN, value ^ 32'h5A5A_5A5A);
        expect_register(REG_SRC_LEN, 32'hFFFF_FFFF, value ^ 32'h5A5A_5A5A);
        apb_write(REG_DST_LO, ~value);
        expect_register(REG_DST_LO, 32'hFFFF_FFFF, ~value);
        apb_write(REG_DST_HI, value);
        expect_register(REG_DST_HI, 32'hFF, value);
        apb_write(12'h022, value + 1);
        expect_register(REG_SRC_LO, 32'hFFFF_FFFF, value + 1);
        apb_write(REG_IRQ_ENABLE, 32'h2);
        expect_register(REG_IRQ_ENABLE, 32'h3, 32'h2);

        // read-only and unmapped addresses
        apb_expect_error(1, REG_ID, 32'h0);
        apb_expect_error(1, REG_CONFIG, 32'hF);
        apb_expect_error(1, REG_STATUS, 32'h73);
        apb_expect_error(1, REG_DONE_COUNT, 32'h1234);
        expect_register(REG_ID, 32'hFFFF_FFFF, id_value);
        expect_register(REG_CONFIG, 32'hF, engines);
        expect_register(REG_STATUS, 32'h73, 0);
        expect_register(REG_DONE_COUNT, 32'hFFFF_FFFF, 0);
        unmapped = '{12'h01C, 12'h038, 12'h03C, 12'h040, 12'h100, 12'h800, 12'hFFC};
        foreach (unmapped[i]) begin
            apb_expect_error(0, unmapped[i], 0);
            apb_expect_error(1, unmapped[i], $urandom);
        end
        expect_register(REG_SRC_LO, 32'hFFFF_FFFF, value + 1);
        expect_register(REG_SRC_HI, 32'hFF, ~value);
        expect_register(REG_DST_LO, 32'hFFFF_FFFF, ~value);
        expect_register(REG_IRQ_ENABLE, 32'h3, 32'h2);
        expect_register(REG_STATUS, 32'h73, 0);
        if (read_requests != 0 || write_bursts != 0)
            fail("AXI traffic without a job");

        // Queue full: the first job holds at AW while four more wait, and a
        // fifth PUSH must be refused.
        set_fabric(20, 30, 0, 0, 2, 10);
        hold_aw = 1;
        prepare_case("lit4096", -1, jobs[0]);
        push_job(jobs[0], 0);
        expect_register(REG_STATUS, 32'h1, 32'h1);
        prepare_case("off1", -1, jobs[1]);
        prepare_case("len3", -1, jobs[2]);
        prepare_case("lengths", -1, jobs[3]);
        prepare_case("off65", -1, jobs[4]);
        for (int i = 1; i <= 4; i++)
            push_job(jobs[i], 0);
        expect_register(REG_STATUS, 32'h71, 32'h41);
        new_job("refused", 8, 0, CAUSE_NONE, 0, COMPLETE, job);
        apb_write(REG_SRC_LO, job_source[job][31:0]);
        apb_write(REG_SRC_HI, {24'd0, job_source[job][39:32]});
        apb_write(REG_SRC_LEN, 32'd64);
        apb_expect_error(1, REG_PUSH, $urandom);
        expect_register(REG_STATUS, 32'h71, 32'h41);
        repeat (200) @(posedge aclk);
        hold_aw = 0;
        wait_idle(200000.0, "queue of five jobs");
        check_done_count("queue of five jobs");
        for (int i = 0; i < 5; i++)
            check_output(jobs[i]);

        // interrupt status, enable and clear
        expect_register(REG_IRQ_STATUS, 32'h3, 32'h1);
        repeat (4) @(posedge aclk);
        if (irq)
            fail("irq high with only the stopped interrupt enabled and only the done bit set");
        apb_write(REG_IRQ_ENABLE, 32'h1);
        repeat (4) @(posedge aclk);
        if (!irq)
            fail("irq low with the done bit set and enabled");
        apb_write(REG_IRQ_STATUS, 32'h2);
        expect_register(REG_IRQ_STATUS, 32'h3, 32'h1);
        apb_write(REG_IRQ_STATUS, 32'h0);
        expect_register(REG_IRQ_STATUS, 32'h3, 32'h1);
        apb_write(REG_IRQ_STATUS, 32'h1);
        expect_register(REG_IRQ_STATUS, 32'h3, 32'h0);
        repeat (4) @(posedge aclk);
        if (irq)
            fail("irq high after IRQ_STATUS was cleared");

        // a stop: ERROR, the stopped bit, and a write that clears ERROR
        apb_write(REG_IRQ_ENABLE, 32'h2);
        prepare_case("bad_off_far", -1, job);
        push_job(job, 0);
        wait_idle(50000.0, "bad_off_far");
        expect_register(REG_IRQ_STATUS, 32'h3, 32'h2);
        repeat (4) @(posedge aclk);
        if (!irq)
            fail("irq low with the stopped bit set and enabled");
        apb_read(REG_ERROR, data);
        if (data[3:0] != CAUSE_MALFORMED)
            fail($sformatf("ERROR %h after bad_off_far", data));
        apb_write(12'h00E, 32'h0);
        expect_register(REG_ERROR, 32'hFFFF_FFFF, 0);
        apb_write(REG_IRQ_STATUS, 32'h3);
        expect_register(REG_IRQ_STATUS, 32'h3, 32'h0);
        check_done_count("registers");

        // DONE_COUNT past bit 12, from zero-length jobs, each of which
        // completes long before the next PUSH crosses
        begin
            longint reads;
            longint writes;
            reads = read_requests;
            writes = write_bursts;
            apb_write(REG_SRC_LEN, 32'd0);
            for (int i = 0; i < 4200; i++) begin
                apb_write(REG_PUSH, i);
                expected_done++;
            end
            wait_idle(10000.0, "4200 zero-length jobs");
            check_done_count("4200 zero-length jobs");
            if (read_requests != reads || write_bursts != writes)
                fail("zero-length jobs: AXI traffic seen");
            expect_register(REG_IRQ_STATUS, 32'h3, 32'h1);
        end
    endtask

    // Chunks built here so that every copy read of an engine lands in the
    // bank that it writes: offsets are multiples of 96 bytes, twelve words.
    task automatic build_bank_job(input string name, input int chunks, input int offsets [$], output int job);
        byte unsigned source [$];
        byte unsigned output_bytes [$];
        byte unsigned chunk_out [0:4095];
        longint total;
        for (int c = 0; c < chunks; c++) begin
            int offset;
            int out_len;
            int match;
            int rest;
            byte unsigned commands [$];
            offset = offsets[c % offsets.size()];
            out_len = 4096 - 8 * (c % 3);
            match = out_len - offset;
            commands.push_back(8'hFF);
            rest = offset - 15;
            while (rest >= 255) begin
                commands.push_back(8'd255);
                rest -= 255;
            end
            commands.push_back(8'(rest));
            commands.push_back(8'(offset));
            commands.push_back(8'(offset >> 8));
            rest = match - 19;
            while (rest >= 255) begin
                commands.push_back(8'd255);
                rest -= 255;
            end
            commands.push_back(8'(rest));
            for (int i = 0; i < offset; i++)
                chunk_out[i] = 8'($urandom);
            for (int i = offset; i < out_len; i++)
                chunk_out[i] = chunk_out[i - offset];

            // header, literals, commands, each padded to 8 bytes
            for (int i = 0; i < 8; i++)
                source.push_back(8'(({32'd0, 3'd0, 13'(commands.size()), 3'd0, 13'(offset), 3'd0, 13'(out_len)} >> (8 * i))));
            for (int i = 0; i < offset; i++)
                source.push_back(chunk_out[i]);
            while (source.size() % 8 != 0)
                source.push_back(8'($urandom));
            foreach (commands[i])
                source.push_back(commands[i]);
            while (source.size() % 8 != 0)
                source.push_back(8'($urandom));
            for (int i = 0; i < out_len; i++)
                output_bytes.push_back(chunk_out[i]);
        end
        total = output_bytes.size();
        new_job(name, source.size(), total, CAUSE_NONE, 0, COMPLETE, job);
        foreach (source[i])
            read_memory.poke_byte(job_source[job] + i, source[i]);
        foreach (output_bytes[i])
            write_memory.set_expect(job_dest[job] + i, output_bytes[i]);
    endtask

    // Chunks of random bytes, each a literal run of offsets[c] bytes and then
    // one match at that offset up to lengths[c], or literals alone where the
    // offset is not below the length.
    task automatic build_chunk_job(input string name, input int lengths [$], input int offsets [$], output int job);
        byte unsigned source [$];
        byte unsigned output_bytes [$];
        byte unsigned chunk_out [0:4095];
        foreach (lengths[c]) begin
            int out_len;
            int literals;
            int match;
            int rest;
            byte unsigned commands [$];
            out_len = lengths[c];
            literals = offsets[c] < out_len ? offsets[c] : out_len;
            match = out_len - literals;
            commands.push_back(8'({4'(literals < 15 ? literals : 15), 4'(match == 0 ? 0 : (match - 4 < 15 ? match - 4 : 15))}));
            if (literals >= 15) begin
                rest = literals - 15;
                while (rest >= 255) begin
                    commands.push_back(8'd255);
                    rest -= 255;
                end
                commands.push_back(8'(rest));
            end
            if (match > 0) begin
                commands.push_back(8'(literals));
                commands.push_back(8'(literals >> 8));
                if (match - 4 >= 15) begin
                    rest = match - 19;
                    while (rest >= 255) begin
                        commands.push_back(8'd255);
                        rest -= 255;
                    end
                    commands.push_back(8'(rest));
                end
            end
            for (int i = 0; i < literals; i++)
                chunk_out[i] = 8'($urandom);
            for (int i = literals; i < out_len; i++)
                chunk_out[i] = chunk_out[i - literals];

            for (int i = 0; i < 8; i++)
                source.push_back(8'(({32'd0, 3'd0, 13'(commands.size()), 3'd0, 13'(literals), 3'd0, 13'(out_len)} >> (8 * i))));
            for (int i = 0; i < literals; i++)
                source.push_back(chunk_out[i]);
            while (source.size() % 8 != 0)
                source.push_back(8'($urandom));
            foreach (commands[i])
                source.push_back(commands[i]);
            while (source.size() % 8 != 0)
                source.push_back(8'($urandom));
            for (int i = 0; i < out_len; i++)
                output_bytes.push_back(chunk_out[i]);
        end
        new_job(name, source.size(), output_bytes.size(), CAUSE_NONE, 0, COMPLETE, job);
        foreach (source[i])
            read_memory.poke_byte(job_source[job] + i, source[i]);
        foreach (output_bytes[i])
            write_memory.set_expect(job_dest[job] + i, output_bytes[i]);
    endtask

    task automatic run_banks();
        int first;
        int job;
        int offsets [$];
        set_fabric(20, 30, 0, 0, 2, 8);
        first = job_total;
        offsets = '{96};
        build_bank_job("bank_offset96", 2 * engines, offsets, job);
        offsets = '{192, 96, 288, 768, 1536, 96, 3072, 384};
        build_bank_job("bank_offsets", 2 * engines, offsets, job);
        offsets = '{96, 192};
        build_bank_job("bank_pairs", engines + 1, offsets, job);
        for (int j = first; j < job_total; j++)
            push_job(j, 0);
        wait_idle(300000.0, "bank jobs");
        check_done_count("bank jobs");
        for (int j = first; j < job_total; j++)
            check_output(j);
        $display("%0.3f ns: bank collision jobs done", $realtime);

        // SLOT REUSE UNDER LOAD
        // A 1 KiB literal chunk, then two short chunks that share the next
        // engine, then 4 KiB chunks with window copies on the other engines.
        // The second short chunk writes word j only after the drain has
        // retired word j of the first, so its writes meet the drain on the
        // same slot while the long chunks write. The first chunk's length and
        // the short chunks' word count are swept.
        set_fabric(20, 20, 0, 0, 2, 2);
        for (int k = 0; k < 48; k++) begin
            int lengths [$];
            int offsets [$];
            int words;
            words = 1 + k % 4;
            lengths = '{1024 + 8 * (k / 4), 8 * words, 8 * words, 4096, 4096, 4096};
            offsets = '{4096, 4096, 4096, 96 + 8 * (k % 3), 200, 136};
            build_chunk_job($sformatf("slot_reuse%0d", k), lengths, offsets, job);
            push_job(job, 0);
            wait_idle(100000.0, "slot reuse job");
            check_output(job);
        end
        check_done_count("slot reuse jobs");
        $display("%0.3f ns: slot reuse jobs done", $realtime);

        // LAST WRITE UNDER A HELD WRITE PORT
        // The write port is held from the job's start, so the drain stops
        // inside the first chunk while every other chunk is decoded. Engine
        // 1's two-word chunk then waits for the drain to retire its slot's
        // previous chunk. After the release it writes its last word while
        // three engines copy through the window, and the drain takes it
        // next. Each job releases the port one cycle later, which moves
        // the last write against the copies' writes at its bank.
        set_fabric(20, 20, 0, 0, 2, 2);
        for (int k = 0; k < 24; k++) begin
            longint reads;
            prepare_case("last_write", -1, job);
            hold_w = 1;
            reads = read_requests;
            push_job(job, 0);
            wait (read_requests > reads);
            repeat (280 + k) @(posedge aclk);
            hold_w = 0;
            wait_idle(100000.0, "last write job");
            check_output(job);
        end
        check_done_count("last write jobs");
        $display("%0.3f ns: last write jobs done", $realtime);
    endtask

    task automatic run_delta();
        string names [$];
        int job;
        names = '{"delta_off1", "delta_off2", "delta_off3", "delta_off4", "delta_off5", "delta_off6",
                  "delta_off7", "delta_start", "delta_long8", "delta_long64", "delta_long65",
                  "delta_long1000", "delta_asset"};
        set_fabric(20, 40, 10, 10, 2, 20);
        if (delta_revision) begin
            run_batch(names, 0, 300000.0);
        end else begin
            $display("revision base: every delta case must stop at its first header");
            apb_write(REG_IRQ_ENABLE, 32'h3);
            foreach (names[i]) begin
                prepare_case(names[i], -1, job);
                run_stop(job, i % 2 == 1 ? "off3" : "len8", i % 2 == 1);
            end
        end
    endtask

    // RESET TESTS

    task automatic measure_transfer(output int cycles);
        longint start;
        longint stop;
        logic [31:0] ignored;
        bit error;
        bit aborted;
        start = cycle;
        apb.transfer(0, REG_STATUS, 0, ignored, error, aborted);
        stop = cycle;
        if (error || aborted)
            fail("STATUS read failed");
        cycles = int'(stop - start);
    endtask

    // After an aclk-domain reset: the first access, then the reset values.
    task automatic check_after_aclk_reset(input string what);
        logic [31:0] data;
        bit error;
        bit aborted;
        real deadline;
        apb.access(1, 0, REG_ID, 0, data, error, aborted);
        if (aborted)
            fail($sformatf("%s: first access after the reset did not complete", what));
        if (!error && data != id_value)
            fail($sformatf("%s: first access after the reset read ID %h", what, data));
        deadline = $realtime + 2000.0;
        forever begin
            apb.transfer(0, REG_STATUS, 0, data, error, aborted);
            if (aborted)
                fail($sformatf("%s: STATUS read did not complete", what));
            if (!error)
                break;
            if ($realtime > deadline)
                fail($sformatf("%s: pslverr 2 us after aresetn rose", what));
        end
        if ((data & 32'h73) != 0)
            fail($sformatf("%s: STATUS %h after aresetn", what, data));
        expect_register(REG_DONE_COUNT, 32'hFFFF_FFFF, 0);
        expect_register(REG_IRQ_STATUS, 32'h3, 0);
        expect_register(REG_IRQ_ENABLE, 32'h3, 0);
        expect_register(REG_ERROR, 32'h70F, 0);
        if (irq)
            fail($sformatf("%s: irq high after aresetn", what));
    endtask

    // Traffic, then a reset at a random point of it.
    task automatic reset_in_traffic(input bit aclk_domain, input bit pclk_domain, input string what);
        string names [$];
        int first;
        longint responses;
        int job;
        logic [31:0] last_src_lo;
        logic [31:0] data;
        bit error;
        bit aborted;
        names = '{"mixed", "queue_short", "lit4096", "cmd_long"};
        first = job_total;
        foreach (names[i])
            prepare_case(names[i], -1, job);
        for (int j = first; j < job_total; j++)
            push_job(j, 0);
        last_src_lo = src_lo_value;
        responses = write_responses + 2 + $urandom_range(10);
        while (write_responses < responses)
            @(posedge aclk);
        repeat ($urandom_range(300)) @(posedge aclk);
        #(period_ns * real'($urandom_range(99)) / 100.0);
        $display("%0.3f ns: %s in traffic, %0d read and %0d write transactions open", $realtime, what,
                 read_outstanding, write_outstanding);
        if (pclk_domain && !aclk_domain) begin
            // An access is in flight when presetn falls, and is abandoned.
            fork
                apb.transfer(0, REG_DONE_COUNT, 0, data, error, aborted);
                begin
                    @(posedge apb_psel);
                    repeat ($urandom_range(30)) @(posedge aclk);
                    pulse_resets(0, 1, reset_ns);
                end
            join
        end else begin
            pulse_resets(aclk_domain, pclk_domain, reset_ns);
        end

        if (aclk_domain) begin
            check_after_aclk_reset(what);
            names = '{"off65", "lengths"};
            run_batch(names, 0, 100000.0);
        end else begin
            // The aclk domain carries on: registers hold and every job completes.
            apb.access(1, 0, REG_SRC_LO, 0, data, error, aborted);
            if (aborted || error)
                fail($sformatf("%s: first access after presetn failed", what));
            if (data != last_src_lo)
                fail($sformatf("%s: SRC_LO %h after presetn, written %h", what, data, last_src_lo));
            wait_idle(300000.0, $sformatf("jobs across %s", what));
            check_done_count(what);
            for (int j = first; j < job_total; j++)
                check_output(j);
        end
    endtask

    // aresetn held long while APB accesses go on; every one that starts once
    // the reset has settled and ends inside it must get pslverr.
    task automatic accesses_during_aclk_reset();
        logic [31:0] data;
        bit error;
        bit aborted;
        real release_time;
        longint reads;
        int job;
        prepare_case("len9", -1, job);
        apb_write(REG_SRC_LO, job_source[job][31:0]);
        apb_write(REG_SRC_HI, {24'd0, job_source[job][39:32]});
        apb_write(REG_SRC_LEN, job_source_length[job][31:0]);
        apb_write(REG_DST_LO, job_dest[job][31:0]);
        apb_write(REG_DST_HI, {24'd0, job_dest[job][39:32]});
        @(posedge pclk);
        #(pclk_ns * real'($urandom_range(99)) / 100.0);
        release_time = $realtime + 600.0;
        fork
            pulse_resets(1, 0, 600.0);
        join_none
        #40;
        for (int i = 0; i < 6; i++) begin
            logic [11:0] addr;
            bit write;
            case (i % 4)
                0: begin addr = REG_PUSH; write = 1; end
                1: begin addr = REG_STATUS; write = 0; end
                2: begin addr = REG_IRQ_ENABLE; write = 1; end
                default: begin addr = REG_ID; write = 0; end
            endcase
            apb.transfer(write, addr, 32'h3, data, error, aborted);
            if (aborted)
                fail($sformatf("access to %h during aresetn did not complete", addr));
            if ($realtime < release_time && !error)
                fail($sformatf("access to %h during aresetn completed without pslverr", addr));
        end
        wait (aresetn);
        reads = read_requests;
        check_after_aclk_reset("long aresetn");
        repeat (300) @(posedge aclk);
        if (read_requests != reads)
            fail("a PUSH during aresetn started a job");
    endtask

    // Resets in each aclk cycle of a register write crossing to aclk.
    task automatic reset_sweep(input bit aclk_domain, input bit pclk_domain, input string what);
        int span;
        measure_transfer(span);
        $display("%s: sweeping %0d aclk cycles of a register transfer", what, span + 8);
        for (int k = 0; k < span + 8; k++) begin
            logic [31:0] old_value;
            bit old_known;
            logic [31:0] value;
            logic [31:0] data;
            bit error;
            bit aborted;
            old_value = src_lo_value;
            old_known = src_lo_known;
            value = $urandom;
            fork
                apb.transfer(1, REG_SRC_LO, value, data, error, aborted);
                begin
                    @(posedge apb_psel);
                    repeat (k) @(posedge aclk);
                    #(period_ns * real'($urandom_range(99)) / 100.0);
                    // both resets: together, then either one released up to 20 ns later
                    pulse_resets(aclk_domain, pclk_domain, reset_ns, k % 3 == 0 ? 0.0
                                 : real'(k % 3 == 1 ? 1 : -1) * real'($urandom_range(1, 20000)) / 1000.0);
                end
            join
            if (aborted && !pclk_domain)
                fail($sformatf("%s, cycle %0d: write did not complete", what, k));
            if (aclk_domain) begin
                check_after_aclk_reset($sformatf("%s, cycle %0d", what, k));
            end else begin
                apb.access(1, 0, REG_SRC_LO, 0, data, error, aborted);
                if (aborted || error)
                    fail($sformatf("%s, cycle %0d: first access after presetn failed", what, k));
                if (data != value && !(old_known && data == old_value))
                    fail($sformatf("%s, cycle %0d: SRC_LO %h, written %h over %h", what, k, data, value, old_value));
            end
            value = $urandom;
            apb_write(REG_SRC_LO, value);
            expect_register(REG_SRC_LO, 32'hFFFF_FFFF, value);
        end
    endtask

    task automatic run_reset_aclk();
        reset_in_traffic(1, 0, "aresetn");
        accesses_during_aclk_reset();
        reset_sweep(1, 0, "aresetn");
        reset_in_traffic(1, 0, "aresetn again");
    endtask

    task automatic run_reset_pclk();
        string names [$];
        int first;
        int job;
        reset_in_traffic(0, 1, "presetn");

        // jobs run through the whole sweep
        names = '{"lit4096", "mixed", "queue_short", "cmd_long"};
        set_fabric(60, 128, 40, 40, 0, 40);
        first = job_total;
        foreach (names[i])
            prepare_case(names[i], -1, job);
        for (int j = first; j < job_total; j++)
            push_job(j, 0);
        reset_sweep(0, 1, "presetn");
        wait_idle(300000.0, "jobs across the presetn sweep");
        check_done_count("presetn sweep");
        for (int j = first; j < job_total; j++)
            check_output(j);
    endtask

    task automatic run_reset_both();
        reset_in_traffic(1, 1, "both resets");
        reset_sweep(1, 1, "both resets");
        reset_in_traffic(1, 1, "both resets again");
    endtask

    // MAIN
    initial begin
        real pclk_phase;
        logic [31:0] config_value;

        aresetn = 1;
        presetn = 1;
        aclk = 0;
        pclk = 0;
        scan_en = 0;
        scan_mode = 0;
        scan_in = 0;
        hold_ar = 0;
        hold_aw = 0;
        hold_w = 0;
        read_error_beat = -1;
        write_error_burst = -1;
        write_error_job = -1;
        set_fabric(20, 40, 0, 0, 2, 10);
        read_beat_gap = 0;
        job_total = 0;
        expected_done = 0;
        source_next = SOURCE_START;
        dest_next = DEST_START;
        src_lo_value = 0;
        src_lo_known = 0;
        engines = 6;
        delta_revision = 0;
        id_value = 0;

        if (!$value$plusargs("test=%s", test))
            test = "format_a";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        period_ns = 1.0;
        void'($value$plusargs("period_ns=%f", period_ns));
        pclk_ns = 10.0;
        void'($value$plusargs("pclk_ns=%f", pclk_ns));
        reset_ns = 40.0;
        void'($value$plusargs("reset_ns=%f", reset_ns));
        void'($urandom(seed));
        pclk_phase = 1.0 + real'($urandom_range(7000)) / 1000.0;
        $display("test %s, seed %0d, aclk %0.3f ns, pclk %0.3f ns from %0.3f ns, resets %0.1f ns",
                 test, seed, period_ns, pclk_ns, pclk_phase, reset_ns);

        fork
            forever #(period_ns / 2.0) aclk = ~aclk;
            begin
                #(pclk_phase);
                forever #(pclk_ns / 2.0) pclk = ~pclk;
            end
        join_none

        read_memory.fill_random();

        // power-up: both resets together at their minimum length
        // They fall just after time zero, before the first clock edge. The
        // reset synchronizers clear on a falling edge in simulation, and from
        // a random start state they may otherwise show no reset until a clock
        // edge has passed.
        #0.1;
        aresetn = 0;
        presetn = 0;
        #(reset_ns);
        aresetn = 1;
        presetn = 1;

        apb_read(REG_ID, id_value);
        if (id_value != ID_BASE && id_value != ID_DELTA)
            fail($sformatf("ID reads %h", id_value));
        delta_revision = id_value == ID_DELTA;
        apb_read(REG_CONFIG, config_value);
        engines = int'(config_value[3:0]);
        if (engines < 4 || engines > 6)
            fail($sformatf("CONFIG reads %h, engine count outside 4 to 6", config_value));
        if (delta_revision)
            $display("revision delta, %0d engines", engines);
        else
            $display("revision base, %0d engines", engines);

        case (test)
            "format_a": begin watchdog_ns = 600000.0; run_format_a(); end
            "format_b": begin watchdog_ns = 600000.0; run_format_b(); end
            "workload": begin watchdog_ns = 600000.0; run_workload(); end
            "mixed": begin watchdog_ns = 600000.0; run_mixed(); end
            "stress": begin watchdog_ns = 1500000.0; run_stress(); end
            "errors": begin watchdog_ns = 1500000.0; run_errors(); end
            "registers": begin watchdog_ns = 600000.0; run_registers(); end
            "banks": begin watchdog_ns = 600000.0; run_banks(); end
            "delta": begin watchdog_ns = 600000.0; run_delta(); end
            "reset_aclk": begin watchdog_ns = 1000000.0; run_reset_aclk(); end
            "reset_pclk": begin watchdog_ns = 1000000.0; run_reset_pclk(); end
            "reset_both": begin watchdog_ns = 1000000.0; run_reset_both(); end
            default: fail($sformatf("unknown test %s", test));
        endcase

        repeat (20) @(posedge aclk);
        if (read_errors + write_errors + apb_errors != 0)
            fail("model errors at the end");
        $display("%0.3f ns: %0d jobs, %0d reads, %0d write bursts", $realtime, job_total, read_requests, write_bursts);
        $display("BENCH PASS");
        $finish;
    end

endmodule

`timescale 1ns/1ps

module tb_axi_read_memory #(
    parameter longint BASE = 40'h37_FFF8_0000,
    parameter int WORDS = 131072
) (
    input  logic         aclk,
    input  logic         aresetn,

    input  logic         arvalid,
    output logic         arready,
    input  logic [39:0]  araddr,
    input  logic [7:0]   arlen,
    input  logic [2:0]   arsize,
    input  logic [1:0]   arburst,
    input  logic [3:0]   arid,
    output logic         rvalid,
    input  logic         rready,
    output logic [255:0] rdata,
    output logic [1:0]   rresp,
    output logic         rlast,
    output logic [3:0]   rid,

    input  int           latency_min,
    input  int           latency_max,
    input  int           beat_gap,             // cycles from the first beat taken to the second offered
    input  int           arready_gap_pct,
    input  int           rvalid_gap_pct,
    input  logic         hold_ar,              // keep arready low
    input  longint       error_beat,           // beat number answered with SLVERR, -1 for none
    output longint       beat_count,
    output longint       ar_count,
    output int           outstanding,
    output int           errors
);

    logic [63:0] words [0:WORDS-1];
    longint source_low [$];
    longint source_high [$];

    longint pending_addr [$];
    longint pending_due [$];
    int     beat_index;
    longint second_due;
    longint cycle;
    int     reset_edges;

    logic        ar_waiting;
    logic [56:0] ar_held;

    // LOADING
    task automatic fill_random();
        for (int i = 0; i < WORDS; i++)
            words[i] = {$urandom, $urandom};
        source_low.delete();
        source_high.delete();
    endtask

    task automatic load(input string path, input longint addr);
        $readmemh(path, words, int'((addr - BASE) >> 3));
    endtask

    task automatic poke_byte(input longint addr, input logic [7:0] value);
        longint index;
        index = (addr - BASE) >> 3;
        words[index][8*(addr & 7) +: 8] = value;
    endtask

    task automatic add_source(input longint addr, input longint length);
        source_low.push_back(addr);
        source_high.push_back(addr + length);
    endtask

    function automatic bit inside_source(input longint addr);
        for (int i = 0; i < source_low.size(); i++)
            if (addr + 64 > source_low[i] && addr < source_high[i])
                return 1;
        return 0;
    endfunction

    function automatic logic [255:0] beat_data(input longint addr);
        logic [255:0] data;
        longint index;
        index = (addr - BASE) >> 3;
        for (int k = 0; k < 4; k++)
            data[64*k +: 64] = (index + k >= 0 && index + k < WORDS) ? words[index + k] : 64'h0;
        return data;
    endfunction

    task automatic report(input string message);
        errors++;
        if (errors <= 10)
            $display("ERROR %0.3f ns axi read: %s", $realtime, message);
    endtask

    initial begin
        errors = 0;
        cycle = 0;
        beat_count = 0;
        ar_count = 0;
        outstanding = 0;
        reset_edges = 0;
        beat_index = 0;
        second_due = 0;
        ar_waiting = 0;
        arready = 0;
        rvalid = 0;
        rdata = '0;
        rresp = 0;
        rlast = 0;
        rid = 0;
    end

    always @(posedge aclk) begin
        cycle++;
        if (!aresetn) begin
            // Valid and ready outputs of the master must be low from the
            // first edge inside the reset onwards.
            if (reset_edges >= 1) begin
                if (arvalid)
                    report("arvalid high during aresetn");
                if (rready)
                    report("rready high during aresetn");
            end
            reset_edges++;
            pending_addr.delete();
            pending_due.delete();
            outstanding = 0;
            beat_index = 0;
            ar_waiting <= 0;
            arready <= 0;
            rvalid <= 0;
            rlast <= 0;
            rresp <= 0;
        end else begin
            reset_edges = 0;

            // AR CHANNEL CHECKS
            if (ar_waiting) begin
                if (!arvalid)
                    report("arvalid fell before arready");
                else if ({araddr, arlen, arsize, arburst, arid} != ar_held)
                    report($sformatf("AR changed while waiting: %h -> %h", ar_held, {araddr, arlen, arsize, arburst, arid}));
            end
            if (arvalid && arready) begin
                longint address;
                int latency;
                address = longint'(araddr);
                if (arlen != 8'd1 || arsize != 3'd5 || arburst != 2'd1 || arid != 4'd0)
                    report($sformatf("AR attributes len %0d size %0d burst %0d id %0d", arlen, arsize, arburst, arid));
                if (araddr[5:0] != 6'd0)
                    report($sformatf("AR address %h not 64-byte aligned", araddr));
                if (address < BASE || address + 64 > BASE + 8 * longint'(WORDS))
                    report($sformatf("AR address %h outside the source memory", araddr));
                else if (!inside_source(address))
                    report($sformatf("AR address %h outside every job's source", araddr));
                latency = latency_min;
                if (latency_max > latency_min)
                    latency = latency_min + int'($urandom_range(latency_max - latency_min));
                pending_addr.push_back(address);
                pending_due.push_back(cycle + latency);
                ar_count++;
                outstanding++;
            end
            ar_waiting <= arvalid && !arready;
            ar_held <= {araddr, arlen, arsize, arburst, arid};
            arready <= !hold_ar && ((arready_gap_pct == 0) || (int'($urandom_range(99)) >= arready_gap_pct));

            // R CHANNEL
            if (rvalid && rready) begin
                beat_count++;
                if (beat_index == 1) begin
                    void'(pending_addr.pop_front());
                    void'(pending_due.pop_front());
                    outstanding--;
                    beat_index = 0;
                end else begin
                    beat_index = 1;
                    second_due = cycle + beat_gap;
                end
            end
            if (!rvalid || rready) begin
                if (pending_addr.size() > 0 && (beat_index == 1 ? second_due : pending_due[0]) <= cycle
                        && ((rvalid_gap_pct == 0) || (int'($urandom_range(99)) >= rvalid_gap_pct))) begin
                    rvalid <= 1;
                    rdata <= beat_data(pending_addr[0] + 32 * beat_index);
                    rlast <= (beat_index == 1);
                    rresp <= (beat_count == error_beat) ? 2'b10 : 2'b00;
                    rid <= 0;
                end else begin
                    rvalid <= 0;
                    rdata <= {8{$urandom}};
                    rlast <= 0;
                    rresp <= 0;
                end
            end
        end
    end

endmodule

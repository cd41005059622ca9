`timescale 1ns/1ps

module tb_apb_master #(
    parameter int TIMEOUT_CYCLES = 400
) (
    input  logic        pclk,
    input  logic        presetn,
    output logic        psel,
    output logic        penable,
    output logic        pwrite,
    output logic [11:0] paddr,
    output logic [31:0] pwdata,
    input  logic [31:0] prdata,
    input  logic        pready,
    input  logic        pslverr,
    output int          errors
);

    int wait_cycles;                           // access-phase cycles of the last transfer
    int reset_edges;

    // transfer handed to the bus process
    bit          request_busy;
    bit          request_immediate;
    bit          request_write;
    logic [11:0] request_addr;
    logic [31:0] request_data;
    logic [31:0] reply_rdata;
    bit          reply_slverr;
    bit          reply_aborted;

    initial begin
        errors = 0;
        reset_edges = 0;
        request_busy = 0;
        psel = 0;
        penable = 0;
        pwrite = 0;
        paddr = 0;
        pwdata = 0;
    end

    always @(posedge pclk) begin
        if (!presetn) begin
            if (reset_edges >= 1 && pready) begin
                errors++;
                $display("ERROR %0.3f ns apb: pready high during presetn", $realtime);
            end
            reset_edges++;
        end else begin
            reset_edges = 0;
        end
    end

    task automatic idle();
        psel = 0;
        penable = 0;
        paddr = 12'($urandom);
        pwdata = $urandom;
    endtask

    // Outputs change and inputs are sampled on the falling edge of pclk.
    // The slave's outputs come from registers and hold from one rising edge
    // to the next, so no ordering of processes at the rising edge matters.
    // A transfer that presetn cuts short comes back with aborted set.
    task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output bit slverr, output bit aborted);
        access(0, write, addr, data, rdata, slverr, aborted);
    endtask

    // With immediate set the setup phase is driven at once, so that the
    // next rising edge of pclk samples it. Verilator copies a task into every
    // call site, so each call hands its transfer to the one bus process
    // below, which keeps the bench's build time to minutes.
    task automatic access(input bit immediate, input bit write, input logic [11:0] addr, input logic [31:0] data,
                          output logic [31:0] rdata, output bit slverr, output bit aborted);
        request_immediate = immediate;
        request_write = write;
        request_addr = addr;
        request_data = data;
        request_busy = 1;
        wait (!request_busy);
        rdata = reply_rdata;
        slverr = reply_slverr;
        aborted = reply_aborted;
    endtask

    // BUS PROCESS
    initial begin
        forever begin
            wait (request_busy);
            bus_access(request_immediate, request_write, request_addr, request_data, reply_rdata, reply_slverr,
                       reply_aborted);
            request_busy = 0;
        end
    end

    task automatic bus_access(input bit immediate, input bit write, input logic [11:0] addr, input logic [31:0] data,
                              output logic [31:0] rdata, output bit slverr, output bit aborted);
        rdata = 0;
        slverr = 0;
        aborted = 0;
        wait_cycles = 0;
        if (!immediate)
            @(negedge pclk);
        if (!presetn) begin
            aborted = 1;
            return;
        end

        // setup phase
        psel = 1;
        penable = 0;
        pwrite = write;
        paddr = addr;
        pwdata = write ? data : $urandom;
        @(posedge pclk or negedge presetn);
        if (presetn)
            @(negedge pclk or negedge presetn);
        if (!presetn) begin
            idle();
            aborted = 1;
            return;
        end

        // access phase, sampled from its first rising edge on
        penable = 1;
        forever begin
            if (pready) begin
                rdata = prdata;
                slverr = pslverr;
                @(posedge pclk or negedge presetn);
                if (!presetn) begin
                    idle();
                    aborted = 1;
                    return;
                end
                @(negedge pclk or negedge presetn);
                idle();
                return;
            end
            wait_cycles++;
            if (wait_cycles > TIMEOUT_CYCLES) begin
                errors++;
                $display("ERROR %0.3f ns apb: no pready after %0d cycles at address %h", $realtime, wait_cycles, addr);
                idle();
                aborted = 1;
                return;
            end
            @(negedge pclk or negedge presetn);
            if (!presetn) begin
                idle();
                aborted = 1;
                return;
            end
        end
    endtask

endmodule

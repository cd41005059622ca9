`timescale 1ns/1ps

module scan_tb;

    localparam PERIOD = 10.0;
    localparam EXTRA = 64;                  // pattern bits seen at the longest chain's output
    localparam WATCH = 64;                  // last cycles in which every stage is checked

    reg aclk = 1'b0;
    reg pclk = 1'b0;
    reg aresetn = 1'b1;
    reg presetn = 1'b1;
    reg scan_en = 1'b1;
    reg scan_mode = 1'b1;
    reg [15:0] scan_in = 16'd0;
    wire [15:0] scan_out;

    `include "chains.vh"

    localparam CYCLES = LONGEST + EXTRA;

    integer chain_length [0:CHAINS-1];
    reg [8*4-1:0] chain_clock [0:CHAINS-1];
    reg [CHAINS-1:0] shifted [1:CYCLES];    // bit taken at each clock edge
    integer compared [0:CHAINS-1];
    integer port_errors [0:CHAINS-1];
    integer stage_errors [0:CHAINS-1];
    integer cycle;
    integer edges;                          // clock edges taken so far
    integer chain;
    integer failures;
    integer seed;

    `include "stages.vh"

    always #(PERIOD / 2) aclk = ~aclk;
    always #(PERIOD / 2) pclk = ~pclk;

    // The bit that stage `position` holds after edge `cycle`: each SDFH
    // inverts, so odd positions hold the complement.
    function expected;
        input integer chain;
        input integer position;
        input integer cycle;
        begin
            expected = shifted[cycle - position + 1][chain] ^ position[0];
        end
    endfunction

    task check_stage;
        input integer chain;
        input integer position;
        input value;
        begin
            if (value !== expected(chain, position, edges)) begin
                if (stage_errors[chain] < 4)
                    $display("chain %0d: stage %0d holds %b after cycle %0d, expected %b",
                             chain, position, value, edges, expected(chain, position, edges));
                stage_errors[chain] = stage_errors[chain] + 1;
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        load_chains;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            compared[chain] = 0;
            port_errors[chain] = 0;
            stage_errors[chain] = 0;
        end

        // SHIFT
        // Outputs are read and inputs change at the falling edge, half a
        // period from the rising edges on either side.
        for (cycle = 1; cycle <= CYCLES + 1; cycle = cycle + 1) begin
            @(negedge aclk);
            edges = cycle - 1;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (edges >= chain_length[chain]) begin
                    compared[chain] = compared[chain] + 1;
                    if (scan_out[chain] !== expected(chain, chain_length[chain], edges)) begin
                        if (port_errors[chain] < 4)
                            $display("chain %0d: scan_out %b after cycle %0d, expected %b",
                                     chain, scan_out[chain], edges,
                                     expected(chain, chain_length[chain], edges));
                        port_errors[chain] = port_errors[chain] + 1;
                    end
                end
            end
            if (edges > CYCLES - WATCH)
                check_stages;
            // The first bits are random, and later each input toggles in about
            // one cycle of eight. Run time follows the netlist's activity, and
            // a slow pattern still tells apart the stages of a chain.
            if (cycle <= EXTRA)
                scan_in = $random(seed);
            else
                scan_in = scan_in ^ ($random(seed) & $random(seed) & $random(seed));
            if (cycle <= CYCLES)
                shifted[cycle] = scan_in[CHAINS-1:0];
        end

        // VERDICT
        failures = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("chain %2d %s length %5d %s: %0d bits at scan_out, %0d wrong, %0d stage errors",
                     chain, chain_clock[chain], chain_length[chain],
                     chain_length[chain] % 2 ? "inverting" : "true     ",
                     compared[chain], port_errors[chain], stage_errors[chain]);
            if (port_errors[chain] || stage_errors[chain] || compared[chain] < EXTRA)
                failures = failures + 1;
        end
        if (failures) begin
            $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
            $fatal(1);
        end
        $display("SCAN PASS: %0d chains, %0d cycles", CHAINS, CYCLES);
        $finish;
    end

endmodule

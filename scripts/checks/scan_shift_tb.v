`timescale 1ns/1ps

module scan_shift_tb;

    parameter WIDTH = 6;
    localparam DEPTH = 4096;
    localparam EXTRA = 256;

    reg clock = 1'b0;
    reg scan_en = 1'b1;
    reg [WIDTH-1:0] scan_in = {WIDTH{1'b0}};
    wire [WIDTH-1:0] scan_out;

    // per chain: bit 17 traced, bit 16 inverting, bits 15:0 length
    reg [17:0] chain [0:WIDTH-1];
    reg [WIDTH-1:0] pattern [0:DEPTH-1];
    integer mismatches [0:WIDTH-1];
    integer first_mismatch [0:WIDTH-1];

    reg [1023:0] chains_file;
    reg [1023:0] level;
    integer seed = 1;
    integer cycles;
    integer longest;
    integer shortest;
    integer failed;
    integer cycle;
    integer i;
    reg expected;

    always #5 clock = ~clock;

`ifdef SCAN_HCLK
    `SCAN_DUT dut (
        .core_clk(clock),
        .hclk(clock),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );
`else
    `SCAN_DUT dut (
        .core_clk(clock),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );
`endif

    initial begin
        if (!$value$plusargs("chains=%s", chains_file) || !$value$plusargs("level=%s", level)) begin
            $display("SCAN FAIL: +chains and +level are needed");
            $finish;
        end
        for (i = 0; i < WIDTH; i = i + 1) begin
            chain[i] = 18'bx;
            mismatches[i] = 0;
            first_mismatch[i] = -1;
        end
        $readmemh(chains_file, chain);

        longest = 0;
        shortest = DEPTH;
        for (i = 0; i < WIDTH; i = i + 1) begin
            if (^chain[i] === 1'bx) begin
                $display("SCAN FAIL %0s: no entry for chain %0d in %0s", level, i, chains_file);
                $finish;
            end
            if (chain[i][17] && chain[i][15:0] > longest) begin
                longest = chain[i][15:0];
            end
            if (chain[i][17] && chain[i][15:0] < shortest) begin
                shortest = chain[i][15:0];
            end
        end
        cycles = longest + EXTRA;
        if (cycles > DEPTH) begin
            $display("SCAN FAIL %0s: a chain of %0d flops is longer than the testbench holds", level, longest);
            $finish;
        end

        // Each bit enters on a falling edge and is expected at scan_out on the falling edge that
        // follows exactly as many rising edges as the chain holds flops.
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge clock);
            for (i = 0; i < WIDTH; i = i + 1) begin
                if (chain[i][17] && cycle >= chain[i][15:0]) begin
                    expected = pattern[cycle - chain[i][15:0]][i] ^ chain[i][16];
                    if (scan_out[i] !== expected) begin
                        mismatches[i] = mismatches[i] + 1;
                        if (first_mismatch[i] < 0) begin
                            first_mismatch[i] = cycle;
                        end
                    end
                end
            end
            for (i = 0; i < WIDTH; i = i + 1) begin
                pattern[cycle][i] = $random(seed) >> 7;
            end
            scan_in = pattern[cycle];
        end

        failed = 0;
        for (i = 0; i < WIDTH; i = i + 1) begin
            if (!chain[i][17]) begin
                failed = failed + 1;
                $display("chain %0d: FAIL, not traced", i);
            end else if (mismatches[i] != 0) begin
                failed = failed + 1;
                $display("chain %0d: FAIL, %0d flops, %0d of %0d bits wrong, first at cycle %0d", i, chain[i][15:0],
                    mismatches[i], cycles - chain[i][15:0], first_mismatch[i]);
            end else begin
                $display("chain %0d: pass, %0d flops, %0s, %0d bits", i, chain[i][15:0],
                    chain[i][16] ? "inverting" : "not inverting", cycles - chain[i][15:0]);
            end
        end
        if (failed == 0) begin
            $display("SCAN PASS %0s: %0d chains of %0d to %0d flops shifted", level, WIDTH, shortest, longest);
        end else begin
            $display("SCAN FAIL %0s: %0d of %0d chains fail", level, failed, WIDTH);
        end
        $finish;
    end

endmodule

// Scan shift flush bench

`timescale 1ns/1ps

module zc_scan_tb;

    `include "ports.svh"
    `include "chains.svh"

    // Shift long enough to fill the longest chain, then compare this many more bits on every chain
    localparam int EXTRA_BITS = 512;
    localparam int CYCLES = LONGEST_CHAIN + EXTRA_BITS;
    localparam real SCAN_PERIOD_NS = 10.0;
    localparam int REPORTED = 5;

    bit [30:0] lfsr [CHAINS];
    bit sent [CHAINS][$];
    int compared [CHAINS];
    int mismatches [CHAINS];
    int early [CHAINS];
    int errors;

`ifdef ZC_TOP
    `define SHIFT_CLOCK scan_clk

    // Reference clock, which still reaches the PLL in shift mode
    initial begin
        pll_ref_clk = 1'b0;
        #2.5;
        forever #5.0 pll_ref_clk = ~pll_ref_clk;
    end
`else
    `define SHIFT_CLOCK clk
`endif

    // Scan clock
    initial begin
        `SHIFT_CLOCK = 1'b0;
        forever #(SCAN_PERIOD_NS / 2.0) `SHIFT_CLOCK = ~`SHIFT_CLOCK;
    end

    // Step a PRBS31 generator
    function automatic bit next_bit(int chain);
        bit feedback = lfsr[chain][30] ^ lfsr[chain][27];
        lfsr[chain] = {lfsr[chain][29:0], feedback};
        return feedback;
    endfunction

    initial begin
        errors = 0;

        // Hold the shift mode
        idle_inputs();
        `SHIFT_CLOCK = 1'b0;
`ifdef ZC_TOP
        scan_mode = 1'b1;
        rst_n = 1'b1;
        ref_rst_n = 1'b1;
`else
        rst_n = 1'b1;
`endif
        scan_en = 1'b1;

        // Leave scan_in unknown up to the first falling edge, so that the rising edge before it
        // shifts in nothing known
        scan_in = 'x;
        for (int c = 0; c < CHAINS; c++) begin
            lfsr[c] = 31'h1234567 + 31'(c) * 31'h0F0F0F1;
            compared[c] = 0;
            mismatches[c] = 0;
            early[c] = 0;
            $display("scan: chain %0d, %0d flops, output %s", c, CHAIN_LENGTH[c],
                     CHAIN_INVERTS[c] ? "inverted" : "not inverted");
        end
        $display("scan: shifting %0d bits into %0d chains at %.1f ns", CYCLES, CHAINS, SCAN_PERIOD_NS);

        // Shift on the falling edges, and compare each output before the next bit goes in
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge `SHIFT_CLOCK);
            for (int c = 0; c < CHAINS; c++) begin
                logic seen;
                seen = scan_out[c];
                if (cycle < CHAIN_LENGTH[c]) begin
                    // The flops start unknown, so a known bit before the chain is full means a short chain.
                    if (!$isunknown(seen) && early[c]++ < REPORTED) begin
                        $error("scan: FAIL chain %0d gave a known bit (%b) in cycle %0d, before its %0d flops were full",
                               c, seen, cycle, CHAIN_LENGTH[c]);
                    end
                end else begin
                    logic expected;
                    expected = sent[c][cycle - CHAIN_LENGTH[c]] ^ CHAIN_INVERTS[c];
                    compared[c]++;
                    if (seen !== expected && mismatches[c]++ < REPORTED) begin
                        $error("scan: FAIL chain %0d cycle %0d: scan_out is %b, expected %b (bit %0d shifted in)",
                               c, cycle, seen, expected, cycle - CHAIN_LENGTH[c]);
                    end
                end
                scan_in[c] = next_bit(c);
                sent[c].push_back(scan_in[c]);
            end
            if (cycle % 2000 == 0 || cycle == CYCLES - 1) begin
                $display("scan: cycle %0d of %0d", cycle, CYCLES);
            end
        end

        // Judge every chain
        for (int c = 0; c < CHAINS; c++) begin
            $display("scan: chain %0d: %0d bits compared, %0d wrong, %0d known too early", c, compared[c],
                     mismatches[c], early[c]);
            if (compared[c] < EXTRA_BITS || mismatches[c] != 0 || early[c] != 0) begin
                errors++;
            end
        end
        if (errors != 0) begin
            $error("scan: FAIL %0d of %0d chains", errors, CHAINS);
        end else begin
            $display("scan: PASS %0d chains", CHAINS);
        end
        $finish;
    end

endmodule

// Slice four-state reset bench

`timescale 1ns/1ps

module zc_slice_xreset_tb;

    `include "ports.svh"

    localparam real PERIOD_NS = 0.709;
    localparam int RESET_CYCLES = 8;
    localparam int SWEEP_CYCLES = 256;
    localparam int AFTER_CYCLES = SWEEP_CYCLES + 64;
    localparam int REPORTED = 20;

    int errors;

    // Core clock
    initial begin
        clk = 1'b0;
        forever #(PERIOD_NS / 2.0) clk = ~clk;
    end

    // Count the failures, reporting only the first few
    task automatic judge(string phase);
        int found;
        found = check_outputs(phase);
        errors += found;
        if (errors >= REPORTED) begin
            $error("xreset: FAIL, stopped after %0d unknown outputs", errors);
            $finish;
        end
    endtask

    initial begin
        errors = 0;

        // Hold every input idle, with the reset asserted from the start
        idle_inputs();
        clk = 1'b0;
        list_outputs();

        // Confirm that the run starts from unknown registers
        #(PERIOD_NS / 4.0);
        if (unknown_controls() == 0) begin
            $error("xreset: FAIL every control output is known before the first clock edge, so the start is not all X");
            errors++;
        end else begin
            $display("xreset: %0d of %0d control outputs unknown before the first edge", unknown_controls(),
                     CONTROL_OUTPUTS);
        end

        // Hold rst_n low for the minimum number of edges
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        $display("xreset: rst_n low for %0d cycles, %0d control outputs unknown", RESET_CYCLES, unknown_controls());
        judge("in the last reset cycle");
        rst_n = 1'b1;

        // Check every cycle through the sweep and beyond
        for (int cycle = 1; cycle <= AFTER_CYCLES; cycle++) begin
            @(negedge clk);
            judge($sformatf("cycle %0d after reset", cycle));
        end

        report_payloads($sformatf("%0d cycles after reset", AFTER_CYCLES));

        // The ports must be open again after the sweep
        if (rop_ev_ready !== 1'b1 || rop_fill_req_ready !== 1'b1) begin
            $error("xreset: FAIL rop_ev_ready %b, rop_fill_req_ready %b, %0d cycles after reset", rop_ev_ready,
                   rop_fill_req_ready, AFTER_CYCLES);
            errors++;
        end
        if (errors != 0) begin
            $error("xreset: FAIL %0d unknown or wrong outputs", errors);
        end else begin
            $display("xreset: PASS every control output known from the last reset cycle to %0d cycles after it",
                     AFTER_CYCLES);
        end
        $finish;
    end

endmodule

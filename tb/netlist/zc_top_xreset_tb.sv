// Top four-state reset bench

`timescale 1ns/1ps

module zc_top_xreset_tb;

    `include "ports.svh"

    localparam real REF_PERIOD_NS = 10.0;
    localparam int REF_RESET_CYCLES = 4;
    localparam int CORE_RESET_CYCLES = 40;
    localparam int LOCK_LIMIT = 200;
    localparam int SWEEP_CYCLES = 256;
    localparam int AFTER_CYCLES = SWEEP_CYCLES + 64;
    localparam logic [15:0] CTRL_DEFAULT = 16'h248D;
    localparam logic [15:0] STATUS_RUNNING = 16'h0001;
    localparam int REPORTED = 20;

    int errors;

    // Reference clock
    initial begin
        pll_ref_clk = 1'b0;
        forever #(REF_PERIOD_NS / 2.0) pll_ref_clk = ~pll_ref_clk;
    end

    // Scan clock, which the clock muxes must keep out of the functional mode
    initial begin
        scan_clk = 1'b0;
        #3.7;
        forever #5.0 scan_clk = ~scan_clk;
    end

    // Count the failures, reporting only the first few
    task automatic judge(string phase);
        errors += check_outputs(phase);
        if (errors >= REPORTED) begin
            $error("xreset: FAIL, stopped after %0d unknown outputs", errors);
            $finish;
        end
    endtask

    // Read a register through the configuration port
    task automatic read_register(logic [1:0] address, output logic [15:0] data, output logic error);
        @(posedge pll_ref_clk);
        #1.0;
        pll_ctrl_valid = 1'b1;
        pll_ctrl_write = 1'b0;
        pll_ctrl_addr = address;
        do @(posedge pll_ref_clk); while (pll_ctrl_ready !== 1'b1);
        #1.0;
        pll_ctrl_valid = 1'b0;
        do begin
            @(posedge pll_ref_clk);
            judge($sformatf("read of register %0d", address));
        end while (pll_ctrl_rsp_valid !== 1'b1);
        data = pll_ctrl_rsp_data;
        error = pll_ctrl_rsp_error;
    endtask

    task automatic expect_register(logic [1:0] address, logic [15:0] expected, string name);
        logic [15:0] data;
        logic error;
        read_register(address, data, error);
        if (data !== expected || error !== 1'b0) begin
            $error("xreset: FAIL %s reads %h with error %b, expected %h", name, data, error, expected);
            errors++;
        end else begin
            $display("xreset: %s reads %h", name, data);
        end
    endtask

    initial begin
        int cycles;
        errors = 0;

        // Hold every input idle, with both resets asserted from the start
        idle_inputs();
        pll_ref_clk = 1'b0;
        scan_clk = 1'b0;
        list_outputs();

        // Confirm that the run starts from unknown registers
        #(REF_PERIOD_NS / 4.0);
        if (unknown_controls() == 0) begin
            $error("xreset: FAIL every control output is known before the first clock edge, so the start is not all X");
            errors++;
        end else begin
            $display("xreset: %0d of %0d control outputs unknown before the first edge", unknown_controls(),
                     CONTROL_OUTPUTS);
        end

        // Release the reference-domain reset after its minimum
        repeat (REF_RESET_CYCLES) @(posedge pll_ref_clk);
        #1.0;
        ref_rst_n = 1'b1;
        $display("xreset: ref_rst_n low for %0d reference cycles, released at %.1f ns", REF_RESET_CYCLES, $realtime);

        // Wait for the PLL to lock on the reset control word
        cycles = 0;
        while (dut.u_pll.lock !== 1'b1 && cycles < LOCK_LIMIT) begin
            @(posedge pll_ref_clk);
            cycles++;
        end
        if (dut.u_pll.lock !== 1'b1) begin
            $error("xreset: FAIL the PLL did not lock within %0d reference cycles", LOCK_LIMIT);
            $finish;
        end
        $display("xreset: PLL locked %0d reference cycles after the release, at %.1f ns", cycles, $realtime);

        // Hold rst_n low for its minimum of core cycles with the PLL locked
        repeat (CORE_RESET_CYCLES) @(posedge clk_out_west);
        @(negedge clk_out_west);
        $display("xreset: rst_n low for %0d core cycles after lock, %0d control outputs unknown",
                 CORE_RESET_CYCLES, unknown_controls());
        judge("in the last core reset cycle");
        rst_n = 1'b1;

        // Check every core cycle through the sweep and beyond
        for (int cycle = 1; cycle <= AFTER_CYCLES; cycle++) begin
            @(negedge clk_out_west);
            judge($sformatf("core cycle %0d after reset", cycle));
        end
        report_payloads($sformatf("%0d core cycles after reset", AFTER_CYCLES));

        // Read the registers back, which also checks the response channel
        expect_register(2'd1, STATUS_RUNNING, "status");
        expect_register(2'd0, CTRL_DEFAULT, "ctrl_word");

        // The partners must see the core out of reset and every slice open
        if (rst_out_n !== 1'b1) begin
            $error("xreset: FAIL rst_out_n is %b after reset", rst_out_n);
            errors++;
        end
        if ({rop0_ev_ready, rop1_ev_ready, rop2_ev_ready, rop3_ev_ready, rop4_ev_ready, rop5_ev_ready, rop6_ev_ready,
             rop7_ev_ready} !== 8'hFF) begin
            $error("xreset: FAIL not every rop<N>_ev_ready is high after the sweep");
            errors++;
        end
        if (errors != 0) begin
            $error("xreset: FAIL %0d unknown or wrong outputs", errors);
        end else begin
            $display("xreset: PASS every control output known from the last core reset cycle to %0d core cycles after it",
                     AFTER_CYCLES);
        end
        $finish;
    end

endmodule

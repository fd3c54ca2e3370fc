// Top control units testbench

`timescale 1ns/1ps

module zc_top_ctrl_tb;

    localparam real REF_PERIOD_NS = 10.0;
    localparam [15:0] CTRL_DEFAULT = 16'h248D;
    localparam [15:0] CTRL_1GHZ = 16'h2464;
    localparam [15:0] CTRL_SLOW = 16'h2C64;

    localparam [1:0] ADDR_CTRL_WORD  = 2'd0;
    localparam [1:0] ADDR_STATUS     = 2'd1;
    localparam [1:0] ADDR_CLEAR      = 2'd2;
    localparam [1:0] ADDR_INTERLEAVE = 2'd3;

    localparam [3:0] STATUS_LOCK          = 4'b0001;
    localparam [3:0] STATUS_LOCK_LOST     = 4'b0010;
    localparam [3:0] STATUS_WRITE_REFUSED = 4'b0100;
    localparam [3:0] STATUS_CORE_RESET    = 4'b1000;

    reg         ref_clk;
    reg         rst_n;
    reg         ref_rst_n;
    reg         pll_ctrl_valid;
    reg         pll_ctrl_write;
    reg  [1:0]  pll_ctrl_addr;
    reg  [15:0] pll_ctrl_wdata;
    wire        pll_ctrl_ready;
    wire        pll_ctrl_rsp_valid;
    wire [15:0] pll_ctrl_rsp_data;
    wire        pll_ctrl_rsp_error;

    wire        core_clk;
    wire        pll_lock;
    wire [15:0] ctrl_word;
    wire        ref_reset_n;
    wire        core_reset_request_n;
    wire        core_reset_n;
    wire        ctrl_write;
    wire [15:0] ctrl_wdata;
    wire [1:0]  cfg_interleave;
    wire [1:0]  core_interleave;
    wire        status_lock;
    wire        core_in_reset;
    wire        lock_fell_running;

    integer passed;
    integer failed;
    reg     watch_ctrl;
    integer ctrl_changes;
    real    ctrl_change_ns;
    reg     seen_core_reset;

    // Generate the reference clock
    initial begin
        ref_clk = 1'b0;
        forever #(REF_PERIOD_NS / 2.0) ref_clk = ~ref_clk;
    end

    // Connect the control units

    zc_pll u_pll (
        .ref_clk (ref_clk),
        .ctrl    (ctrl_word),
        .clk_out (core_clk),
        .lock    (pll_lock)
    );

    zc_reset_sync u_ref_reset_sync (
        .clk        (ref_clk),
        .scan_mode  (1'b0),
        .reset_in_n (ref_rst_n),
        .reset_n    (ref_reset_n)
    );

    assign core_reset_request_n = rst_n & pll_lock;

    zc_reset_sync u_core_reset_sync (
        .clk        (core_clk),
        .scan_mode  (1'b0),
        .reset_in_n (core_reset_request_n),
        .reset_n    (core_reset_n)
    );

    zc_cfg u_cfg (
        .clk                (ref_clk),
        .rst_n              (ref_reset_n),
        .pll_ctrl_valid     (pll_ctrl_valid),
        .pll_ctrl_ready     (pll_ctrl_ready),
        .pll_ctrl_write     (pll_ctrl_write),
        .pll_ctrl_addr      (pll_ctrl_addr),
        .pll_ctrl_wdata     (pll_ctrl_wdata),
        .pll_ctrl_rsp_valid (pll_ctrl_rsp_valid),
        .pll_ctrl_rsp_data  (pll_ctrl_rsp_data),
        .pll_ctrl_rsp_error (pll_ctrl_rsp_error),
        .ctrl_word          (ctrl_word),
        .lock               (status_lock),
        .core_in_reset      (core_in_reset),
        .lock_fell_running  (lock_fell_running),
        .ctrl_write         (ctrl_write),
        .ctrl_wdata         (ctrl_wdata),
        .interleave         (cfg_interleave)
    );

    zc_pll_ctrl u_pll_ctrl (
        .ref_clk           (ref_clk),
        .ref_rst_n         (ref_reset_n),
        .core_clk          (core_clk),
        .core_rst_n        (core_reset_n),
        .pll_lock          (pll_lock),
        .ctrl_word         (ctrl_word),
        .ctrl_write        (ctrl_write),
        .ctrl_wdata        (ctrl_wdata),
        .interleave_ref    (cfg_interleave),
        .interleave        (core_interleave),
        .lock              (status_lock),
        .core_in_reset     (core_in_reset),
        .lock_fell_running (lock_fell_running)
    );

    // Count control-word changes at the PLL pins
    always @(ctrl_word) begin
        ctrl_change_ns = $realtime;
        if (watch_ctrl) begin
            ctrl_changes = ctrl_changes + 1;
        end
    end

    // Note the core reset as the reference domain sees it
    always @(posedge ref_clk) begin
        if (core_in_reset) begin
            seen_core_reset = 1'b1;
        end
    end

    // Stop a hung run
    initial begin
        #200000;
        $display("FAIL watchdog expired");
        $error("watchdog");
        $finish;
    end

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
            $display("FAIL %s (at %0t)", what, $time);
        end
    endtask

    task automatic ref_cycles(input integer count);
        repeat (count) @(negedge ref_clk);
    endtask

    task automatic core_cycles(input integer count);
        repeat (count) @(posedge core_clk);
    endtask

    // Run one request and check its response timing
    task automatic access(input bit write, input [1:0] addr, input [15:0] wdata,
                          output [15:0] rdata, output bit error);
        @(negedge ref_clk);
        pll_ctrl_valid = 1'b1;
        pll_ctrl_write = write;
        pll_ctrl_addr = addr;
        pll_ctrl_wdata = wdata;
        while (!pll_ctrl_ready) begin
            @(negedge ref_clk);
        end
        @(negedge ref_clk);
        pll_ctrl_valid = 1'b0;
        check(!pll_ctrl_rsp_valid, "no response one cycle after acceptance");
        @(negedge ref_clk);
        check(pll_ctrl_rsp_valid, "response two cycles after acceptance");
        rdata = pll_ctrl_rsp_data;
        error = pll_ctrl_rsp_error;
        @(negedge ref_clk);
        check(!pll_ctrl_rsp_valid, "response lasts one cycle");
    endtask

    task automatic write_register(input [1:0] addr, input [15:0] wdata, input bit expect_error);
        reg [15:0] rdata;
        bit        error;
        access(1'b1, addr, wdata, rdata, error);
        check(rdata == 16'h0000, "write response data is zero");
        check(error == expect_error, $sformatf("write to %0d error %0d", addr, expect_error));
    endtask

    task automatic read_register(input [1:0] addr, output [15:0] rdata);
        bit error;
        access(1'b0, addr, 16'h0000, rdata, error);
        check(!error, "read has no error");
    endtask

    task automatic expect_register(input [1:0] addr, input [15:0] expected, input string what);
        reg [15:0] rdata;
        read_register(addr, rdata);
        check(rdata == expected, $sformatf("%s: read %04h, expected %04h", what, rdata, expected));
    endtask

    task automatic wait_lock;
        integer cycles;
        cycles = 0;
        while (!(status_lock && !core_in_reset) && cycles < 400) begin
            @(negedge ref_clk);
            cycles = cycles + 1;
        end
    endtask

    task automatic wait_status_lock;
        integer cycles;
        cycles = 0;
        while (!status_lock && cycles < 400) begin
            @(negedge ref_clk);
            cycles = cycles + 1;
        end
    endtask

    // Measure the mean core period
    task automatic measure_core_period(output real period_ns);
        realtime start;
        @(posedge core_clk);
        start = $realtime;
        repeat (1000) @(posedge core_clk);
        period_ns = ($realtime - start) / 1000.0;
    endtask

    initial begin
        reg [15:0] rdata;
        real       period_ns;
        integer    cycles;
        integer    lock_cycles;

        passed = 0;
        failed = 0;
        watch_ctrl = 1'b0;
        ctrl_changes = 0;
        zc_pll_env::force_unlock = 1'b0;
        rst_n = 1'b0;
        ref_rst_n = 1'b0;
        pll_ctrl_valid = 1'b0;
        pll_ctrl_write = 1'b0;
        pll_ctrl_addr = 2'd0;
        pll_ctrl_wdata = 16'h0000;

        $display("power-up with both resets");
        ref_cycles(6);
        check(!pll_ctrl_ready, "not ready in reference reset");
        check(ctrl_word == CTRL_DEFAULT, "control word default after reset");
        ref_rst_n = 1'b1;
        @(negedge ref_clk);
        while (!pll_ctrl_ready) begin
            @(negedge ref_clk);
        end
        $display("access in the first cycle after the reference reset");
        expect_register(ADDR_CTRL_WORD, CTRL_DEFAULT, "control word after reset");
        expect_register(ADDR_CLEAR, 16'h0000, "clear reads zero");
        expect_register(ADDR_INTERLEAVE, 16'h0000, "interleave after reset");
        wait_status_lock;
        check(status_lock, "PLL locks");
        expect_register(ADDR_STATUS, {12'h000, STATUS_LOCK | STATUS_CORE_RESET}, "status locked, core in reset");

        $display("output period from the control word");
        measure_core_period(period_ns);
        $display("  core period %0.4f ns at 0x%04h", period_ns, ctrl_word);
        check(period_ns > 0.7082 && period_ns < 0.7102, "1.41 GHz period");

        $display("control-word write while the core is in reset");
        write_register(ADDR_CTRL_WORD, CTRL_1GHZ, 1'b0);
        expect_register(ADDR_CTRL_WORD, CTRL_1GHZ, "new control word");
        check(ctrl_word == CTRL_1GHZ, "PLL pins carry the new word");
        ref_cycles(3);
        check(!status_lock, "lock falls after a word change");
        @(posedge pll_lock);
        lock_cycles = $rtoi(($realtime - ctrl_change_ns) / REF_PERIOD_NS + 0.5);
        $display("  PLL relocked %0d reference cycles after the word changed", lock_cycles);
        check(lock_cycles == 64, "relock 64 reference cycles after the change");
        measure_core_period(period_ns);
        $display("  core period %0.4f ns at 0x%04h", period_ns, ctrl_word);
        check(period_ns > 0.999 && period_ns < 1.001, "1 GHz period");
        ref_cycles(4);
        expect_register(ADDR_STATUS, {12'h000, STATUS_LOCK | STATUS_CORE_RESET},
                        "no lock_lost for a loss during core reset");

        $display("interleave copy loads during core reset");
        write_register(ADDR_INTERLEAVE, 16'h0002, 1'b0);
        expect_register(ADDR_INTERLEAVE, 16'h0002, "interleave register");
        core_cycles(8);
        check(core_interleave == 2'd2, "core copy loads while the core is in reset");

        $display("core leaves reset");
        rst_n = 1'b1;
        wait_lock;
        check(core_reset_n, "core out of reset");
        expect_register(ADDR_STATUS, {12'h000, STATUS_LOCK}, "status locked, core running");

        $display("interleave write while the core runs");
        write_register(ADDR_INTERLEAVE, 16'h0001, 1'b0);
        expect_register(ADDR_INTERLEAVE, 16'h0001, "interleave register takes the write");
        core_cycles(40);
        check(core_interleave == 2'd2, "core copy holds while the core runs");

        $display("refused control-word write");
        watch_ctrl = 1'b1;
        ctrl_changes = 0;
        write_register(ADDR_CTRL_WORD, CTRL_DEFAULT, 1'b1);
        expect_register(ADDR_CTRL_WORD, CTRL_1GHZ, "refused write keeps the word");
        expect_register(ADDR_STATUS, {12'h000, STATUS_WRITE_REFUSED | STATUS_LOCK}, "write_refused set");
        check(ctrl_changes == 0, "PLL pins unchanged by a refused write");
        check(core_reset_n && pll_lock, "core and lock unaffected");
        write_register(ADDR_CLEAR, 16'h0002, 1'b0);
        expect_register(ADDR_STATUS, {12'h000, STATUS_WRITE_REFUSED | STATUS_LOCK}, "clear bit 1 keeps write_refused");
        write_register(ADDR_CLEAR, 16'h0004, 1'b0);
        expect_register(ADDR_STATUS, {12'h000, STATUS_LOCK}, "clear bit 2 clears write_refused");
        write_register(ADDR_CTRL_WORD, CTRL_DEFAULT, 1'b1);
        expect_register(ADDR_STATUS, {12'h000, STATUS_WRITE_REFUSED | STATUS_LOCK}, "write_refused set again");

        $display("back-to-back requests");
        @(negedge ref_clk);
        pll_ctrl_valid = 1'b1;
        pll_ctrl_write = 1'b0;
        pll_ctrl_addr = ADDR_CTRL_WORD;
        @(negedge ref_clk);
        pll_ctrl_addr = ADDR_INTERLEAVE;
        @(negedge ref_clk);
        pll_ctrl_valid = 1'b0;
        check(pll_ctrl_rsp_valid && pll_ctrl_rsp_data == CTRL_1GHZ, "first of two responses");
        @(negedge ref_clk);
        check(pll_ctrl_rsp_valid && pll_ctrl_rsp_data == 16'h0001, "second of two responses");
        @(negedge ref_clk);
        check(!pll_ctrl_rsp_valid, "no third response");

        $display("reference reset alone while the core runs");
        ref_rst_n = 1'b0;
        ref_cycles(3);
        check(!pll_ctrl_ready, "ready drops within three cycles of a reference reset");
        ref_cycles(1);
        ref_rst_n = 1'b1;
        @(negedge ref_clk);
        while (!pll_ctrl_ready) begin
            @(negedge ref_clk);
        end
        check(ctrl_changes == 0, "PLL pins stable through the reference reset");
        check(core_reset_n && pll_lock, "core and lock unaffected by the reference reset");
        expect_register(ADDR_CTRL_WORD, CTRL_1GHZ, "word kept through the reference reset");
        expect_register(ADDR_STATUS, {12'h000, STATUS_LOCK}, "flags cleared by the reference reset");
        expect_register(ADDR_INTERLEAVE, 16'h0000, "interleave register cleared");
        check(core_interleave == 2'd2, "core copy unchanged by the reference reset");
        watch_ctrl = 1'b0;

        $display("interleave copy takes the register at the next core reset");
        write_register(ADDR_INTERLEAVE, 16'h0003, 1'b0);
        rst_n = 1'b0;
        core_cycles(40);
        check(core_interleave == 2'd3, "core copy loads at core reset");
        check(!core_reset_n, "core in reset");
        ref_cycles(3);
        expect_register(ADDR_STATUS, {12'h000, STATUS_LOCK | STATUS_CORE_RESET}, "status shows core reset");

        $display("reference reset while the core is in reset");
        write_register(ADDR_CTRL_WORD, CTRL_SLOW, 1'b0);
        expect_register(ADDR_CTRL_WORD, CTRL_SLOW, "word written in core reset");
        ref_rst_n = 1'b0;
        ref_cycles(4);
        ref_rst_n = 1'b1;
        @(negedge ref_clk);
        check(ctrl_word == CTRL_DEFAULT, "word returns to default");
        while (!pll_ctrl_ready) begin
            @(negedge ref_clk);
        end
        expect_register(ADDR_CTRL_WORD, CTRL_DEFAULT, "default word read back");
        wait_status_lock;
        rst_n = 1'b1;
        wait_lock;
        check(core_reset_n, "core runs again");

        $display("lock loss while the core runs");
        zc_pll_env::force_unlock = 1'b1;
        @(negedge pll_lock);
        core_cycles(3);
        #0.1;
        check(!core_reset_n, "core reset asserted within three core cycles of lock loss");
        ref_cycles(4);
        check(!core_reset_n, "core held in reset while unlocked");
        expect_register(ADDR_STATUS, {12'h000, STATUS_CORE_RESET | STATUS_LOCK_LOST}, "lock_lost set, core in reset");
        ref_cycles(20);
        check(!core_reset_n, "core still held");
        zc_pll_env::force_unlock = 1'b0;
        wait_lock;
        check(core_reset_n, "core leaves reset after relock");
        expect_register(ADDR_STATUS, {12'h000, STATUS_LOCK_LOST | STATUS_LOCK}, "lock_lost stays set");
        write_register(ADDR_CLEAR, 16'h0002, 1'b0);
        expect_register(ADDR_STATUS, {12'h000, STATUS_LOCK}, "clear bit 1 clears lock_lost");

        $display("lock loss at several phases against the core clock");
        for (cycles = 0; cycles < 8; cycles = cycles + 1) begin
            #(1.3 * cycles);
            zc_pll_env::force_unlock = 1'b1;
            @(negedge pll_lock);
            ref_cycles(cycles);
            zc_pll_env::force_unlock = 1'b0;
            while (status_lock) begin
                @(negedge ref_clk);
            end
            wait_lock;
            expect_register(ADDR_STATUS, {12'h000, STATUS_LOCK_LOST | STATUS_LOCK}, "lock_lost after a short loss");
            write_register(ADDR_CLEAR, 16'h0006, 1'b0);
        end

        $display("core reset of the minimum length, at several phases");
        for (cycles = 0; cycles < 10; cycles = cycles + 1) begin
            write_register(ADDR_INTERLEAVE, {14'h0000, cycles[1:0]}, 1'b0);
            seen_core_reset = 1'b0;
            #(0.77 * cycles);
            @(posedge core_clk);
            rst_n = 1'b0;
            core_cycles(40);
            rst_n = 1'b1;
            ref_cycles(6);
            check(seen_core_reset, "reference domain sees a 40-cycle core reset");
            check(core_interleave == cycles[1:0], "core copy loads in a 40-cycle core reset");
            check(core_reset_n, "core runs after the reset");
        end

        $display("%0d passed, %0d failed", passed, failed);
        if (failed == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
            $error("unit bench failed");
        end
        $finish;
    end

endmodule

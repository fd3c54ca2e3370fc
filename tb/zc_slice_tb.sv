// Slice testbench

`timescale 1ns/1ps

module zc_slice_tb;

    import zc_bench_pkg::*;

    localparam int WATCHDOG_CYCLES = 400000;
    localparam int SWEEP_SLACK = 64;

    // Clock and resets
    logic clk;
    logic rst_n;
    logic partner_rst_n;
    logic checks_on;
    logic models_on;
    logic junk_on;
    logic rst_request;
    logic partner_request;
    logic checks_request;
    logic models_request;
    logic junk_request;
    real  period_ns;

    logic [2:0] slice_id;
    logic       scan_en;
    logic [3:0] scan_in;
    logic [3:0] scan_out;
    logic [1:0] interleave;

    // Pins of the slice
    logic         rop_ev_valid;
    logic         rop_ev_ready;
    logic [255:0] rop_ev_data;
    logic [12:0]  rop_ev_tile;
    logic         rop_ev_cfg;
    logic         rop_ev_last;
    logic         rop_fill_req_valid;
    logic         rop_fill_req_ready;
    logic [12:0]  rop_fill_req_tile;
    logic         rop_fill_req_kind;
    logic [3:0]   rop_fill_req_tag;
    logic         rop_fill_valid;
    logic         rop_fill_ready;
    logic [255:0] rop_fill_data;
    logic         rop_fill_kind;
    logic [3:0]   rop_fill_tag;
    logic         rop_fill_last;
    logic         sw_wr_valid;
    logic         sw_wr_ready;
    logic [127:0] sw_wr_data;
    logic [27:0]  sw_wr_addr;
    logic         sw_wr_last;
    logic [7:0]   sw_wr_done;
    logic         sw_rd_valid;
    logic         sw_rd_ready;
    logic [27:0]  sw_rd_addr;
    logic [3:0]   sw_rd_tag;
    logic         sw_rsp_valid;
    logic         sw_rsp_ready;
    logic [127:0] sw_rsp_data;
    logic [3:0]   sw_rsp_tag;
    logic         sw_rsp_last;

    // Partner outputs, replaced by junk before the first reset
    logic         agent_ev_valid;
    logic [255:0] agent_ev_data;
    logic [12:0]  agent_ev_tile;
    logic         agent_ev_cfg;
    logic         agent_ev_last;
    logic         agent_fill_req_valid;
    logic [12:0]  agent_fill_req_tile;
    logic         agent_fill_req_kind;
    logic [3:0]   agent_fill_req_tag;
    logic         agent_fill_ready;
    logic         model_wr_ready;
    logic [7:0]   model_wr_done;
    logic         model_rd_ready;
    logic         model_rsp_valid;
    logic [127:0] model_rsp_data;
    logic [3:0]   model_rsp_tag;
    logic         model_rsp_last;
    logic [511:0] junk;

    assign rop_ev_valid       = junk_on ? junk[0]        : agent_ev_valid;
    assign rop_ev_data        = junk_on ? junk[511:256]  : agent_ev_data;
    assign rop_ev_tile        = junk_on ? junk[13:1]     : agent_ev_tile;
    assign rop_ev_cfg         = junk_on ? junk[14]       : agent_ev_cfg;
    assign rop_ev_last        = junk_on ? junk[15]       : agent_ev_last;
    assign rop_fill_req_valid = junk_on ? junk[16]       : agent_fill_req_valid;
    assign rop_fill_req_tile  = junk_on ? junk[29:17]    : agent_fill_req_tile;
    assign rop_fill_req_kind  = junk_on ? junk[30]       : agent_fill_req_kind;
    assign rop_fill_req_tag   = junk_on ? junk[34:31]    : agent_fill_req_tag;
    assign rop_fill_ready     = junk_on ? junk[35]       : agent_fill_ready;
    assign sw_wr_ready        = junk_on ? junk[36]       : model_wr_ready;
    assign sw_wr_done         = junk_on ? junk[44:37]    : model_wr_done;
    assign sw_rd_ready        = junk_on ? junk[45]       : model_rd_ready;
    assign sw_rsp_valid       = junk_on ? junk[46]       : model_rsp_valid;
    assign sw_rsp_data        = junk_on ? junk[255:128]  : model_rsp_data;
    assign sw_rsp_tag         = junk_on ? junk[50:47]    : model_rsp_tag;
    assign sw_rsp_last        = junk_on ? junk[51]       : model_rsp_last;

    zc_slice dut (
        .clk                (clk),
        .rst_n              (rst_n),
        .slice_id           (slice_id),
        .scan_en            (scan_en),
        .scan_in            (scan_in),
        .scan_out           (scan_out),
        .rop_ev_valid       (rop_ev_valid),
        .rop_ev_ready       (rop_ev_ready),
        .rop_ev_data        (rop_ev_data),
        .rop_ev_tile        (rop_ev_tile),
        .rop_ev_cfg         (rop_ev_cfg),
        .rop_ev_last        (rop_ev_last),
        .rop_fill_req_valid (rop_fill_req_valid),
        .rop_fill_req_ready (rop_fill_req_ready),
        .rop_fill_req_tile  (rop_fill_req_tile),
        .rop_fill_req_kind  (rop_fill_req_kind),
        .rop_fill_req_tag   (rop_fill_req_tag),
        .rop_fill_valid     (rop_fill_valid),
        .rop_fill_ready     (rop_fill_ready),
        .rop_fill_data      (rop_fill_data),
        .rop_fill_kind      (rop_fill_kind),
        .rop_fill_tag       (rop_fill_tag),
        .rop_fill_last      (rop_fill_last),
        .sw_wr_valid        (sw_wr_valid),
        .sw_wr_ready        (sw_wr_ready),
        .sw_wr_data         (sw_wr_data),
        .sw_wr_addr         (sw_wr_addr),
        .sw_wr_last         (sw_wr_last),
        .sw_wr_done         (sw_wr_done),
        .interleave         (interleave),
        .sw_rd_valid        (sw_rd_valid),
        .sw_rd_ready        (sw_rd_ready),
        .sw_rd_addr         (sw_rd_addr),
        .sw_rd_tag          (sw_rd_tag),
        .sw_rsp_valid       (sw_rsp_valid),
        .sw_rsp_ready       (sw_rsp_ready),
        .sw_rsp_data        (sw_rsp_data),
        .sw_rsp_tag         (sw_rsp_tag),
        .sw_rsp_last        (sw_rsp_last)
    );

    zc_rop_agent u_rop (
        .clk            (clk),
        .rst_n          (partner_rst_n),
        .checks_on      (checks_on & rst_n),
        .slice          (slice_id),
        .ev_valid       (agent_ev_valid),
        .ev_ready       (rop_ev_ready),
        .ev_data        (agent_ev_data),
        .ev_tile        (agent_ev_tile),
        .ev_cfg         (agent_ev_cfg),
        .ev_last        (agent_ev_last),
        .fill_req_valid (agent_fill_req_valid),
        .fill_req_ready (rop_fill_req_ready),
        .fill_req_tile  (agent_fill_req_tile),
        .fill_req_kind  (agent_fill_req_kind),
        .fill_req_tag   (agent_fill_req_tag),
        .fill_valid     (rop_fill_valid),
        .fill_ready     (agent_fill_ready),
        .fill_data      (rop_fill_data),
        .fill_kind      (rop_fill_kind),
        .fill_tag       (rop_fill_tag),
        .fill_last      (rop_fill_last)
    );

    zc_l2_model u_l2 (
        .clk          (clk),
        .rst_n        (rst_n & models_on),
        .checks_on    (checks_on & rst_n),
        .slice        (slice_id),
        .sw_wr_valid  (sw_wr_valid),
        .sw_wr_ready  (model_wr_ready),
        .sw_wr_data   (sw_wr_data),
        .sw_wr_addr   (sw_wr_addr),
        .sw_wr_last   (sw_wr_last),
        .sw_wr_done   (model_wr_done),
        .sw_rd_valid  (sw_rd_valid),
        .sw_rd_ready  (model_rd_ready),
        .sw_rd_addr   (sw_rd_addr),
        .sw_rd_tag    (sw_rd_tag),
        .sw_rsp_valid (model_rsp_valid),
        .sw_rsp_ready (sw_rsp_ready),
        .sw_rsp_data  (model_rsp_data),
        .sw_rsp_tag   (model_rsp_tag),
        .sw_rsp_last  (model_rsp_last)
    );

    // Case files
    tile_t   workload_tiles [0:255];
    expect_t workload_codes [0:255];
    tile_t   mixed_tiles [0:255];
    expect_t mixed_codes [0:255];
    tile_t   edge_tiles [0:255];
    expect_t edge_codes [0:255];

    string  test_name;
    int     seed;
    int     slice;
    longint reset_start;
    int     reset_cycles;
    int     reset_length;
    int     since_reset;
    bit     sweep_open;
    bit     sweep_late_seen;
    bit     reset_seen;
    int     resets_checked;
    int     shortest_sweep;

    task automatic initialize();
        rst_n = 1'b1;
        partner_rst_n = 1'b0;
        checks_on = 1'b0;
        models_on = 1'b0;
        junk_on = 1'b0;
        rst_request = 1'b1;
        partner_request = 1'b0;
        checks_request = 1'b0;
        models_request = 1'b0;
        junk_request = 1'b0;
        interleave = '0;
        reset_length = 0;
        junk = '0;
        scan_en = 1'b0;
        scan_in = '0;
        slice_id = '0;
        clear_bench();
        reset_cycles = 0;
        since_reset = 0;
        sweep_open = 1'b0;
        sweep_late_seen = 1'b0;
        reset_seen = 1'b0;
        resets_checked = 0;
        shortest_sweep = 1 << 30;
        l2_fast();
    endtask

    // Run the clock at the requested period
    initial begin
        real high_ns;
        clk = 1'b0;
        period_ns = 0.709;
        void'($value$plusargs("period_ns=%f", period_ns));
        high_ns = $floor(period_ns * 500.0) / 1000.0;
        forever begin
            #(period_ns - high_ns) clk = 1'b1;
            #(high_ns) clk = 1'b0;
        end
    end

    // Drive the sequencer's pin requests from the clock, so they change after the edge
    always @(posedge clk) begin
        rst_n <= rst_request;
        partner_rst_n <= partner_request;
        checks_on <= checks_request;
        models_on <= models_request;
        junk_on <= junk_request;
        interleave <= interleave_setting;
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
        junk <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                 $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        scan_in <= 4'($urandom);
    end

    function automatic void check_readies_low();
        if (rop_ev_ready || rop_fill_req_ready || sw_rsp_ready) begin
            fail($sformatf("ready high in a cycle after rst_n was sampled low (rop_ev_ready %0d, rop_fill_req_ready %0d, sw_rsp_ready %0d)",
                           rop_ev_ready, rop_fill_req_ready, sw_rsp_ready));
        end
    endfunction

    // Check the ports around a reset and the sweep after it
    // The slice registers rst_n at the pin, so the readies are held low in
    // every cycle that follows an edge with rst_n sampled low, and a transfer
    // on the first such edge is still taken and then dropped by the reset.
    always @(posedge clk) begin
        if (!rst_n) begin
            reset_cycles++;
            since_reset = 0;
            if (checking) begin
                sweep_open = 1'b1;
                if (reset_cycles > 1) begin
                    check_readies_low();
                end
                if (reset_cycles > 3 && (rop_fill_valid || sw_wr_valid || sw_rd_valid)) begin
                    fail("a valid output is still high three cycles into reset");
                end
                if (reset_cycles > 1 && (rop_ev_valid && rop_ev_ready || rop_fill_req_valid && rop_fill_req_ready)) begin
                    fail("a transfer was accepted in reset");
                end
            end
        end else begin
            if (checking && reset_cycles > 0) begin
                check_readies_low();
            end
            if (reset_cycles > 0) begin
                reset_length = reset_cycles;
            end
            reset_cycles = 0;
            if (sweep_open) begin
                since_reset++;
                if (rop_ev_ready || rop_fill_req_ready) begin
                    sweep_open = 1'b0;
                    resets_checked++;
                    if (since_reset - 1 < shortest_sweep) begin
                        shortest_sweep = since_reset - 1;
                    end
                    if (since_reset - 1 < RESET_SWEEP_CYCLES) begin
                        fail($sformatf("ports ready %0d cycles after reset, before the %0d-cycle sweep ends",
                                       since_reset - 1, RESET_SWEEP_CYCLES));
                    end
                end else if (since_reset > RESET_SWEEP_CYCLES + SWEEP_SLACK && !sweep_late_seen) begin
                    sweep_late_seen = 1'b1;
                    fail($sformatf("ports still not ready %0d cycles after reset", since_reset));
                end
            end
        end
    end

    // Stop on too many errors or a hang
    always @(posedge clk) begin
        if (errors >= ERROR_LIMIT) begin
            $display("too many errors, stopping");
            finish_run();
        end
        if (cycle > WATCHDOG_CYCLES) begin
            fail($sformatf("watchdog timeout: rop_ev_valid %0d ready %0d, rop_fill_req_valid %0d ready %0d, %0d evictions and %0d fills queued, %0d fills out, %0d records open",
                           rop_ev_valid, rop_ev_ready, rop_fill_req_valid, rop_fill_req_ready, eviction_queue[slice].size(),
                           fill_queue[slice].size(), fill_expected[slice].size(), open_records));
            finish_run();
        end
    end

    task automatic finish_run();
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // L2 settings
    function automatic void l2_fast();
        l2_write_ready_percent = 100;
        l2_read_ready_percent = 100;
        l2_write_min = 1;
        l2_write_max = 1;
        l2_done_min = 1;
        l2_done_max = 1;
        l2_read_min = 3;
        l2_read_max = 3;
        l2_response_min = 0;
        l2_response_max = 0;
        l2_gap_percent = 0;
        l2_in_order = 1'b1;
        l2_hold_port = -1;
        l2_hold_until = 0;
        l2_write_stall_until = 0;
        l2_write_hold_port = -1;
        l2_write_hold_until = 0;
        l2_second_beat_wait = 0;
    endfunction

    function automatic void l2_random();
        l2_write_ready_percent = $urandom_range(40, 100);
        l2_read_ready_percent = $urandom_range(40, 100);
        l2_write_min = 0;
        l2_write_max = $urandom_range(0, 8);
        l2_done_min = 0;
        l2_done_max = $urandom_range(0, 12);
        l2_read_min = 0;
        l2_read_max = $urandom_range(0, 16);
        l2_response_min = 0;
        l2_response_max = $urandom_range(0, 6);
        l2_gap_percent = $urandom_range(0, 30);
        l2_in_order = 1'b0;
        l2_hold_port = -1;
        l2_hold_until = 0;
        l2_write_stall_until = 0;
        l2_write_hold_port = -1;
        l2_write_hold_until = 0;
        l2_second_beat_wait = 0;
        eviction_gap_max[slice] = $urandom_range(0, 2);
        fill_ready_percent[slice] = $urandom_range(30, 100);
    endfunction

    function automatic void rop_fast();
        eviction_gap_max[slice] = 0;
        fill_ready_percent[slice] = 100;
        fill_ready_hold[slice] = 1'b0;
        fill_ready_after_evictions[slice] = 1'b0;
    endfunction

    // Stimulus
    function automatic void evict(int tile, tile_t data, expect_t code, int gap = 0, bit measured = 1'b0);
        eviction_item_t item;
        item = '0;
        item.packet = 1'b0;
        item.tile = 13'(tile);
        item.data = data;
        item.code = code;
        item.gap = gap;
        item.measured = measured;
        eviction_queue[slice].push_back(item);
    endfunction

    function automatic void packet(address_t base, bit compress, int gap = 0);
        eviction_item_t item;
        item = '0;
        item.packet = 1'b1;
        item.word = packet_word(base, compress);
        item.gap = gap;
        eviction_queue[slice].push_back(item);
    endfunction

    function automatic void fill(int tile, logic kind, int gap = 0, bit measured = 1'b0, bit timed = 1'b0);
        fill_item_t item;
        item.tile = 13'(tile);
        item.kind = kind;
        item.tag = 4'($urandom);
        item.gap = gap;
        item.measured = measured;
        item.timed = timed;
        fill_queue[slice].push_back(item);
    endfunction

    task automatic cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    function automatic bit idle();
        return eviction_queue[slice].size() == 0 && fill_queue[slice].size() == 0
            && !u_rop.eviction_busy && !u_rop.request_busy && fill_expected[slice].size() == 0
            && open_records == 0 && l2_pending == 0 && !sw_wr_valid && !sw_rd_valid && !rop_fill_valid;
    endfunction

    // Wait until every transfer has finished, and a little longer for the size codes
    task automatic wait_idle(int limit = 20000);
        int waited;
        waited = 0;
        while (!idle() && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (!idle()) begin
            fail($sformatf("timeout waiting for idle: %0d evictions and %0d fills queued, %0d records open, %0d fills out, %0d in the L2",
                           eviction_queue[slice].size(), fill_queue[slice].size(), open_records,
                           fill_expected[slice].size(), l2_pending));
        end
        cycles(8);
    endtask

    // Keep the queues short in random traffic
    task automatic throttle();
        int waited;
        waited = 0;
        while ((eviction_queue[slice].size() > 2 || fill_queue[slice].size() > 2 || fill_expected[slice].size() > 10)
               && waited < 10000) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= 10000) begin
            fail($sformatf("stalled: rop_ev_valid %0d ready %0d, rop_fill_req_valid %0d ready %0d, %0d evictions and %0d fills queued, %0d fills out, %0d records open",
                           rop_ev_valid, rop_ev_ready, rop_fill_req_valid, rop_fill_req_ready, eviction_queue[slice].size(),
                           fill_queue[slice].size(), fill_expected[slice].size(), open_records));
            finish_run();
        end
    endtask

    function automatic void pick_tile(output tile_t data, output expect_t code);
        int index;
        index = $urandom_range(0, 255);
        case ($urandom_range(0, 9))
            0, 1, 2: begin
                data = mixed_tiles[index];
                code = mixed_codes[index];
            end
            3, 4: begin
                data = edge_tiles[index];
                code = edge_codes[index];
            end
            5: begin
                data = workload_tiles[index];
                code = workload_codes[index];
            end
            6, 7, 8: begin
                data = random_tile($urandom_range(1, 4), $urandom_range(0, 3));
                code = encode(data);
            end
            default: begin
                /* verilator unroll_disable */
                for (int i = 0; i < 48; i++) begin
                    data[32*i +: 32] = $urandom;
                end
                code = encode(data);
            end
        endcase
    endfunction

    function automatic tile_t pick_code(int sectors, output expect_t code);
        /* verilator unroll_disable */
        for (int attempt = 0; attempt < 1000; attempt++) begin
            int index;
            index = $urandom_range(0, 255);
            if (int'(mixed_codes[index][775:772]) == sectors) begin
                code = mixed_codes[index];
                return mixed_tiles[index];
            end
        end
        code = '0;
        return '0;
    endfunction

    // Apply a reset of the given length, with the partner active in it or from its first cycle after
    task automatic pulse_reset(int length, bit valid_in_reset);
        @(posedge clk);
        rst_request = 1'b0;
        partner_request = 1'b0;
        @(posedge clk);
        eviction_queue[slice].delete();
        fill_queue[slice].delete();
        reset_slice_state(slice);
        reset_switch_state();
        l2_write_stall_until = 0;
        l2_hold_port = -1;
        l2_write_hold_port = -1;
        fill_ready_hold[slice] = 1'b0;
        fill_ready_after_evictions[slice] = 1'b0;
        interleave_setting = 2'($urandom);
        cycles(3);
        if (valid_in_reset) begin
            partner_request = 1'b1;
            early_traffic();
            cycles(length - 4);
        end else begin
            cycles(length - 5);
            partner_request = 1'b1;
            early_traffic();
            @(posedge clk);
        end
        rst_request = 1'b1;
        cycles(2);
        if (valid_in_reset) begin
            note($sformatf("reset of %0d cycles, interleave %0d, partner offering transfers in it", reset_length, interleave_setting));
        end else begin
            note($sformatf("reset of %0d cycles, interleave %0d, partner offering transfers from the first cycle after it",
                           reset_length, interleave_setting));
        end
        if (reset_length != length) begin
            fail($sformatf("the bench applied a reset of %0d cycles, not %0d", reset_length, length));
        end
    endtask

    // Offer an eviction and a fill at once
    task automatic early_traffic();
        tile_t data;
        expect_t code;
        int tile;
        pick_tile(data, code);
        tile = $urandom_range(0, 8191);
        evict(tile, data, code);
        fill(tile ^ 1, 1'($urandom));
    endtask

    task automatic first_reset();
        @(posedge clk);
        checking = 1'b1;
        rst_request = 1'b0;
        partner_request = 1'b0;
        models_request = 1'b1;
        cycles(8);
        rst_request = 1'b1;
        partner_request = 1'b1;
        @(posedge clk);
        checks_request = 1'b1;
        wait_ready();
    endtask

    task automatic wait_ready();
        int waited;
        waited = 0;
        while (!(rop_ev_ready && rop_fill_req_ready) && waited < 2000) begin
            @(posedge clk);
            waited++;
        end
    endtask

    task automatic random_traffic(int steps, int hot_tiles);
        int recent [$];
        /* verilator unroll_disable */
        for (int step = 0; step < steps; step++) begin
            int choice;
            int tile;
            tile_t data;
            expect_t code;
            throttle();
            if (step % 100 == 0) begin
                l2_random();
            end
            choice = $urandom_range(0, 99);
            if (choice < 52) begin
                tile = ($urandom_range(0, 1) == 0) ? $urandom_range(0, hot_tiles - 1) : $urandom_range(0, 8191);
                pick_tile(data, code);
                evict(tile, data, code, ($urandom_range(0, 3) == 0) ? $urandom_range(0, 8) : 0);
                recent.push_back(tile);
                if (recent.size() > 16) begin
                    void'(recent.pop_front());
                end
            end else if (choice < 92) begin
                case ($urandom_range(0, 2))
                    0: tile = $urandom_range(0, hot_tiles - 1);
                    1: tile = (recent.size() > 0) ? recent[$urandom_range(0, recent.size() - 1)] : 0;
                    default: tile = $urandom_range(0, 8191);
                endcase
                fill(tile, 1'($urandom), ($urandom_range(0, 3) == 0) ? $urandom_range(0, 8) : 0);
            end else if (choice < 96) begin
                address_t base;
                case ($urandom_range(0, 4))
                    0: base = surface_base[slice];
                    1: base = 28'h0000000;
                    2: base = 28'h0400000;
                    3: base = 28'hFFFFF00;
                    default: base = 28'h8123450;
                endcase
                packet(base, ($urandom_range(0, 3) != 0));
            end else begin
                cycles($urandom_range(1, 20));
            end
        end
    endtask

    // Check the bench's encoder against every case file
    task automatic check_cases();
        int mismatches;
        mismatches = 0;
        /* verilator unroll_disable */
        for (int t = 0; t < 256; t++) begin
            if (encode(workload_tiles[t]) !== workload_codes[t]) mismatches++;
            if (encode(mixed_tiles[t]) !== mixed_codes[t]) mismatches++;
            if (encode(edge_tiles[t]) !== edge_codes[t]) mismatches++;
        end
        if (mismatches > 0) begin
            fail($sformatf("%0d case expectations disagree with the bench's plane fit", mismatches));
        end else begin
            note("case expectations agree with the bench's plane fit");
        end
    endtask

    // Sustained two-plane tiles, then fills and evictions together
    task automatic test_workload();
        longint encode_cycles;
        longint encode_tiles;
        longint decode_cycles;
        longint decode_tiles;
        check_cases();
        l2_fast();
        rop_fast();
        packet(28'h0123450, 1'b1);
        wait_idle();

        note("evicting 128 two-plane tiles back to back");
        /* verilator unroll_disable */
        for (int t = 0; t < 128; t++) begin
            evict(t, workload_tiles[t], workload_codes[t]);
        end
        wait_idle();

        note("evicting 128 more while filling the first 128");
        /* verilator unroll_disable */
        for (int t = 128; t < 256; t++) begin
            evict(t, workload_tiles[t], workload_codes[t], 0, 1'b1);
        end
        /* verilator unroll_disable */
        for (int t = 0; t < 128; t++) begin
            fill(t, 1'(t % 2), 0, 1'b1);
        end
        wait_idle();

        rate(encode_done[slice], 8, encode_cycles, encode_tiles);
        rate(decode_done[slice], 8, decode_cycles, decode_tiles);
        note($sformatf("encode %0d cycles for %0d tiles, decode %0d cycles for %0d tiles",
                       encode_cycles, encode_tiles, decode_cycles, decode_tiles));
        if (encode_tiles < 100 || decode_tiles < 100) begin
            fail("too few completions to measure the rates");
        end

        note("isolated fills for the fill latency");
        isolated_fills(24, 1'b0);
        raw_write_latency();

        $display("FIGURE encode_cycles %0d", encode_cycles);
        $display("FIGURE encode_tiles %0d", encode_tiles);
        $display("FIGURE decode_cycles %0d", decode_cycles);
        $display("FIGURE decode_tiles %0d", decode_tiles);
        $display("FIGURE fill_latency_cycles %0d", fill_latency_ready);
    endtask

    // One fill at a time, with sectors of each size returning in any order
    task automatic isolated_fills(int count, bit stalled);
        int tiles [4];
        tile_t data;
        expect_t code;
        l2_fast();
        l2_in_order = 1'b0;
        l2_read_min = 1;
        l2_read_max = 6;
        rop_fast();
        /* verilator unroll_disable */
        for (int sectors = 1; sectors <= 3; sectors++) begin
            data = pick_code(sectors, code);
            tiles[sectors] = 6000 + sectors;
            evict(tiles[sectors], data, code);
        end
        tiles[0] = 6100 + $urandom_range(0, 99);
        wait_idle();
        /* verilator unroll_disable */
        for (int i = 0; i < count; i++) begin
            fill(tiles[i % 4], 1'(i / 4), 0, 1'b0, 1'b1);
            if (stalled) begin
                fill_ready_hold[slice] = 1'b1;
                while (!rop_fill_valid) begin
                    @(posedge clk);
                end
                cycles($urandom_range(1, 12));
                fill_ready_hold[slice] = 1'b0;
            end
            wait_idle();
        end
    endtask

    // Slice latency of an uncontended raw tile
    task automatic raw_write_latency();
        tile_t data;
        expect_t code;
        int latency;
        l2_fast();
        rop_fast();
        packet(surface_base[slice], 1'b0);
        wait_idle();
        pick_tile(data, code);
        first_write_armed = 1'b1;
        evict(7000, data, code);
        wait_idle();
        latency = int'(first_write_valid_cycle - first_beat_cycle[slice]);
        note($sformatf("raw tile: first sector beat %0d cycles after the first eviction beat", latency));
        if (latency != SLICE_RAW_WRITE_LATENCY) begin
            fail($sformatf("raw write latency %0d cycles, the top testbench assumes %0d", latency, SLICE_RAW_WRITE_LATENCY));
        end
        packet(surface_base[slice], 1'b1);
        wait_idle();
    endtask

    task automatic test_mixed();
        l2_random();
        packet(28'h0FEDCB0, 1'b1);
        random_traffic(500, 8);
        wait_idle();
    endtask

    // Raw and uncovered tiles, and compression switched off
    task automatic test_raw();
        tile_t data;
        expect_t code;
        check_cases();
        l2_random();
        note("edge tiles with compression on");
        /* verilator unroll_disable */
        for (int t = 0; t < 256; t++) begin
            throttle();
            evict(t, edge_tiles[t], edge_codes[t]);
            if (t >= 4) begin
                fill(t - 4, 1'($urandom));
            end
        end
        wait_idle();

        note("mixed tiles with compression off");
        packet(surface_base[slice], 1'b0);
        /* verilator unroll_disable */
        for (int t = 0; t < 64; t++) begin
            throttle();
            evict(300 + t, mixed_tiles[t], mixed_codes[t]);
            fill(300 + ((t + 60) % 64), 1'($urandom));
        end
        packet(surface_base[slice], 1'b1);
        /* verilator unroll_disable */
        for (int t = 0; t < 64; t++) begin
            throttle();
            fill(300 + t, 1'($urandom));
        end
        wait_idle();

        note("uncovered tiles and tiles never written");
        /* verilator unroll_disable */
        for (int t = 0; t < 64; t++) begin
            throttle();
            /* verilator unroll_disable */
            for (int i = 0; i < 48; i++) begin
                data[32*i +: 32] = $urandom;
            end
            if (t % 4 == 0) begin
                data = random_tile(4, 3);
            end
            code = encode(data);
            evict(400 + t, data, code);
            fill(400 + t, 1'($urandom));
            fill(8191 - t, 1'($urandom));
        end
        wait_idle();
    endtask

    // R1: a fill of the evicted tile in every cycle around its size-code write
    task automatic test_fill_after_eviction();
        int settle;
        int first_offset;
        int last_offset;
        tile_t old_data;
        expect_t old_code;
        tile_t new_data;
        expect_t new_code;
        l2_fast();
        rop_fast();
        l2_done_min = 2;
        l2_done_max = 2;

        old_data = pick_code(3, old_code);
        new_data = workload_tiles[0];
        new_code = workload_codes[0];
        evict(100, new_data, new_code);
        wait_idle();
        settle = int'(record_completed[record_count - 1] - last_beat_cycle[slice]);
        note($sformatf("last sector written %0d cycles after the last eviction beat", settle));

        first_offset = 1 << 30;
        last_offset = -(1 << 30);
        /* verilator unroll_disable */
        for (int variant = 0; variant < 2; variant++) begin
            /* verilator unroll_disable */
            for (int delay = 0; delay <= settle + l2_done_max + 24; delay++) begin
                int tile;
                int offset;
                tile = 200 + 100 * variant + delay;
                new_data = workload_tiles[(delay + 7 * variant) % 256];
                new_code = workload_codes[(delay + 7 * variant) % 256];
                if (variant == 1) begin
                    old_data = pick_code(1 + (delay % 2) * 2, old_code);
                    evict(tile, old_data, old_code);
                    wait_idle();
                end
                evict(tile, new_data, new_code);
                while (eviction_queue[slice].size() > 0 || u_rop.eviction_busy) begin
                    @(posedge clk);
                end
                cycles(delay);
                fill(tile, 1'(delay % 2));
                wait_idle();
                offset = int'(fill_accept_cycle[slice] - record_completed[record_count - 1]);
                if (offset < first_offset) first_offset = offset;
                if (offset > last_offset) last_offset = offset;
            end
        end
        note($sformatf("fills accepted from %0d to %0d cycles after the last sector write (done %0d cycles after it)",
                       first_offset, last_offset, l2_done_max));
    endtask

    // R2: packets between back-to-back tiles, with fills across the change
    task automatic test_packets();
        int previous;
        address_t bases [4];
        bases = '{28'h0000000, 28'h0200000, 28'hFFFFF00, 28'h6543210};
        previous = 0;
        /* verilator unroll_disable */
        for (int round = 0; round < 48; round++) begin
            int tile_a;
            int tile_b;
            tile_t data;
            expect_t code;
            if (round % 8 == 0) begin
                l2_random();
            end
            tile_a = $urandom_range(0, 15);
            tile_b = $urandom_range(16, 31);
            pick_tile(data, code);
            evict(tile_a, data, code);
            if ($urandom_range(0, 1) == 0) begin
                packet(bases[$urandom_range(0, 3)], 1'($urandom_range(0, 3) != 0));
            end else begin
                packet(surface_base[slice], !compress_enable[slice]);
            end
            pick_tile(data, code);
            evict(tile_b, data, code);
            fill(previous, 1'($urandom), $urandom_range(0, 12));
            fill(tile_a, 1'($urandom), $urandom_range(0, 8));
            fill(tile_b, 1'($urandom), $urandom_range(0, 8));
            fill(previous, 1'($urandom), $urandom_range(0, 4));
            previous = tile_b;
            if (round % 4 == 3) begin
                wait_idle();
            end else begin
                throttle();
            end
        end
        wait_idle();
        held_responses_in_sweep();
    endtask

    // A new base, so a sweep, between the two beats of a fill's response
    task automatic held_responses_in_sweep();
        tile_t data;
        expect_t code;
        l2_fast();
        rop_fast();
        pick_tile(data, code);
        evict(40, data, code);
        wait_idle();
        note("new base between the beats of a fill's response");
        l2_second_beat_wait = 20;
        fill(40, 1'b0);
        while (!(sw_rsp_valid && sw_rsp_ready && !sw_rsp_last)) begin
            @(posedge clk);
        end
        packet(surface_base[slice] ^ 28'h0100000, 1'b1);
        wait_idle();
    endtask

    // A fill's response held across a sweep while the fills behind it take every other entry
    // The fill after them can reserve only the held fill's entry, so a slice
    // that took the held beat more than once would free that entry early and
    // hand its old sector to the later fill.
    task automatic test_sweep_reuse();
        tile_t data;
        expect_t code;
        l2_fast();
        rop_fast();
        data = pick_code(1, code);
        evict(60, data, code);
        data = pick_code(3, code);
        evict(61, data, code);
        data = pick_code(1, code);
        evict(62, data, code);
        wait_idle();

        note("new base with a response held between its beats and 16 sectors of fills behind it");
        l2_second_beat_wait = 20;
        fill(60, 1'b0);
        fill(100, 1'b1);
        fill(101, 1'b0);
        fill(61, 1'b1);
        fill(62, 1'b0);
        while (!(sw_rsp_valid && sw_rsp_ready && !sw_rsp_last)) begin
            @(posedge clk);
        end
        packet(surface_base[slice] ^ 28'h0200000, 1'b1);
        wait_idle();
        l2_second_beat_wait = 0;
    endtask

    // Wait until the ROP's queued evictions and packets are all accepted, and
    // stop the run if they are not, since the ROP then never takes a fill beat
    task automatic wait_evictions_taken(int first_record, int limit = 4000);
        int waited;
        waited = 0;
        while ((eviction_queue[slice].size() > 0 || u_rop.eviction_busy) && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= limit) begin
            fail($sformatf("evictions stopped with rop_fill_ready low: %0d accepted, %0d queued, rop_ev_ready %0d, %0d fills accepted",
                           record_count - first_record, eviction_queue[slice].size() + u_rop.eviction_busy,
                           rop_ev_ready, fill_expected[slice].size()));
            finish_run();
            @(posedge clk);
        end
    endtask

    // Check that the slice took 16 fills while the ROP took no beat
    function automatic void check_fills_held(int offered);
        note($sformatf("%0d of %0d fills accepted with rop_fill_ready low", fill_expected[slice].size(), offered));
        if (fill_expected[slice].size() != 16) begin
            fail($sformatf("%0d fills accepted with rop_fill_ready low, not 16", fill_expected[slice].size()));
        end
    endfunction

    // A ROP that takes fill beats only once its evictions are accepted: 20
    // raw texture reads and a read of tile 850, then a flush of 850 and 40
    // tiles one beat a cycle. The evictions must not wait for the fills.
    task automatic test_flush();
        int first_record;
        tile_t data;
        expect_t code;
        l2_fast();
        rop_fast();
        l2_in_order = 1'b0;
        l2_read_min = 1;
        l2_read_max = 8;
        l2_done_min = 1;
        l2_done_max = 6;
        fill_ready_hold[slice] = 1'b1;
        note("20 raw texture reads and one of tile 850 with rop_fill_ready low");
        /* verilator unroll_disable */
        for (int i = 0; i < 20; i++) begin
            fill(3000 + i, 1'b1, 8);
        end
        fill(850, 1'b1, 30);
        cycles(400);

        note("flush of tile 850 and 40 more, fill beats taken once every eviction is accepted");
        first_record = record_count;
        data = pick_code(2, code);
        evict(850, data, code);
        /* verilator unroll_disable */
        for (int i = 0; i < 40; i++) begin
            pick_tile(data, code);
            evict(3100 + i, data, code);
        end
        fill_ready_after_evictions[slice] = 1'b1;
        fill_ready_hold[slice] = 1'b0;
        wait_evictions_taken(first_record);
        check_fills_held(21);
        wait_idle();
        fill_ready_after_evictions[slice] = 1'b0;
    endtask

    // The same ROP with a packet behind 20 fills, then ten tiles, the first
    // of them the last fill's tile, a packet that restores compression and a
    // tile that the second packet holds back until the ten are written. The
    // pause lets the first 14 fills reach the staging, so that the last
    // requests meet an empty queue and arrive on consecutive edges.
    task automatic test_packet_behind_fills();
        int first_record;
        tile_t data;
        expect_t code;
        l2_fast();
        rop_fast();
        fill_ready_hold[slice] = 1'b1;
        note("20 fills with rop_fill_ready low, the last six back to back after a pause, the last of tile 860");
        /* verilator unroll_disable */
        for (int i = 0; i < 19; i++) begin
            fill(3200 + i, 1'($urandom), (i == 14) ? 300 : 0);
        end
        fill(860, 1'b0);
        cycles(600);

        note("packet behind the fills, then ten tiles, a packet and a tile");
        first_record = record_count;
        packet(surface_base[slice], 1'b0);
        data = pick_code(3, code);
        evict(860, data, code);
        /* verilator unroll_disable */
        for (int i = 0; i < 9; i++) begin
            pick_tile(data, code);
            evict(3300 + i, data, code);
        end
        packet(surface_base[slice], 1'b1);
        pick_tile(data, code);
        evict(3310, data, code);
        fill_ready_after_evictions[slice] = 1'b1;
        fill_ready_hold[slice] = 1'b0;
        wait_evictions_taken(first_record);
        check_fills_held(20);
        wait_idle();
        fill_ready_after_evictions[slice] = 1'b0;
    endtask

    // R3: fill latency with the ROP ready and with it stalled
    task automatic test_latency();
        note("isolated fills with the ROP ready");
        isolated_fills(32, 1'b0);
        note("isolated fills with the ROP stalled");
        isolated_fills(32, 1'b1);
        raw_write_latency();
        note($sformatf("fill latency %0d cycles with the ROP ready, %0d stalled, over %0d fills",
                       fill_latency_ready, fill_latency_stalled, fills_timed));
        if (fill_latency_ready > FILL_LATENCY_GOAL || fill_latency_stalled > FILL_LATENCY_GOAL) begin
            fail($sformatf("fill latency above %0d cycles", FILL_LATENCY_GOAL));
        end
        $display("FIGURE fill_latency_cycles %0d", fill_latency_ready);
    endtask

    // I1: a fill behind an eviction whose writes the L2 takes late
    task automatic test_late_writes();
        /* verilator unroll_disable */
        for (int round = 0; round < 6; round++) begin
            int tile;
            tile_t data;
            expect_t code;
            l2_fast();
            rop_fast();
            tile = 500 + round;
            data = pick_code(1 + round % 3, code);
            evict(tile, data, code);
            fill(tile, 1'b0);
            wait_idle();

            pick_tile(data, code);
            case (round % 3)
                0: begin
                    note("eviction with sw_wr_ready held low");
                    l2_write_stall_until = cycle + 300;
                end
                1: begin
                    note("eviction with its writes reaching the L2 late");
                    l2_write_min = 250;
                    l2_write_max = 300;
                end
                default: begin
                    note("eviction with its write completions late");
                    l2_done_min = 200;
                    l2_done_max = 300;
                end
            endcase
            fill(tile + 100, 1'b1);
            evict(tile, data, code);
            fill(tile, 1'b0, 8);
            fill(tile, 1'b1, 30);
            evict(tile + 200, data, code);
            fill(tile + 200, 1'b0, 2);
            wait_idle();
        end
        late_writes_by_port();
    endtask

    // Surface base that puts a tile's first sector on an L2 port
    function automatic address_t base_for_port(int tile, int port);
        /* verilator unroll_disable */
        for (int offset = 0; offset < 4096; offset++) begin
            if (interleave_port(sector_address(28'(offset), slice, tile, 0), interleave_setting) == port) begin
                return 28'(offset);
            end
        end
        return '0;
    endfunction

    // One-sector tiles whose write reaches each L2 port late in turn. No other
    // port has a write of the tile, so only that port's count can hold back the
    // size code while the L2 still has the old sector.
    task automatic late_writes_by_port();
        /* verilator unroll_disable */
        for (int port = 0; port < 8; port++) begin
            int tile;
            tile_t first;
            tile_t second;
            expect_t code;
            l2_fast();
            rop_fast();
            tile = 520 + port;
            packet(base_for_port(tile, port), 1'b1);
            first = pick_code(1, code);
            evict(tile, first, code);
            wait_idle();

            note($sformatf("one-sector eviction with its write reaching port %0d late", port));
            second = pick_code(1, code);
            while (second === first) begin
                second = pick_code(1, code);
            end
            l2_write_min = 250;
            l2_write_max = 300;
            evict(tile, second, code);
            fill(tile, 1'b0, 8);
            wait_idle();
        end
    endtask

    // I5: an eviction while a texture read of the tile has a sector held at a slow port
    task automatic test_held_read();
        /* verilator unroll_disable */
        for (int round = 0; round < 12; round++) begin
            int tile;
            int sectors;
            int held;
            tile_t data;
            expect_t code;
            l2_fast();
            rop_fast();
            l2_write_min = 0;
            l2_write_max = 0;
            tile = 700 + round;
            sectors = (round % 4 == 0) ? 0 : 1 + round % 3;
            if (sectors == 0) begin
                data = pick_code(3, code);
                packet(surface_base[slice], 1'b0);
                evict(tile, data, code);
                packet(surface_base[slice], 1'b1);
            end else begin
                data = pick_code(sectors, code);
                evict(tile, data, code);
            end
            wait_idle();

            held = $urandom_range(0, (sectors == 0) ? 5 : sectors - 1);
            l2_hold_port = interleave_port(sector_address(surface_base[slice], slice, tile, held), interleave_setting);
            l2_hold_until = cycle + 120;
            note($sformatf("texture read of tile %0d with sector %0d held, then an eviction of it", tile, held));
            fill(tile, 1'b1);
            while (fill_expected[slice].size() == 0) begin
                @(posedge clk);
            end
            pick_tile(data, code);
            evict(tile, data, code);
            fill(tile, 1'b0, 4);
            wait_idle();
        end
    endtask

    // L2 port of a tile's sector under the surface in force
    function automatic int port_of_sector(int tile, int sector);
        return interleave_port(sector_address(surface_base[slice], slice, tile, sector), interleave_setting);
    endfunction

    // First tile from a start whose sectors 0 and 1 sit at different L2 ports
    function automatic int split_tile(int start);
        /* verilator unroll_disable */
        for (int tile = start; tile < start + 64; tile++) begin
            if (port_of_sector(tile, 0) != port_of_sector(tile, 1)) begin
                return tile;
            end
        end
        fail($sformatf("no tile from %0d has sectors 0 and 1 at different ports under interleave %0d",
                       start, interleave_setting));
        return start;
    endfunction

    function automatic tile_t other_code(int sectors, tile_t previous, output expect_t code);
        tile_t data;
        data = pick_code(sectors, code);
        while (data === previous) begin
            data = pick_code(sectors, code);
        end
        return data;
    endfunction

    // Counterexamples of the ordering models, each replayed on the slice
    task automatic test_model();
        model_read_before_code();
        model_code_before_writes();
        model_overwritten_by_older();
        model_code_order();
        model_retired_surface();
    endtask

    // A fill passes its queue check, and an eviction of its tile follows in
    // the next cycle while a read of the fill is held at its port
    task automatic model_read_before_code();
        int tile;
        tile_t first;
        tile_t second;
        expect_t code;
        l2_fast();
        rop_fast();
        tile = split_tile(800);
        first = pick_code(2, code);
        evict(tile, first, code);
        wait_idle();

        note($sformatf("model: eviction of tile %0d right behind a fill whose read is held", tile));
        l2_hold_port = port_of_sector(tile, 1);
        l2_hold_until = cycle + 80;
        second = other_code(2, first, code);
        fill(tile, 1'b1);
        evict(tile, second, code, 5);
        wait_idle();
    endtask

    // A two-sector eviction whose write to one port is held while the other
    // port reports its write done, with a fill of the tile behind it
    task automatic model_code_before_writes();
        /* verilator unroll_disable */
        for (int held = 0; held < 2; held++) begin
            int tile;
            tile_t first;
            tile_t second;
            expect_t code;
            l2_fast();
            rop_fast();
            tile = split_tile(840 + 64 * held);
            first = pick_code(2, code);
            evict(tile, first, code);
            wait_idle();

            note($sformatf("model: tile %0d evicted with its sector %0d held at port %0d, fill behind it",
                           tile, held, port_of_sector(tile, held)));
            l2_write_hold_port = port_of_sector(tile, held);
            l2_write_hold_until = cycle + 200;
            second = other_code(2, first, code);
            evict(tile, second, code);
            fill(tile, 1'b0, 8);
            wait_idle();
        end
    endtask

    // Two evictions of a tile back to back, the first one's writes held at
    // their ports, then a fill
    task automatic model_overwritten_by_older();
        int tile;
        tile_t first;
        tile_t second;
        expect_t code;
        l2_fast();
        rop_fast();
        tile = split_tile(980);
        note($sformatf("model: two evictions of tile %0d back to back, the first held at L2", tile));
        l2_write_min = 150;
        l2_write_max = 150;
        first = pick_code(2, code);
        evict(tile, first, code);
        second = other_code(2, first, code);
        evict(tile, second, code);
        fill(tile, 1'b0, 20);
        wait_idle();
    endtask

    // A two-sector eviction with one write held, then a one-sector eviction
    // of the same tile whose write completes first, then a fill
    task automatic model_code_order();
        int tile;
        tile_t first;
        tile_t second;
        expect_t code;
        l2_fast();
        rop_fast();
        tile = split_tile(1050);
        note($sformatf("model: evictions of tile %0d with two and one sectors, the first one's sector 1 held", tile));
        l2_write_hold_port = port_of_sector(tile, 1);
        l2_write_hold_until = cycle + 200;
        first = pick_code(2, code);
        evict(tile, first, code);
        second = pick_code(1, code);
        evict(tile, second, code);
        fill(tile, 1'b0, 20);
        fill(tile, 1'b1, 150);
        wait_idle();
    endtask

    // Fills of a compressed tile offered in every cycle across a change of
    // base and its sweep, then one behind an eviction under the new base
    task automatic model_retired_surface();
        int tile;
        int waited;
        tile_t data;
        expect_t code;
        l2_fast();
        rop_fast();
        tile = split_tile(1120);
        data = pick_code(2, code);
        evict(tile, data, code);
        wait_idle();

        note($sformatf("model: fills of tile %0d in every cycle across a change of base", tile));
        packet(surface_base[slice] ^ 28'h0040000, 1'b1);
        /* verilator unroll_disable */
        for (int i = 0; i < 12; i++) begin
            fill(tile, 1'(i % 2));
        end
        waited = 0;
        while (fill_queue[slice].size() > 8 && waited < 2000) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= 2000) begin
            fail("fills never resumed after the change of base");
        end

        note($sformatf("model: eviction of tile %0d under the new base, fills behind it", tile));
        data = pick_code(1, code);
        evict(tile, data, code);
        fill(tile, 1'b0);
        wait_idle();
    endtask

    // Resets of minimum length in mid-traffic
    task automatic test_reset();
        l2_random();
        random_traffic(60, 8);
        /* verilator unroll_disable */
        for (int round = 0; round < 6; round++) begin
            int waited;
            random_traffic(40, 8);
            waited = 0;
            case (round)
                0: begin
                    note("reset in the middle of a tile");
                    while (!(u_rop.eviction_busy && u_rop.eviction_beat == 3) && waited < 5000) begin
                        @(posedge clk);
                        waited++;
                        if (eviction_queue[slice].size() == 0 && !u_rop.eviction_busy) begin
                            early_traffic();
                        end
                    end
                end
                1: begin
                    note("reset between the beats of a sector write");
                    l2_write_ready_percent = 50;
                    while (!u_l2.write_half && waited < 5000) begin
                        @(posedge clk);
                        waited++;
                        if (eviction_queue[slice].size() == 0 && !u_rop.eviction_busy) begin
                            early_traffic();
                        end
                    end
                end
                2: begin
                    note("reset between the beats of a read response");
                    l2_gap_percent = 100;
                    while (!(u_l2.response_busy && u_l2.response_beat == 1) && waited < 5000) begin
                        @(posedge clk);
                        waited++;
                        if (fill_queue[slice].size() == 0 && !u_rop.request_busy) begin
                            fill($urandom_range(0, 8191), 1'b0);
                        end
                    end
                end
                3: begin
                    note("reset in the middle of a fill");
                    fill_ready_percent[slice] = 50;
                    while (!(u_rop.fill_beat == 2) && waited < 5000) begin
                        @(posedge clk);
                        waited++;
                        if (fill_queue[slice].size() == 0 && !u_rop.request_busy) begin
                            fill($urandom_range(0, 8191), 1'b0);
                        end
                    end
                end
                4: begin
                    note("reset during the sweep after a change of base");
                    packet(surface_base[slice] + 28'h0100000, 1'b1);
                    while ((eviction_queue[slice].size() > 0 || u_rop.eviction_busy) && waited < 5000) begin
                        @(posedge clk);
                        waited++;
                    end
                    cycles($urandom_range(2, 100));
                end
                default: begin
                    note("reset at a random cycle");
                    cycles($urandom_range(0, 50));
                end
            endcase
            if (waited >= 5000) begin
                fail("the state to reset in was never reached");
            end
            pulse_reset(8, 1'(round % 2));
            l2_random();
            wait_ready();
            random_traffic(30, 8);
        end
        wait_idle();
    endtask

    task automatic test_random_start();
        l2_random();
        random_traffic(120, 8);
        wait_idle();
        pulse_reset(8, 1'b0);
        random_traffic(60, 8);
        wait_idle();
    endtask

    // One test of the bench by name
    task automatic run_test(input string name);
        case (name)
            "workload":     test_workload();
            "mixed":        test_mixed();
            "raw":          test_raw();
            "r1":           test_fill_after_eviction();
            "r2":           test_packets();
            "latency":      test_latency();
            "late_writes":  test_late_writes();
            "held_read":    test_held_read();
            "model":        test_model();
            "reset":        test_reset();
            "random_start": test_random_start();
            "sweep_reuse":  test_sweep_reuse();
            "flush":        test_flush();
            "packet_behind_fills": test_packet_behind_fills();
            default:        fail($sformatf("unknown test %s", name));
        endcase
    endtask

    initial begin
        initialize();
        $readmemh("tests/cases/workload.tiles.hex", workload_tiles);
        $readmemh("tests/cases/workload.expect.hex", workload_codes);
        $readmemh("tests/cases/mixed.tiles.hex", mixed_tiles);
        $readmemh("tests/cases/mixed.expect.hex", mixed_codes);
        $readmemh("tests/cases/edge.tiles.hex", edge_tiles);
        $readmemh("tests/cases/edge.expect.hex", edge_codes);

        test_name = "workload";
        seed = 1;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        trace = $test$plusargs("trace");
        void'($urandom(seed));
        slice = (3 * seed + $urandom_range(0, 7)) % 8;
        slice_id = 3'(slice);
        interleave_setting = 2'($urandom);
        note($sformatf("test %s, seed %0d, slice %0d, interleave %0d, clock %0.3f ns", test_name, seed, slice,
                       interleave_setting, period_ns));

        // Start from whatever state the registers hold, with junk at the pins
        if (test_name == "random_start") begin
            junk_request = 1'b1;
            cycles(64);
            junk_request = 1'b0;
        end
        cycles(2);
        first_reset();
        note("reset done, ports ready");

        // A run may name several tests, joined by plus signs (+test=r1+r2), one after the other from the same reset,
        // since sign-off allows a bench twelve runs
        begin
            string remaining;
            string current;
            int    comma;

            remaining = test_name;
            while (remaining.len() != 0) begin
                comma = -1;
                for (int index = 0; index < remaining.len(); index++) begin
                    if (remaining[index] == "+") begin
                        comma = index;
                        break;
                    end
                end
                if (comma < 0) begin
                    current = remaining;
                    remaining = "";
                end else begin
                    current = remaining.substr(0, comma - 1);
                    remaining = remaining.substr(comma + 1, remaining.len() - 1);
                end
                note($sformatf("running %s", current));
                run_test(current);
                wait_idle();
            end
        end

        wait_idle();
        if (expected_write.size() != 0 || reads_unclaimed() != 0 || open_records != 0) begin
            fail($sformatf("left over: %0d addresses still to be written, %0d reads no fill used, %0d records open",
                           expected_write.size(), reads_unclaimed(), open_records));
        end
        note($sformatf("%0d evictions and %0d fills checked, %0d resets with the sweep checked (shortest %0d cycles)",
                       record_count, fills_checked, resets_checked, shortest_sweep));
        finish_run();
    end

endmodule

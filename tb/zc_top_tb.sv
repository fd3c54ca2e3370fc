// Top testbench

`timescale 1ns/1ps

`define ZC_ROP_PINS(N) \
    .rop``N``_ev_valid       (rop_ev_valid[N]), \
    .rop``N``_ev_ready       (rop_ev_ready[N]), \
    .rop``N``_ev_data        (rop_ev_data[N]), \
    .rop``N``_ev_tile        (rop_ev_tile[N]), \
    .rop``N``_ev_cfg         (rop_ev_cfg[N]), \
    .rop``N``_ev_last        (rop_ev_last[N]), \
    .rop``N``_fill_req_valid (rop_fill_req_valid[N]), \
    .rop``N``_fill_req_ready (rop_fill_req_ready[N]), \
    .rop``N``_fill_req_tile  (rop_fill_req_tile[N]), \
    .rop``N``_fill_req_kind  (rop_fill_req_kind[N]), \
    .rop``N``_fill_req_tag   (rop_fill_req_tag[N]), \
    .rop``N``_fill_valid     (rop_fill_valid[N]), \
    .rop``N``_fill_ready     (rop_fill_ready[N]), \
    .rop``N``_fill_data      (rop_fill_data[N]), \
    .rop``N``_fill_kind      (rop_fill_kind[N]), \
    .rop``N``_fill_tag       (rop_fill_tag[N]), \
    .rop``N``_fill_last      (rop_fill_last[N]),

`define ZC_L2_PINS(M) \
    .l2p``M``_wr_valid  (l2_wr_valid[M]), \
    .l2p``M``_wr_ready  (l2_wr_ready[M]), \
    .l2p``M``_wr_data   (l2_wr_data[M]), \
    .l2p``M``_wr_addr   (l2_wr_addr[M]), \
    .l2p``M``_wr_last   (l2_wr_last[M]), \
    .l2p``M``_rd_valid  (l2_rd_valid[M]), \
    .l2p``M``_rd_ready  (l2_rd_ready[M]), \
    .l2p``M``_rd_addr   (l2_rd_addr[M]), \
    .l2p``M``_rd_tag    (l2_rd_tag[M]), \
    .l2p``M``_rsp_valid (l2_rsp_valid[M]), \
    .l2p``M``_rsp_ready (l2_rsp_ready[M]), \
    .l2p``M``_rsp_data  (l2_rsp_data[M]), \
    .l2p``M``_rsp_tag   (l2_rsp_tag[M]), \
    .l2p``M``_rsp_last  (l2_rsp_last[M]),

module zc_top_tb;

    import zc_bench_pkg::*;

    localparam int WATCHDOG_CYCLES = 300000;
    localparam int SWEEP_SLACK = 96;
    localparam int CORE_RESET_CYCLES = 40;
    localparam int REF_RESET_CYCLES = 4;
    localparam int RESET_OUT_CYCLES = 5;
    localparam int RESET_PORT_CYCLES = 7;
    localparam int REF_READY_CYCLES = 3;
    localparam int SWITCH_RESET_CYCLES = 2;
    localparam int SWITCH_QUIET_CYCLES = 2;
    localparam int INTERLEAVE_HOLD_CYCLES = 8;
    localparam logic [15:0] CTRL_DEFAULT = 16'h248D;
    localparam logic [15:0] CTRL_OTHER = 16'h248C;
    localparam real PERIOD_DEFAULT_NS = 100.0 / 141.0;
    localparam real PERIOD_OTHER_NS = 100.0 / 140.0;
    localparam int SECTOR_LATENCY_LIMIT = 5;

    // Clocks and resets
    logic pll_ref_clk;
    logic scan_clk;
    real  ref_period_ns;
    logic ref_rst_n;
    logic rst_n;
    logic scan_mode;
    logic scan_en;
    logic [7:0] scan_in;
    logic [7:0] scan_out;
    logic rst_out_n;
    logic clk_out_north;
    logic clk_out_south;
    logic clk_out_west;
    logic clk_out_east;

    // Configuration port
    logic        pll_ctrl_valid;
    logic        pll_ctrl_ready;
    logic        pll_ctrl_write;
    logic [1:0]  pll_ctrl_addr;
    logic [15:0] pll_ctrl_wdata;
    logic        pll_ctrl_rsp_valid;
    logic [15:0] pll_ctrl_rsp_data;
    logic        pll_ctrl_rsp_error;

    // ROP ports, one element per slice
    logic [7:0]   rop_ev_valid;
    logic [7:0]   rop_ev_ready;
    logic [255:0] rop_ev_data [8];
    logic [12:0]  rop_ev_tile [8];
    logic [7:0]   rop_ev_cfg;
    logic [7:0]   rop_ev_last;
    logic [7:0]   rop_fill_req_valid;
    logic [7:0]   rop_fill_req_ready;
    logic [12:0]  rop_fill_req_tile [8];
    logic [7:0]   rop_fill_req_kind;
    logic [3:0]   rop_fill_req_tag [8];
    logic [7:0]   rop_fill_valid;
    logic [7:0]   rop_fill_ready;
    logic [255:0] rop_fill_data [8];
    logic [7:0]   rop_fill_kind;
    logic [3:0]   rop_fill_tag [8];
    logic [7:0]   rop_fill_last;

    // L2 ports, one element per port
    logic [7:0]   l2_wr_valid;
    logic [7:0]   l2_wr_ready;
    logic [127:0] l2_wr_data [8];
    logic [27:0]  l2_wr_addr [8];
    logic [7:0]   l2_wr_last;
    logic [7:0]   l2_rd_valid;
    logic [7:0]   l2_rd_ready;
    logic [27:0]  l2_rd_addr [8];
    logic [6:0]   l2_rd_tag [8];
    logic [7:0]   l2_rsp_valid;
    logic [7:0]   l2_rsp_ready;
    logic [127:0] l2_rsp_data [8];
    logic [6:0]   l2_rsp_tag [8];
    logic [7:0]   l2_rsp_last;

    zc_top dut (
        .pll_ref_clk        (pll_ref_clk),
        .ref_rst_n          (ref_rst_n),
        .rst_n              (rst_n),
        .scan_clk           (scan_clk),
        .scan_mode          (scan_mode),
        .scan_en            (scan_en),
        .scan_in            (scan_in),
        .scan_out           (scan_out),
        .rst_out_n          (rst_out_n),
        .clk_out_north      (clk_out_north),
        .clk_out_south      (clk_out_south),
        .clk_out_west       (clk_out_west),
        .clk_out_east       (clk_out_east),
        .pll_ctrl_valid     (pll_ctrl_valid),
        .pll_ctrl_ready     (pll_ctrl_ready),
        .pll_ctrl_write     (pll_ctrl_write),
        .pll_ctrl_addr      (pll_ctrl_addr),
        .pll_ctrl_wdata     (pll_ctrl_wdata),
        .pll_ctrl_rsp_valid (pll_ctrl_rsp_valid),
        .pll_ctrl_rsp_data  (pll_ctrl_rsp_data),
        .pll_ctrl_rsp_error (pll_ctrl_rsp_error),
        `ZC_ROP_PINS(0)
        `ZC_ROP_PINS(1)
        `ZC_ROP_PINS(2)
        `ZC_ROP_PINS(3)
        `ZC_ROP_PINS(4)
        `ZC_ROP_PINS(5)
        `ZC_ROP_PINS(6)
        `ZC_ROP_PINS(7)
        `ZC_L2_PINS(0)
        `ZC_L2_PINS(1)
        `ZC_L2_PINS(2)
        `ZC_L2_PINS(3)
        `ZC_L2_PINS(4)
        `ZC_L2_PINS(5)
        `ZC_L2_PINS(6)
        .l2p7_wr_valid      (l2_wr_valid[7]),
        .l2p7_wr_ready      (l2_wr_ready[7]),
        .l2p7_wr_data       (l2_wr_data[7]),
        .l2p7_wr_addr       (l2_wr_addr[7]),
        .l2p7_wr_last       (l2_wr_last[7]),
        .l2p7_rd_valid      (l2_rd_valid[7]),
        .l2p7_rd_ready      (l2_rd_ready[7]),
        .l2p7_rd_addr       (l2_rd_addr[7]),
        .l2p7_rd_tag        (l2_rd_tag[7]),
        .l2p7_rsp_valid     (l2_rsp_valid[7]),
        .l2p7_rsp_ready     (l2_rsp_ready[7]),
        .l2p7_rsp_data      (l2_rsp_data[7]),
        .l2p7_rsp_tag       (l2_rsp_tag[7]),
        .l2p7_rsp_last      (l2_rsp_last[7])
    );

    `undef ZC_ROP_PINS
    `undef ZC_L2_PINS

    // Partners, clocked from their own clock outputs
    logic models_on;
    logic rop_follow_pin;
    logic protocol_on;
    logic lock_fallen;
    wire  rop_rst_n = rop_follow_pin ? rst_n : rst_out_n;
    wire  port_rst_n = rst_out_n & models_on;
    wire  checks_live = protocol_on & rst_n & rst_out_n & ~lock_fallen & ~zc_pll_env::force_unlock;
    wire [7:0] rop_clock = {{4{clk_out_south}}, {4{clk_out_north}}};
    wire [7:0] port_clock = {{4{clk_out_east}}, {4{clk_out_west}}};

    for (genvar n = 0; n < 8; n++) begin : gen_rop
        zc_rop_agent u_rop (
            .clk            (rop_clock[n]),
            .rst_n          (rop_rst_n & models_on),
            .checks_on      (checks_live),
            .slice          (3'(n)),
            .ev_valid       (rop_ev_valid[n]),
            .ev_ready       (rop_ev_ready[n]),
            .ev_data        (rop_ev_data[n]),
            .ev_tile        (rop_ev_tile[n]),
            .ev_cfg         (rop_ev_cfg[n]),
            .ev_last        (rop_ev_last[n]),
            .fill_req_valid (rop_fill_req_valid[n]),
            .fill_req_ready (rop_fill_req_ready[n]),
            .fill_req_tile  (rop_fill_req_tile[n]),
            .fill_req_kind  (rop_fill_req_kind[n]),
            .fill_req_tag   (rop_fill_req_tag[n]),
            .fill_valid     (rop_fill_valid[n]),
            .fill_ready     (rop_fill_ready[n]),
            .fill_data      (rop_fill_data[n]),
            .fill_kind      (rop_fill_kind[n]),
            .fill_tag       (rop_fill_tag[n]),
            .fill_last      (rop_fill_last[n])
        );
        assign agent_busy[n] = u_rop.eviction_busy | u_rop.request_busy;
        assign agent_evicting[n] = u_rop.eviction_busy;
    end

    for (genvar m = 0; m < 8; m++) begin : gen_port
        zc_l2_port u_port (
            .clk       (port_clock[m]),
            .rst_n     (port_rst_n),
            .checks_on (checks_live),
            .port      (3'(m)),
            .wr_valid  (l2_wr_valid[m]),
            .wr_ready  (l2_wr_ready[m]),
            .wr_data   (l2_wr_data[m]),
            .wr_addr   (l2_wr_addr[m]),
            .wr_last   (l2_wr_last[m]),
            .rd_valid  (l2_rd_valid[m]),
            .rd_ready  (l2_rd_ready[m]),
            .rd_addr   (l2_rd_addr[m]),
            .rd_tag    (l2_rd_tag[m]),
            .rsp_valid (l2_rsp_valid[m]),
            .rsp_ready (l2_rsp_ready[m]),
            .rsp_data  (l2_rsp_data[m]),
            .rsp_tag   (l2_rsp_tag[m]),
            .rsp_last  (l2_rsp_last[m])
        );
        assign port_half[m] = u_port.write_half;
    end

    // Case files
    tile_t   workload_tiles [0:255];
    expect_t workload_codes [0:255];
    tile_t   mixed_tiles [0:255];
    expect_t mixed_codes [0:255];

    string  test_name;
    int     seed;
    longint ref_cycle;
    logic [1:0] interleave_register;
    bit         ref_reset_applied;
    logic [7:0] agent_busy;
    logic [7:0] agent_evicting;
    logic [7:0] port_half;

    // Register requests and their outcome
    bit          register_start;
    bit          register_busy;
    bit          register_waiting;
    bit          register_lost;
    bit          register_reset_seen;
    logic        register_write;
    logic [1:0]  register_address;
    logic [15:0] register_data;
    logic [15:0] register_read_data;
    logic        register_error;
    longint      register_accepted;
    bit          status_stream;

    // Reset bookkeeping
    int     cause_cycles;
    bit     out_high_seen;
    int     out_falls;
    bit     sweep_open;
    int     since_out;
    int     since_pin;
    bit     sweep_late_seen;
    int     sweeps_checked;
    int     shortest_sweep;
    int     core_edges_low;
    int     ref_edges_low;
    int     out_low_cycles;

    // L2 ports that each slice met with a late write
    logic [7:0] late_ports [8];

    // Switch reset and interleave copy assertions
    int     switch_low_cycles;
    int     switch_high_cycles;
    bit     switch_low_seen;
    bit     interleave_executing;
    longint interleave_change_cycle;
    int     releases_checked;

    // Reset fall figures
    localparam int FALL_GROUPS = 5;
    localparam int FALL_WINDOW = 12;
    string  fall_name [FALL_GROUPS] = '{"rst_out_n", "rop_ready", "rop_fill_valid", "l2_rsp_ready", "l2_valid"};
    int     fall_expected [FALL_GROUPS] = '{4, 5, 6, 5, 6};
    int     fall_edge;
    bit     fall_pin_before;
    logic [15:0] fall_high [FALL_GROUPS];
    int     fall_last [FALL_GROUPS][16];
    int     fall_worst [FALL_GROUPS];
    int     fall_counted [FALL_GROUPS];
    int     falls_measured;

    task automatic initialize();
        clear_bench();
        sector_order_visible = 1'b0;
        ref_rst_n = 1'b0;
        rst_n = 1'b0;
        scan_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;
        pll_ctrl_valid = 1'b0;
        pll_ctrl_write = 1'b0;
        pll_ctrl_addr = '0;
        pll_ctrl_wdata = '0;
        models_on = 1'b0;
        rop_follow_pin = 1'b0;
        protocol_on = 1'b0;
        lock_fallen = 1'b0;
        zc_pll_env::force_unlock = 1'b0;
        ref_cycle = 0;
        interleave_register = '0;
        ref_reset_applied = 1'b0;
        register_start = 1'b0;
        register_busy = 1'b0;
        register_waiting = 1'b0;
        register_lost = 1'b0;
        register_reset_seen = 1'b0;
        register_write = 1'b0;
        register_address = '0;
        register_data = '0;
        register_read_data = '0;
        register_error = 1'b0;
        register_accepted = 0;
        cause_cycles = 0;
        out_high_seen = 1'b0;
        out_falls = 0;
        sweep_open = 1'b0;
        since_out = 0;
        since_pin = 0;
        sweep_late_seen = 1'b0;
        sweeps_checked = 0;
        shortest_sweep = 1 << 30;
        core_edges_low = 0;
        ref_edges_low = 0;
        out_low_cycles = 0;
        switch_low_cycles = 0;
        switch_high_cycles = 0;
        switch_low_seen = 1'b0;
        interleave_executing = 1'b0;
        interleave_change_cycle = 0;
        releases_checked = 0;
        /* verilator unroll_disable */
        for (int s = 0; s < 8; s++) begin
            fill_ready_percent[s] = 100;
            eviction_gap_max[s] = 0;
        end
    endtask

    // Reference and scan clocks, asynchronous to each other
    initial begin
        pll_ref_clk = 1'b0;
        ref_period_ns = 10.0;
        void'($value$plusargs("period_ns=%f", ref_period_ns));
        forever begin
            #(ref_period_ns / 2.0) pll_ref_clk = ~pll_ref_clk;
        end
    end

    initial begin
        scan_clk = 1'b0;
        #3.7;
        forever begin
            #5.0 scan_clk = ~scan_clk;
        end
    end

    always @(posedge clk_out_west) begin
        cycle <= cycle + 1;
        scan_in <= 8'($urandom);
    end

    // Drive register requests and check each response two cycles after its request
    always @(posedge pll_ref_clk) begin
        ref_cycle++;
        ref_edges_low = ref_rst_n ? 0 : ref_edges_low + 1;
        if (!ref_rst_n) begin
            register_reset_seen |= register_waiting;
            if (ref_edges_low > REF_READY_CYCLES && pll_ctrl_ready) begin
                fail($sformatf("pll_ctrl_ready is high %0d cycles into a reference reset", ref_edges_low));
            end
        end
        // Judge responses only once the reset has reached the port, since the
        // registers start from any value
        if (ref_edges_low > REF_READY_CYCLES) begin
            ref_reset_applied = 1'b1;
        end

        // Note when the interleave register can change, in core cycles
        if (interleave_executing || ref_edges_low > 0 && ref_edges_low <= REF_READY_CYCLES + 1) begin
            interleave_change_cycle = cycle;
        end
        interleave_executing = pll_ctrl_valid && pll_ctrl_ready && pll_ctrl_write && pll_ctrl_addr == 2'd3;
        if (status_stream) begin
            // Leave back-to-back reads to the status stream
        end else if (pll_ctrl_rsp_valid && ref_reset_applied) begin
            if (!register_waiting || ref_cycle != register_accepted + 2) begin
                fail("pll_ctrl response without a request two cycles before it");
            end else begin
                register_read_data = pll_ctrl_rsp_data;
                register_error = pll_ctrl_rsp_error;
                register_waiting = 1'b0;
                register_busy = 1'b0;
            end
        end else if (register_waiting && ref_cycle >= register_accepted + 2) begin
            register_waiting = 1'b0;
            register_busy = 1'b0;
            if (register_reset_seen) begin
                register_lost = 1'b1;
            end else begin
                fail("no pll_ctrl response two cycles after the request");
            end
        end
        if (pll_ctrl_valid && pll_ctrl_ready) begin
            register_accepted = ref_cycle;
            register_waiting = 1'b1;
            pll_ctrl_valid <= 1'b0;
            pll_ctrl_write <= 1'($urandom);
            pll_ctrl_addr <= 2'($urandom);
            pll_ctrl_wdata <= 16'($urandom);
        end
        if (register_start) begin
            register_start = 1'b0;
            register_reset_seen = 1'b0;
            register_lost = 1'b0;
            pll_ctrl_valid <= 1'b1;
            pll_ctrl_write <= register_write;
            pll_ctrl_addr <= register_address;
            pll_ctrl_wdata <= register_data;
        end
        lock_fallen = zc_pll_env::force_unlock;
    end

    // Check the ports around core resets and the sweep after them
    always @(posedge clk_out_west) begin
        bit cause;
        cause = !rst_n || lock_fallen;
        cause_cycles = cause ? cause_cycles + 1 : 0;
        core_edges_low = rst_n ? 0 : core_edges_low + 1;
        since_pin = rst_n ? since_pin + 1 : 0;
        out_low_cycles = rst_out_n ? 0 : out_low_cycles + 1;
        if (models_on) begin
            if (cause_cycles > RESET_OUT_CYCLES && rst_out_n) begin
                fail($sformatf("rst_out_n still high %0d cycles into a core reset", cause_cycles));
            end
            if (out_low_cycles > 2 || cause_cycles > RESET_PORT_CYCLES) begin
                if (rop_ev_ready != 0 || rop_fill_req_ready != 0 || l2_rsp_ready != 0) begin
                    fail($sformatf("ready high in a core reset (rop_ev_ready %02h, rop_fill_req_ready %02h, l2p rsp_ready %02h)",
                                   rop_ev_ready, rop_fill_req_ready, l2_rsp_ready));
                end
                if (rop_fill_valid != 0 || l2_wr_valid != 0 || l2_rd_valid != 0) begin
                    fail($sformatf("valid high in a core reset (rop_fill_valid %02h, l2p wr_valid %02h, rd_valid %02h)",
                                   rop_fill_valid, l2_wr_valid, l2_rd_valid));
                end
            end

            // Forget what the reset discards, once, as rst_out_n falls
            if (!rst_out_n && out_high_seen) begin
                out_high_seen = 1'b0;
                out_falls++;
                /* verilator unroll_disable */
                for (int s = 0; s < 8; s++) begin
                    reset_slice_state(s);
                end
                reset_switch_state();
                sweep_open = 1'b1;
            end
            if (rst_out_n) begin
                out_high_seen = 1'b1;
            end

            // Ports stay not ready through the sweep after rst_out_n rises
            if (!rst_out_n) begin
                since_out = 0;
            end else if (sweep_open) begin
                since_out++;
                if (rop_ev_ready != 0 || rop_fill_req_ready != 0) begin
                    sweep_open = 1'b0;
                    sweeps_checked++;
                    if (since_out - 1 < shortest_sweep) begin
                        shortest_sweep = since_out - 1;
                    end
                    if (since_out - 1 < RESET_SWEEP_CYCLES) begin
                        fail($sformatf("ROP ports ready %0d cycles after rst_out_n rose, before the %0d-cycle sweep ends",
                                       since_out - 1, RESET_SWEEP_CYCLES));
                    end
                end else if (since_out > RESET_SWEEP_CYCLES + SWEEP_SLACK && !sweep_late_seen) begin
                    sweep_late_seen = 1'b1;
                    fail($sformatf("ROP ports still not ready %0d cycles after rst_out_n rose", since_out));
                end
            end
        end
    end

    // Count the core edges that each output takes to fall when rst_n falls
    // Edge 1 is the first that samples rst_n low. An output counts only if it
    // was high before that edge, and its figure is the last edge before which
    // it is still high. A fall is measured only from a running core and while
    // rst_n stays low for the whole window.
    always @(posedge clk_out_west) begin
        logic [15:0] sampled [FALL_GROUPS];
        sampled[0] = {15'd0, rst_out_n};
        sampled[1] = {rop_fill_req_ready, rop_ev_ready};
        sampled[2] = {8'd0, rop_fill_valid};
        sampled[3] = {8'd0, l2_rsp_ready};
        sampled[4] = {l2_rd_valid, l2_wr_valid};
        if (fall_edge == 0) begin
            if (!rst_n && fall_pin_before && rst_out_n === 1'b1 && models_on && !lock_fallen
                && !zc_pll_env::force_unlock) begin
                fall_edge = 1;
                for (int g = 0; g < FALL_GROUPS; g++) begin
                    for (int b = 0; b < 16; b++) begin
                        fall_high[g][b] = sampled[g][b] === 1'b1;
                        fall_last[g][b] = 1;
                    end
                end
            end
        end else if (rst_n) begin
            fall_edge = 0;
        end else begin
            fall_edge++;
            for (int g = 0; g < FALL_GROUPS; g++) begin
                for (int b = 0; b < 16; b++) begin
                    if (fall_high[g][b] && sampled[g][b] !== 1'b0) begin
                        fall_last[g][b] = fall_edge;
                    end
                end
            end

            // Judge every output at the end of the window
            if (fall_edge == FALL_WINDOW) begin
                falls_measured++;
                for (int g = 0; g < FALL_GROUPS; g++) begin
                    for (int b = 0; b < 16; b++) begin
                        if (fall_high[g][b]) begin
                            fall_counted[g]++;
                            fall_worst[g] = fall_last[g][b] > fall_worst[g] ? fall_last[g][b] : fall_worst[g];
                            if (fall_last[g][b] > fall_expected[g]) begin
                                fail($sformatf("%s bit %0d low only after core edge %0d of a reset from rst_n, expected %0d",
                                               fall_name[g], b, fall_last[g][b], fall_expected[g]));
                            end
                        end
                    end
                end
                fall_edge = 0;
            end
        end
        fall_pin_before = rst_n;
    end

    // Assert what the switch-reset and interleave multicycle paths rely on
    // The same bench runs on the netlists, so it watches the pins only.
    // rst_out_n comes from the twin of the switch's branch register and
    // rises on the same edge, and a slice can send to the switch only what
    // it accepted at its ROP ports. The copy of the interleave loads at most
    // 5 core edges after the register changes, and the slices leave reset
    // one edge after rst_out_n rises.
    always @(posedge clk_out_west) begin
        bit rop_accepted;
        bit quiet;
        rop_accepted = (rop_ev_valid & rop_ev_ready) != 0 || (rop_fill_req_valid & rop_fill_req_ready) != 0;
        if (!rst_out_n) begin
            switch_low_cycles++;
            switch_high_cycles = 0;
            switch_low_seen = 1'b1;
        end else begin
            if (switch_low_cycles > 0 && models_on) begin
                releases_checked++;
                assert (switch_low_cycles >= SWITCH_RESET_CYCLES)
                else fail($sformatf("switch reset low for %0d cycles, under %0d", switch_low_cycles, SWITCH_RESET_CYCLES));
                assert (cycle - interleave_change_cycle >= INTERLEAVE_HOLD_CYCLES)
                else fail($sformatf("interleave register changed %0d core cycles before the release, under %0d",
                                    cycle - interleave_change_cycle, INTERLEAVE_HOLD_CYCLES));
            end
            switch_low_cycles = 0;
            if (switch_high_cycles <= SWITCH_QUIET_CYCLES) begin
                switch_high_cycles++;
            end
        end
        quiet = switch_low_cycles > 1 || rst_out_n && switch_high_cycles <= SWITCH_QUIET_CYCLES;
        if (models_on && switch_low_seen && quiet) begin
            assert (!rop_accepted)
            else fail($sformatf("ROP transfer accepted while the switch leaves reset (rst_out_n %0d)", rst_out_n));
            assert (!rst_out_n || l2_rsp_valid == 0)
            else fail($sformatf("L2 response valid %02h in cycle %0d after the switch's reset rose", l2_rsp_valid,
                                switch_high_cycles));
        end
    end

    // Stop on too many errors or a hang
    always @(posedge pll_ref_clk) begin
        if (errors >= ERROR_LIMIT) begin
            $display("too many errors, stopping");
            finish_run();
        end
        if (cycle > WATCHDOG_CYCLES || ref_cycle > WATCHDOG_CYCLES / 4) begin
            fail($sformatf("watchdog timeout: rst_out_n %0d, rop_ev_ready %02h, rop_fill_req_ready %02h, %0d records open",
                           rst_out_n, rop_ev_ready, rop_fill_req_ready, open_records));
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

    // Register access
    task automatic register_access(bit write, logic [1:0] address, logic [15:0] data,
                                   output logic [15:0] read_data, output logic error);
        int waited;
        register_write = write;
        register_address = address;
        register_data = data;
        register_busy = 1'b1;
        register_start = 1'b1;
        waited = 0;
        while (register_busy && waited < 200) begin
            @(posedge pll_ref_clk);
            waited++;
        end
        if (register_busy) begin
            fail($sformatf("pll_ctrl request to address %0d never accepted", address));
            register_busy = 1'b0;
        end
        read_data = register_read_data;
        error = register_error;
        if (write && read_data != 0) begin
            fail($sformatf("pll_ctrl write to address %0d answered with data %04h", address, read_data));
        end
    endtask

    task automatic write_register(logic [1:0] address, logic [15:0] data, bit refused = 1'b0);
        logic [15:0] read_data;
        logic error;
        register_access(1'b1, address, data, read_data, error);
        if (!register_lost && error !== refused) begin
            fail($sformatf("pll_ctrl write of %04h to address %0d: error %0d, expected %0d", data, address, error, refused));
        end
    endtask

    task automatic expect_register(logic [1:0] address, logic [15:0] expected, string what);
        logic [15:0] read_data;
        logic error;
        register_access(1'b0, address, 16'($urandom), read_data, error);
        if (error) begin
            fail($sformatf("pll_ctrl read of address %0d flagged an error", address));
        end
        if (read_data !== expected) begin
            fail($sformatf("%s: address %0d reads %04h, expected %04h", what, address, read_data, expected));
        end
    endtask

    task automatic read_register(logic [1:0] address, output logic [15:0] read_data);
        logic error;
        register_access(1'b0, address, 16'($urandom), read_data, error);
    endtask

    // Wait for a status value, polling
    task automatic wait_status(logic [15:0] mask, logic [15:0] value, int limit = 400);
        logic [15:0] status;
        int polls;
        polls = 0;
        read_register(2'd1, status);
        while ((status & mask) != value && polls < limit) begin
            repeat (2) @(posedge pll_ref_clk);
            read_register(2'd1, status);
            polls++;
        end
        if ((status & mask) != value) begin
            fail($sformatf("status %04h never reached %04h under mask %04h", status, value, mask));
        end
    endtask

    task automatic core_cycles(int count);
        repeat (count) @(posedge clk_out_west);
    endtask

    // Mean core clock period over a number of cycles
    task automatic expect_period(real expected_ns, string what);
        realtime start;
        real measured;
        @(posedge clk_out_west);
        start = $realtime;
        repeat (200) @(posedge clk_out_west);
        measured = ($realtime - start) / 200.0;
        if (measured < expected_ns - 0.002 || measured > expected_ns + 0.002) begin
            fail($sformatf("%s: core clock period %0.4f ns, expected %0.4f ns", what, measured, expected_ns));
        end else begin
            note($sformatf("%s: core clock period %0.4f ns", what, measured));
        end
    endtask

    // Hold the core in reset for a number of its cycles, from one edge
    task automatic assert_core_reset();
        @(posedge clk_out_west);
        #0.1;
        rst_n = 1'b0;
    endtask

    task automatic release_core_reset_now();
        @(posedge clk_out_west);
        #0.1;
        rst_n = 1'b1;
        interleave_core = interleave_register;
    endtask

    task automatic release_core_reset(int length);
        do begin
            @(posedge clk_out_west);
            #0.1;
        end while (core_edges_low < length);
        if (core_edges_low != length) begin
            fail($sformatf("the bench held rst_n for %0d core cycles, not %0d", core_edges_low, length));
        end
        rst_n = 1'b1;
        interleave_core = interleave_register;
    endtask

    // Reference reset of a number of reference cycles
    task automatic pulse_ref_reset(int length, bit access_after);
        @(posedge pll_ref_clk);
        #1.0;
        ref_rst_n = 1'b0;
        repeat (length - 1) @(posedge pll_ref_clk);
        if (access_after) begin
            register_write = 1'b0;
            register_address = 2'd1;
            register_data = '0;
            register_busy = 1'b1;
            register_start = 1'b1;
        end
        @(posedge pll_ref_clk);
        #1.0;
        ref_rst_n = 1'b1;
        interleave_register = 2'd0;
        note($sformatf("reference reset of %0d cycles%s", length, access_after ? ", status read offered in the next cycle" : ""));
    endtask

    task automatic set_interleave(logic [1:0] value);
        write_register(2'd3, {14'd0, value});
        interleave_register = value;
    endtask

    // Power up with both resets, lock the PLL and release the core
    task automatic startup(logic [1:0] interleave, logic [15:0] word);
        ref_rst_n = 1'b0;
        rst_n = 1'b0;
        repeat (REF_RESET_CYCLES + 2) @(posedge pll_ref_clk);
        #1.0;
        ref_rst_n = 1'b1;
        bring_up(interleave, word);
    endtask

    task automatic bring_up(logic [1:0] interleave, logic [15:0] word);
        models_on = 1'b1;
        interleave_register = 2'd0;
        wait_status(16'h0001, 16'h0001);
        wait_status(16'h0008, 16'h0008);
        if (word != CTRL_DEFAULT) begin
            write_register(2'd0, word);
            expect_register(2'd0, word, "control word written in reset");
            repeat (4) @(posedge pll_ref_clk);
            wait_status(16'h0001, 16'h0001);
        end
        if (interleave != 0) begin
            set_interleave(interleave);
        end
        core_cycles(CORE_RESET_CYCLES + 2);
        #0.1;
        rst_n = 1'b1;
        interleave_core = interleave_register;
        wait_ready();
        protocol_on = 1'b1;
        note($sformatf("core running, interleave %0d, control word %04h", interleave_core, word));
    endtask

    task automatic wait_ready();
        int waited;
        waited = 0;
        while (!(rst_out_n && rop_ev_ready == 8'hFF && rop_fill_req_ready == 8'hFF) && waited < 20000) begin
            @(posedge clk_out_west);
            waited++;
        end
        if (waited >= 20000) begin
            fail("ports never became ready after reset");
        end
    endtask

    // Stimulus
    function automatic void evict(int slice, int tile, tile_t data, expect_t code, int gap = 0, bit measured = 1'b0);
        eviction_item_t item;
        item = '0;
        item.tile = 13'(tile);
        item.data = data;
        item.code = code;
        item.gap = gap;
        item.measured = measured;
        eviction_queue[slice].push_back(item);
    endfunction

    function automatic void packet(int slice, address_t base, bit compress, int gap = 0);
        eviction_item_t item;
        item = '0;
        item.packet = 1'b1;
        item.word = packet_word(base, compress);
        item.gap = gap;
        eviction_queue[slice].push_back(item);
    endfunction

    function automatic void fill(int slice, int tile, logic kind, int gap = 0, bit measured = 1'b0);
        fill_item_t item;
        item = '0;
        item.tile = 13'(tile);
        item.kind = kind;
        item.tag = 4'($urandom);
        item.gap = gap;
        item.measured = measured;
        fill_queue[slice].push_back(item);
    endfunction

    function automatic bit idle();
        bit quiet;
        quiet = open_records == 0 && l2_wr_valid == 0 && l2_rd_valid == 0 && rop_fill_valid == 0;
        /* verilator unroll_disable */
        for (int s = 0; s < 8; s++) begin
            quiet &= eviction_queue[s].size() == 0 && fill_queue[s].size() == 0 && fill_expected[s].size() == 0;
            quiet &= port_pending[s] == 0;
        end
        quiet &= agent_busy == 0;
        return quiet;
    endfunction

    task automatic wait_idle(int limit = 40000);
        int waited;
        waited = 0;
        while (!idle() && waited < limit) begin
            @(posedge clk_out_west);
            waited++;
        end
        if (!idle()) begin
            fail($sformatf("timeout waiting for idle: %0d records open, evictions queued %0d/%0d, fills out %0d/%0d",
                           open_records, eviction_queue[0].size(), eviction_queue[7].size(),
                           fill_expected[0].size(), fill_expected[7].size()));
        end
        core_cycles(8);
    endtask

    task automatic throttle();
        int waited;
        waited = 0;
        while (waited < 20000) begin
            bit busy;
            busy = 1'b0;
            /* verilator unroll_disable */
            for (int s = 0; s < 8; s++) begin
                busy |= eviction_queue[s].size() > 2 || fill_queue[s].size() > 2 || fill_expected[s].size() > 8;
            end
            if (!busy) begin
                break;
            end
            @(posedge clk_out_west);
            waited++;
        end
        if (waited >= 20000) begin
            fail("traffic stalled");
            finish_run();
        end
    endtask

    function automatic void pick_tile(output tile_t data, output expect_t code);
        int index;
        index = $urandom_range(0, 255);
        case ($urandom_range(0, 5))
            0, 1: begin
                data = workload_tiles[index];
                code = workload_codes[index];
            end
            2, 3, 4: begin
                data = mixed_tiles[index];
                code = mixed_codes[index];
            end
            default: begin
                data = random_tile($urandom_range(1, 4), $urandom_range(0, 3));
                code = encode(data);
            end
        endcase
    endfunction

    function automatic void ports_random();
        /* verilator unroll_disable */
        for (int p = 0; p < 8; p++) begin
            port_write_ready_percent[p] = $urandom_range(50, 100);
            port_read_ready_percent[p] = $urandom_range(50, 100);
        end
        port_response_min = 0;
        port_response_max = $urandom_range(0, 12);
        port_gap_percent = $urandom_range(0, 30);
        /* verilator unroll_disable */
        for (int s = 0; s < 8; s++) begin
            fill_ready_percent[s] = $urandom_range(50, 100);
            eviction_gap_max[s] = $urandom_range(0, 1);
        end
    endfunction

    function automatic void ports_fast();
        /* verilator unroll_disable */
        for (int p = 0; p < 8; p++) begin
            port_write_ready_percent[p] = 100;
            port_read_ready_percent[p] = 100;
            port_write_stall_until[p] = 0;
            port_read_stall_until[p] = 0;
        end
        port_response_min = 2;
        port_response_max = 2;
        port_gap_percent = 0;
        /* verilator unroll_disable */
        for (int s = 0; s < 8; s++) begin
            fill_ready_percent[s] = 100;
            eviction_gap_max[s] = 0;
        end
    endfunction

    // Random evictions, fills and packets on every slice
    task automatic traffic(int steps, bit stalls);
        /* verilator unroll_disable */
        for (int step = 0; step < steps; step++) begin
            int slice;
            int tile;
            int choice;
            tile_t data;
            expect_t code;
            throttle();
            if (step % 64 == 0) begin
                ports_random();
            end
            if (stalls && step % 48 == 24) begin
                int p;
                p = $urandom_range(0, 7);
                if ($urandom_range(0, 1) == 0) begin
                    port_write_stall_until[p] = cycle + $urandom_range(100, 250);
                end else begin
                    port_read_stall_until[p] = cycle + $urandom_range(100, 200);
                end
            end
            slice = $urandom_range(0, 7);
            choice = $urandom_range(0, 99);
            if (choice < 50) begin
                tile = ($urandom_range(0, 1) == 0) ? $urandom_range(0, 7) : $urandom_range(0, 8191);
                pick_tile(data, code);
                evict(slice, tile, data, code);
            end else if (choice < 96) begin
                tile = ($urandom_range(0, 2) != 0) ? $urandom_range(0, 7) : $urandom_range(0, 8191);
                fill(slice, tile, 1'($urandom));
            end else if (choice < 98) begin
                /* verilator unroll_disable */
                for (int s = 0; s < 8; s++) begin
                    packet(s, surface_base[s], 1'($urandom_range(0, 3) != 0));
                end
            end else begin
                core_cycles($urandom_range(1, 10));
            end
        end
    endtask

    function automatic void packets_all(address_t base, bit compress);
        /* verilator unroll_disable */
        for (int s = 0; s < 8; s++) begin
            packet(s, base, compress);
        end
    endfunction

    // Wait until every slice has accepted its queued packets
    task automatic wait_packets();
        int waited;
        bit queued;
        waited = 0;
        do begin
            queued = agent_busy != 0;
            /* verilator unroll_disable */
            for (int s = 0; s < 8; s++) begin
                queued |= eviction_queue[s].size() != 0;
            end
            if (queued) begin
                @(posedge clk_out_west);
                waited++;
            end
        end while (queued && waited < 20000);
        if (queued) begin
            fail("packets never accepted");
        end
    endtask

    // Evict four-plane tiles back to back on every slice, with fills of them
    // The quadrant splits put the later anchors in row 1 and around sample 52,
    // and the burst keeps all four tile registers of the fitter loaded.
    task automatic plane_burst(int first, int count);
        int split_x [8] = '{3, 4, 5, 6, 4, 3, 4, 5};
        int split_y [8] = '{1, 1, 1, 1, 6, 6, 5, 1};
        /* verilator unroll_disable */
        for (int s = 0; s < 8; s++) begin
            /* verilator unroll_disable */
            for (int i = 0; i < count; i++) begin
                tile_t data;
                if (i % 4 == 3) begin
                    data = random_tile($urandom_range(3, 4), $urandom_range(0, 2));
                end else begin
                    data = quadrant_tile(split_x[(i + s) % 8], split_y[(i + s) % 8], $urandom_range(0, 1));
                end
                evict(s, (first + i) % 8192, data, encode(data));
            end
            // Start the fills 40 cycles behind the evictions, so most meet the queue
            /* verilator unroll_disable */
            for (int i = 0; i < count; i++) begin
                fill(s, (first + i) % 8192, 1'($urandom), (i == 0) ? 40 : 0);
            end
        end
        wait_idle();
    endtask

    // Change the base on every slice, then fill tiles stored under the old one
    // The fills are offered once the packets are accepted, so they are the
    // first requests behind the change.
    task automatic change_base(address_t base, int first, int count);
        packets_all(base, 1'b1);
        wait_packets();
        /* verilator unroll_disable */
        for (int s = 0; s < 8; s++) begin
            /* verilator unroll_disable */
            for (int i = 0; i < count; i++) begin
                fill(s, (first + (7 * i) % count) % 8192, 1'($urandom));
            end
        end
        wait_idle();
    endtask

    // One-sector tiles whose writes reach the L2 late, each with a fill right behind it
    // Each slice aims at a different port in every round, so that over the
    // rounds and two bases its single sector meets every port.
    task automatic late_writes(int rounds, int first);
        /* verilator unroll_disable */
        for (int round = 0; round < rounds; round++) begin
            if (round % 2 == 0) begin
                /* verilator unroll_disable */
                for (int p = 0; p < 8; p++) begin
                    port_write_stall_until[p] = cycle + 150;
                end
            end else begin
                port_write_hold = 120;
            end
            /* verilator unroll_disable */
            for (int s = 0; s < 8; s++) begin
                tile_t data;
                expect_t code;
                int tile;
                tile = -1;
                /* verilator unroll_disable */
                for (int t = first + 64 * round; t < first + 64 * round + 64 && tile < 0; t++) begin
                    if (interleave_port(sector_address(surface_base[s], s, t, 0), interleave_core) == (s + round) % 8) begin
                        tile = t;
                    end
                end
                if (tile >= 0) begin
                    do begin
                        data = random_tile(1, $urandom_range(0, 1));
                        code = encode(data);
                    end while (code[775:772] != 4'd1);
                    evict(s, tile, data, code);
                    fill(s, tile, 1'($urandom), 4);
                    late_ports[s][(s + round) % 8] = 1'b1;
                end
            end
            wait_idle();
            port_write_hold = 0;
        end
    endtask

    // High bases, wrapping addresses, base changes before fills and late writes on every slice
    task automatic surfaces();
        ports_fast();
        note("four-plane tiles under base 0800000");
        packets_all(28'h0800000, 1'b1);
        plane_burst(8184, 16);

        note("base FFFFFA5, filling the tiles stored under 0800000");
        change_base(28'hFFFFFA5, 8184, 16);
        plane_burst(8184, 16);

        note("base back to 0800000, filling the tiles stored under FFFFFA5");
        change_base(28'h0800000, 8184, 16);

        note("one-sector tiles with their writes held at the L2 ports, each filled right behind");
        late_ports = '{default: '0};
        late_writes(8, 1024);
        packets_all(28'h0800008, 1'b1);
        wait_packets();
        late_writes(8, 2048);
        /* verilator unroll_disable */
        for (int s = 0; s < 8; s++) begin
            if (late_ports[s] != 8'hFF) begin
                fail($sformatf("slice %0d met only L2 ports %08b with a late write", s, late_ports[s]));
            end
        end
    endtask

    // A ROP that takes fill beats only once its evictions are accepted, on
    // one slice with the others idle: 20 raw texture reads and a read of tile
    // 850, then a flush of 850 and 40 tiles one beat a cycle
    task automatic rop_flush(int slice);
        int first_record;
        int waited;
        tile_t data;
        expect_t code;
        ports_fast();
        fill_ready_hold[slice] = 1'b1;
        note($sformatf("slice %0d: 20 raw texture reads and one of tile 850 with rop_fill_ready low", slice));
        /* verilator unroll_disable */
        for (int i = 0; i < 20; i++) begin
            fill(slice, 3000 + i, 1'b1, 8);
        end
        fill(slice, 850, 1'b1, 30);
        core_cycles(400);

        note($sformatf("slice %0d: flush of tile 850 and 40 more, fill beats taken once every eviction is accepted", slice));
        first_record = record_count;
        do begin
            data = workload_tiles[$urandom_range(0, 255)];
            code = encode(data);
        end while (code[775:772] != 4'd2);
        evict(slice, 850, data, code);
        /* verilator unroll_disable */
        for (int i = 0; i < 40; i++) begin
            pick_tile(data, code);
            evict(slice, 3100 + i, data, code);
        end
        fill_ready_after_evictions[slice] = 1'b1;
        fill_ready_hold[slice] = 1'b0;
        waited = 0;
        while ((eviction_queue[slice].size() > 0 || agent_evicting[slice]) && waited < 4000) begin
            core_cycles(1);
            waited++;
        end
        if (waited >= 4000) begin
            fail($sformatf("slice %0d: evictions stopped with rop_fill_ready low, %0d accepted, %0d fills accepted",
                           slice, record_count - first_record, fill_expected[slice].size()));
            finish_run();
            core_cycles(1);
        end
        note($sformatf("slice %0d: %0d of 21 fills accepted with rop_fill_ready low", slice, fill_expected[slice].size()));
        if (fill_expected[slice].size() != 16) begin
            fail($sformatf("slice %0d: %0d fills accepted with rop_fill_ready low, not 16", slice, fill_expected[slice].size()));
        end
        wait_idle();
        fill_ready_after_evictions[slice] = 1'b0;
    endtask

    // Sustained two-plane tiles on every slice, then evictions and fills together
    task automatic test_workload();
        longint worst_encode_cycles;
        longint worst_encode_tiles;
        longint worst_decode_cycles;
        longint worst_decode_tiles;
        int sector_latency;
        startup(2'd0, CTRL_DEFAULT);
        ports_fast();
        packets_all(28'h0100000, 1'b1);
        wait_idle();

        note("evicting 48 two-plane tiles on every slice");
        /* verilator unroll_disable */
        for (int s = 0; s < 8; s++) begin
            /* verilator unroll_disable */
            for (int t = 0; t < 48; t++) begin
                evict(s, t, workload_tiles[(t + 29 * s) % 256], workload_codes[(t + 29 * s) % 256]);
            end
        end
        wait_idle();

        note("evicting 48 more on every slice while filling the first 48");
        /* verilator unroll_disable */
        for (int s = 0; s < 8; s++) begin
            /* verilator unroll_disable */
            for (int t = 48; t < 96; t++) begin
                evict(s, t, workload_tiles[(t + 29 * s) % 256], workload_codes[(t + 29 * s) % 256], 0, 1'b1);
            end
            /* verilator unroll_disable */
            for (int t = 0; t < 48; t++) begin
                fill(s, t, 1'(t % 2), 0, 1'b1);
            end
        end
        wait_idle();

        worst_encode_cycles = 0;
        worst_encode_tiles = 1;
        worst_decode_cycles = 0;
        worst_decode_tiles = 1;
        /* verilator unroll_disable */
        for (int s = 0; s < 8; s++) begin
            longint cycles;
            longint tiles;
            rate(encode_done[s], 8, cycles, tiles);
            if (tiles == 0) begin
                fail($sformatf("slice %0d: too few evictions completed to measure", s));
            end else if (cycles * worst_encode_tiles > worst_encode_cycles * tiles) begin
                worst_encode_cycles = cycles;
                worst_encode_tiles = tiles;
            end
            rate(decode_done[s], 8, cycles, tiles);
            if (tiles == 0) begin
                fail($sformatf("slice %0d: too few fills completed to measure", s));
            end else if (cycles * worst_decode_tiles > worst_decode_cycles * tiles) begin
                worst_decode_cycles = cycles;
                worst_decode_tiles = tiles;
            end
        end
        note($sformatf("slowest slice: encode %0d cycles for %0d tiles, decode %0d cycles for %0d tiles",
                       worst_encode_cycles, worst_encode_tiles, worst_decode_cycles, worst_decode_tiles));

        sector_latency = 0;
        /* verilator unroll_disable */
        for (int s = 0; s < 8; s++) begin
            packet(s, 28'h0100000, 1'b0);
            wait_idle();
            /* verilator unroll_disable */
            for (int t = 0; t < 2; t++) begin
                tile_t data;
                expect_t code;
                int latency;
                pick_tile(data, code);
                first_write_armed = 1'b1;
                evict(s, 200 + t, data, code);
                wait_idle();
                latency = int'(first_write_valid_cycle - first_beat_cycle[s]) - SLICE_RAW_WRITE_LATENCY;
                if (latency > sector_latency) begin
                    sector_latency = latency;
                end
            end
            packet(s, 28'h0100000, 1'b1);
        end
        wait_idle();
        note($sformatf("largest slice-pin to L2-port latency %0d cycles (end to end less the slice's %0d)",
                       sector_latency, SLICE_RAW_WRITE_LATENCY));
        if (sector_latency > SECTOR_LATENCY_LIMIT) begin
            fail($sformatf("sector latency %0d cycles, above %0d", sector_latency, SECTOR_LATENCY_LIMIT));
        end

        $display("FIGURE encode_cycles %0d", worst_encode_cycles);
        $display("FIGURE encode_tiles %0d", worst_encode_tiles);
        $display("FIGURE decode_cycles %0d", worst_decode_cycles);
        $display("FIGURE decode_tiles %0d", worst_decode_tiles);
        $display("FIGURE sector_latency_cycles %0d", sector_latency);
    endtask

    // R5 and random traffic with back-pressure and long port stalls
    task automatic test_traffic();
        startup(2'($urandom_range(1, 3)), CTRL_DEFAULT);
        packets_all(28'h0400000, 1'b1);
        traffic(700, 1'b1);
        wait_idle();
        surfaces();
        rop_flush($urandom_range(0, 7));
    endtask

    // R7: a refused control-word write in traffic, then one accepted in reset
    task automatic test_ctrl_refused();
        startup(2'd0, CTRL_DEFAULT);
        packets_all(28'h0200000, 1'b1);
        fork
            traffic(300, 1'b0);
            begin
                core_cycles(100);
                set_interleave(2'd1);
                expect_register(2'd3, 16'h0001, "interleave written in traffic");
                core_cycles(200);
                expect_period(PERIOD_DEFAULT_NS, "before the refused write");
                note("control-word write while the core runs");
                write_register(2'd0, CTRL_OTHER, 1'b1);
                expect_register(2'd0, CTRL_DEFAULT, "control word after a refused write");
                expect_register(2'd1, 16'h0005, "status after a refused write");
                expect_period(PERIOD_DEFAULT_NS, "after the refused write");
                write_register(2'd2, 16'h0004);
                expect_register(2'd1, 16'h0001, "status after clearing write_refused");
            end
        join
        wait_idle();
        if (out_falls != 0) begin
            fail($sformatf("rst_out_n fell %0d times without a reset", out_falls));
        end

        note("control-word write with the core held in reset");
        assert_core_reset();
        wait_status(16'h0008, 16'h0008);
        write_register(2'd0, CTRL_OTHER);
        expect_register(2'd0, CTRL_OTHER, "control word written in reset");
        repeat (4) @(posedge pll_ref_clk);
        wait_status(16'h0001, 16'h0001);
        release_core_reset_now();
        wait_ready();
        expect_register(2'd1, 16'h0001, "status after relocking in reset");
        expect_period(PERIOD_OTHER_NS, "after the accepted write");
        traffic(100, 1'b0);
        wait_idle();
    endtask

    // R7: a lock loss in the middle of transfers
    task automatic test_lock_loss();
        int port;
        int waited;
        startup(2'd2, CTRL_DEFAULT);
        packets_all(28'h0300000, 1'b1);
        traffic(150, 1'b0);

        // Catch a write between its beats, and hold its second beat back
        port = -1;
        waited = 0;
        /* verilator unroll_disable */
        for (int s = 0; s < 8; s++) begin
            eviction_gap_max[s] = 3;
        end
        while (port < 0 && waited < 20000) begin
            tile_t data;
            expect_t code;
            @(posedge clk_out_west);
            waited++;
            /* verilator unroll_disable */
            for (int p = 0; p < 8; p++) begin
                if (port < 0 && port_half[p]) begin
                    port = p;
                end
            end
            if (eviction_queue[0].size() < 2) begin
                pick_tile(data, code);
                evict(0, $urandom_range(0, 8191), data, code);
            end
        end
        if (port < 0) begin
            fail("no write was caught between its beats");
            port = 0;
        end
        port_write_stall_until[port] = cycle + 100000;
        note($sformatf("PLL lock forced low with a write held between its beats at L2 port %0d", port));
        @(posedge pll_ref_clk);
        #1.0;
        zc_pll_env::force_unlock = 1'b1;
        wait_status(16'h000F, 16'h000A, 20);
        repeat (20) @(posedge pll_ref_clk);
        #1.0;
        zc_pll_env::force_unlock = 1'b0;
        port_write_stall_until[port] = 0;
        wait_ready();
        wait_status(16'h000F, 16'h0003, 20);
        if (out_falls != 1) begin
            fail($sformatf("rst_out_n fell %0d times for one lock loss", out_falls));
        end
        /* verilator unroll_disable */
        for (int s = 0; s < 8; s++) begin
            eviction_gap_max[s] = 0;
        end
        note("filling tiles written before the lock loss");
        /* verilator unroll_disable */
        for (int s = 0; s < 8; s++) begin
            /* verilator unroll_disable */
            for (int t = 0; t < 8; t++) begin
                fill(s, t, 1'($urandom));
            end
        end
        traffic(150, 1'b0);
        wait_idle();
        write_register(2'd2, 16'h0002);
        expect_register(2'd1, 16'h0001, "status after clearing lock_lost");
    endtask

    // R8 and I6: reference resets alone in traffic, with a non-default interleave and control word
    task automatic test_ref_reset();
        startup(2'd2, CTRL_OTHER);
        packets_all(28'h0500000, 1'b1);
        expect_period(PERIOD_OTHER_NS, "with the non-default control word");
        fork
            traffic(400, 1'b0);
            begin
                core_cycles(200);
                write_register(2'd0, CTRL_DEFAULT, 1'b1);
                expect_register(2'd1, 16'h0005, "status before the reference reset");
                pulse_ref_reset(REF_RESET_CYCLES, 1'b1);
                while (register_busy) begin
                    @(posedge pll_ref_clk);
                end
                if (register_read_data !== 16'h0001) begin
                    fail($sformatf("status read in the first cycle after the reference reset returned %04h, expected 0001",
                                   register_read_data));
                end
                expect_register(2'd0, CTRL_OTHER, "control word after a reference reset alone");
                expect_register(2'd3, 16'h0000, "interleave register after a reference reset");
                expect_period(PERIOD_OTHER_NS, "after the reference reset");

                // Reference resets in each cycle of a register write
                /* verilator unroll_disable */
                for (int offset = 0; offset < 3; offset++) begin
                    logic [15:0] read_data;
                    logic error;
                    register_write = 1'b1;
                    register_address = 2'd3;
                    register_data = 16'h0003;
                    register_busy = 1'b1;
                    register_start = 1'b1;
                    while (!register_waiting) begin
                        @(posedge pll_ref_clk);
                    end
                    repeat (offset) @(posedge pll_ref_clk);
                    #1.0;
                    ref_rst_n = 1'b0;
                    repeat (REF_RESET_CYCLES) @(posedge pll_ref_clk);
                    #1.0;
                    ref_rst_n = 1'b1;
                    while (register_busy) begin
                        @(posedge pll_ref_clk);
                    end
                    interleave_register = 2'd0;
                    expect_register(2'd3, 16'h0000, $sformatf("interleave after a reference reset %0d cycles into its write", offset));
                end
                expect_register(2'd0, CTRL_OTHER, "control word after reference resets");
                expect_register(2'd1, 16'h0001, "status after reference resets");
            end
        join
        wait_idle();
        if (out_falls != 0) begin
            fail($sformatf("rst_out_n fell %0d times in reference resets alone", out_falls));
        end

        note("core reset, after which the switch takes the interleave register");
        assert_core_reset();
        release_core_reset(CORE_RESET_CYCLES);
        wait_ready();
        expect_register(2'd0, CTRL_OTHER, "control word after a core reset alone");
        traffic(100, 1'b0);
        wait_idle();
    endtask

    // Core resets alone in mid-traffic, with transfers offered from the first cycle after
    task automatic test_core_reset();
        startup(2'd1, CTRL_DEFAULT);
        packets_all(28'h0600000, 1'b1);
        /* verilator unroll_disable */
        for (int round = 0; round < 3; round++) begin
            traffic(120, 1'b0);
            case (round)
                0: begin
                    note("core reset with a write held between its beats");
                    /* verilator unroll_disable */
                    for (int p = 0; p < 8; p++) begin
                        port_write_ready_percent[p] = 30;
                    end
                end
                1: begin
                    note("core reset with reads outstanding at stalled ports");
                    /* verilator unroll_disable */
                    for (int p = 0; p < 8; p++) begin
                        port_read_ready_percent[p] = 100;
                        port_response_min = 20;
                        port_response_max = 40;
                    end
                    /* verilator unroll_disable */
                    for (int s = 0; s < 8; s++) begin
                        fill(s, $urandom_range(0, 7), 1'b0);
                    end
                end
                default: begin
                    note("core reset at a random cycle");
                end
            endcase
            core_cycles($urandom_range(5, 30));
            rop_follow_pin = 1'b1;
            assert_core_reset();
            /* verilator unroll_disable */
            for (int s = 0; s < 8; s++) begin
                tile_t data;
                expect_t code;
                pick_tile(data, code);
                evict(s, $urandom_range(0, 8191), data, code);
                fill(s, $urandom_range(0, 8191), 1'($urandom));
            end
            release_core_reset(CORE_RESET_CYCLES);
            note($sformatf("rst_n held %0d core cycles, ROP offering transfers from the next cycle", CORE_RESET_CYCLES));
            wait_ready();
            rop_follow_pin = 1'b0;
            expect_register(2'd1, 16'h0001, "status after a core reset");
            expect_register(2'd3, 16'h0001, "interleave register after a core reset");
            ports_random();
        end
        traffic(100, 1'b0);
        wait_idle();
        if (out_falls != 3) begin
            fail($sformatf("rst_out_n fell %0d times for three core resets", out_falls));
        end

        // Every reset fall figure must be reached, not only bounded
        /* verilator unroll_disable */
        for (int g = 0; g < FALL_GROUPS; g++) begin
            if (fall_worst[g] != fall_expected[g]) begin
                fail($sformatf("%s low after core edge %0d at the latest in %0d resets from rst_n, expected %0d",
                               fall_name[g], fall_worst[g], falls_measured, fall_expected[g]));
            end
        end
    endtask

    // Both resets together, from a random start and then in mid-traffic
    task automatic test_both_resets();
        int waited;
        ref_rst_n = 1'b1;
        rst_n = 1'b1;
        repeat (12) @(posedge pll_ref_clk);
        note("both resets from whatever state the registers hold");
        #1.0;
        ref_rst_n = 1'b0;
        rst_n = 1'b0;
        repeat (REF_RESET_CYCLES) @(posedge pll_ref_clk);
        #1.0;
        ref_rst_n = 1'b1;
        waited = 0;
        while (core_edges_low < CORE_RESET_CYCLES && waited < 1000) begin
            @(posedge pll_ref_clk);
            waited++;
        end
        bring_up(2'd0, CTRL_DEFAULT);
        expect_register(2'd0, CTRL_DEFAULT, "control word after both resets");
        expect_register(2'd3, 16'h0000, "interleave after both resets");
        expect_register(2'd1, 16'h0001, "status after both resets");
        packets_all(28'h0700000, 1'b1);
        traffic(100, 1'b0);
        wait_idle();

        /* verilator unroll_disable */
        for (int offset = 0; offset < 3; offset++) begin
            logic [15:0] word;
            word = (offset == 1) ? CTRL_DEFAULT : CTRL_OTHER;
            if (offset != 1) begin
                assert_core_reset();
                wait_status(16'h0008, 16'h0008);
                write_register(2'd0, word);
                repeat (4) @(posedge pll_ref_clk);
                wait_status(16'h0001, 16'h0001);
                release_core_reset_now();
                wait_ready();
            end
            traffic(60, 1'b0);

            // Assert both resets a few cycles into an interleave write
            register_write = 1'b1;
            register_address = 2'd3;
            register_data = 16'(offset + 1);
            register_busy = 1'b1;
            register_start = 1'b1;
            while (!register_waiting) begin
                @(posedge pll_ref_clk);
            end
            repeat (offset) @(posedge pll_ref_clk);
            #1.0;
            ref_rst_n = 1'b0;
            rst_n = 1'b0;
            note($sformatf("both resets %0d cycles into an interleave write, control word %04h", offset, word));
            repeat (REF_RESET_CYCLES) @(posedge pll_ref_clk);
            #1.0;
            ref_rst_n = 1'b1;
            do begin
                @(posedge clk_out_west);
                #0.1;
            end while (core_edges_low < CORE_RESET_CYCLES);
            while (register_busy) begin
                @(posedge pll_ref_clk);
            end
            interleave_register = 2'd0;
            bring_up(2'd0, CTRL_DEFAULT);
            expect_register(2'd0, CTRL_DEFAULT, "control word after both resets");
            expect_register(2'd3, 16'h0000, "interleave after both resets");
            expect_period(PERIOD_DEFAULT_NS, "after both resets");
            traffic(60, 1'b0);
            wait_idle();
        end
    endtask

    // Port arbitration order
    // A port's output register and spare hold one write (two reads) that won
    // while the port was stalled, and its arbiter has already granted the
    // next one, each among the slices that had arrived by then. The order
    // check therefore starts with the third write and the fourth read.
    localparam int ORDER_TILES = 4;
    localparam int ORDER_STALL_CYCLES = 200;
    localparam int ORDER_WRITES_AHEAD = 2;
    localparam int ORDER_READS_AHEAD = 3;

    bit    order_armed [2][8];
    int    order_waiting [2][8][8];
    int    order_last [2][8];
    int    order_ahead [2][8];
    string order_served [2][8];
    int    order_checked;
    int    order_rounds;

    // Check one transfer of a channel (0 writes, 1 reads) at a port
    function automatic void order_take(int channel, int port, int slice);
        string kind;
        int expected;
        bit more;
        kind = (channel == 0) ? "write" : "read";
        if (order_waiting[channel][port][slice] <= 0) begin
            fail($sformatf("L2 port %0d: %s of slice %0d, which has none waiting", port, kind, slice));
            return;
        end
        if (order_ahead[channel][port] > 0) begin
            order_ahead[channel][port]--;
        end else begin
            expected = -1;
            /* verilator unroll_disable */
            for (int step = 1; step <= 8 && expected < 0; step++) begin
                if (order_waiting[channel][port][(order_last[channel][port] + step) % 8] > 0) begin
                    expected = (order_last[channel][port] + step) % 8;
                end
            end
            order_checked++;
            if (slice != expected) begin
                fail($sformatf("L2 port %0d served a %s of slice %0d after slice %0d, slice %0d waiting (served %s)",
                               port, kind, slice, order_last[channel][port], expected, order_served[channel][port]));
            end
        end
        order_served[channel][port] = {order_served[channel][port], $sformatf("%0d", slice)};
        order_last[channel][port] = slice;
        order_waiting[channel][port][slice]--;
        more = 1'b0;
        /* verilator unroll_disable */
        for (int s = 0; s < 8; s++) begin
            more |= order_waiting[channel][port][s] > 0;
        end
        if (!more) begin
            order_armed[channel][port] = 1'b0;
            note($sformatf("L2 port %0d %ss in order %s", port, kind, order_served[channel][port]));
        end
    endfunction

    // Watch the first beat of each write and each read at the port pins
    for (genvar m = 0; m < 8; m++) begin : gen_order
        always @(posedge port_clock[m]) begin
            if (order_armed[0][m] && l2_wr_valid[m] && l2_wr_ready[m] && !l2_wr_last[m]) begin
                order_take(0, m, int'(28'(l2_wr_addr[m] - surface_base[0]) / 28'd6) % 8);
            end
            if (order_armed[1][m] && l2_rd_valid[m] && l2_rd_ready[m]) begin
                order_take(1, m, int'(l2_rd_tag[m][6:4]));
            end
        end
    end

    // Find the first tile from a number whose sector 0 goes to a port
    function automatic int order_tile(int slice, int port, int first);
        /* verilator unroll_disable */
        for (int t = first; t < first + 1024; t++) begin
            if (interleave_port(sector_address(surface_base[slice], slice, t % 8192, 0), interleave_core) == port) begin
                return t % 8192;
            end
        end
        return -1;
    endfunction

    // Stall one port's writes, then its reads, while the chosen slices queue there
    task automatic order_round(int port, logic [7:0] slices, int first);
        int tiles [8][ORDER_TILES];
        int served;
        order_rounds++;
        note($sformatf("L2 port %0d stalled with %0d one-sector tiles from each of slices %08b", port, ORDER_TILES, slices));
        /* verilator unroll_disable */
        for (int channel = 0; channel < 2; channel++) begin
            order_served[channel][port] = "";
            order_ahead[channel][port] = (channel == 0) ? ORDER_WRITES_AHEAD : ORDER_READS_AHEAD;
            /* verilator unroll_disable */
            for (int s = 0; s < 8; s++) begin
                order_waiting[channel][port][s] = slices[s] ? ORDER_TILES : 0;
            end
        end

        // Queue the writes behind the stalled port
        order_armed[0][port] = 1'b1;
        port_write_stall_until[port] = cycle + ORDER_STALL_CYCLES;
        /* verilator unroll_disable */
        for (int s = 0; s < 8; s++) begin
            int tile;
            tile = first;
            /* verilator unroll_disable */
            for (int i = 0; i < ORDER_TILES; i++) begin
                tile_t data;
                expect_t code;
                tile = order_tile(s, port, tile);
                tiles[s][i] = tile;
                tile++;
                if (slices[s]) begin
                    do begin
                        data = random_tile(1, $urandom_range(0, 1));
                        code = encode(data);
                    end while (code[775:772] != 4'd1);
                    evict(s, tiles[s][i], data, code);
                end
            end
        end
        wait_idle();

        // Read the same tiles back behind the stalled port
        order_armed[1][port] = 1'b1;
        port_read_stall_until[port] = cycle + ORDER_STALL_CYCLES;
        /* verilator unroll_disable */
        for (int s = 0; s < 8; s++) begin
            /* verilator unroll_disable */
            for (int i = 0; i < ORDER_TILES; i++) begin
                if (slices[s]) begin
                    fill(s, tiles[s][i], 1'($urandom));
                end
            end
        end
        wait_idle();

        /* verilator unroll_disable */
        for (int channel = 0; channel < 2; channel++) begin
            if (order_armed[channel][port]) begin
                fail($sformatf("L2 port %0d: %s round ended with transfers missing (served %s)",
                               port, (channel == 0) ? "write" : "read", order_served[channel][port]));
                order_armed[channel][port] = 1'b0;
            end
        end
    endtask

    // Every port under contention from all slices, then from a few
    task automatic test_port_order();
        order_checked = 0;
        order_rounds = 0;
        startup(2'd3, CTRL_DEFAULT);
        ports_fast();
        packets_all(28'h0900000, 1'b1);
        wait_idle();
        /* verilator unroll_disable */
        for (int p = 0; p < 8; p++) begin
            order_round(p, 8'hFF, 1024 * p);
        end
        order_round(4, 8'b1110_0000, 512);
        order_round(1, 8'b0010_1101, 600);
        order_round(6, 8'b1001_0010, 700);
        note($sformatf("%0d transfers checked for port order in %0d rounds", order_checked, order_rounds));
        if (order_checked < 8 * 2 * (8 * ORDER_TILES - ORDER_READS_AHEAD)) begin
            fail($sformatf("only %0d transfers checked for port order", order_checked));
        end
    endtask

    // Lock loss seen in the status register
    // Reads go back to back on the reference clock around a forced lock
    // loss, and the response check of single requests is set aside meanwhile.
    localparam int STATUS_STREAM_CYCLES = 16;
    localparam int STATUS_FALL_AT = 4;

    logic [15:0] status_words [$];
    longint      status_cycles [$];

    always @(posedge pll_ref_clk) begin
        if (status_stream && pll_ctrl_rsp_valid) begin
            status_words.push_back(pll_ctrl_rsp_data);
            status_cycles.push_back(ref_cycle);
        end
    end

    // Read status in every reference cycle while the PLL loses lock
    task automatic status_lock_loss();
        int fall;
        status_words.delete();
        status_cycles.delete();
        register_write = 1'b0;
        register_address = 2'd1;
        register_data = '0;
        status_stream = 1'b1;
        register_start = 1'b1;
        /* verilator unroll_disable */
        for (int i = 0; i < STATUS_STREAM_CYCLES; i++) begin
            @(posedge pll_ref_clk);
            register_start = 1'b1;
            if (i == STATUS_FALL_AT) begin
                fork
                    begin
                        #1.0;
                        zc_pll_env::force_unlock = 1'b1;
                    end
                join_none
            end
        end
        register_start = 1'b0;
        repeat (3) @(posedge pll_ref_clk);
        #1.0;
        register_waiting = 1'b0;
        register_busy = 1'b0;
        status_stream = 1'b0;

        // Check one word a cycle
        /* verilator unroll_disable */
        for (int i = 1; i < status_words.size(); i++) begin
            if (status_cycles[i] != status_cycles[i - 1] + 1) begin
                fail($sformatf("status responses %0d and %0d are %0d reference cycles apart", i - 1, i,
                               status_cycles[i] - status_cycles[i - 1]));
            end
        end

        // Find the first fall of lock from a running core and check the word after it
        fall = -1;
        /* verilator unroll_disable */
        for (int i = 2; i + 1 < status_words.size() && fall < 0; i++) begin
            if (!status_words[i][0] && status_words[i - 1][0] && !status_words[i - 1][3] && !status_words[i - 2][3]) begin
                fall = i;
            end
        end
        if (fall < 0) begin
            fail($sformatf("no fall of lock from a running core in %0d status words", status_words.size()));
        end else begin
            note($sformatf("status around the lock loss: %04h %04h %04h %04h", status_words[fall - 1], status_words[fall],
                           status_words[fall + 1], status_words[status_words.size() - 1]));
            if (!status_words[fall + 1][1]) begin
                fail($sformatf("status %04h one reference cycle after lock read low (%04h), lock_lost not set",
                               status_words[fall + 1], status_words[fall]));
            end
        end

        // Relock and clear the flag
        repeat (20) @(posedge pll_ref_clk);
        #1.0;
        zc_pll_env::force_unlock = 1'b0;
        wait_ready();
        wait_status(16'h000F, 16'h0003, 20);
        write_register(2'd2, 16'h0002);
        expect_register(2'd1, 16'h0001, "status after clearing lock_lost");
    endtask

    // Two lock losses with status read in every cycle, one idle and one in traffic
    task automatic test_lock_status();
        status_stream = 1'b0;
        startup(2'd0, CTRL_DEFAULT);
        packets_all(28'h0A00000, 1'b1);
        wait_idle();
        note("lock loss with the core idle");
        status_lock_loss();
        note("lock loss in traffic");
        traffic(80, 1'b0);
        status_lock_loss();
        traffic(60, 1'b0);
        wait_idle();
        if (out_falls != 2) begin
            fail($sformatf("rst_out_n fell %0d times for two lock losses", out_falls));
        end
    endtask

    // Reset runs: minimum lengths, resets together and clock crossings
    localparam int LOCK_CYCLES = 64;

    // Core reset from rst_n as the reference domain sees it
    // The PLL control registers the core branch reset one core edge after
    // rst_out_n's twin changes, 5 core edges after rst_n, and its
    // synchronizer and the reference reset synchronizer are both two
    // stages. A reference edge that samples ref_rst_n low while this copy is
    // high therefore counts one cycle in which the control word sees both
    // resets. The copy follows the pin rather than rst_out_n, so that a lock
    // loss caused by the word's return does not count.
    logic [4:0] core_flag_delay;
    logic core_flag_copy;
    logic core_flag_last;
    logic ref_low_last;
    int   overlap_edges;
    int   overlap_near;

    always @(posedge clk_out_west) begin
        core_flag_delay <= {core_flag_delay[3:0], !rst_n};
    end

    assign core_flag_copy = core_flag_delay[4];

    always @(posedge pll_ref_clk) begin
        if (!ref_rst_n && core_flag_copy) begin
            overlap_edges++;
        end
        if ((!ref_rst_n || ref_low_last) && (core_flag_copy || core_flag_last)) begin
            overlap_near++;
        end
        ref_low_last = !ref_rst_n;
        core_flag_last = core_flag_copy;
    end

    // Offer an eviction and a fill on every slice
    // Queued while the agents are held in reset, they are offered in the
    // first cycle after rst_out_n rises.
    function automatic void offer_everywhere();
        /* verilator unroll_disable */
        for (int s = 0; s < 8; s++) begin
            tile_t data;
            expect_t code;
            pick_tile(data, code);
            evict(s, $urandom_range(0, 8191), data, code);
            fill(s, $urandom_range(0, 8191), 1'($urandom));
        end
    endfunction

    task automatic wait_reset_out(bit level, int limit = 4000);
        int waited;
        waited = 0;
        while (rst_out_n !== level && waited < limit) begin
            @(posedge clk_out_west);
            waited++;
        end
        if (rst_out_n !== level) begin
            fail($sformatf("rst_out_n never went to %0d", level));
        end
    endtask

    // Hold the core in reset, write the control word and wait for lock
    task automatic retune(logic [15:0] word, logic [1:0] interleave);
        assert_core_reset();
        wait_status(16'h0008, 16'h0008);
        write_register(2'd0, word);
        set_interleave(interleave);
        repeat (4) @(posedge pll_ref_clk);
        wait_status(16'h0001, 16'h0001);
        release_core_reset_now();
        wait_ready();
    endtask

    // Start a register request without waiting for its response
    task automatic offer_register(bit write, logic [1:0] address, logic [15:0] data);
        register_write = write;
        register_address = address;
        register_data = data;
        register_busy = 1'b1;
        register_start = 1'b1;
    endtask

    task automatic wait_register();
        int waited;
        waited = 0;
        while (register_busy && waited < 200) begin
            @(posedge pll_ref_clk);
            waited++;
        end
        if (register_busy) begin
            fail("pll_ctrl request never answered");
            register_busy = 1'b0;
        end
    endtask

    // Drop both reset pins at the same instant, each held for its minimum
    // With rise_together the reference reset starts first, so that both
    // pins rise within one core cycle of each other.
    task automatic both_resets_minimum(bit rise_together);
        realtime start;
        realtime spread;
        @(posedge pll_ref_clk);
        #1.0;
        start = $realtime;
        ref_rst_n = 1'b0;
        overlap_edges = 0;
        overlap_near = 0;
        fork
            begin
                repeat (REF_RESET_CYCLES - 1) @(posedge pll_ref_clk);
                offer_register(1'b0, 2'd1, 16'h0000);
                @(posedge pll_ref_clk);
                #1.0;
                ref_rst_n = 1'b1;
            end
            begin
                if (rise_together) begin
                    #(REF_RESET_CYCLES * ref_period_ns - CORE_RESET_CYCLES * PERIOD_DEFAULT_NS - PERIOD_DEFAULT_NS);
                    assert_core_reset();
                end else begin
                    rst_n = 1'b0;
                end
                release_core_reset(CORE_RESET_CYCLES);
            end
        join
        spread = $realtime - start;
        interleave_register = 2'd0;
        note($sformatf("ref_rst_n for %0d reference cycles and rst_n for %0d core cycles, %s, %0d reference edges saw both",
                       REF_RESET_CYCLES, CORE_RESET_CYCLES, rise_together ? "rising together" : "falling together",
                       overlap_edges));
        if (spread > REF_RESET_CYCLES * ref_period_ns + 1.0) begin
            fail($sformatf("the bench placed the two resets over %0.1f ns", spread));
        end

        // The status read offered in the first cycle after ref_rst_n rose
        wait_register();
        if (register_lost || (register_read_data & 16'h0006) != 0) begin
            fail($sformatf("status read in the first cycle after ref_rst_n rose: %s %04h",
                           register_lost ? "lost," : "flags set in", register_read_data));
        end
    endtask

    // Minimum lengths of ref_rst_n and of a lock loss, alone and from a random start
    task automatic test_reset_minimum();
        int falls;

        // The PLL starts out of lock, so its lock holds the core in reset
        ref_rst_n = 1'b1;
        rst_n = 1'b1;
        repeat (12) @(posedge pll_ref_clk);
        note("ref_rst_n alone at its minimum from a random start, rst_n high, the PLL out of lock");
        pulse_ref_reset(REF_RESET_CYCLES, 1'b1);
        wait_register();
        if (register_read_data !== 16'h0008) begin
            fail($sformatf("status read in the first cycle after ref_rst_n rose returned %04h, expected 0008",
                           register_read_data));
        end
        models_on = 1'b1;
        sweep_open = 1'b1;
        offer_everywhere();
        note("lock holds the core in reset until the PLL locks on the reset word");
        wait_status(16'h0001, 16'h0001);
        wait_ready();
        protocol_on = 1'b1;
        interleave_core = 2'd0;
        expect_register(2'd0, CTRL_DEFAULT, "control word after a reference reset from a random start");
        expect_register(2'd3, 16'h0000, "interleave after a reference reset from a random start");
        expect_register(2'd1, 16'h0001, "status after the first lock");
        expect_period(PERIOD_DEFAULT_NS, "after the first lock");
        packets_all(28'h0080000, 1'b1);
        traffic(60, 1'b0);

        // A lock loss as short as the PLL makes it, in traffic
        note("PLL forced out of lock for one reference cycle in traffic, lock low for its 64-cycle minimum");
        falls = out_falls;
        @(posedge pll_ref_clk);
        #1.0;
        zc_pll_env::force_unlock = 1'b1;
        @(posedge pll_ref_clk);
        #1.0;
        zc_pll_env::force_unlock = 1'b0;
        wait_reset_out(1'b0);
        offer_everywhere();
        wait_status(16'h000F, 16'h000A, 20);
        wait_status(16'h000F, 16'h0003, LOCK_CYCLES);
        wait_ready();
        if (out_falls != falls + 1) begin
            fail($sformatf("rst_out_n fell %0d times for one lock loss", out_falls - falls));
        end
        write_register(2'd2, 16'h0002);
        expect_register(2'd1, 16'h0001, "status after clearing lock_lost");
        traffic(60, 1'b0);
        wait_idle();
    endtask

    // The two reset pins and the PLL's lock together at their minimum lengths
    // Each case changes the interleave register within the core reset, so
    // the copy's multicycle paths hold only if the core stays in reset
    // 8 cycles past that change.
    task automatic test_reset_together();
        int default_seen;
        int kept_seen;
        startup(2'd0, CTRL_DEFAULT);
        packets_all(28'h0090000, 1'b1);

        // Both pins, falling and then rising together, from the reset word
        /* verilator unroll_disable */
        for (int variant = 0; variant < 2; variant++) begin
            set_interleave(2'd2);
            traffic(60, 1'b0);
            wait_idle();
            both_resets_minimum(1'(variant));
            wait_ready();
            settle_interleave();
            expect_register(2'd0, CTRL_DEFAULT, "control word after both resets at their minimum");
            expect_register(2'd1, 16'h0001, "status after both resets at their minimum");
            traffic(40, 1'b0);
            wait_idle();
        end

        // All three: the word's return to 0x248D takes the PLL out of lock
        note("control word 248C and interleave 2, then both pins falling together in traffic");
        retune(CTRL_OTHER, 2'd2);
        traffic(60, 1'b0);
        wait_idle();
        both_resets_minimum(1'b0);
        wait_status(16'h0001, 16'h0001);
        wait_ready();
        settle_interleave();
        expect_register(2'd0, CTRL_DEFAULT, "control word after all three resets");
        expect_register(2'd1, 16'h0001, "status after all three resets");
        expect_period(PERIOD_DEFAULT_NS, "after all three resets");

        // Core-reset flag into the reference domain: ref_rst_n from 6
        // reference cycles before to 4 after rst_n falls, both at their minimum
        default_seen = 0;
        kept_seen = 0;
        retune(CTRL_OTHER, 2'd2);
        /* verilator unroll_disable */
        for (int offset = -6; offset <= 4; offset++) begin
            logic [15:0] word;
            set_interleave(2'd2);
            overlap_edges = 0;
            overlap_near = 0;
            @(posedge pll_ref_clk);
            #1.0;
            fork
                begin
                    if (offset > 0) begin
                        repeat (offset) @(posedge pll_ref_clk);
                        #1.0;
                    end
                    ref_rst_n = 1'b0;
                    repeat (REF_RESET_CYCLES) @(posedge pll_ref_clk);
                    #1.0;
                    ref_rst_n = 1'b1;
                end
                begin
                    if (offset < 0) begin
                        repeat (-offset) @(posedge pll_ref_clk);
                        #1.0;
                    end
                    rst_n = 1'b0;
                    release_core_reset(CORE_RESET_CYCLES);
                end
            join
            interleave_register = 2'd0;
            repeat (4) @(posedge pll_ref_clk);
            read_register(2'd0, word);
            note($sformatf("ref_rst_n %0d reference cycles after rst_n: %0d edges saw both (%0d near), control word %04h",
                           offset, overlap_edges, overlap_near, word));
            if (word !== CTRL_DEFAULT && word !== CTRL_OTHER) begin
                fail($sformatf("control word %04h after resets %0d cycles apart", word, offset));
            end else if (overlap_edges >= 2 && word !== CTRL_DEFAULT) begin
                fail($sformatf("control word %04h kept although %0d reference edges saw both resets", word, overlap_edges));
            end else if (overlap_near == 0 && word !== CTRL_OTHER) begin
                fail($sformatf("control word returned to %04h although no reference edge saw both resets", word));
            end

            // Write the word back while lock is down, which counts as a core reset
            if (word === CTRL_DEFAULT) begin
                default_seen++;
                wait_status(16'h0008, 16'h0008);
                write_register(2'd0, CTRL_OTHER);
                repeat (4) @(posedge pll_ref_clk);
                wait_status(16'h0001, 16'h0001);
                write_register(2'd2, 16'h0006);
            end else begin
                kept_seen++;
            end
            wait_ready();
            expect_register(2'd1, 16'h0001, "status after the resets");
        end
        if (default_seen == 0 || kept_seen == 0) begin
            fail($sformatf("the offsets gave %0d returns and %0d kept words, not both", default_seen, kept_seen));
        end
        settle_interleave();
        expect_period(PERIOD_OTHER_NS, "after the core-flag offsets");
        traffic(40, 1'b0);
        wait_idle();
    endtask

    // Give the core copy of the interleave a known value with a core reset alone
    // After resets that change the register near the release, the copy can
    // hold either value, so traffic waits for this.
    task automatic settle_interleave();
        wait_idle();
        assert_core_reset();
        release_core_reset(CORE_RESET_CYCLES);
        wait_ready();
        expect_register(2'd3, {14'd0, interleave_register}, "interleave register before the settling reset");
    endtask

    // Resets in each cycle of the transfers between the two clocks
    task automatic test_reset_crossings();
        int set_seen;
        int clear_seen;
        startup(2'd0, CTRL_DEFAULT);
        packets_all(28'h00A0000, 1'b1);
        traffic(40, 1'b0);
        wait_idle();

        // Interleave into the core: rst_n from 3 core cycles before to 4
        // after the register changes, each time to a new value
        /* verilator unroll_disable */
        for (int offset = 11; offset <= 18; offset++) begin
            logic [1:0] value;
            value = 2'(1 + offset % 3);
            offer_register(1'b1, 2'd3, {14'd0, value});
            while (!register_waiting) begin
                @(posedge clk_out_west);
            end
            interleave_register = value;
            core_cycles(offset);
            #0.1;
            rst_n = 1'b0;
            release_core_reset(CORE_RESET_CYCLES);
            wait_register();
            note($sformatf("rst_n %0d core cycles after the interleave write's acceptance, interleave %0d", offset, value));
            wait_ready();
            expect_register(2'd3, {14'd0, value}, "interleave register after the crossing");
            traffic(16, 1'b0);
            wait_idle();
        end

        // Lock loss into the reference domain: ref_rst_n released from 1
        // reference cycle before to 2 after the edge on which lock falls
        set_seen = 0;
        clear_seen = 0;
        /* verilator unroll_disable */
        for (int offset = -1; offset <= 2; offset++) begin
            logic [15:0] status;
            int first;
            int last;
            last = 9 + offset;
            first = last - REF_RESET_CYCLES + 1;
            /* verilator unroll_disable */
            for (int edge_number = 1; edge_number <= 12; edge_number++) begin
                @(posedge pll_ref_clk);
                #1.0;
                ref_rst_n = !(edge_number + 1 >= first && edge_number + 1 <= last);
                zc_pll_env::force_unlock = edge_number + 1 == 9;
            end
            ref_rst_n = 1'b1;
            zc_pll_env::force_unlock = 1'b0;
            interleave_register = 2'd0;
            interleave_core = 2'd0;
            wait_status(16'h0001, 16'h0001);
            wait_ready();
            read_register(2'd1, status);
            note($sformatf("ref_rst_n released %0d reference cycles before lock fell: status %04h", -offset, status));
            if (offset <= -1 && status[1] !== 1'b1) begin
                fail($sformatf("lock_lost clear after a lock loss %0d cycles behind the reference reset", -offset));
            end else if (offset >= 2 && status[1] !== 1'b0) begin
                fail($sformatf("lock_lost set by a lock loss %0d cycles inside the reference reset", offset));
            end
            if (status[1] === 1'b1) begin
                set_seen++;
                write_register(2'd2, 16'h0002);
            end else begin
                clear_seen++;
            end
            expect_register(2'd0, CTRL_DEFAULT, "control word after a lock loss");
            expect_register(2'd1, 16'h0001, "status after a lock loss");
        end
        if (set_seen == 0 || clear_seen == 0) begin
            fail($sformatf("the offsets set lock_lost %0d times and left it clear %0d times, not both", set_seen, clear_seen));
        end
        traffic(40, 1'b0);
        wait_idle();
    endtask

    initial begin
        initialize();
        $readmemh("tests/cases/workload.tiles.hex", workload_tiles);
        $readmemh("tests/cases/workload.expect.hex", workload_codes);
        $readmemh("tests/cases/mixed.tiles.hex", mixed_tiles);
        $readmemh("tests/cases/mixed.expect.hex", mixed_codes);

        test_name = "workload";
        seed = 1;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        trace = $test$plusargs("trace");
        void'($urandom(seed));
        note($sformatf("test %s, seed %0d, reference clock %0.1f ns", test_name, seed, ref_period_ns));

        case (test_name)
            "workload":     test_workload();
            "traffic":      test_traffic();
            "ctrl_refused": test_ctrl_refused();
            "lock_loss":    test_lock_loss();
            "ref_reset":    test_ref_reset();
            "core_reset":   test_core_reset();
            "both_resets":  test_both_resets();
            "port_order":   test_port_order();
            "lock_status":  test_lock_status();
            "reset_minimum":   test_reset_minimum();
            "reset_together":  test_reset_together();
            "reset_crossings": test_reset_crossings();
            default:        fail($sformatf("unknown test %s", test_name));
        endcase

        wait_idle();
        if (expected_write.size() != 0 || reads_unclaimed() != 0 || open_records != 0) begin
            fail($sformatf("left over: %0d addresses still to be written, %0d reads no fill used, %0d records open",
                           expected_write.size(), reads_unclaimed(), open_records));
        end
        note($sformatf("%0d evictions and %0d fills checked", record_count, fills_checked));
        if (sweeps_checked > 0) begin
            note($sformatf("%0d core resets with the sweep checked, ports ready %0d cycles after rst_out_n rose at the earliest",
                           sweeps_checked, shortest_sweep));
        end
        note($sformatf("%0d switch releases checked", releases_checked));
        if (falls_measured > 0) begin
            $display("FIGURE reset_falls %0d", falls_measured);
            /* verilator unroll_disable */
            for (int g = 0; g < FALL_GROUPS; g++) begin
                if (fall_counted[g] > 0) begin
                    $display("FIGURE reset_fall_%s %0d", fall_name[g], fall_worst[g]);
                end
            end
        end
        finish_run();
    end

endmodule

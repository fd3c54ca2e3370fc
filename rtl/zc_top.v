// Tekapo-ZC top

module zc_top (
    input  wire           pll_ref_clk,
    input  wire           ref_rst_n,
    input  wire           rst_n,
    input  wire           scan_clk,
    input  wire           scan_mode,
    input  wire           scan_en,
    input  wire [7:0]     scan_in,
    output wire [7:0]     scan_out,
    output wire           rst_out_n,
    output wire           clk_out_north,
    output wire           clk_out_south,
    output wire           clk_out_west,
    output wire           clk_out_east,

    input  wire           pll_ctrl_valid,
    output wire           pll_ctrl_ready,
    input  wire           pll_ctrl_write,
    input  wire [1:0]     pll_ctrl_addr,
    input  wire [15:0]    pll_ctrl_wdata,
    output wire           pll_ctrl_rsp_valid,
    output wire [15:0]    pll_ctrl_rsp_data,
    output wire           pll_ctrl_rsp_error,

    input  wire           rop0_ev_valid,
    output wire           rop0_ev_ready,
    input  wire [255:0]   rop0_ev_data,
    input  wire [12:0]    rop0_ev_tile,
    input  wire           rop0_ev_cfg,
    input  wire           rop0_ev_last,
    input  wire           rop0_fill_req_valid,
    output wire           rop0_fill_req_ready,
    input  wire [12:0]    rop0_fill_req_tile,
    input  wire           rop0_fill_req_kind,
    input  wire [3:0]     rop0_fill_req_tag,
    output wire           rop0_fill_valid,
    input  wire           rop0_fill_ready,
    output wire [255:0]   rop0_fill_data,
    output wire           rop0_fill_kind,
    output wire [3:0]     rop0_fill_tag,
    output wire           rop0_fill_last,

    input  wire           rop1_ev_valid,
    output wire           rop1_ev_ready,
    input  wire [255:0]   rop1_ev_data,
    input  wire [12:0]    rop1_ev_tile,
    input  wire           rop1_ev_cfg,
    input  wire           rop1_ev_last,
    input  wire           rop1_fill_req_valid,
    output wire           rop1_fill_req_ready,
    input  wire [12:0]    rop1_fill_req_tile,
    input  wire           rop1_fill_req_kind,
    input  wire [3:0]     rop1_fill_req_tag,
    output wire           rop1_fill_valid,
    input  wire           rop1_fill_ready,
    output wire [255:0]   rop1_fill_data,
    output wire           rop1_fill_kind,
    output wire [3:0]     rop1_fill_tag,
    output wire           rop1_fill_last,

    input  wire           rop2_ev_valid,
    output wire           rop2_ev_ready,
    input  wire [255:0]   rop2_ev_data,
    input  wire [12:0]    rop2_ev_tile,
    input  wire           rop2_ev_cfg,
    input  wire           rop2_ev_last,
    input  wire           rop2_fill_req_valid,
    output wire           rop2_fill_req_ready,
    input  wire [12:0]    rop2_fill_req_tile,
    input  wire           rop2_fill_req_kind,
    input  wire [3:0]     rop2_fill_req_tag,
    output wire           rop2_fill_valid,
    input  wire           rop2_fill_ready,
    output wire [255:0]   rop2_fill_data,
    output wire           rop2_fill_kind,
    output wire [3:0]     rop2_fill_tag,
    output wire           rop2_fill_last,

    input  wire           rop3_ev_valid,
    output wire           rop3_ev_ready,
    input  wire [255:0]   rop3_ev_data,
    input  wire [12:0]    rop3_ev_tile,
    input  wire           rop3_ev_cfg,
    input  wire           rop3_ev_last,
    input  wire           rop3_fill_req_valid,
    output wire           rop3_fill_req_ready,
    input  wire [12:0]    rop3_fill_req_tile,
    input  wire           rop3_fill_req_kind,
    input  wire [3:0]     rop3_fill_req_tag,
    output wire           rop3_fill_valid,
    input  wire           rop3_fill_ready,
    output wire [255:0]   rop3_fill_data,
    output wire           rop3_fill_kind,
    output wire [3:0]     rop3_fill_tag,
    output wire           rop3_fill_last,

    input  wire           rop4_ev_valid,
    output wire           rop4_ev_ready,
    input  wire [255:0]   rop4_ev_data,
    input  wire [12:0]    rop4_ev_tile,
    input  wire           rop4_ev_cfg,
    input  wire           rop4_ev_last,
    input  wire           rop4_fill_req_valid,
    output wire           rop4_fill_req_ready,
    input  wire [12:0]    rop4_fill_req_tile,
    input  wire           rop4_fill_req_kind,
    input  wire [3:0]     rop4_fill_req_tag,
    output wire           rop4_fill_valid,
    input  wire           rop4_fill_ready,
    output wire [255:0]   rop4_fill_data,
    output wire           rop4_fill_kind,
    output wire [3:0]     rop4_fill_tag,
    output wire           rop4_fill_last,

    input  wire           rop5_ev_valid,
    output wire           rop5_ev_ready,
    input  wire [255:0]   rop5_ev_data,
    input  wire [12:0]    rop5_ev_tile,
    input  wire           rop5_ev_cfg,
    input  wire           rop5_ev_last,
    input  wire           rop5_fill_req_valid,
    output wire           rop5_fill_req_ready,
    input  wire [12:0]    rop5_fill_req_tile,
    input  wire           rop5_fill_req_kind,
    input  wire [3:0]     rop5_fill_req_tag,
    output wire           rop5_fill_valid,
    input  wire           rop5_fill_ready,
    output wire [255:0]   rop5_fill_data,
    output wire           rop5_fill_kind,
    output wire [3:0]     rop5_fill_tag,
    output wire           rop5_fill_last,

    input  wire           rop6_ev_valid,
    output wire           rop6_ev_ready,
    input  wire [255:0]   rop6_ev_data,
    input  wire [12:0]    rop6_ev_tile,
    input  wire           rop6_ev_cfg,
    input  wire           rop6_ev_last,
    input  wire           rop6_fill_req_valid,
    output wire           rop6_fill_req_ready,
    input  wire [12:0]    rop6_fill_req_tile,
    input  wire           rop6_fill_req_kind,
    input  wire [3:0]     rop6_fill_req_tag,
    output wire           rop6_fill_valid,
    input  wire           rop6_fill_ready,
    output wire [255:0]   rop6_fill_data,
    output wire           rop6_fill_kind,
    output wire [3:0]     rop6_fill_tag,
    output wire           rop6_fill_last,

    input  wire           rop7_ev_valid,
    output wire           rop7_ev_ready,
    input  wire [255:0]   rop7_ev_data,
    input  wire [12:0]    rop7_ev_tile,
    input  wire           rop7_ev_cfg,
    input  wire           rop7_ev_last,
    input  wire           rop7_fill_req_valid,
    output wire           rop7_fill_req_ready,
    input  wire [12:0]    rop7_fill_req_tile,
    input  wire           rop7_fill_req_kind,
    input  wire [3:0]     rop7_fill_req_tag,
    output wire           rop7_fill_valid,
    input  wire           rop7_fill_ready,
    output wire [255:0]   rop7_fill_data,
    output wire           rop7_fill_kind,
    output wire [3:0]     rop7_fill_tag,
    output wire           rop7_fill_last,

    output wire           l2p0_wr_valid,
    input  wire           l2p0_wr_ready,
    output wire [127:0]   l2p0_wr_data,
    output wire [27:0]    l2p0_wr_addr,
    output wire           l2p0_wr_last,
    output wire           l2p0_rd_valid,
    input  wire           l2p0_rd_ready,
    output wire [27:0]    l2p0_rd_addr,
    output wire [6:0]     l2p0_rd_tag,
    input  wire           l2p0_rsp_valid,
    output wire           l2p0_rsp_ready,
    input  wire [127:0]   l2p0_rsp_data,
    input  wire [6:0]     l2p0_rsp_tag,
    input  wire           l2p0_rsp_last,

    output wire           l2p1_wr_valid,
    input  wire           l2p1_wr_ready,
    output wire [127:0]   l2p1_wr_data,
    output wire [27:0]    l2p1_wr_addr,
    output wire           l2p1_wr_last,
    output wire           l2p1_rd_valid,
    input  wire           l2p1_rd_ready,
    output wire [27:0]    l2p1_rd_addr,
    output wire [6:0]     l2p1_rd_tag,
    input  wire           l2p1_rsp_valid,
    output wire           l2p1_rsp_ready,
    input  wire [127:0]   l2p1_rsp_data,
    input  wire [6:0]     l2p1_rsp_tag,
    input  wire           l2p1_rsp_last,

    output wire           l2p2_wr_valid,
    input  wire           l2p2_wr_ready,
    output wire [127:0]   l2p2_wr_data,
    output wire [27:0]    l2p2_wr_addr,
    output wire           l2p2_wr_last,
    output wire           l2p2_rd_valid,
    input  wire           l2p2_rd_ready,
    output wire [27:0]    l2p2_rd_addr,
    output wire [6:0]     l2p2_rd_tag,
    input  wire           l2p2_rsp_valid,
    output wire           l2p2_rsp_ready,
    input  wire [127:0]   l2p2_rsp_data,
    input  wire [6:0]     l2p2_rsp_tag,
    input  wire           l2p2_rsp_last,

    output wire           l2p3_wr_valid,
    input  wire           l2p3_wr_ready,
    output wire [127:0]   l2p3_wr_data,
    output wire [27:0]    l2p3_wr_addr,
    output wire           l2p3_wr_last,
    output wire           l2p3_rd_valid,
    input  wire           l2p3_rd_ready,
    output wire [27:0]    l2p3_rd_addr,
    output wire [6:0]     l2p3_rd_tag,
    input  wire           l2p3_rsp_valid,
    output wire           l2p3_rsp_ready,
    input  wire [127:0]   l2p3_rsp_data,
    input  wire [6:0]     l2p3_rsp_tag,
    input  wire           l2p3_rsp_last,

    output wire           l2p4_wr_valid,
    input  wire           l2p4_wr_ready,
    output wire [127:0]   l2p4_wr_data,
    output wire [27:0]    l2p4_wr_addr,
    output wire           l2p4_wr_last,
    output wire           l2p4_rd_valid,
    input  wire           l2p4_rd_ready,
    output wire [27:0]    l2p4_rd_addr,
    output wire [6:0]     l2p4_rd_tag,
    input  wire           l2p4_rsp_valid,
    output wire           l2p4_rsp_ready,
    input  wire [127:0]   l2p4_rsp_data,
    input  wire [6:0]     l2p4_rsp_tag,
    input  wire           l2p4_rsp_last,

    output wire           l2p5_wr_valid,
    input  wire           l2p5_wr_ready,
    output wire [127:0]   l2p5_wr_data,
    output wire [27:0]    l2p5_wr_addr,
    output wire           l2p5_wr_last,
    output wire           l2p5_rd_valid,
    input  wire           l2p5_rd_ready,
    output wire [27:0]    l2p5_rd_addr,
    output wire [6:0]     l2p5_rd_tag,
    input  wire           l2p5_rsp_valid,
    output wire           l2p5_rsp_ready,
    input  wire [127:0]   l2p5_rsp_data,
    input  wire [6:0]     l2p5_rsp_tag,
    input  wire           l2p5_rsp_last,

    output wire           l2p6_wr_valid,
    input  wire           l2p6_wr_ready,
    output wire [127:0]   l2p6_wr_data,
    output wire [27:0]    l2p6_wr_addr,
    output wire           l2p6_wr_last,
    output wire           l2p6_rd_valid,
    input  wire           l2p6_rd_ready,
    output wire [27:0]    l2p6_rd_addr,
    output wire [6:0]     l2p6_rd_tag,
    input  wire           l2p6_rsp_valid,
    output wire           l2p6_rsp_ready,
    input  wire [127:0]   l2p6_rsp_data,
    input  wire [6:0]     l2p6_rsp_tag,
    input  wire           l2p6_rsp_last,

    output wire           l2p7_wr_valid,
    input  wire           l2p7_wr_ready,
    output wire [127:0]   l2p7_wr_data,
    output wire [27:0]    l2p7_wr_addr,
    output wire           l2p7_wr_last,
    output wire           l2p7_rd_valid,
    input  wire           l2p7_rd_ready,
    output wire [27:0]    l2p7_rd_addr,
    output wire [6:0]     l2p7_rd_tag,
    input  wire           l2p7_rsp_valid,
    output wire           l2p7_rsp_ready,
    input  wire [127:0]   l2p7_rsp_data,
    input  wire [6:0]     l2p7_rsp_tag,
    input  wire           l2p7_rsp_last
);

    localparam integer RESET_BRANCHES  = 11;
    localparam integer BRANCH_SWITCH   = 8;
    localparam integer BRANCH_PARTNERS = 9;
    localparam integer BRANCH_PLL_CTRL = 10;

    wire        pll_clk;
    wire        pll_lock;
    wire [15:0] ctrl_word;
    wire        core_clk;
    wire        ref_clk;

    wire        ref_reset_sync_n;
    wire        core_reset_request_n;
    wire        core_reset_sync_n;
    wire [RESET_BRANCHES-1:0] branch_reset_n;

    wire        ctrl_write;
    wire [15:0] ctrl_wdata;
    wire [1:0]  cfg_interleave;
    wire [1:0]  core_interleave;
    wire        status_lock;
    wire        core_in_reset;
    wire        lock_fell_running;

    wire [7:0]    slice_wr_valid;
    wire [7:0]    slice_wr_ready;
    wire [1023:0] slice_wr_data;
    wire [223:0]  slice_wr_addr;
    wire [7:0]    slice_wr_last;
    wire [63:0]   slice_wr_done;
    wire [7:0]    slice_rd_valid;
    wire [7:0]    slice_rd_ready;
    wire [223:0]  slice_rd_addr;
    wire [31:0]   slice_rd_tag;
    wire [7:0]    slice_rsp_valid;
    wire [7:0]    slice_rsp_ready;
    wire [1023:0] slice_rsp_data;
    wire [31:0]   slice_rsp_tag;
    wire [7:0]    slice_rsp_last;
    wire [31:0]   slice_scan_out;

    // PLL
    zc_pll u_pll (
        .ref_clk (pll_ref_clk),
        .ctrl    (ctrl_word),
        .clk_out (pll_clk),
        .lock    (pll_lock)
    );

    // Clock muxes for scan
    zc_clock_mux u_core_clock_mux (
        .clk_func  (pll_clk),
        .clk_scan  (scan_clk),
        .scan_mode (scan_mode),
        .clk_out   (core_clk)
    );

    zc_clock_mux u_ref_clock_mux (
        .clk_func  (pll_ref_clk),
        .clk_scan  (scan_clk),
        .scan_mode (scan_mode),
        .clk_out   (ref_clk)
    );

    // Core clock for the partners
    assign clk_out_north = core_clk;
    assign clk_out_south = core_clk;
    assign clk_out_west  = core_clk;
    assign clk_out_east  = core_clk;

    // Reference-domain reset
    zc_reset_sync u_ref_reset_sync (
        .clk        (ref_clk),
        .scan_mode  (scan_mode),
        .reset_in_n (ref_rst_n),
        .reset_n    (ref_reset_sync_n)
    );

    // Core reset from the pin or a PLL out of lock
    assign core_reset_request_n = rst_n & pll_lock;

    zc_reset_sync u_core_reset_sync (
        .clk        (core_clk),
        .scan_mode  (scan_mode),
        .reset_in_n (core_reset_request_n),
        .reset_n    (core_reset_sync_n)
    );

    // Distribute the core reset
    // Each branch has its own two registers, placed along the trunk toward
    // its load, so that both edges of the reset meet the core clock. Only
    // the scan mux follows them.
    genvar branch;
    generate
        for (branch = 0; branch < RESET_BRANCHES; branch = branch + 1) begin : g_reset_branch
            (* keep *) reg stage_1;
            (* keep *) reg stage_2;

            always @(posedge core_clk) begin
                stage_1 <= core_reset_sync_n;
                stage_2 <= stage_1;
            end

            zc_scan_mux u_bypass (
                .func      (stage_2),
                .scan      (rst_n),
                .scan_mode (scan_mode),
                .out       (branch_reset_n[branch])
            );
        end
    endgenerate

    assign rst_out_n = branch_reset_n[BRANCH_PARTNERS];

    // Configuration registers
    zc_cfg u_cfg (
        .clk                (ref_clk),
        .rst_n              (ref_reset_sync_n),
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

    // PLL control
    zc_pll_ctrl u_pll_ctrl (
        .ref_clk           (ref_clk),
        .ref_rst_n         (ref_reset_sync_n),
        .core_clk          (core_clk),
        .core_rst_n        (branch_reset_n[BRANCH_PLL_CTRL]),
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

    // Sector switch
    zc_switch u_switch (
        .clk             (core_clk),
        .rst_n           (branch_reset_n[BRANCH_SWITCH]),
        .scan_en         (scan_en),
        .interleave      (core_interleave),
        .slice_wr_valid  (slice_wr_valid),
        .slice_wr_ready  (slice_wr_ready),
        .slice_wr_data   (slice_wr_data),
        .slice_wr_addr   (slice_wr_addr),
        .slice_wr_last   (slice_wr_last),
        .slice_wr_done   (slice_wr_done),
        .slice_rd_valid  (slice_rd_valid),
        .slice_rd_ready  (slice_rd_ready),
        .slice_rd_addr   (slice_rd_addr),
        .slice_rd_tag    (slice_rd_tag),
        .slice_rsp_valid (slice_rsp_valid),
        .slice_rsp_ready (slice_rsp_ready),
        .slice_rsp_data  (slice_rsp_data),
        .slice_rsp_tag   (slice_rsp_tag),
        .slice_rsp_last  (slice_rsp_last),
        .l2_wr_valid     ({l2p7_wr_valid, l2p6_wr_valid, l2p5_wr_valid, l2p4_wr_valid, l2p3_wr_valid, l2p2_wr_valid, l2p1_wr_valid, l2p0_wr_valid}),
        .l2_wr_ready     ({l2p7_wr_ready, l2p6_wr_ready, l2p5_wr_ready, l2p4_wr_ready, l2p3_wr_ready, l2p2_wr_ready, l2p1_wr_ready, l2p0_wr_ready}),
        .l2_wr_data      ({l2p7_wr_data, l2p6_wr_data, l2p5_wr_data, l2p4_wr_data, l2p3_wr_data, l2p2_wr_data, l2p1_wr_data, l2p0_wr_data}),
        .l2_wr_addr      ({l2p7_wr_addr, l2p6_wr_addr, l2p5_wr_addr, l2p4_wr_addr, l2p3_wr_addr, l2p2_wr_addr, l2p1_wr_addr, l2p0_wr_addr}),
        .l2_wr_last      ({l2p7_wr_last, l2p6_wr_last, l2p5_wr_last, l2p4_wr_last, l2p3_wr_last, l2p2_wr_last, l2p1_wr_last, l2p0_wr_last}),
        .l2_rd_valid     ({l2p7_rd_valid, l2p6_rd_valid, l2p5_rd_valid, l2p4_rd_valid, l2p3_rd_valid, l2p2_rd_valid, l2p1_rd_valid, l2p0_rd_valid}),
        .l2_rd_ready     ({l2p7_rd_ready, l2p6_rd_ready, l2p5_rd_ready, l2p4_rd_ready, l2p3_rd_ready, l2p2_rd_ready, l2p1_rd_ready, l2p0_rd_ready}),
        .l2_rd_addr      ({l2p7_rd_addr, l2p6_rd_addr, l2p5_rd_addr, l2p4_rd_addr, l2p3_rd_addr, l2p2_rd_addr, l2p1_rd_addr, l2p0_rd_addr}),
        .l2_rd_tag       ({l2p7_rd_tag, l2p6_rd_tag, l2p5_rd_tag, l2p4_rd_tag, l2p3_rd_tag, l2p2_rd_tag, l2p1_rd_tag, l2p0_rd_tag}),
        .l2_rsp_valid    ({l2p7_rsp_valid, l2p6_rsp_valid, l2p5_rsp_valid, l2p4_rsp_valid, l2p3_rsp_valid, l2p2_rsp_valid, l2p1_rsp_valid, l2p0_rsp_valid}),
        .l2_rsp_ready    ({l2p7_rsp_ready, l2p6_rsp_ready, l2p5_rsp_ready, l2p4_rsp_ready, l2p3_rsp_ready, l2p2_rsp_ready, l2p1_rsp_ready, l2p0_rsp_ready}),
        .l2_rsp_data     ({l2p7_rsp_data, l2p6_rsp_data, l2p5_rsp_data, l2p4_rsp_data, l2p3_rsp_data, l2p2_rsp_data, l2p1_rsp_data, l2p0_rsp_data}),
        .l2_rsp_tag      ({l2p7_rsp_tag, l2p6_rsp_tag, l2p5_rsp_tag, l2p4_rsp_tag, l2p3_rsp_tag, l2p2_rsp_tag, l2p1_rsp_tag, l2p0_rsp_tag}),
        .l2_rsp_last     ({l2p7_rsp_last, l2p6_rsp_last, l2p5_rsp_last, l2p4_rsp_last, l2p3_rsp_last, l2p2_rsp_last, l2p1_rsp_last, l2p0_rsp_last})
    );

    // Slice 0
    zc_slice u_slice_0 (
        .clk                (core_clk),
        .rst_n              (branch_reset_n[0]),
        .slice_id           (3'd0),
        .scan_en            (scan_en),
        .scan_in            ({slice_scan_out[2:0], scan_in[0]}),
        .scan_out           (slice_scan_out[3:0]),
        .rop_ev_valid       (rop0_ev_valid),
        .rop_ev_ready       (rop0_ev_ready),
        .rop_ev_data        (rop0_ev_data),
        .rop_ev_tile        (rop0_ev_tile),
        .rop_ev_cfg         (rop0_ev_cfg),
        .rop_ev_last        (rop0_ev_last),
        .rop_fill_req_valid (rop0_fill_req_valid),
        .rop_fill_req_ready (rop0_fill_req_ready),
        .rop_fill_req_tile  (rop0_fill_req_tile),
        .rop_fill_req_kind  (rop0_fill_req_kind),
        .rop_fill_req_tag   (rop0_fill_req_tag),
        .rop_fill_valid     (rop0_fill_valid),
        .rop_fill_ready     (rop0_fill_ready),
        .rop_fill_data      (rop0_fill_data),
        .rop_fill_kind      (rop0_fill_kind),
        .rop_fill_tag       (rop0_fill_tag),
        .rop_fill_last      (rop0_fill_last),
        .sw_wr_valid        (slice_wr_valid[0]),
        .sw_wr_ready        (slice_wr_ready[0]),
        .sw_wr_data         (slice_wr_data[127:0]),
        .sw_wr_addr         (slice_wr_addr[27:0]),
        .sw_wr_last         (slice_wr_last[0]),
        .sw_wr_done         (slice_wr_done[7:0]),
        .interleave         (core_interleave),
        .sw_rd_valid        (slice_rd_valid[0]),
        .sw_rd_ready        (slice_rd_ready[0]),
        .sw_rd_addr         (slice_rd_addr[27:0]),
        .sw_rd_tag          (slice_rd_tag[3:0]),
        .sw_rsp_valid       (slice_rsp_valid[0]),
        .sw_rsp_ready       (slice_rsp_ready[0]),
        .sw_rsp_data        (slice_rsp_data[127:0]),
        .sw_rsp_tag         (slice_rsp_tag[3:0]),
        .sw_rsp_last        (slice_rsp_last[0])
    );

    // Slice 1
    zc_slice u_slice_1 (
        .clk                (core_clk),
        .rst_n              (branch_reset_n[1]),
        .slice_id           (3'd1),
        .scan_en            (scan_en),
        .scan_in            ({slice_scan_out[6:4], scan_in[1]}),
        .scan_out           (slice_scan_out[7:4]),
        .rop_ev_valid       (rop1_ev_valid),
        .rop_ev_ready       (rop1_ev_ready),
        .rop_ev_data        (rop1_ev_data),
        .rop_ev_tile        (rop1_ev_tile),
        .rop_ev_cfg         (rop1_ev_cfg),
        .rop_ev_last        (rop1_ev_last),
        .rop_fill_req_valid (rop1_fill_req_valid),
        .rop_fill_req_ready (rop1_fill_req_ready),
        .rop_fill_req_tile  (rop1_fill_req_tile),
        .rop_fill_req_kind  (rop1_fill_req_kind),
        .rop_fill_req_tag   (rop1_fill_req_tag),
        .rop_fill_valid     (rop1_fill_valid),
        .rop_fill_ready     (rop1_fill_ready),
        .rop_fill_data      (rop1_fill_data),
        .rop_fill_kind      (rop1_fill_kind),
        .rop_fill_tag       (rop1_fill_tag),
        .rop_fill_last      (rop1_fill_last),
        .sw_wr_valid        (slice_wr_valid[1]),
        .sw_wr_ready        (slice_wr_ready[1]),
        .sw_wr_data         (slice_wr_data[255:128]),
        .sw_wr_addr         (slice_wr_addr[55:28]),
        .sw_wr_last         (slice_wr_last[1]),
        .sw_wr_done         (slice_wr_done[15:8]),
        .interleave         (core_interleave),
        .sw_rd_valid        (slice_rd_valid[1]),
        .sw_rd_ready        (slice_rd_ready[1]),
        .sw_rd_addr         (slice_rd_addr[55:28]),
        .sw_rd_tag          (slice_rd_tag[7:4]),
        .sw_rsp_valid       (slice_rsp_valid[1]),
        .sw_rsp_ready       (slice_rsp_ready[1]),
        .sw_rsp_data        (slice_rsp_data[255:128]),
        .sw_rsp_tag         (slice_rsp_tag[7:4]),
        .sw_rsp_last        (slice_rsp_last[1])
    );

    // Slice 2
    zc_slice u_slice_2 (
        .clk                (core_clk),
        .rst_n              (branch_reset_n[2]),
        .slice_id           (3'd2),
        .scan_en            (scan_en),
        .scan_in            ({slice_scan_out[10:8], scan_in[2]}),
        .scan_out           (slice_scan_out[11:8]),
        .rop_ev_valid       (rop2_ev_valid),
        .rop_ev_ready       (rop2_ev_ready),
        .rop_ev_data        (rop2_ev_data),
        .rop_ev_tile        (rop2_ev_tile),
        .rop_ev_cfg         (rop2_ev_cfg),
        .rop_ev_last        (rop2_ev_last),
        .rop_fill_req_valid (rop2_fill_req_valid),
        .rop_fill_req_ready (rop2_fill_req_ready),
        .rop_fill_req_tile  (rop2_fill_req_tile),
        .rop_fill_req_kind  (rop2_fill_req_kind),
        .rop_fill_req_tag   (rop2_fill_req_tag),
        .rop_fill_valid     (rop2_fill_valid),
        .rop_fill_ready     (rop2_fill_ready),
        .rop_fill_data      (rop2_fill_data),
        .rop_fill_kind      (rop2_fill_kind),
        .rop_fill_tag       (rop2_fill_tag),
        .rop_fill_last      (rop2_fill_last),
        .sw_wr_valid        (slice_wr_valid[2]),
        .sw_wr_ready        (slice_wr_ready[2]),
        .sw_wr_data         (slice_wr_data[383:256]),
        .sw_wr_addr         (slice_wr_addr[83:56]),
        .sw_wr_last         (slice_wr_last[2]),
        .sw_wr_done         (slice_wr_done[23:16]),
        .interleave         (core_interleave),
        .sw_rd_valid        (slice_rd_valid[2]),
        .sw_rd_ready        (slice_rd_ready[2]),
        .sw_rd_addr         (slice_rd_addr[83:56]),
        .sw_rd_tag          (slice_rd_tag[11:8]),
        .sw_rsp_valid       (slice_rsp_valid[2]),
        .sw_rsp_ready       (slice_rsp_ready[2]),
        .sw_rsp_data        (slice_rsp_data[383:256]),
        .sw_rsp_tag         (slice_rsp_tag[11:8]),
        .sw_rsp_last        (slice_rsp_last[2])
    );

    // Slice 3
    zc_slice u_slice_3 (
        .clk                (core_clk),
        .rst_n              (branch_reset_n[3]),
        .slice_id           (3'd3),
        .scan_en            (scan_en),
        .scan_in            ({slice_scan_out[14:12], scan_in[3]}),
        .scan_out           (slice_scan_out[15:12]),
        .rop_ev_valid       (rop3_ev_valid),
        .rop_ev_ready       (rop3_ev_ready),
        .rop_ev_data        (rop3_ev_data),
        .rop_ev_tile        (rop3_ev_tile),
        .rop_ev_cfg         (rop3_ev_cfg),
        .rop_ev_last        (rop3_ev_last),
        .rop_fill_req_valid (rop3_fill_req_valid),
        .rop_fill_req_ready (rop3_fill_req_ready),
        .rop_fill_req_tile  (rop3_fill_req_tile),
        .rop_fill_req_kind  (rop3_fill_req_kind),
        .rop_fill_req_tag   (rop3_fill_req_tag),
        .rop_fill_valid     (rop3_fill_valid),
        .rop_fill_ready     (rop3_fill_ready),
        .rop_fill_data      (rop3_fill_data),
        .rop_fill_kind      (rop3_fill_kind),
        .rop_fill_tag       (rop3_fill_tag),
        .rop_fill_last      (rop3_fill_last),
        .sw_wr_valid        (slice_wr_valid[3]),
        .sw_wr_ready        (slice_wr_ready[3]),
        .sw_wr_data         (slice_wr_data[511:384]),
        .sw_wr_addr         (slice_wr_addr[111:84]),
        .sw_wr_last         (slice_wr_last[3]),
        .sw_wr_done         (slice_wr_done[31:24]),
        .interleave         (core_interleave),
        .sw_rd_valid        (slice_rd_valid[3]),
        .sw_rd_ready        (slice_rd_ready[3]),
        .sw_rd_addr         (slice_rd_addr[111:84]),
        .sw_rd_tag          (slice_rd_tag[15:12]),
        .sw_rsp_valid       (slice_rsp_valid[3]),
        .sw_rsp_ready       (slice_rsp_ready[3]),
        .sw_rsp_data        (slice_rsp_data[511:384]),
        .sw_rsp_tag         (slice_rsp_tag[15:12]),
        .sw_rsp_last        (slice_rsp_last[3])
    );

    // Slice 4
    zc_slice u_slice_4 (
        .clk                (core_clk),
        .rst_n              (branch_reset_n[4]),
        .slice_id           (3'd4),
        .scan_en            (scan_en),
        .scan_in            ({slice_scan_out[18:16], scan_in[4]}),
        .scan_out           (slice_scan_out[19:16]),
        .rop_ev_valid       (rop4_ev_valid),
        .rop_ev_ready       (rop4_ev_ready),
        .rop_ev_data        (rop4_ev_data),
        .rop_ev_tile        (rop4_ev_tile),
        .rop_ev_cfg         (rop4_ev_cfg),
        .rop_ev_last        (rop4_ev_last),
        .rop_fill_req_valid (rop4_fill_req_valid),
        .rop_fill_req_ready (rop4_fill_req_ready),
        .rop_fill_req_tile  (rop4_fill_req_tile),
        .rop_fill_req_kind  (rop4_fill_req_kind),
        .rop_fill_req_tag   (rop4_fill_req_tag),
        .rop_fill_valid     (rop4_fill_valid),
        .rop_fill_ready     (rop4_fill_ready),
        .rop_fill_data      (rop4_fill_data),
        .rop_fill_kind      (rop4_fill_kind),
        .rop_fill_tag       (rop4_fill_tag),
        .rop_fill_last      (rop4_fill_last),
        .sw_wr_valid        (slice_wr_valid[4]),
        .sw_wr_ready        (slice_wr_ready[4]),
        .sw_wr_data         (slice_wr_data[639:512]),
        .sw_wr_addr         (slice_wr_addr[139:112]),
        .sw_wr_last         (slice_wr_last[4]),
        .sw_wr_done         (slice_wr_done[39:32]),
        .interleave         (core_interleave),
        .sw_rd_valid        (slice_rd_valid[4]),
        .sw_rd_ready        (slice_rd_ready[4]),
        .sw_rd_addr         (slice_rd_addr[139:112]),
        .sw_rd_tag          (slice_rd_tag[19:16]),
        .sw_rsp_valid       (slice_rsp_valid[4]),
        .sw_rsp_ready       (slice_rsp_ready[4]),
        .sw_rsp_data        (slice_rsp_data[639:512]),
        .sw_rsp_tag         (slice_rsp_tag[19:16]),
        .sw_rsp_last        (slice_rsp_last[4])
    );

    // Slice 5
    zc_slice u_slice_5 (
        .clk                (core_clk),
        .rst_n              (branch_reset_n[5]),
        .slice_id           (3'd5),
        .scan_en            (scan_en),
        .scan_in            ({slice_scan_out[22:20], scan_in[5]}),
        .scan_out           (slice_scan_out[23:20]),
        .rop_ev_valid       (rop5_ev_valid),
        .rop_ev_ready       (rop5_ev_ready),
        .rop_ev_data        (rop5_ev_data),
        .rop_ev_tile        (rop5_ev_tile),
        .rop_ev_cfg         (rop5_ev_cfg),
        .rop_ev_last        (rop5_ev_last),
        .rop_fill_req_valid (rop5_fill_req_valid),
        .rop_fill_req_ready (rop5_fill_req_ready),
        .rop_fill_req_tile  (rop5_fill_req_tile),
        .rop_fill_req_kind  (rop5_fill_req_kind),
        .rop_fill_req_tag   (rop5_fill_req_tag),
        .rop_fill_valid     (rop5_fill_valid),
        .rop_fill_ready     (rop5_fill_ready),
        .rop_fill_data      (rop5_fill_data),
        .rop_fill_kind      (rop5_fill_kind),
        .rop_fill_tag       (rop5_fill_tag),
        .rop_fill_last      (rop5_fill_last),
        .sw_wr_valid        (slice_wr_valid[5]),
        .sw_wr_ready        (slice_wr_ready[5]),
        .sw_wr_data         (slice_wr_data[767:640]),
        .sw_wr_addr         (slice_wr_addr[167:140]),
        .sw_wr_last         (slice_wr_last[5]),
        .sw_wr_done         (slice_wr_done[47:40]),
        .interleave         (core_interleave),
        .sw_rd_valid        (slice_rd_valid[5]),
        .sw_rd_ready        (slice_rd_ready[5]),
        .sw_rd_addr         (slice_rd_addr[167:140]),
        .sw_rd_tag          (slice_rd_tag[23:20]),
        .sw_rsp_valid       (slice_rsp_valid[5]),
        .sw_rsp_ready       (slice_rsp_ready[5]),
        .sw_rsp_data        (slice_rsp_data[767:640]),
        .sw_rsp_tag         (slice_rsp_tag[23:20]),
        .sw_rsp_last        (slice_rsp_last[5])
    );

    // Slice 6
    zc_slice u_slice_6 (
        .clk                (core_clk),
        .rst_n              (branch_reset_n[6]),
        .slice_id           (3'd6),
        .scan_en            (scan_en),
        .scan_in            ({slice_scan_out[26:24], scan_in[6]}),
        .scan_out           (slice_scan_out[27:24]),
        .rop_ev_valid       (rop6_ev_valid),
        .rop_ev_ready       (rop6_ev_ready),
        .rop_ev_data        (rop6_ev_data),
        .rop_ev_tile        (rop6_ev_tile),
        .rop_ev_cfg         (rop6_ev_cfg),
        .rop_ev_last        (rop6_ev_last),
        .rop_fill_req_valid (rop6_fill_req_valid),
        .rop_fill_req_ready (rop6_fill_req_ready),
        .rop_fill_req_tile  (rop6_fill_req_tile),
        .rop_fill_req_kind  (rop6_fill_req_kind),
        .rop_fill_req_tag   (rop6_fill_req_tag),
        .rop_fill_valid     (rop6_fill_valid),
        .rop_fill_ready     (rop6_fill_ready),
        .rop_fill_data      (rop6_fill_data),
        .rop_fill_kind      (rop6_fill_kind),
        .rop_fill_tag       (rop6_fill_tag),
        .rop_fill_last      (rop6_fill_last),
        .sw_wr_valid        (slice_wr_valid[6]),
        .sw_wr_ready        (slice_wr_ready[6]),
        .sw_wr_data         (slice_wr_data[895:768]),
        .sw_wr_addr         (slice_wr_addr[195:168]),
        .sw_wr_last         (slice_wr_last[6]),
        .sw_wr_done         (slice_wr_done[55:48]),
        .interleave         (core_interleave),
        .sw_rd_valid        (slice_rd_valid[6]),
        .sw_rd_ready        (slice_rd_ready[6]),
        .sw_rd_addr         (slice_rd_addr[195:168]),
        .sw_rd_tag          (slice_rd_tag[27:24]),
        .sw_rsp_valid       (slice_rsp_valid[6]),
        .sw_rsp_ready       (slice_rsp_ready[6]),
        .sw_rsp_data        (slice_rsp_data[895:768]),
        .sw_rsp_tag         (slice_rsp_tag[27:24]),
        .sw_rsp_last        (slice_rsp_last[6])
    );

    // Slice 7
    zc_slice u_slice_7 (
        .clk                (core_clk),
        .rst_n              (branch_reset_n[7]),
        .slice_id           (3'd7),
        .scan_en            (scan_en),
        .scan_in            ({slice_scan_out[30:28], scan_in[7]}),
        .scan_out           (slice_scan_out[31:28]),
        .rop_ev_valid       (rop7_ev_valid),
        .rop_ev_ready       (rop7_ev_ready),
        .rop_ev_data        (rop7_ev_data),
        .rop_ev_tile        (rop7_ev_tile),
        .rop_ev_cfg         (rop7_ev_cfg),
        .rop_ev_last        (rop7_ev_last),
        .rop_fill_req_valid (rop7_fill_req_valid),
        .rop_fill_req_ready (rop7_fill_req_ready),
        .rop_fill_req_tile  (rop7_fill_req_tile),
        .rop_fill_req_kind  (rop7_fill_req_kind),
        .rop_fill_req_tag   (rop7_fill_req_tag),
        .rop_fill_valid     (rop7_fill_valid),
        .rop_fill_ready     (rop7_fill_ready),
        .rop_fill_data      (rop7_fill_data),
        .rop_fill_kind      (rop7_fill_kind),
        .rop_fill_tag       (rop7_fill_tag),
        .rop_fill_last      (rop7_fill_last),
        .sw_wr_valid        (slice_wr_valid[7]),
        .sw_wr_ready        (slice_wr_ready[7]),
        .sw_wr_data         (slice_wr_data[1023:896]),
        .sw_wr_addr         (slice_wr_addr[223:196]),
        .sw_wr_last         (slice_wr_last[7]),
        .sw_wr_done         (slice_wr_done[63:56]),
        .interleave         (core_interleave),
        .sw_rd_valid        (slice_rd_valid[7]),
        .sw_rd_ready        (slice_rd_ready[7]),
        .sw_rd_addr         (slice_rd_addr[223:196]),
        .sw_rd_tag          (slice_rd_tag[31:28]),
        .sw_rsp_valid       (slice_rsp_valid[7]),
        .sw_rsp_ready       (slice_rsp_ready[7]),
        .sw_rsp_data        (slice_rsp_data[1023:896]),
        .sw_rsp_tag         (slice_rsp_tag[31:28]),
        .sw_rsp_last        (slice_rsp_last[7])
    );

    // Top scan outputs
    assign scan_out[0] = slice_scan_out[3];
    assign scan_out[1] = slice_scan_out[7];
    assign scan_out[2] = slice_scan_out[11];
    assign scan_out[3] = slice_scan_out[15];
    assign scan_out[4] = slice_scan_out[19];
    assign scan_out[5] = slice_scan_out[23];
    assign scan_out[6] = slice_scan_out[27];
    assign scan_out[7] = slice_scan_out[31];

endmodule

// Compression slice

module zc_slice #(
    parameter LANES = 32
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [2:0]   slice_id,
    input  wire         scan_en,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out,

    input  wire         rop_ev_valid,
    output wire         rop_ev_ready,
    input  wire [255:0] rop_ev_data,
    input  wire [12:0]  rop_ev_tile,
    input  wire         rop_ev_cfg,
    input  wire         rop_ev_last,

    input  wire         rop_fill_req_valid,
    output wire         rop_fill_req_ready,
    input  wire [12:0]  rop_fill_req_tile,
    input  wire         rop_fill_req_kind,
    input  wire [3:0]   rop_fill_req_tag,

    output wire         rop_fill_valid,
    input  wire         rop_fill_ready,
    output wire [255:0] rop_fill_data,
    output wire         rop_fill_kind,
    output wire [3:0]   rop_fill_tag,
    output wire         rop_fill_last,

    output wire         sw_wr_valid,
    input  wire         sw_wr_ready,
    output wire [127:0] sw_wr_data,
    output wire [27:0]  sw_wr_addr,
    output wire         sw_wr_last,
    input  wire [7:0]   sw_wr_done,
    input  wire [1:0]   interleave,

    output wire         sw_rd_valid,
    input  wire         sw_rd_ready,
    output wire [27:0]  sw_rd_addr,
    output wire [3:0]   sw_rd_tag,

    input  wire         sw_rsp_valid,
    output wire         sw_rsp_ready,
    input  wire [127:0] sw_rsp_data,
    input  wire [3:0]   sw_rsp_tag,
    input  wire         sw_rsp_last
);

    // Scan chains are stitched after synthesis
    assign scan_out = 4'd0;
    wire scan_in_unused = ^scan_in;

    reg [2:0] slice_id_q;
    reg [1:0] interleave_q;

    always @(posedge clk) begin
        slice_id_q <= slice_id;
        interleave_q <= interleave;
    end

    // Register the reset at the pin
    // Every unit and every ready gate takes this copy, so rst_n ends at one
    // register and reaches no output in the cycle it changes.
    reg reset_pin_n;

    always @(posedge clk) begin
        reset_pin_n <= rst_n;
    end

    // Eviction input and configuration
    wire         beat_valid;
    wire         beat_ready;
    wire [255:0] beat_data;
    wire [2:0]   beat_index;
    wire [12:0]  beat_tile;
    wire         evq_empty;
    wire         evq_full;
    wire         fill_lookups_pending;
    wire [27:0]  cfg_base;
    wire         cfg_compress;
    wire         sweep_start;
    wire         sweep_busy;
    wire         fill_hold;
    wire [12:0]  evq_probe_tile;
    wire         input_probe_hit;
    wire         queue_probe_hit;
    wire         evq_probe_hit = input_probe_hit | queue_probe_hit;

    zc_ev_input u_ev_input (
        .clk                  (clk),
        .rst_n                (reset_pin_n),
        .sweep_busy           (sweep_busy),
        .rop_ev_valid         (rop_ev_valid),
        .rop_ev_ready         (rop_ev_ready),
        .rop_ev_data          (rop_ev_data),
        .rop_ev_tile          (rop_ev_tile),
        .rop_ev_cfg           (rop_ev_cfg),
        .rop_ev_last          (rop_ev_last),
        .beat_valid           (beat_valid),
        .beat_ready           (beat_ready),
        .beat_data            (beat_data),
        .beat_index           (beat_index),
        .beat_tile            (beat_tile),
        .evq_empty            (evq_empty),
        .fill_lookups_pending (fill_lookups_pending),
        .cfg_base             (cfg_base),
        .cfg_compress         (cfg_compress),
        .sweep_start          (sweep_start),
        .fill_hold            (fill_hold),
        .probe_tile           (evq_probe_tile),
        .probe_hit            (input_probe_hit)
    );

    // Staging and loader
    wire         evq_push;
    wire [12:0]  evq_push_tile;
    wire         load_valid;
    wire         load_ready;
    wire [255:0] load_data;
    wire [2:0]   load_beat;
    wire [12:0]  load_tile;
    wire         load_raw;

    zc_ev_staging u_ev_staging (
        .clk           (clk),
        .rst_n         (reset_pin_n),
        .scan_en       (scan_en),
        .beat_valid    (beat_valid),
        .beat_ready    (beat_ready),
        .beat_data     (beat_data),
        .beat_index    (beat_index),
        .beat_tile     (beat_tile),
        .evq_full      (evq_full),
        .evq_push      (evq_push),
        .evq_push_tile (evq_push_tile),
        .cfg_compress  (cfg_compress),
        .load_valid    (load_valid),
        .load_ready    (load_ready),
        .load_data     (load_data),
        .load_beat     (load_beat),
        .load_tile     (load_tile),
        .load_raw      (load_raw)
    );

    // Plane fitter
    wire          fit_valid;
    wire          fit_ready;
    wire [12:0]   fit_tile;
    wire          fit_raw;
    wire [1:0]    fit_planes;
    wire [1:0]    fit_width;
    wire [295:0]  fit_coef;
    wire [127:0]  fit_index;
    wire [255:0]  fit_residual;
    wire [1535:0] fit_data;

    zc_fitter #(
        .LANES (LANES)
    ) u_fitter (
        .clk          (clk),
        .rst_n        (reset_pin_n),
        .scan_en      (scan_en),
        .load_valid   (load_valid),
        .load_ready   (load_ready),
        .load_data    (load_data),
        .load_beat    (load_beat),
        .load_tile    (load_tile),
        .load_raw     (load_raw),
        .out_valid    (fit_valid),
        .out_ready    (fit_ready),
        .out_tile     (fit_tile),
        .out_raw      (fit_raw),
        .out_planes   (fit_planes),
        .out_width    (fit_width),
        .out_coef     (fit_coef),
        .out_index    (fit_index),
        .out_residual (fit_residual),
        .out_data     (fit_data)
    );

    // Packer and sector writes
    wire [12:0] rdq_probe_tile;
    wire        rdq_probe_hit;
    wire        pack_valid;
    wire [1:0]  pack_code;
    wire        sw_wr_tile_last;

    zc_packer u_packer (
        .clk             (clk),
        .rst_n           (reset_pin_n),
        .out_valid       (fit_valid),
        .out_ready       (fit_ready),
        .out_tile        (fit_tile),
        .out_raw         (fit_raw),
        .out_planes      (fit_planes),
        .out_width       (fit_width),
        .out_coef        (fit_coef),
        .out_index       (fit_index),
        .out_residual    (fit_residual),
        .out_data        (fit_data),
        .cfg_base        (cfg_base),
        .slice_id        (slice_id_q),
        .rdq_probe_tile  (rdq_probe_tile),
        .rdq_probe_hit   (rdq_probe_hit),
        .sw_wr_valid     (sw_wr_valid),
        .sw_wr_ready     (sw_wr_ready),
        .sw_wr_data      (sw_wr_data),
        .sw_wr_addr      (sw_wr_addr),
        .sw_wr_last      (sw_wr_last),
        .sw_wr_tile_last (sw_wr_tile_last),
        .pack_valid      (pack_valid),
        .pack_code       (pack_code)
    );

    // Write completions per L2 port
    wire [5:0] pack_sequence;
    wire [9:0] pack_target = {4'd0, pack_sequence};
    wire [9:0] update_target;
    wire       update_reached;
    wire       update_target_unused = ^update_target[9:6];

    zc_wr_tracker u_wr_tracker (
        .clk             (clk),
        .rst_n           (reset_pin_n),
        .interleave      (interleave_q),
        .sw_wr_done      (sw_wr_done),
        .write_valid     (sw_wr_valid & sw_wr_ready & sw_wr_last),
        .write_address   (sw_wr_addr[11:0]),
        .write_tile_last (sw_wr_tile_last),
        .load_valid      (pack_valid),
        .load_sequence   (pack_sequence),
        .check_sequence  (update_target[5:0]),
        .check_reached   (update_reached)
    );

    // Eviction queue
    wire        upd_valid;
    wire        upd_ready;
    wire [12:0] upd_tile;
    wire [3:0]  upd_code;
    wire        upd_done;

    zc_ev_queue u_ev_queue (
        .clk            (clk),
        .rst_n          (reset_pin_n),
        .push           (evq_push),
        .push_tile      (evq_push_tile),
        .full           (evq_full),
        .empty          (evq_empty),
        .probe_tile     (evq_probe_tile),
        .probe_hit      (queue_probe_hit),
        .pack_valid     (pack_valid),
        .pack_code      (pack_code),
        .pack_target    (pack_target),
        .update_target  (update_target),
        .update_reached (update_reached),
        .upd_valid      (upd_valid),
        .upd_ready      (upd_ready),
        .upd_tile       (upd_tile),
        .upd_code       (upd_code),
        .upd_done       (upd_done)
    );

    // Size table
    wire        lk_valid;
    wire        lk_ready;
    wire [12:0] lk_tile;
    wire        lk_rsp_valid;
    wire [3:0]  lk_rsp_code;

    zc_size_table u_size_table (
        .clk          (clk),
        .rst_n        (reset_pin_n),
        .sweep_start  (sweep_start),
        .sweep_busy   (sweep_busy),
        .upd_valid    (upd_valid),
        .upd_ready    (upd_ready),
        .upd_tile     (upd_tile),
        .upd_code     (upd_code),
        .upd_done     (upd_done),
        .lk_valid     (lk_valid),
        .lk_ready     (lk_ready),
        .lk_tile      (lk_tile),
        .lk_rsp_valid (lk_rsp_valid),
        .lk_rsp_code  (lk_rsp_code)
    );

    // Fill side
    wire fill_request_ready;
    wire fill_response_ready;

    zc_fill_path u_fill (
        .clk                  (clk),
        .rst_n                (reset_pin_n),
        .scan_en              (scan_en),
        .slice_id             (slice_id),
        .cfg_base             (cfg_base),
        .fill_hold            (fill_hold),
        .fill_lookups_pending (fill_lookups_pending),
        .evq_probe_tile       (evq_probe_tile),
        .evq_probe_hit        (evq_probe_hit),
        .lk_valid             (lk_valid),
        .lk_ready             (lk_ready),
        .lk_tile              (lk_tile),
        .lk_rsp_valid         (lk_rsp_valid),
        .lk_rsp_code          (lk_rsp_code),
        .rdq_probe_tile       (rdq_probe_tile),
        .rdq_probe_hit        (rdq_probe_hit),
        .sweep_busy           (sweep_busy),
        .rop_fill_req_valid   (rop_fill_req_valid),
        .rop_fill_req_ready   (fill_request_ready),
        .rop_fill_req_tile    (rop_fill_req_tile),
        .rop_fill_req_kind    (rop_fill_req_kind),
        .rop_fill_req_tag     (rop_fill_req_tag),
        .rop_fill_valid       (rop_fill_valid),
        .rop_fill_ready       (rop_fill_ready),
        .rop_fill_data        (rop_fill_data),
        .rop_fill_kind        (rop_fill_kind),
        .rop_fill_tag         (rop_fill_tag),
        .rop_fill_last        (rop_fill_last),
        .sw_rd_valid          (sw_rd_valid),
        .sw_rd_ready          (sw_rd_ready),
        .sw_rd_addr           (sw_rd_addr),
        .sw_rd_tag            (sw_rd_tag),
        .sw_rsp_valid         (sw_rsp_valid),
        .sw_rsp_ready         (fill_response_ready),
        .sw_rsp_data          (sw_rsp_data),
        .sw_rsp_tag           (sw_rsp_tag),
        .sw_rsp_last          (sw_rsp_last)
    );

    // Fill ready outputs, closed in reset, during a sweep and while a packet waits
    assign rop_fill_req_ready = fill_request_ready & reset_pin_n & ~sweep_busy & ~fill_hold;
    assign sw_rsp_ready = fill_response_ready & reset_pin_n & ~sweep_busy;

endmodule

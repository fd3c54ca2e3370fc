// Slice fill path

module zc_fill_path (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [2:0]   slice_id,
    input  wire [27:0]  cfg_base,
    input  wire         fill_hold,
    output wire         fill_lookups_pending,

    output wire [12:0]  evq_probe_tile,
    input  wire         evq_probe_hit,

    output wire         lk_valid,
    input  wire         lk_ready,
    output wire [12:0]  lk_tile,
    input  wire         lk_rsp_valid,
    input  wire [3:0]   lk_rsp_code,

    input  wire [12:0]  rdq_probe_tile,
    output wire         rdq_probe_hit,

    input  wire         sweep_busy,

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

    wire [15:0]  reserve_mask;
    wire         sector_done;
    wire [3:0]   sector_done_tag;
    wire [2:0]   entries_freed;
    wire         tile_sent;
    wire [15:0]  full;
    wire [3:0]   read_entry;
    wire [255:0] read_data;

    wire         head_valid;
    wire [3:0]   head_first;
    wire [3:0]   head_code;
    wire         head_kind;
    wire [3:0]   head_tag;
    wire         head_pop;

    wire         tile_ready;
    wire         tile_raw;
    wire [3:0]   tile_first;
    wire         tile_kind;
    wire [3:0]   tile_tag;
    wire [683:0] stream;
    wire         tile_take;
    wire         space_ok;

    wire         raw_busy;
    wire         raw_read_valid;
    wire [3:0]   raw_read_entry;
    wire         beat_valid;
    wire [255:0] beat_data;

    // Requests, lookups and reads
    zc_fill_request u_request (
        .clk                  (clk),
        .rst_n                (rst_n),
        .slice_id             (slice_id),
        .cfg_base             (cfg_base),
        .fill_hold            (fill_hold),
        .sweep_busy           (sweep_busy),
        .fill_lookups_pending (fill_lookups_pending),
        .rop_fill_req_valid   (rop_fill_req_valid),
        .rop_fill_req_ready   (rop_fill_req_ready),
        .rop_fill_req_tile    (rop_fill_req_tile),
        .rop_fill_req_kind    (rop_fill_req_kind),
        .rop_fill_req_tag     (rop_fill_req_tag),
        .evq_probe_tile       (evq_probe_tile),
        .evq_probe_hit        (evq_probe_hit),
        .lk_valid             (lk_valid),
        .lk_ready             (lk_ready),
        .lk_tile              (lk_tile),
        .lk_rsp_valid         (lk_rsp_valid),
        .lk_rsp_code          (lk_rsp_code),
        .rdq_probe_tile       (rdq_probe_tile),
        .rdq_probe_hit        (rdq_probe_hit),
        .sw_rd_valid          (sw_rd_valid),
        .sw_rd_ready          (sw_rd_ready),
        .sw_rd_addr           (sw_rd_addr),
        .sw_rd_tag            (sw_rd_tag),
        .reserve_mask         (reserve_mask),
        .sector_done          (sector_done),
        .sector_done_tag      (sector_done_tag),
        .entries_freed        (entries_freed),
        .tile_sent            (tile_sent),
        .head_valid           (head_valid),
        .head_first           (head_first),
        .head_code            (head_code),
        .head_kind            (head_kind),
        .head_tag             (head_tag),
        .head_pop             (head_pop)
    );

    // Sector buffer
    zc_sector_buffer u_sectors (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .sweep_busy      (sweep_busy),
        .sw_rsp_valid    (sw_rsp_valid),
        .sw_rsp_ready    (sw_rsp_ready),
        .sw_rsp_data     (sw_rsp_data),
        .sw_rsp_tag      (sw_rsp_tag),
        .sw_rsp_last     (sw_rsp_last),
        .reserve_mask    (reserve_mask),
        .full            (full),
        .sector_done     (sector_done),
        .sector_done_tag (sector_done_tag),
        .read_entry      (read_entry),
        .read_data       (read_data)
    );

    // Stream gather
    zc_fill_gather u_gather (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .head_valid     (head_valid),
        .head_first     (head_first),
        .head_code      (head_code),
        .head_kind      (head_kind),
        .head_tag       (head_tag),
        .head_pop       (head_pop),
        .full            (full),
        .sector_done     (sector_done),
        .sector_done_tag (sector_done_tag),
        .read_entry     (read_entry),
        .read_data      (read_data),
        .raw_busy       (raw_busy),
        .raw_read_valid (raw_read_valid),
        .raw_read_entry (raw_read_entry),
        .entries_freed  (entries_freed),
        .tile_ready     (tile_ready),
        .tile_raw       (tile_raw),
        .tile_first     (tile_first),
        .tile_kind      (tile_kind),
        .tile_tag       (tile_tag),
        .stream         (stream),
        .tile_take      (tile_take)
    );

    // Decoder
    zc_decoder u_decoder (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .tile_ready     (tile_ready),
        .tile_raw       (tile_raw),
        .tile_first     (tile_first),
        .stream         (stream),
        .space_ok       (space_ok),
        .tile_take      (tile_take),
        .raw_busy       (raw_busy),
        .raw_read_valid (raw_read_valid),
        .raw_read_entry (raw_read_entry),
        .read_data      (read_data),
        .beat_valid     (beat_valid),
        .beat_data      (beat_data)
    );

    // Staging and output
    zc_fill_staging u_staging (
        .clk            (clk),
        .rst_n          (rst_n),
        .tile_start     (tile_take),
        .tile_kind      (tile_kind),
        .tile_tag       (tile_tag),
        .space_ok       (space_ok),
        .tile_sent      (tile_sent),
        .beat_valid     (beat_valid),
        .beat_data      (beat_data),
        .rop_fill_valid (rop_fill_valid),
        .rop_fill_ready (rop_fill_ready),
        .rop_fill_data  (rop_fill_data),
        .rop_fill_kind  (rop_fill_kind),
        .rop_fill_tag   (rop_fill_tag),
        .rop_fill_last  (rop_fill_last)
    );

endmodule

// Eviction side testbench

module zc_evict_tb;

    localparam [2:0] SLICE = 3'd5;
    localparam integer SWEEP_CYCLES = 256;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #5 clk = ~clk;

    // Eviction port and switch side
    reg          rop_ev_valid = 1'b0;
    wire         rop_ev_ready;
    reg  [255:0] rop_ev_data = 256'd0;
    reg  [12:0]  rop_ev_tile = 13'd0;
    reg          rop_ev_cfg = 1'b0;
    reg          rop_ev_last = 1'b0;
    wire         sw_wr_valid;
    reg          sw_wr_ready = 1'b1;
    wire [127:0] sw_wr_data;
    wire [27:0]  sw_wr_addr;
    wire         sw_wr_last;
    reg  [7:0]   sw_wr_done = 8'd0;
    reg  [1:0]   interleave = 2'd0;

    // Fill side, driven by the bench
    reg          fill_pending = 1'b0;
    reg  [12:0]  fill_probe_tile = 13'd0;
    reg          fill_lk_valid = 1'b0;
    reg  [12:0]  fill_lk_tile = 13'd0;
    reg          rdq_block = 1'b0;
    reg  [12:0]  rdq_block_tile = 13'd0;
    wire [12:0]  rdq_probe_tile;
    wire         rdq_probe_hit = rdq_block & (rdq_probe_tile == rdq_block_tile);

    // Eviction side, wired as in the slice
    wire         beat_valid;
    wire         beat_ready;
    wire [255:0] beat_data;
    wire [2:0]   beat_index;
    wire [12:0]  beat_tile;
    wire         evq_empty;
    wire         evq_full;
    wire [27:0]  cfg_base;
    wire         cfg_compress;
    wire         sweep_start;
    wire         sweep_busy;
    wire         fill_hold;
    wire         input_probe_hit;
    wire         queue_probe_hit;
    wire         evq_probe_hit = input_probe_hit | queue_probe_hit;
    wire         evq_push;
    wire [12:0]  evq_push_tile;
    wire         load_valid;
    wire         load_ready;
    wire [255:0] load_data;
    wire [2:0]   load_beat;
    wire [12:0]  load_tile;
    wire         load_raw;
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
    wire         pack_valid;
    wire [1:0]   pack_code;
    wire         sw_wr_tile_last;
    wire [5:0]   pack_sequence;
    wire [9:0]   pack_target = {4'd0, pack_sequence};
    wire [9:0]   update_target;
    wire         update_reached;
    wire         upd_valid;
    wire         upd_ready;
    wire [12:0]  upd_tile;
    wire [3:0]   upd_code;
    wire         upd_done;
    wire         lk_ready;
    wire         lk_rsp_valid;
    wire [3:0]   lk_rsp_code;

    zc_ev_input u_ev_input (
        .clk (clk), .rst_n (rst_n), .sweep_busy (sweep_busy),
        .rop_ev_valid (rop_ev_valid), .rop_ev_ready (rop_ev_ready), .rop_ev_data (rop_ev_data),
        .rop_ev_tile (rop_ev_tile), .rop_ev_cfg (rop_ev_cfg), .rop_ev_last (rop_ev_last),
        .beat_valid (beat_valid), .beat_ready (beat_ready), .beat_data (beat_data),
        .beat_index (beat_index), .beat_tile (beat_tile),
        .evq_empty (evq_empty), .fill_lookups_pending (fill_pending),
        .cfg_base (cfg_base), .cfg_compress (cfg_compress), .sweep_start (sweep_start), .fill_hold (fill_hold),
        .probe_tile (fill_probe_tile), .probe_hit (input_probe_hit)
    );

    zc_ev_staging u_ev_staging (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
        .beat_valid (beat_valid), .beat_ready (beat_ready), .beat_data (beat_data),
        .beat_index (beat_index), .beat_tile (beat_tile),
        .evq_full (evq_full), .evq_push (evq_push), .evq_push_tile (evq_push_tile),
        .cfg_compress (cfg_compress),
        .load_valid (load_valid), .load_ready (load_ready), .load_data (load_data),
        .load_beat (load_beat), .load_tile (load_tile), .load_raw (load_raw)
    );

    zc_fitter #(.LANES(32)) u_fitter (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
        .load_valid (load_valid), .load_ready (load_ready), .load_data (load_data),
        .load_beat (load_beat), .load_tile (load_tile), .load_raw (load_raw),
        .out_valid (fit_valid), .out_ready (fit_ready), .out_tile (fit_tile), .out_raw (fit_raw),
        .out_planes (fit_planes), .out_width (fit_width), .out_coef (fit_coef), .out_index (fit_index),
        .out_residual (fit_residual), .out_data (fit_data)
    );

    zc_packer u_packer (
        .clk (clk), .rst_n (rst_n),
        .out_valid (fit_valid), .out_ready (fit_ready), .out_tile (fit_tile), .out_raw (fit_raw),
        .out_planes (fit_planes), .out_width (fit_width), .out_coef (fit_coef), .out_index (fit_index),
        .out_residual (fit_residual), .out_data (fit_data),
        .cfg_base (cfg_base), .slice_id (SLICE),
        .rdq_probe_tile (rdq_probe_tile), .rdq_probe_hit (rdq_probe_hit),
        .sw_wr_valid (sw_wr_valid), .sw_wr_ready (sw_wr_ready), .sw_wr_data (sw_wr_data),
        .sw_wr_addr (sw_wr_addr), .sw_wr_last (sw_wr_last), .sw_wr_tile_last (sw_wr_tile_last),
        .pack_valid (pack_valid), .pack_code (pack_code)
    );

    zc_wr_tracker u_wr_tracker (
        .clk (clk), .rst_n (rst_n), .interleave (interleave), .sw_wr_done (sw_wr_done),
        .write_valid (sw_wr_valid & sw_wr_ready & sw_wr_last), .write_address (sw_wr_addr[11:0]),
        .write_tile_last (sw_wr_tile_last),
        .load_valid (pack_valid), .load_sequence (pack_sequence),
        .check_sequence (update_target[5:0]), .check_reached (update_reached)
    );

    zc_ev_queue u_ev_queue (
        .clk (clk), .rst_n (rst_n),
        .push (evq_push), .push_tile (evq_push_tile), .full (evq_full), .empty (evq_empty),
        .probe_tile (fill_probe_tile), .probe_hit (queue_probe_hit),
        .pack_valid (pack_valid), .pack_code (pack_code), .pack_target (pack_target),
        .update_target (update_target), .update_reached (update_reached),
        .upd_valid (upd_valid), .upd_ready (upd_ready), .upd_tile (upd_tile), .upd_code (upd_code),
        .upd_done (upd_done)
    );

    zc_size_table u_size_table (
        .clk (clk), .rst_n (rst_n), .sweep_start (sweep_start), .sweep_busy (sweep_busy),
        .upd_valid (upd_valid), .upd_ready (upd_ready), .upd_tile (upd_tile), .upd_code (upd_code),
        .upd_done (upd_done),
        .lk_valid (fill_lk_valid), .lk_ready (lk_ready), .lk_tile (fill_lk_tile),
        .lk_rsp_valid (lk_rsp_valid), .lk_rsp_code (lk_rsp_code)
    );

    // Case sets
    reg [1535:0] tiles_workload [0:255];
    reg [775:0]  expect_workload [0:255];
    reg [1535:0] tiles_mixed [0:255];
    reg [775:0]  expect_mixed [0:255];
    reg [1535:0] tiles_edge [0:255];
    reg [775:0]  expect_edge [0:255];

    integer errors = 0;
    longint cycle = 0;

    always @(posedge clk) cycle <= cycle + 1;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) $display("[%0d] ERROR %s", cycle, message);
    endtask

    // Configuration in force for the next queued item
    reg [27:0] model_base = 28'd0;
    reg        model_compress = 1'b1;

    // One queued eviction and what it must write
    typedef struct {
        bit          packet;
        bit [12:0]   tile;
        bit [1535:0] data;
        bit [27:0]   base;
        bit          compress;
        int          code;
        int          sectors;
        bit [1535:0] image;
        bit [27:0]   first_sector;
        int          id;
    } item_t;

    item_t send_queue[$];
    item_t expect_queue[$];
    item_t evictions[int];
    int    eviction_count = 0;
    int    final_code[int];
    int    table_model[int];
    int    queued_count[int];
    int    settled[$];

    function automatic bit [27:0] sector_base(input bit [27:0] base, input bit [12:0] tile);
        bit [15:0] global_tile;
        global_tile = {tile, SLICE};
        sector_base = base + 28'(6 * int'(global_tile));
    endfunction

    task automatic queue_tile(input bit [12:0] tile, input bit [1535:0] data, input bit [775:0] expected);
        item_t item;
        item.packet = 1'b0;
        item.tile = tile;
        item.data = data;
        item.base = model_base;
        item.compress = model_compress;
        item.id = eviction_count;
        if (model_compress && expected[775:772] != 4'd0) begin
            item.code = int'(expected[775:772]);
            item.sectors = item.code;
            item.image = {768'd0, expected[767:0]};
        end else begin
            item.code = 0;
            item.sectors = 6;
            item.image = data;
        end
        item.first_sector = sector_base(model_base, tile);
        evictions[eviction_count] = item;
        eviction_count++;
        send_queue.push_back(item);
        expect_queue.push_back(item);
        final_code[int'(tile)] = item.code;
        queued_count[int'(tile)] = (queued_count.exists(int'(tile)) ? queued_count[int'(tile)] : 0) + 1;
    endtask

    task automatic queue_packet(input bit [27:0] base, input bit compress);
        item_t item;
        item.packet = 1'b1;
        item.base = base;
        item.compress = compress;
        item.data = '0;
        item.data[27:0] = base;
        item.data[32] = compress;
        send_queue.push_back(item);
        if (base != model_base) begin
            final_code.delete();
            table_model.delete();
            settled.delete();
        end
        model_base = base;
        model_compress = compress;
    endtask

    // Eviction port driver
    int ev_gap_percent = 0;
    int send_beat = 0;
    bit sending = 0;
    item_t current;
    longint first_accept_cycle = -1;
    longint last_accept_cycle = -1;
    int packets_accepted = 0;
    longint packet_accept_cycle = -1;

    always @(posedge clk) begin
        bit open;
        open = !rop_ev_valid;
        if (rop_ev_valid && rop_ev_ready) begin
            if (first_accept_cycle < 0) first_accept_cycle = cycle;
            last_accept_cycle = cycle;
            open = 1;
            if (current.packet) begin
                packets_accepted++;
                packet_accept_cycle = cycle;
                sending = 0;
            end else if (send_beat == 5) begin
                sending = 0;
            end else begin
                send_beat++;
            end
        end
        if (rst_n && open) begin
            rop_ev_valid <= 1'b0;
            if (!sending && send_queue.size() > 0) begin
                current = send_queue.pop_front();
                sending = 1;
                send_beat = 0;
            end
            if (sending && $urandom_range(99) >= ev_gap_percent) begin
                rop_ev_valid <= 1'b1;
                rop_ev_cfg <= current.packet;
                rop_ev_last <= current.packet || (send_beat == 5);
                rop_ev_tile <= current.packet ? 13'h1fff : current.tile;
                rop_ev_data <= current.packet ? current.data[255:0] : current.data[256*send_beat +: 256];
            end
        end
    end

    // Eviction queue membership model and probe check
    int in_queue[int];
    int probe_checks = 0;
    int probe_hits = 0;
    bit probe_enable = 1;
    int updates_seen = 0;
    int beats_seen = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            // Check the probe answer of the cycle now ending
            bit expected_hit;
            expected_hit = in_queue.exists(int'(fill_probe_tile)) && in_queue[int'(fill_probe_tile)] > 0;
            if (probe_enable && !sweep_busy) begin
                probe_checks++;
                if (expected_hit) probe_hits++;
                if (evq_probe_hit !== expected_hit) begin
                    fail($sformatf("probe of tile %0d answered %0d, expected %0d", fill_probe_tile, evq_probe_hit, expected_hit));
                end
            end

            // Enter at the first beat, leave at the size-code write
            if (rop_ev_valid && rop_ev_ready && !rop_ev_cfg) begin
                if (beats_seen == 0) begin
                    in_queue[int'(rop_ev_tile)] = (in_queue.exists(int'(rop_ev_tile)) ? in_queue[int'(rop_ev_tile)] : 0) + 1;
                end
                beats_seen = (beats_seen == 5) ? 0 : beats_seen + 1;
            end
            if (u_size_table.upd_done) begin
                int tile;
                tile = int'(u_size_table.update_tile);
                in_queue[tile] = in_queue[tile] - 1;
                if (in_queue[tile] == 0) in_queue.delete(tile);
            end

            // Pick the next probe, mostly tiles in flight
            if (in_queue.size() > 0 && $urandom_range(3) != 0) begin
                int keys[$];
                keys.delete();
                foreach (in_queue[k]) keys.push_back(k);
                fill_probe_tile <= 13'(keys[$urandom_range(keys.size() - 1)]);
            end else begin
                fill_probe_tile <= 13'($urandom_range(8191));
            end
        end
    end

    // L2 port of a sector, as the switch routes it
    function automatic int l2_port(input bit [27:0] address);
        bit [2:0] port;
        case (interleave)
            2'd0: port = address[2:0];
            2'd1: port = address[5:3];
            2'd2: port = address[2:0] ^ address[5:3];
            default: port = address[2:0] ^ address[5:3] ^ address[8:6] ^ address[11:9];
        endcase
        l2_port = int'(port);
    endfunction

    // Sector write checker and L2 completion model
    int   write_index = 0;
    int   write_sector = 0;
    int   write_beat = 0;
    int   sectors_written = 0;
    int   wr_stall_percent = 0;
    int   done_delay_max = 12;
    int   done_in_order = 0;
    longint first_write_cycle = -1;
    longint last_write_cycle = -1;
    int   write_idle_cycles = 0;

    // Writes waiting at each L2 port, oldest first
    longint port_due[8][$];
    int     port_eviction[8][$];
    int     port_write[8][$];
    int     port_latency[8];
    int     done_owner[8][$];
    int     write_count = 0;
    int     next_done_write = 0;

    // Per-port counts at the tile's last write, and the ports it used
    int     port_issued[8];
    int     tile_port_target[int][8];
    bit [7:0] tile_ports[int];

    always @(posedge clk) begin
        bit [7:0] bits;
        if (!rst_n) begin
            sw_wr_done <= 8'd0;
        end else begin
            if (first_write_cycle >= 0 && !sw_wr_valid && expect_queue.size() > 0) write_idle_cycles++;
            if (sw_wr_valid && sw_wr_ready) begin
                item_t item;
                if (first_write_cycle < 0) first_write_cycle = cycle;
                last_write_cycle = cycle;
                if (expect_queue.size() == 0) begin
                    fail("sector write with no eviction outstanding");
                end else begin
                    item = expect_queue[0];
                    if (write_sector == 0 && write_beat == 0 && rdq_block && item.tile == rdq_block_tile) begin
                        fail($sformatf("tile %0d written while a read of it is in flight", item.tile));
                    end
                    if (sw_wr_last !== (write_beat == 1)) fail("sw_wr_last on the wrong beat");
                    if (sw_wr_addr !== item.first_sector + 28'(write_sector)) begin
                        fail($sformatf("tile %0d sector %0d at %07h, expected %07h", item.tile, write_sector, sw_wr_addr, item.first_sector + 28'(write_sector)));
                    end
                    if (sw_wr_data !== item.image[256*write_sector + 128*write_beat +: 128]) begin
                        fail($sformatf("tile %0d sector %0d beat %0d data mismatch", item.tile, write_sector, write_beat));
                    end
                    if (write_beat == 1) begin
                        int port;
                        port = l2_port(sw_wr_addr);
                        port_due[port].push_back(cycle + longint'(port_latency[port]) + longint'($urandom_range(3)));
                        port_eviction[port].push_back(item.id);
                        port_write[port].push_back(write_count);
                        write_count++;
                        port_issued[port]++;
                        if (!tile_ports.exists(item.id)) tile_ports[item.id] = 8'd0;
                        tile_ports[item.id][port] = 1'b1;
                        sectors_written++;
                        write_beat = 0;
                        if (write_sector == item.sectors - 1) begin
                            for (int p = 0; p < 8; p++) tile_port_target[item.id][p] = port_issued[p];
                            write_sector = 0;
                            void'(expect_queue.pop_front());
                            write_index++;
                        end else begin
                            write_sector++;
                        end
                    end else begin
                        write_beat = 1;
                    end
                end
            end
            sw_wr_ready <= ($urandom_range(99) >= wr_stall_percent);

            // Give every port its own latency, drawn again from time to time
            if (cycle % 40 == 0) begin
                for (int p = 0; p < 8; p++) port_latency[p] = 1 + $urandom_range(done_delay_max);
            end

            // Complete due writes in order per port, or in issue order
            bits = 8'd0;
            for (int n = 0; n < 8; n++) begin
                int pick;
                pick = -1;
                for (int p = 0; p < 8; p++) begin
                    if (!bits[p] && port_due[p].size() > 0 && port_due[p][0] <= cycle) begin
                        if (!done_in_order || port_write[p][0] == next_done_write) pick = p;
                    end
                end
                if (pick >= 0) begin
                    bits[pick] = 1'b1;
                    void'(port_due[pick].pop_front());
                    done_owner[pick].push_back(port_eviction[pick].pop_front());
                    void'(port_write[pick].pop_front());
                    next_done_write++;
                end
            end
            sw_wr_done <= bits;
        end
    end

    // Completions on the pins, counted in the cycle the tracker samples them
    int done_reported[int];
    int port_done[8];

    // Size-code updates: order, code, and every write reported done first
    int update_index = 0;
    int accept_index = 0;
    int early_updates = 0;

    always @(posedge clk) begin
        if (rst_n && upd_valid && upd_ready) begin
            item_t item;
            int done;
            item = evictions[accept_index];
            done = done_reported.exists(item.id) ? done_reported[item.id] : 0;
            if (done != item.sectors) begin
                early_updates++;
                fail($sformatf("tile %0d size code issued with %0d of %0d writes done", item.tile, done, item.sectors));
            end else begin
                for (int p = 0; p < 8; p++) begin
                    if (tile_ports[item.id][p] && port_done[p] < tile_port_target[item.id][p]) begin
                        early_updates++;
                        fail($sformatf("tile %0d size code issued with an earlier write to port %0d not done", item.tile, p));
                    end
                end
            end
            tile_ports.delete(item.id);
            tile_port_target.delete(item.id);
            accept_index++;
        end
        if (rst_n) begin
            for (int p = 0; p < 8; p++) begin
                if (sw_wr_done[p]) begin
                    int id;
                    id = done_owner[p].pop_front();
                    done_reported[id] = (done_reported.exists(id) ? done_reported[id] : 0) + 1;
                    port_done[p]++;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (rst_n && u_size_table.upd_done) begin
            item_t item;
            item = evictions[update_index];
            updates_seen++;
            if (u_size_table.update_tile !== item.tile) begin
                fail($sformatf("size update for tile %0d, expected tile %0d", u_size_table.update_tile, item.tile));
            end
            if (int'(u_size_table.update_code) != item.code) begin
                fail($sformatf("tile %0d size code %0d, expected %0d", item.tile, u_size_table.update_code, item.code));
            end
            table_model[int'(item.tile)] = item.code;
            queued_count[int'(item.tile)]--;
            if (queued_count[int'(item.tile)] == 0) settled.push_back(int'(item.tile));
            update_index++;
        end
    end

    // Packed tile must match the queue entry that records it
    always @(posedge clk) begin
        if (rst_n && u_packer.pack_valid) begin
            if (u_ev_queue.entry_tile[u_ev_queue.pack_pointer] !== u_packer.stage_tile) begin
                fail($sformatf("packed tile %0d recorded against queue entry of tile %0d", u_packer.stage_tile,
                               u_ev_queue.entry_tile[u_ev_queue.pack_pointer]));
            end
        end
    end

    // Background lookups of settled tiles, often in a word being updated
    bit background = 0;
    int background_lookups = 0;

    initial begin
        int code;
        int tile;
        forever begin
            @(posedge clk);
            if (background && settled.size() > 0) begin
                tile = settled[$urandom_range(settled.size() - 1)];
                if (queued_count[tile] == 0) begin
                    lookup(13'(tile), code);
                    background_lookups++;
                    if (code != table_model[tile]) fail($sformatf("background lookup of tile %0d read %0d, expected %0d", tile, code, table_model[tile]));
                end
            end
        end
    end

    // Lookups through the size-table port
    task automatic lookup(input bit [12:0] tile, output int code);
        @(posedge clk);
        fill_lk_valid <= 1'b1;
        fill_lk_tile <= tile;
        @(posedge clk);
        while (!lk_ready) @(posedge clk);
        fill_lk_valid <= 1'b0;
        while (!lk_rsp_valid) @(posedge clk);
        code = int'(lk_rsp_code);
    endtask

    task automatic check_table(input string label);
        int checked = 0;
        int code;
        foreach (final_code[tile]) begin
            lookup(13'(tile), code);
            if (code != final_code[tile]) fail($sformatf("%s: tile %0d reads code %0d, expected %0d", label, tile, code, final_code[tile]));
            checked++;
        end
        for (int i = 0; i < 32; i++) begin
            int tile;
            tile = $urandom_range(8191);
            if (!final_code.exists(tile)) begin
                lookup(13'(tile), code);
                if (code != 0) fail($sformatf("%s: untouched tile %0d reads code %0d", label, tile, code));
                checked++;
            end
        end
        $display("[%0d] %s: %0d size codes read back", cycle, label, checked);
    endtask

    task automatic drain(input string label);
        longint start;
        start = cycle;
        while (send_queue.size() > 0 || sending || update_index < eviction_count || expect_queue.size() > 0) begin
            @(posedge clk);
            if (cycle - start > 200000) begin
                fail($sformatf("%s: no progress, %0d of %0d updates", label, update_index, eviction_count));
                $display("FAIL");
                $finish;
            end
        end
        repeat (4) @(posedge clk);
        $display("[%0d] %s: %0d evictions written and recorded", cycle, label, eviction_count);
    endtask

    // Count cycles with the ports closed after a sweep starts
    task automatic check_sweep(input string label);
        int closed = 0;
        while (!sweep_busy) @(posedge clk);
        while (sweep_busy) begin
            @(posedge clk);
            closed++;
            if (sweep_busy && (rop_ev_ready || lk_ready || upd_ready)) fail($sformatf("%s: a ready is high during the sweep", label));
        end
        if (closed < SWEEP_CYCLES) fail($sformatf("%s: sweep took %0d cycles", label, closed));
        $display("[%0d] %s: sweep held the ports closed for %0d cycles", cycle, label, closed);
    endtask

    int fitter_stall = 0;

    function automatic bit [12:0] spread_tile(input int index, input int salt);
        spread_tile = 13'((index * 37 + salt * 1031) % 8192);
    endfunction

    initial begin
        $readmemh("tests/cases/workload.tiles.hex", tiles_workload);
        $readmemh("tests/cases/workload.expect.hex", expect_workload);
        $readmemh("tests/cases/mixed.tiles.hex", tiles_mixed);
        $readmemh("tests/cases/mixed.expect.hex", expect_mixed);
        $readmemh("tests/cases/edge.tiles.hex", tiles_edge);
        $readmemh("tests/cases/edge.expect.hex", expect_edge);

        if (!$value$plusargs("fit_stall=%d", fitter_stall)) fitter_stall = 0;
        if ($test$plusargs("done_in_order")) done_in_order = 1;
        if (!$value$plusargs("interleave=%d", interleave)) interleave = 2'd0;
        $display("fitter stalls %0d%%, interleave %0d, completions %s", fitter_stall, interleave,
                 done_in_order ? "in issue order" : "in order per port, random latency a port");

        // Reset, then the sweep after reset
        repeat (10) @(posedge clk);
        rst_n <= 1'b1;
        check_sweep("reset");

        // Mixed and edge sets with stalls on every side
        begin
            $display("[%0d] mixed and edge sets, random stalls", cycle);
            ev_gap_percent = 20;
            wr_stall_percent = 25;
            done_delay_max = 30;
            for (int i = 0; i < 256; i++) queue_tile(spread_tile(i, 0), tiles_mixed[i], expect_mixed[i]);
            for (int i = 0; i < 256; i++) queue_tile(13'(4096 + i), tiles_edge[i], expect_edge[i]);
            background = 1;
            drain("mixed and edge");
            background = 0;
            repeat (20) @(posedge clk);
            $display("[%0d] %0d background lookups matched the table", cycle, background_lookups);
            check_table("mixed and edge");
        end

        // Two evictions of one tile, the later one final
        begin
            $display("[%0d] repeated evictions of one tile", cycle);
            for (int i = 0; i < 6; i++) queue_tile(13'd77, tiles_mixed[i * 40], expect_mixed[i * 40]);
            drain("repeated tile");
            check_table("repeated tile");
        end

        // Packet waits for the queue and for fill lookups
        begin
            longint apply_cycle;
            longint last_update_cycle;
            $display("[%0d] configuration packet behind tiles", cycle);
            ev_gap_percent = 0;
            for (int i = 0; i < 10; i++) queue_tile(spread_tile(i, 2), tiles_mixed[i], expect_mixed[i]);
            queue_packet(28'h0ABCDE0, 1'b1);
            for (int i = 10; i < 20; i++) queue_tile(spread_tile(i, 2), tiles_mixed[i], expect_mixed[i]);
            while (packets_accepted == 0) @(posedge clk);
            fill_pending <= 1'b1;
            while (update_index < eviction_count - 10) begin
                @(posedge clk);
                if (cfg_base != 28'd0) fail("packet applied before the tiles ahead of it");
                if (cycle > packet_accept_cycle + 1 && (rop_ev_ready || !fill_hold)) fail("port open while the packet waits");
            end
            last_update_cycle = cycle;
            repeat (30) begin
                @(posedge clk);
                if (cfg_base != 28'd0) fail("packet applied while fill lookups were pending");
                if (rop_ev_ready || !fill_hold) fail("port open while the packet waits");
            end
            fill_pending <= 1'b0;
            while (cfg_base == 28'd0) @(posedge clk);
            apply_cycle = cycle;
            if (!sweep_busy) fail("ports open between the packet and its sweep");
            $display("[%0d] packet applied %0d cycles after the last size code ahead of it", cycle, apply_cycle - last_update_cycle);
            check_sweep("base change");
            drain("behind the packet");
            check_table("after base change");
        end

        // Compression off, same base, so no sweep and raw tiles
        begin
            int idle_before;
            longint span;
            $display("[%0d] compression disabled, raw tiles back to back", cycle);
            wr_stall_percent = 0;
            done_delay_max = 8;
            queue_packet(28'h0ABCDE0, 1'b0);
            for (int i = 0; i < 24; i++) queue_tile(spread_tile(i, 3), tiles_workload[i], expect_workload[i]);
            while (packets_accepted < 2) @(posedge clk);
            repeat (3) @(posedge clk);
            if (sweep_busy) fail("sweep without a base change");
            first_write_cycle = -1;
            write_idle_cycles = 0;
            drain("raw tiles");
            span = last_write_cycle - first_write_cycle + 1;
            $display("[%0d] 24 raw tiles: %0d beats in %0d cycles, %0d idle", cycle, 24 * 12, span, write_idle_cycles);
            if (fitter_stall == 0 && span != 24 * 12) fail("gap between raw tiles on the write link");
            check_table("raw tiles");
            queue_packet(28'h0ABCDE0, 1'b1);
        end

        // Read in flight holds the first write of its tile
        begin
            longint release_cycle;
            $display("[%0d] first write held by a read in flight", cycle);
            rdq_block_tile <= spread_tile(5, 4);
            rdq_block <= 1'b1;
            for (int i = 0; i < 8; i++) queue_tile(spread_tile(i, 4), tiles_workload[i], expect_workload[i]);
            while (write_index < eviction_count - 3) @(posedge clk);
            repeat (40) @(posedge clk);
            if (write_index != eviction_count - 3) fail("writes passed the tile held by a read");
            rdq_block <= 1'b0;
            release_cycle = cycle;
            drain("read in flight");
            $display("[%0d] held tile written after the read returned", cycle);
        end

        // Sustained rates with no stalls
        begin
            longint span;
            int count3;
            $display("[%0d] sustained input rate, workload set", cycle);
            ev_gap_percent = 0;
            wr_stall_percent = 0;
            done_delay_max = 6;
            first_accept_cycle = -1;
            for (int i = 0; i < 128; i++) queue_tile(spread_tile(i, 5), tiles_workload[i], expect_workload[i]);
            drain("workload");
            span = last_accept_cycle - first_accept_cycle + 1;
            $display("[%0d] 128 tiles accepted in %0d cycles (%0.2f a tile)", cycle, span, real'(span) / 128.0);
            if (fitter_stall == 0 && span > 128 * 6 + 4) fail("eviction input below one beat a cycle");

            $display("[%0d] three-sector tiles back to back", cycle);
            first_write_cycle = -1;
            count3 = 0;
            // Two-plane tiles with 4-bit residuals, which the fitter takes every 6 cycles
            for (int pass = 0; pass < 3; pass++) begin
                for (int i = 0; i < 256; i++) begin
                    if (expect_mixed[i][775:772] == 4'd3 && expect_mixed[i][771:770] == 2'd1) begin
                        queue_tile(spread_tile(i, 6 + pass), tiles_mixed[i], expect_mixed[i]);
                        count3++;
                    end
                end
            end
            drain("three-sector tiles");
            span = last_write_cycle - first_write_cycle + 1;
            $display("[%0d] %0d three-sector tiles: %0d beats in %0d cycles", cycle, count3, count3 * 6, span);
            if (fitter_stall == 0 && span > count3 * 6 + 12) fail("write link idle between three-sector tiles");
            check_table("final");
        end

        $display("[%0d] %0d probe checks (%0d hits), %0d size updates, %0d sectors", cycle, probe_checks, probe_hits, updates_seen, sectors_written);
        $display("[%0d] %0d size codes issued before their writes were done", cycle, early_updates);
        if (errors == 0) $display("PASS");
        else $display("FAIL: %0d errors", errors);
        $finish;
    end

    initial begin
        #50000000;
        $display("FAIL: timeout");
        $finish;
    end

endmodule

// Fill path unit testbench

module zc_fill_tb;

    localparam logic [2:0] SLICE = 3'd5;
    localparam int FILLS_MAX = 8192;
    localparam int ACTIVE = 24;

    // Clock, reset and configuration
    logic clk = 1'b0;
    always #1 clk = ~clk;

    logic        rst_n = 1'b0;
    logic        sweep_busy = 1'b1;
    logic        fill_hold = 1'b0;
    logic [27:0] cfg_base = 28'h0123450;

    logic        fill_lookups_pending;
    logic [12:0] evq_probe_tile;
    logic        evq_probe_hit;
    logic        lk_valid;
    logic        lk_ready = 1'b0;
    logic [12:0] lk_tile;
    logic        lk_rsp_valid = 1'b0;
    logic [3:0]  lk_rsp_code = 4'd0;
    logic [12:0] rdq_probe_tile = 13'd0;
    logic        rdq_probe_hit;

    logic         rop_fill_req_valid = 1'b0;
    logic         rop_fill_req_ready;
    logic [12:0]  rop_fill_req_tile = 13'd0;
    logic         rop_fill_req_kind = 1'b0;
    logic [3:0]   rop_fill_req_tag = 4'd0;
    logic         rop_fill_valid;
    logic         rop_fill_ready = 1'b0;
    logic [255:0] rop_fill_data;
    logic         rop_fill_kind;
    logic [3:0]   rop_fill_tag;
    logic         rop_fill_last;
    logic         sw_rd_valid;
    logic         sw_rd_ready = 1'b0;
    logic [27:0]  sw_rd_addr;
    logic [3:0]   sw_rd_tag;
    logic         sw_rsp_valid = 1'b0;
    logic         sw_rsp_ready;
    logic [127:0] sw_rsp_data = '0;
    logic [3:0]   sw_rsp_tag = 4'd0;
    logic         sw_rsp_last = 1'b0;

    zc_fill_path dut (
        .clk                  (clk),
        .rst_n                (rst_n),
        .scan_en              (1'b0),
        .slice_id             (SLICE),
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
        .rop_fill_req_ready   (rop_fill_req_ready),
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
        .sw_rsp_ready         (sw_rsp_ready),
        .sw_rsp_data          (sw_rsp_data),
        .sw_rsp_tag           (sw_rsp_tag),
        .sw_rsp_last          (sw_rsp_last)
    );

    // Knobs set by the phases
    int rd_ready_pct   = 100;
    int rop_ready_pct  = 100;
    int lk_ready_pct   = 100;
    int l2_latency_min = 2;
    int l2_latency_max = 2;
    bit l2_in_order    = 1'b1;
    int rsp_gap_pct    = 0;
    bit evictions_on   = 1'b0;
    int errors         = 0;
    int cycle          = 0;

    task automatic fail(input string what);
        errors++;
        if (errors <= 20) begin
            $display("[%0d] ERROR %s", cycle, what);
        end
    endtask

    // Behavioural encoder of the compressed stream
    function automatic int residual_class(input logic [23:0] r);
        int value;
        value = int'(signed'(r));
        if (value == 0) return 0;
        if (value >= -2 && value <= 1) return 1;
        if (value >= -8 && value <= 7) return 2;
        return 3;
    endfunction

    function automatic void encode(input logic [1535:0] tile, output int code,
                                   output logic [767:0] stream);
        int          best_class [64];
        int          best_plane [64];
        logic [23:0] best_residual [64];
        logic [23:0] z0 [4];
        logic [24:0] dzdx [4];
        logic [24:0] dzdy [4];
        logic [23:0] za, zh, zv, z, p, r;
        int planes, width, anchor, xa, ya, h, v, index_start, residual_start, bits, c;
        bit covered;
        for (int i = 0; i < 64; i++) begin
            best_class[i] = 3;
            best_plane[i] = 0;
            best_residual[i] = 24'd0;
        end
        planes = 0;
        for (int k = 0; k < 4; k++) begin
            anchor = -1;
            for (int i = 63; i >= 0; i--) begin
                if (best_class[i] > 2) anchor = i;
            end
            if (anchor < 0) break;
            xa = anchor % 8;
            ya = anchor / 8;
            h = (xa < 7) ? anchor + 1 : anchor - 1;
            v = (ya < 7) ? anchor + 8 : anchor - 8;
            za = tile[24*anchor +: 24];
            zh = tile[24*h +: 24];
            zv = tile[24*v +: 24];
            dzdx[k] = (xa < 7) ? ({1'b0, zh} - {1'b0, za}) : ({1'b0, za} - {1'b0, zh});
            dzdy[k] = (ya < 7) ? ({1'b0, zv} - {1'b0, za}) : ({1'b0, za} - {1'b0, zv});
            z0[k] = 24'(za - dzdx[k][23:0] * 24'(xa) - dzdy[k][23:0] * 24'(ya));
            for (int i = 0; i < 64; i++) begin
                z = tile[24*i +: 24];
                p = 24'(z0[k] + dzdx[k][23:0] * 24'(i % 8) + dzdy[k][23:0] * 24'(i / 8));
                r = z - p;
                c = residual_class(r);
                if (c < best_class[i]) begin
                    best_class[i] = c;
                    best_plane[i] = k;
                    best_residual[i] = r;
                end
            end
            planes = k + 1;
        end
        covered = 1'b1;
        width = 0;
        for (int i = 0; i < 64; i++) begin
            if (best_class[i] > 2) covered = 1'b0;
            else if (2 * best_class[i] > width) width = 2 * best_class[i];
        end
        stream = '0;
        if (!covered) begin
            code = 0;
            return;
        end
        stream[1:0] = 2'(planes - 1);
        stream[3:2] = 2'(width / 2);
        for (int k = 0; k < planes; k++) begin
            stream[4 + 74*k +: 24] = z0[k];
            stream[28 + 74*k +: 25] = dzdx[k];
            stream[53 + 74*k +: 25] = dzdy[k];
        end
        index_start = 4 + 74 * planes;
        residual_start = index_start;
        if (planes > 1) begin
            for (int i = 0; i < 64; i++) begin
                stream[index_start + 2*i +: 2] = 2'(best_plane[i]);
            end
            residual_start = index_start + 128;
        end
        for (int i = 0; i < 64; i++) begin
            for (int b = 0; b < width; b++) begin
                stream[residual_start + width*i + b] = best_residual[i][b];
            end
        end
        bits = residual_start + 64 * width;
        code = (bits + 255) / 256;
    endfunction

    // Tile generators
    function automatic logic [23:0] random_gradient();
        int span;
        span = $urandom_range(0, 20);
        return 24'(int'($urandom_range(0, (1 << span) * 2)) - (1 << span));
    endfunction

    function automatic logic [1535:0] make_tile(input int planes_wanted);
        logic [1535:0] tile;
        logic [23:0] z0 [4];
        logic [23:0] dx [4];
        logic [23:0] dy [4];
        int cut_a, cut_b, split, region, x, y, noise, level;
        for (int k = 0; k < 4; k++) begin
            z0[k] = 24'($urandom);
            dx[k] = random_gradient();
            dy[k] = random_gradient();
        end
        if (planes_wanted == 0) begin
            for (int i = 0; i < 48; i++) tile[32*i +: 32] = $urandom;
            return tile;
        end
        cut_a = $urandom_range(1, 7);
        cut_b = $urandom_range(1, 7);
        split = $urandom_range(0, 2);
        level = $urandom_range(0, 2);
        for (int i = 0; i < 64; i++) begin
            x = i % 8;
            y = i / 8;
            case (planes_wanted)
                1: region = 0;
                2: region = (split == 0) ? int'(x >= cut_a) :
                            (split == 1) ? int'(y >= cut_a) : int'(x + y >= cut_a + 3);
                3: region = (x < cut_a / 2 + 1) ? 0 : (x < cut_a + 1) ? 1 : 2;
                default: region = int'(x >= cut_a) + 2 * int'(y >= cut_b);
            endcase
            noise = 0;
            if (level > 0 && $urandom_range(0, 7) == 0) begin
                noise = (level == 1) ? $urandom_range(0, 3) - 2 : $urandom_range(0, 15) - 8;
            end
            tile[24*i +: 24] = 24'(z0[region] + dx[region] * 24'(x) + dy[region] * 24'(y) + 24'(noise));
        end
        return tile;
    endfunction

    // Draw tiles until one needs the wanted number of sectors, 0 for raw
    function automatic logic [1535:0] make_tile_sectors(input int wanted);
        logic [1535:0] tile;
        logic [767:0] stream;
        int code;
        for (int attempt = 0; attempt < 400; attempt++) begin
            tile = make_tile((wanted == 0 && attempt == 0) ? 0 : $urandom_range(1, 4));
            encode(tile, code, stream);
            if (code == wanted) return tile;
        end
        return make_tile(0);
    endfunction

    // L2 model storage
    logic [255:0] l2_memory [logic [27:0]];

    function automatic logic [255:0] l2_read(input logic [27:0] address);
        logic [255:0] value;
        if (l2_memory.exists(address)) return l2_memory[address];
        for (int i = 0; i < 8; i++) begin
            value[32*i +: 32] = {address, 4'(i)} * 32'h9e3779b1 ^ 32'h5bd1e995;
        end
        return value;
    endfunction

    function automatic logic [27:0] sector_address(input logic [27:0] base,
                                                   input logic [12:0] tile, input int s);
        return 28'(base + 28'(6 * {tile, SLICE}) + 28'(s));
    endfunction

    // Surface state: tile contents and size codes at the current base
    logic [1535:0] truth [int];
    int            size_code [int];

    function automatic logic [1535:0] current_content(input logic [12:0] tile);
        logic [1535:0] value;
        if (truth.exists(int'(tile))) return truth[int'(tile)];
        for (int s = 0; s < 6; s++) value[256*s +: 256] = l2_read(sector_address(cfg_base, tile, s));
        return value;
    endfunction

    function automatic int code_of(input logic [12:0] tile);
        if (size_code.exists(int'(tile))) return size_code[int'(tile)];
        return 0;
    endfunction

    // Store a tile as an eviction would
    function automatic int store_tile(input logic [12:0] tile, input logic [1535:0] content);
        logic [767:0] stream;
        int code;
        encode(content, code, stream);
        for (int s = 0; s < ((code == 0) ? 6 : code); s++) begin
            l2_memory[sector_address(cfg_base, tile, s)] =
                (code == 0) ? content[256*s +: 256] : stream[256*s +: 256];
        end
        return code;
    endfunction

    // Fill records
    typedef struct {
        logic [12:0]   tile;
        logic          kind;
        logic [3:0]    tag;
        logic [27:0]   base;
        logic [1535:0] expect_data;
        int            phase;
        bit            passed;
        int            sectors;
        int            reads;
        int            received;
        int            last_sector;
        int            first_beat;
        int            beats;
        bit            bad;
        bit            must_wait;
    } fill_record;

    fill_record fills [FILLS_MAX];
    int accepted_count = 0;
    int lookup_next    = 0;
    int answer_next    = 0;
    int read_next      = 0;
    int out_next       = 0;
    int phase          = 0;

    // Requests waiting to be driven
    typedef struct {
        logic [12:0] tile;
        logic        kind;
        logic [3:0]  tag;
    } request_item;

    request_item request_queue [$];

    // Eviction queue stand-in
    bit in_evq [8192];
    assign evq_probe_hit = in_evq[evq_probe_tile];

    logic [12:0] active_tiles [ACTIVE];

    // Eviction state
    int            evict_state = 0;
    int            evict_wait = 0;
    logic [12:0]   evict_tile;
    logic [1535:0] evict_content;
    int            evict_count = 0;
    int            evict_code = 0;
    int            evq_left [8192];
    int            rdq_waits = 0;

    // Outstanding reads by tag
    bit           read_open [16];
    logic [27:0]  read_address [16];
    logic [255:0] read_value [16];
    int           read_fill [16];
    int           read_due [16];

    bit rsp_active = 1'b0;
    int rsp_slot = 0;

    // Lookup answers in request order
    int lookup_due [$];
    int lookup_code [$];

    // Held payloads for the stability checks
    bit           fill_stalled = 1'b0;
    logic [261:0] fill_held;
    bit           read_stalled = 1'b0;
    logic [31:0]  read_held;

    // Figures
    int latency_max [3] = '{0, 0, 0};
    int latency_sum [3] = '{0, 0, 0};
    int latency_count [3] = '{0, 0, 0};
    int rate_first = -1;
    int rate_last = -1;
    int rate_fills = 0;
    int rate_first_fill = 0;
    int good_fills = 0;
    int bad_fills = 0;

    function automatic bit rdq_expected(input logic [12:0] tile);
        for (int f = out_next; f < accepted_count; f++) begin
            if (fills[f].tile == tile && fills[f].passed &&
                (fills[f].sectors < 0 || fills[f].received < fills[f].sectors ||
                 cycle < fills[f].last_sector + 2)) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    function automatic bit evict_allowed(input logic [12:0] tile);
        for (int f = out_next; f < accepted_count; f++) begin
            if (fills[f].tile == tile && !fills[f].passed) return 1'b0;
        end
        return 1'b1;
    endfunction

    // Per-cycle models and checks
    always @(posedge clk) begin
        int f, pick, due_count, latency, wanted;
        logic [255:0] beat;
        cycle <= cycle + 1;

        if (rst_n) begin
            // Readys are forced low
            if (rop_fill_req_ready && (fill_hold || sweep_busy)) fail("rop_fill_req_ready high while held");
            if (sw_rsp_ready != !sweep_busy) fail("sw_rsp_ready not following sweep_busy");

            // Lookups pending, counted up to the last edge
            if (fill_lookups_pending != (accepted_count != answer_next)) begin
                fail($sformatf("fill_lookups_pending %0d with %0d accepted, %0d answered",
                               fill_lookups_pending, accepted_count, answer_next));
            end
            if (lk_rsp_valid) answer_next++;

            // A lookup shows that its fill passed the eviction-queue check
            if (lk_valid) begin
                f = lookup_next;
                if (f >= accepted_count) fail("lookup with no fill accepted");
                else begin
                    if (lk_tile != fills[f].tile) fail("lookup out of order");
                    if (!fills[f].passed && fills[f].must_wait &&
                        ((evict_state != 0 && evict_tile == lk_tile) || cycle < evq_left[lk_tile] + 2)) begin
                        fail($sformatf("fill %0d of tile %0d passed the eviction queue early", f, lk_tile));
                    end
                    fills[f].passed = 1'b1;
                end
                if (lk_ready) begin
                    lookup_due.push_back(cycle + $urandom_range(1, 3));
                    lookup_code.push_back(code_of(lk_tile));
                    lookup_next++;
                end
            end

            // Reads in flight seen by the packer
            if (rdq_probe_hit != rdq_expected(rdq_probe_tile)) begin
                fail($sformatf("rdq_probe_hit %0d for tile %0d", rdq_probe_hit, rdq_probe_tile));
            end

            // Lookup answers, one a cycle in order
            lk_ready <= !sweep_busy && ($urandom_range(1, 100) <= lk_ready_pct);
            lk_rsp_valid <= 1'b0;
            if (lookup_due.size() > 0 && lookup_due[0] <= cycle) begin
                lk_rsp_valid <= 1'b1;
                lk_rsp_code <= 4'(lookup_code[0]);
                fills[answer_next].sectors = (lookup_code[0] == 0) ? 6 : lookup_code[0];
                void'(lookup_due.pop_front());
                void'(lookup_code.pop_front());
            end

            // Fill request acceptance
            if (rop_fill_req_valid && rop_fill_req_ready) begin
                f = accepted_count;
                fills[f].tile = rop_fill_req_tile;
                fills[f].kind = rop_fill_req_kind;
                fills[f].tag = rop_fill_req_tag;
                fills[f].base = cfg_base;
                fills[f].must_wait = evict_state != 0 && evict_tile == rop_fill_req_tile;
                fills[f].expect_data = fills[f].must_wait ? evict_content : current_content(rop_fill_req_tile);
                fills[f].phase = phase;
                fills[f].passed = 1'b0;
                fills[f].sectors = -1;
                fills[f].reads = 0;
                fills[f].received = 0;
                fills[f].last_sector = -1;
                fills[f].first_beat = -1;
                fills[f].beats = 0;
                fills[f].bad = 1'b0;
                accepted_count++;
                void'(request_queue.pop_front());
            end
            if (!(rop_fill_req_valid && !rop_fill_req_ready)) begin
                if (request_queue.size() > 0) begin
                    rop_fill_req_valid <= 1'b1;
                    rop_fill_req_tile <= request_queue[0].tile;
                    rop_fill_req_kind <= request_queue[0].kind;
                    rop_fill_req_tag <= request_queue[0].tag;
                end else begin
                    rop_fill_req_valid <= 1'b0;
                end
            end

            // Sector reads
            if (read_stalled && (!sw_rd_valid || read_held != {sw_rd_addr, sw_rd_tag})) fail("sw_rd payload changed while stalled");
            read_stalled = sw_rd_valid && !sw_rd_ready;
            read_held = {sw_rd_addr, sw_rd_tag};
            if (sw_rd_valid && sw_rd_ready) begin
                f = read_next;
                while (f < accepted_count && fills[f].sectors > 0 && fills[f].reads == fills[f].sectors) f++;
                read_next = f;
                if (f >= accepted_count || fills[f].sectors < 0) fail("read before the size code");
                else begin
                    if (sw_rd_addr != sector_address(fills[f].base, fills[f].tile, fills[f].reads)) begin
                        fail($sformatf("fill %0d read %0d at %h", f, fills[f].reads, sw_rd_addr));
                    end
                    if (read_open[sw_rd_tag]) fail($sformatf("tag %0d reused while in flight", sw_rd_tag));
                    read_open[sw_rd_tag] = 1'b1;
                    read_address[sw_rd_tag] = sw_rd_addr;
                    read_value[sw_rd_tag] = l2_read(sw_rd_addr);
                    read_fill[sw_rd_tag] = f;
                    read_due[sw_rd_tag] = cycle + $urandom_range(l2_latency_min, l2_latency_max);
                    fills[f].reads++;
                end
            end
            sw_rd_ready <= $urandom_range(1, 100) <= rd_ready_pct;

            // Responses, out of order across reads
            if (sw_rsp_valid && sw_rsp_ready) begin
                if (sw_rsp_last) begin
                    f = read_fill[rsp_slot];
                    fills[f].received++;
                    if (fills[f].received == fills[f].sectors) fills[f].last_sector = cycle;
                    read_open[rsp_slot] = 1'b0;
                    rsp_active = 1'b0;
                    sw_rsp_valid <= 1'b0;
                end else begin
                    sw_rsp_data <= read_value[rsp_slot][255:128];
                    sw_rsp_last <= 1'b1;
                end
            end
            if (!rsp_active && $urandom_range(1, 100) > rsp_gap_pct) begin
                due_count = 0;
                pick = -1;
                for (int t = 0; t < 16; t++) begin
                    if (read_open[t] && read_due[t] <= cycle) begin
                        due_count++;
                        if (pick < 0 || (l2_in_order ? read_due[t] < read_due[pick] :
                                         $urandom_range(1, due_count) == 1)) pick = t;
                    end
                end
                if (pick >= 0) begin
                    rsp_active = 1'b1;
                    rsp_slot = pick;
                    sw_rsp_valid <= 1'b1;
                    sw_rsp_tag <= 4'(pick);
                    sw_rsp_data <= read_value[pick][127:0];
                    sw_rsp_last <= 1'b0;
                end
            end

            // Fill output
            if (fill_stalled && (!rop_fill_valid ||
                fill_held != {rop_fill_data, rop_fill_kind, rop_fill_tag, rop_fill_last})) begin
                fail("rop_fill payload changed while stalled");
            end
            fill_stalled = rop_fill_valid && !rop_fill_ready;
            fill_held = {rop_fill_data, rop_fill_kind, rop_fill_tag, rop_fill_last};
            if (rop_fill_valid) begin
                f = out_next;
                if (f >= accepted_count) fail("fill beat with no fill accepted");
                else begin
                    if (fills[f].beats == 0 && fills[f].first_beat < 0) begin
                        fills[f].first_beat = cycle - 1;
                        if (fills[f].last_sector < 0) fail($sformatf("fill %0d out before its sectors", f));
                        latency = fills[f].first_beat - fills[f].last_sector;
                        if (fills[f].phase < 3) begin
                            if (latency > latency_max[fills[f].phase]) latency_max[fills[f].phase] = latency;
                            latency_sum[fills[f].phase] += latency;
                            latency_count[fills[f].phase]++;
                        end
                        if (fills[f].phase == 0 && latency > 8) fail($sformatf("fill %0d latency %0d", f, latency));
                    end
                    if (rop_fill_ready) begin
                        beat = fills[f].expect_data[256*fills[f].beats +: 256];
                        if (rop_fill_data != beat || rop_fill_kind != fills[f].kind ||
                            rop_fill_tag != fills[f].tag || rop_fill_last != (fills[f].beats == 5)) begin
                            if (!fills[f].bad) fail($sformatf("fill %0d tile %0d beat %0d: data %0d kind %0d tag %0d last %0d",
                                f, fills[f].tile, fills[f].beats, rop_fill_data == beat,
                                rop_fill_kind == fills[f].kind, rop_fill_tag == fills[f].tag, rop_fill_last));
                            fills[f].bad = 1'b1;
                        end
                        if (fills[f].phase == 1) begin
                            if (rate_first < 0 && f == rate_first_fill) rate_first = cycle;
                            rate_last = cycle;
                        end
                        fills[f].beats++;
                        if (fills[f].beats == 6) begin
                            if (fills[f].bad) bad_fills++;
                            else good_fills++;
                            out_next++;
                        end
                    end
                end
            end
            rop_fill_ready <= $urandom_range(1, 100) <= rop_ready_pct;

            // Packer stand-in
            case (evict_state)
                0: begin
                    rdq_probe_tile <= active_tiles[$urandom_range(0, ACTIVE - 1)];
                    if (evictions_on && !fill_hold && $urandom_range(1, 100) <= 4) begin
                        evict_tile = active_tiles[$urandom_range(0, ACTIVE - 1)];
                        if (evict_allowed(evict_tile)) begin
                            wanted = $urandom_range(0, 3);
                            evict_content = make_tile_sectors(wanted);
                            in_evq[evict_tile] <= 1'b1;
                            evict_wait = $urandom_range(2, 30);
                            evict_state = 1;
                        end
                    end
                end
                1: begin
                    evict_wait--;
                    if (evict_wait <= 0) begin
                        rdq_probe_tile <= evict_tile;
                        evict_state = 2;
                    end
                end
                2: begin
                    if (rdq_probe_tile == evict_tile && !rdq_probe_hit) begin
                        for (int t = 0; t < 16; t++) begin
                            for (int s = 0; s < 6; s++) begin
                                if (read_open[t] && read_address[t] == sector_address(cfg_base, evict_tile, s)) begin
                                    fail($sformatf("sector write to tile %0d with its read in flight", evict_tile));
                                end
                            end
                        end
                        evict_code = store_tile(evict_tile, evict_content);
                        evict_wait = $urandom_range(2, 8);
                        evict_state = 3;
                    end else if (rdq_probe_hit) begin
                        rdq_waits++;
                    end
                end
                default: begin
                    evict_wait--;
                    if (evict_wait <= 0) begin
                        truth[int'(evict_tile)] = evict_content;
                        size_code[int'(evict_tile)] = evict_code;
                        in_evq[evict_tile] <= 1'b0;
                        evq_left[evict_tile] = cycle;
                        evict_count++;
                        evict_state = 0;
                    end
                end
            endcase
        end
    end

    // Phase helpers
    task automatic wait_idle();
        while (out_next < accepted_count || request_queue.size() > 0 || evict_state != 0) @(negedge clk);
    endtask

    task automatic request(input logic [12:0] tile);
        request_item item;
        item.tile = tile;
        item.kind = 1'($urandom);
        item.tag = 4'($urandom);
        request_queue.push_back(item);
    endtask

    task automatic preload(input logic [12:0] tile, input int wanted);
        logic [1535:0] content;
        content = make_tile_sectors(wanted);
        size_code[int'(tile)] = store_tile(tile, content);
        truth[int'(tile)] = content;
    endtask

    // Cross-check the encoder against the reference case files
    string cases = "tests/cases";

    task automatic check_cases(input string name);
        logic [1535:0] tiles [256];
        logic [775:0]  expected [256];
        logic [767:0]  stream;
        int code, agree;
        agree = 0;
        $readmemh({cases, "/", name, ".tiles.hex"}, tiles);
        $readmemh({cases, "/", name, ".expect.hex"}, expected);
        for (int i = 0; i < 256; i++) begin
            encode(tiles[i], code, stream);
            if (code == int'(expected[i][775:772]) && stream == expected[i][767:0]) agree++;
            else if (agree + 5 > i) $display("  %s tile %0d: code %0d, reference %0d", name, i, code, expected[i][775:772]);
        end
        $display("encoder: %0d of 256 %s tiles agree with the reference streams", agree, name);
        if (agree != 256) fail({"encoder disagrees on ", name});
    endtask

    // Decode rate against the L2 answer time, two- and three-sector tiles
    // The model answers in order, the first beat of a response taken on the
    // edge that comes the answer time after the edge that took its read.
    task automatic answer_sweep();
        int answers [11] = '{2, 10, 15, 20, 21, 22, 25, 26, 27, 28, 30};
        int first;
        real per_tile;
        phase = 4;
        l2_in_order = 1'b1;
        rsp_gap_pct = 0;
        for (int sectors = 2; sectors <= 3; sectors++) begin
            for (int i = 0; i < 8; i++) preload(active_tiles[i], sectors);
            foreach (answers[a]) begin
                l2_latency_min = answers[a] - 1;
                l2_latency_max = answers[a] - 1;
                first = accepted_count;
                for (int i = 0; i < 112; i++) request(active_tiles[$urandom_range(0, 7)]);
                wait_idle();
                per_tile = real'(fills[first + 112 - 1].first_beat - fills[first + 16].first_beat) / 95.0;
                $display("  answer %0d cycles, %0d-sector tiles: %0.3f cycles per tile", answers[a], sectors, per_tile);
                $display("figure decode_cycles_per_tile_answer_%0d_sectors_%0d %0.3f", answers[a], sectors, per_tile);
                repeat (20) @(negedge clk);
            end
        end
    endtask

    int seed;
    int batch;
    int tally [4];

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($value$plusargs("cases=%s", cases));
        for (int t = 0; t < 8192; t++) evq_left[t] = -100;
        void'($urandom(seed));
        $display("fill testbench, seed %0d", seed);
        check_cases("mixed");
        check_cases("edge");
        check_cases("workload");

        // Active tiles, including both ends of the index range
        active_tiles[0] = 13'd0;
        active_tiles[1] = 13'h1fff;
        for (int i = 2; i < ACTIVE; i++) active_tiles[i] = 13'($urandom);
        for (int i = 0; i < ACTIVE; i++) preload(active_tiles[i], i % 4);

        // Reset and the first sweep
        repeat (10) @(negedge clk);
        rst_n = 1'b1;
        repeat (30) @(negedge clk);
        sweep_busy = 1'b0;

        if ($test$plusargs("answer_sweep")) begin
            $display("answer time sweep: fills back to back, reads answered in order");
            answer_sweep();
        end else begin
            // Phase 0: single fills for the latency bound
            $display("phase 0: latency, one fill at a time");
            phase = 0;
            l2_latency_min = 1;
            l2_latency_max = 6;
            l2_in_order = 1'b0;
            for (int i = 0; i < 80; i++) begin
                request(active_tiles[i % ACTIVE]);
                wait_idle();
                repeat (3) @(negedge clk);
            end
            $display("  %0d fills, latency max %0d, mean %0.2f cycles", latency_count[0], latency_max[0],
                     real'(latency_sum[0]) / latency_count[0]);

            // Phase 1: two- and three-sector tiles back to back
            $display("phase 1: decode rate, two- and three-sector tiles back to back");
            phase = 1;
            l2_latency_min = 2;
            l2_latency_max = 2;
            l2_in_order = 1'b1;
            for (int i = 0; i < 8; i++) preload(active_tiles[i], 2 + i % 2);
            rate_first_fill = accepted_count;
            for (int i = 0; i < 96; i++) request(active_tiles[$urandom_range(0, 7)]);
            rate_fills = 96;
            wait_idle();
            $display("  %0d tiles in %0d cycles: %0.3f cycles per tile, latency max %0d, mean %0.2f",
                     rate_fills, rate_last - rate_first + 1, real'(rate_last - rate_first + 1) / rate_fills,
                     latency_max[1], real'(latency_sum[1]) / latency_count[1]);
            if (real'(rate_last - rate_first + 1) / rate_fills > 6.0) fail("decode rate above 6 cycles per tile");

            // Phase 2: raw tiles back to back
            $display("phase 2: raw tiles back to back");
            phase = 2;
            for (int i = 8; i < 12; i++) preload(active_tiles[i], 0);
            for (int i = 0; i < 24; i++) request(active_tiles[8 + i % 4]);
            wait_idle();
            $display("  latency max %0d, mean %0.2f", latency_max[2], real'(latency_sum[2]) / latency_count[2]);

            // Phase 3: random traffic with evictions and back-pressure
            for (batch = 0; batch < 4; batch++) begin
                $display("phase 3.%0d: random traffic, %0d fills done, %0d evictions, %0d errors",
                         batch, good_fills + bad_fills, evict_count, errors);
                phase = 3;
                rd_ready_pct = 40 + 20 * batch;
                rop_ready_pct = 30 + 20 * batch;
                lk_ready_pct = 50;
                l2_latency_min = 1;
                l2_latency_max = 40;
                l2_in_order = 1'b0;
                rsp_gap_pct = 20;
                evictions_on = 1'b1;
                for (int i = 0; i < 400; i++) begin
                    request(active_tiles[$urandom_range(0, ACTIVE - 1)]);
                    if ($urandom_range(0, 60) == 0) begin
                        fill_hold = 1'b1;
                        repeat ($urandom_range(1, 12)) @(negedge clk);
                        fill_hold = 1'b0;
                    end
                    repeat ($urandom_range(0, 6)) @(negedge clk);
                end
                if (batch == 1) begin
                    // Base change: hold requests, wait for the lookups, sweep
                    $display("  base change with a sweep");
                    fill_hold = 1'b1;
                    evictions_on = 1'b0;
                    @(negedge clk);
                    while (fill_lookups_pending || evict_state != 0) @(negedge clk);
                    cfg_base = 28'hfffffff - 28'd200000;
                    truth.delete();
                    size_code.delete();
                    sweep_busy = 1'b1;
                    repeat (40) @(negedge clk);
                    sweep_busy = 1'b0;
                    fill_hold = 1'b0;
                    evictions_on = 1'b1;
                end
                wait_idle();
            end
            evictions_on = 1'b0;
            wait_idle();

            for (int i = 0; i < 4; i++) tally[i] = 0;
            for (int f = 0; f < accepted_count; f++) tally[(fills[f].sectors == 6) ? 0 : fills[f].sectors]++;
            $display("fills by sectors: raw %0d, one %0d, two %0d, three %0d", tally[0], tally[1], tally[2], tally[3]);
            $display("evictions %0d, packer waits on reads in flight %0d cycles", evict_count, rdq_waits);
            $display("figure bench_fill_latency_cycles %0d", latency_max[0]);
            $display("figure decode_cycles_per_tile %0.3f", real'(rate_last - rate_first + 1) / rate_fills);
        end
        $display("fill path: %0d passed, %0d failed", good_fills, bad_fills + ((errors > 0 && bad_fills == 0) ? 1 : 0));
        if (errors > 0) $fatal(1, "%0d errors", errors);
        $finish;
    end

    // Watchdog
    initial begin
        #4000000;
        $fatal(1, "watchdog: %0d fills accepted, %0d out", accepted_count, out_next);
    end

endmodule

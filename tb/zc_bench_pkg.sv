// Testbench shared state and reference

package zc_bench_pkg;

    typedef logic [1535:0] tile_t;
    typedef logic [255:0]  sector_t;
    typedef logic [775:0]  expect_t;
    typedef logic [27:0]   address_t;

    // Slice latency of a raw tile, first eviction beat to first sector beat
    localparam int SLICE_RAW_WRITE_LATENCY = 21;

    localparam int RESET_SWEEP_CYCLES = 256;
    localparam int FILL_LATENCY_GOAL = 8;
    localparam int ERROR_LIMIT = 20;

    typedef struct packed {
        bit       packet;
        logic [12:0] tile;
        tile_t    data;
        expect_t  code;
        sector_t  word;
        int       gap;
        bit       measured;
    } eviction_item_t;

    typedef struct packed {
        logic [12:0] tile;
        logic     kind;
        logic [3:0] tag;
        int       gap;
        bit       measured;
        bit       timed;
    } fill_item_t;

    typedef struct packed {
        int       id;
        logic [12:0] tile;
        logic     kind;
        logic [3:0] tag;
        address_t base;
        longint   accepted;
        bit       measured;
        bit       timed;
    } fill_expect_t;

    // Run state
    longint cycle;
    int     errors;
    bit     checking;
    bit     trace;
    bit     sector_order_visible;

    // ROP stimulus, one queue per slice
    eviction_item_t eviction_queue [8][$];
    fill_item_t     fill_queue [8][$];
    int  eviction_gap_max [8];
    int  fill_ready_percent [8];
    bit  fill_ready_hold [8];
    bit  fill_ready_after_evictions [8];

    // Switch and L2 behaviour
    logic [1:0] interleave_setting;
    int  l2_write_ready_percent;
    int  l2_read_ready_percent;
    int  l2_write_min;
    int  l2_write_max;
    int  l2_done_min;
    int  l2_done_max;
    int  l2_read_min;
    int  l2_read_max;
    int  l2_response_min;
    int  l2_response_max;
    int  l2_gap_percent;
    int  l2_second_beat_wait;
    bit  l2_in_order;
    int  l2_hold_port;
    longint l2_hold_until;
    longint l2_write_stall_until;
    int  l2_write_hold_port;
    longint l2_write_hold_until;
    int  l2_pending;

    // L2 ports of the top
    logic [1:0] interleave_core;
    bit  top_tag_outstanding [128];
    int  port_pending [8];
    int  port_write_ready_percent [8];
    int  port_read_ready_percent [8];
    longint port_write_stall_until [8];
    longint port_read_stall_until [8];
    int  port_response_min;
    int  port_response_max;
    int  port_gap_percent;
    int  port_write_hold;

    // Configuration in force, as the bench sees it
    address_t surface_base [8];
    bit       compress_enable [8];

    // Eviction records
    int      record_count;
    tile_t   record_data [int];
    logic [767:0] record_stream [int];
    int      record_slice [int];
    int      record_tile [int];
    int      record_sectors [int];
    int      record_written [int];
    int      record_previous [int];
    address_t record_base [int];
    longint  record_accepted [int];
    longint  record_completed [int];
    bit      record_measured [int];
    int      latest_record [8][bit [12:0]];
    int      tile_record [bit [15:0]];
    int      open_records;

    // Expected switch traffic
    int expected_write [bit [27:0]][$];
    int reads_allowed [bit [27:0]];
    int reads_allowed_slice [bit [27:0]];
    int reads_issued [bit [27:0]];

    // Fills in flight, in order of acceptance, each with the evictions it may return
    fill_expect_t fill_expected [8][$];
    int      fill_count;
    int      fill_candidates [int][$];
    tile_t   fill_snapshot [int];
    bit      fill_frozen [int];

    // L2 contents
    sector_t l2_memory [bit [27:0]];

    // Measurements
    longint encode_done [8][$];
    longint decode_done [8][$];
    longint first_beat_cycle [8];
    longint last_beat_cycle [8];
    longint last_response_cycle [8];
    longint fill_accept_cycle [8];
    int     fill_latency_ready;
    int     fill_latency_stalled;
    int     fills_timed;
    int     fills_checked;
    longint first_write_valid_cycle;
    bit     first_write_armed;

    // Start every shared variable from a known value
    function automatic void clear_bench();
        cycle = 0;
        errors = 0;
        checking = 1'b0;
        trace = 1'b0;
        sector_order_visible = 1'b1;
        record_count = 0;
        open_records = 0;
        fill_count = 0;
        fills_timed = 0;
        fills_checked = 0;
        fill_latency_ready = 0;
        fill_latency_stalled = 0;
        first_write_valid_cycle = 0;
        first_write_armed = 1'b0;
        interleave_setting = '0;
        l2_pending = 0;
        l2_second_beat_wait = 0;
        l2_hold_port = -1;
        l2_hold_until = 0;
        l2_write_stall_until = 0;
        l2_write_hold_port = -1;
        l2_write_hold_until = 0;
        interleave_core = '0;
        port_response_min = 0;
        port_response_max = 0;
        port_gap_percent = 0;
        port_write_hold = 0;
        foreach (top_tag_outstanding[i]) begin
            top_tag_outstanding[i] = 1'b0;
        end
        for (int s = 0; s < 8; s++) begin
            port_pending[s] = 0;
            port_write_ready_percent[s] = 100;
            port_read_ready_percent[s] = 100;
            port_write_stall_until[s] = 0;
            port_read_stall_until[s] = 0;
            surface_base[s] = '0;
            compress_enable[s] = 1'b1;
            eviction_gap_max[s] = 0;
            fill_ready_percent[s] = 100;
            fill_ready_hold[s] = 1'b0;
            fill_ready_after_evictions[s] = 1'b0;
            first_beat_cycle[s] = 0;
            last_beat_cycle[s] = 0;
            last_response_cycle[s] = 0;
            fill_accept_cycle[s] = 0;
        end
    endfunction

    // Report a failed check
    function automatic void fail(string message);
        errors++;
        $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    function automatic void note(string message);
        $display("[%0d] %s", cycle, message);
    endfunction

    function automatic void trace_line(string message);
        if (trace) begin
            $display("[%0d]   %s", cycle, message);
        end
    endfunction

    // Sector address of a tile's sector
    function automatic address_t sector_address(address_t base, int slice, int tile, int sector);
        /* verilator no_inline_task */
        logic [15:0] global_tile;
        global_tile = {tile[12:0], slice[2:0]};
        return base + 28'(6 * int'(global_tile)) + 28'(sector);
    endfunction

    // L2 port that an interleave setting selects
    function automatic int interleave_port(address_t address, logic [1:0] mode);
        case (mode)
            2'd0: return int'(address[2:0]);
            2'd1: return int'(address[5:3]);
            2'd2: return int'(address[2:0] ^ address[5:3]);
            default: return int'(address[2:0] ^ address[5:3] ^ address[8:6] ^ address[11:9]);
        endcase
    endfunction

    // Contents of a sector never written
    function automatic sector_t l2_initial(address_t address);
        /* verilator no_inline_task */
        sector_t value;
        for (int word = 0; word < 8; word++) begin
            value[32*word +: 32] = ({4'(word), address} * 32'h9E37_79B1) ^ 32'h5A5A_0F0F;
        end
        return value;
    endfunction

    function automatic sector_t l2_read(address_t address);
        if (l2_memory.exists(address)) begin
            return l2_memory[address];
        end
        return l2_initial(address);
    endfunction

    // Encode a tile by the plane fit
    function automatic expect_t encode(tile_t tile);
        /* verilator no_inline_task */
        int sample [64];
        int best_class [64];
        int best_plane [64];
        int best_residual [64];
        int plane_z0 [4];
        int plane_dzdx [4];
        int plane_dzdy [4];
        int planes;
        int width;
        int width_code;
        int index_start;
        int residual_start;
        int stream_bits;
        int sectors;
        logic [767:0] stream;

        for (int i = 0; i < 64; i++) begin
            sample[i] = int'(tile[24*i +: 24]);
            best_class[i] = 3;
            best_plane[i] = 0;
            best_residual[i] = 0;
        end

        planes = 0;
        for (int k = 0; k < 4; k++) begin
            int anchor;
            int xa;
            int ya;
            int horizontal;
            int vertical;
            int dzdx;
            int dzdy;
            int z0;

            anchor = -1;
            for (int i = 63; i >= 0; i--) begin
                if (best_class[i] == 3) begin
                    anchor = i;
                end
            end
            if (anchor < 0) begin
                break;
            end

            xa = anchor % 8;
            ya = anchor / 8;
            horizontal = (xa < 7) ? anchor + 1 : anchor - 1;
            vertical = (ya < 7) ? anchor + 8 : anchor - 8;
            dzdx = (xa < 7) ? sample[horizontal] - sample[anchor] : sample[anchor] - sample[horizontal];
            dzdy = (ya < 7) ? sample[vertical] - sample[anchor] : sample[anchor] - sample[vertical];
            z0 = (sample[anchor] - dzdx * xa - dzdy * ya) & 32'h00FF_FFFF;
            plane_z0[k] = z0;
            plane_dzdx[k] = dzdx;
            plane_dzdy[k] = dzdy;
            planes = k + 1;

            for (int i = 0; i < 64; i++) begin
                int predicted;
                int residual;
                int class_of;

                predicted = (z0 + dzdx * (i % 8) + dzdy * (i / 8)) & 32'h00FF_FFFF;
                residual = (sample[i] - predicted) & 32'h00FF_FFFF;
                if (residual >= 32'h0080_0000) begin
                    residual = residual - 32'h0100_0000;
                end
                if (residual == 0) begin
                    class_of = 0;
                end else if (residual >= -2 && residual <= 1) begin
                    class_of = 1;
                end else if (residual >= -8 && residual <= 7) begin
                    class_of = 2;
                end else begin
                    class_of = 3;
                end
                if (class_of < best_class[i]) begin
                    best_class[i] = class_of;
                    best_plane[i] = k;
                    best_residual[i] = residual;
                end
            end
        end

        for (int i = 0; i < 64; i++) begin
            if (best_class[i] == 3) begin
                return '0;
            end
        end

        width_code = 0;
        for (int i = 0; i < 64; i++) begin
            if (best_class[i] > width_code) begin
                width_code = best_class[i];
            end
        end
        width = 2 * width_code;

        stream = '0;
        stream[1:0] = 2'(planes - 1);
        stream[3:2] = 2'(width_code);
        for (int k = 0; k < planes; k++) begin
            stream[4 + 74*k +: 24] = 24'(plane_z0[k]);
            stream[28 + 74*k +: 25] = 25'(plane_dzdx[k]);
            stream[53 + 74*k +: 25] = 25'(plane_dzdy[k]);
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
        stream_bits = residual_start + 64 * width;
        sectors = (stream_bits + 255) / 256;
        return {4'(sectors), 2'(planes - 1), 2'(width_code), stream};
    endfunction

    // Random tile built from up to four planes and small residuals
    function automatic tile_t random_tile(int planes, int width_code);
        /* verilator no_inline_task */
        tile_t tile;
        int z0 [4];
        int dzdx [4];
        int dzdy [4];
        int split_x;
        int split_y;
        for (int k = 0; k < 4; k++) begin
            z0[k] = int'($urandom) & 32'h00FF_FFFF;
            dzdx[k] = int'($urandom_range(0, 2047)) - 1024;
            dzdy[k] = int'($urandom_range(0, 2047)) - 1024;
        end
        split_x = $urandom_range(1, 7);
        split_y = $urandom_range(1, 7);
        for (int i = 0; i < 64; i++) begin
            int x;
            int y;
            int k;
            int residual;
            x = i % 8;
            y = i / 8;
            k = ((x >= split_x) ? 1 : 0) + ((y >= split_y) ? 2 : 0);
            k = k % planes;
            case (width_code)
                0: residual = 0;
                1: residual = int'($urandom_range(0, 3)) - 2;
                2: residual = int'($urandom_range(0, 15)) - 8;
                default: residual = int'($urandom_range(0, 255)) - 128;
            endcase
            if ($urandom_range(0, 3) != 0) begin
                residual = 0;
            end
            tile[24*i +: 24] = 24'(z0[k] + dzdx[k] * x + dzdy[k] * y + residual);
        end
        return tile;
    endfunction

    // Tile of four planes, one in each quadrant around a split point
    function automatic tile_t quadrant_tile(int split_x, int split_y, int width_code);
        /* verilator no_inline_task */
        tile_t tile;
        int z0 [4];
        int dzdx [4];
        int dzdy [4];
        for (int k = 0; k < 4; k++) begin
            z0[k] = int'($urandom) & 32'h00FF_FFFF;
            dzdx[k] = int'($urandom_range(0, 2047)) - 1024;
            dzdy[k] = int'($urandom_range(0, 2047)) - 1024;
        end
        for (int i = 0; i < 64; i++) begin
            int x;
            int y;
            int k;
            int residual;
            x = i % 8;
            y = i / 8;
            k = ((x >= split_x) ? 1 : 0) + ((y >= split_y) ? 2 : 0);
            residual = 0;
            if (width_code > 0 && $urandom_range(0, 3) == 0) begin
                residual = int'($urandom_range(0, 3)) - 2;
            end
            tile[24*i +: 24] = 24'(z0[k] + dzdx[k] * x + dzdy[k] * y + residual);
        end
        return tile;
    endfunction

    // Sector s of an eviction record
    function automatic sector_t record_sector(int record, int sector);
        if (record_sectors[record] == 6) begin
            return record_data[record][256*sector +: 256];
        end
        return record_stream[record][256*sector +: 256];
    endfunction

    // Start an eviction record and its expected writes
    function automatic int open_record(int slice, int tile, tile_t data, expect_t code, bit measured);
        int record;
        int sectors;
        logic [15:0] key;

        record = record_count;
        record_count++;
        sectors = compress_enable[slice] ? int'(code[775:772]) : 0;
        if (sectors == 0) begin
            sectors = 6;
        end
        key = {tile[12:0], slice[2:0]};
        record_data[record] = data;
        record_stream[record] = code[767:0];
        record_slice[record] = slice;
        record_tile[record] = tile;
        record_sectors[record] = sectors;
        record_written[record] = 0;
        record_previous[record] = tile_record.exists(key) ? tile_record[key] : -1;
        record_base[record] = surface_base[slice];
        record_accepted[record] = cycle;
        record_completed[record] = -1;
        record_measured[record] = measured;
        tile_record[key] = record;
        latest_record[slice][13'(tile)] = record;
        foreach (fill_expected[slice][i]) begin
            fill_expect_t fill;
            fill = fill_expected[slice][i];
            if (fill.tile == 13'(tile) && fill.base == surface_base[slice] && !fill_frozen[fill.id]) begin
                fill_candidates[fill.id].push_back(record);
            end
        end
        open_records++;
        for (int s = 0; s < sectors; s++) begin
            expected_write[sector_address(surface_base[slice], slice, tile, s)].push_back(8 * record + s);
        end
        return record;
    endfunction

    // Check one sector write against the open records
    function automatic void check_write(address_t address, sector_t data);
        int entry;
        int record;
        int sector;
        int previous;

        if (!expected_write.exists(address) || expected_write[address].size() == 0) begin
            fail($sformatf("unexpected sector write to address %07h", address));
            return;
        end
        entry = expected_write[address].pop_front();
        if (expected_write[address].size() == 0) begin
            expected_write.delete(address);
        end
        record = entry / 8;
        sector = entry % 8;
        // Sectors on different L2 ports may pass each other in the switch, so order shows only at the slice
        if (sector_order_visible && sector != record_written[record]) begin
            fail($sformatf("slice %0d tile %0d sector %0d written out of order, expected sector %0d",
                           record_slice[record], record_tile[record], sector, record_written[record]));
        end
        previous = record_previous[record];
        if (sector_order_visible && previous >= 0 && record_written[previous] < record_sectors[previous]) begin
            fail($sformatf("slice %0d tile %0d written ahead of its earlier eviction",
                           record_slice[record], record_tile[record]));
        end
        if (data !== record_sector(record, sector)) begin
            fail($sformatf("slice %0d tile %0d sector %0d data mismatch: got %h expected %h",
                           record_slice[record], record_tile[record], sector, data, record_sector(record, sector)));
        end
        record_written[record]++;
        if (record_written[record] == record_sectors[record]) begin
            record_completed[record] = cycle;
            open_records--;
            if (record_measured[record]) begin
                encode_done[record_slice[record]].push_back(cycle);
            end
        end
    endfunction

    // Accept a fill: note the data it may return and the reads it may issue
    function automatic void open_fill(int slice, fill_item_t item);
        fill_expect_t fill;
        int record;

        fill.id = fill_count;
        fill_count++;
        fill.tile = item.tile;
        fill.kind = item.kind;
        fill.tag = item.tag;
        fill.base = surface_base[slice];
        fill.accepted = cycle;
        fill.measured = item.measured;
        fill.timed = item.timed;
        record = latest_record[slice].exists(item.tile) ? latest_record[slice][item.tile] : -1;
        fill_candidates[fill.id].push_back(record);
        fill_frozen[fill.id] = 1'b0;
        if (record < 0) begin
            tile_t snapshot;
            for (int s = 0; s < 6; s++) begin
                snapshot[256*s +: 256] = l2_read(sector_address(fill.base, slice, item.tile, s));
            end
            fill_snapshot[fill.id] = snapshot;
        end
        for (int s = 0; s < 6; s++) begin
            address_t address;
            address = sector_address(fill.base, slice, item.tile, s);
            if (reads_allowed.exists(address)) begin
                reads_allowed[address]++;
            end else begin
                reads_allowed[address] = 1;
            end
            reads_allowed_slice[address] = slice;
        end
        fill_accept_cycle[slice] = cycle;
        fill_expected[slice].push_back(fill);
    endfunction

    function automatic tile_t candidate_data(int id, int candidate);
        return (candidate < 0) ? fill_snapshot[id] : record_data[candidate];
    endfunction

    // Check one fill beat against the data the fill may still return
    function automatic void check_fill_beat(int slice, int beat, sector_t data);
        fill_expect_t fill;
        int matching [$];
        fill = fill_expected[slice][0];
        foreach (fill_candidates[fill.id][i]) begin
            tile_t expected;
            expected = candidate_data(fill.id, fill_candidates[fill.id][i]);
            if (data === expected[256*beat +: 256]) begin
                matching.push_back(fill_candidates[fill.id][i]);
            end
        end
        if (matching.size() == 0) begin
            tile_t expected;
            int candidate;
            string source;
            candidate = fill_candidates[fill.id][fill_candidates[fill.id].size() - 1];
            expected = candidate_data(fill.id, candidate);
            source = (candidate < 0) ? "the L2 contents" : "the evicted tile";
            fail($sformatf("slice %0d fill of tile %0d beat %0d data mismatch against %s (%0d allowed): got %h expected %h",
                           slice, fill.tile, beat, source, fill_candidates[fill.id].size(), data, expected[256*beat +: 256]));
        end else begin
            fill_candidates[fill.id] = matching;
        end
    endfunction

    // Retire a fill once its data is known, and account for its reads
    function automatic void close_fill(int slice);
        fill_expect_t fill;
        int candidate;
        int sectors;
        fill = fill_expected[slice].pop_front();
        candidate = fill_candidates[fill.id][0];
        sectors = (candidate < 0) ? 6 : record_sectors[candidate];
        for (int s = 0; s < 6; s++) begin
            address_t address;
            address = sector_address(fill.base, slice, fill.tile, s);
            if (s < sectors) begin
                if (!reads_issued.exists(address) || reads_issued[address] == 0) begin
                    fail($sformatf("slice %0d fill of tile %0d returned without reading sector %0d", slice, fill.tile, s));
                end else begin
                    reads_issued[address]--;
                    if (reads_issued[address] == 0) begin
                        reads_issued.delete(address);
                    end
                end
            end
            if (reads_allowed.exists(address)) begin
                reads_allowed[address]--;
                if (reads_allowed[address] == 0) begin
                    reads_allowed.delete(address);
                    reads_allowed_slice.delete(address);
                end
            end
        end
        fill_candidates.delete(fill.id);
        fill_snapshot.delete(fill.id);
        fill_frozen.delete(fill.id);
    endfunction

    // Check one sector read; returns the slice that owns it
    function automatic int check_read(address_t address);
        if (!reads_allowed.exists(address) || reads_allowed[address] == 0) begin
            fail($sformatf("unexpected sector read of address %07h", address));
            return -1;
        end
        if (reads_issued.exists(address)) begin
            reads_issued[address]++;
        end else begin
            reads_issued[address] = 1;
        end
        return reads_allowed_slice[address];
    endfunction

    function automatic int reads_unclaimed();
        int count;
        count = 0;
        foreach (reads_issued[address]) begin
            count += reads_issued[address];
        end
        return count;
    endfunction

    function automatic void freeze_fills(int slice);
        foreach (fill_expected[slice][i]) begin
            fill_frozen[fill_expected[slice][i].id] = 1'b1;
        end
    endfunction

    // Apply a configuration packet at its acceptance
    function automatic void apply_packet(int slice, sector_t word);
        freeze_fills(slice);
        if (word[27:0] != surface_base[slice]) begin
            latest_record[slice].delete();
        end
        surface_base[slice] = word[27:0];
        compress_enable[slice] = word[32];
    endfunction

    // Forget everything a core reset discards
    function automatic void reset_slice_state(int slice);
        latest_record[slice].delete();
        fill_expected[slice].delete();
        surface_base[slice] = '0;
        compress_enable[slice] = 1'b1;
    endfunction

    function automatic void reset_switch_state();
        foreach (record_written[record]) begin
            if (record_written[record] < record_sectors[record]) begin
                record_written[record] = record_sectors[record];
                record_completed[record] = cycle;
            end
        end
        open_records = 0;
        tile_record.delete();
        expected_write.delete();
        reads_allowed.delete();
        reads_allowed_slice.delete();
        reads_issued.delete();
        fill_candidates.delete();
        fill_snapshot.delete();
        fill_frozen.delete();
        foreach (top_tag_outstanding[i]) begin
            top_tag_outstanding[i] = 1'b0;
        end
    endfunction

    // Configuration packet word with junk in the ignored bits
    function automatic sector_t packet_word(address_t base, bit compress);
        /* verilator no_inline_task */
        sector_t word;
        for (int i = 0; i < 8; i++) begin
            word[32*i +: 32] = $urandom;
        end
        word[27:0] = base;
        word[32] = compress;
        return word;
    endfunction

    // Cycles per tile in steady state, over whole rounds of eight completions after the first few
    function automatic void rate(longint done [$], int warmup, output longint cycles, output longint tiles);
        /* verilator no_inline_task */
        cycles = 0;
        tiles = 0;
        if (done.size() > warmup + 8) begin
            tiles = ((done.size() - 1 - warmup) / 8) * 8;
            cycles = done[warmup + tiles] - done[warmup];
        end
    endfunction

endpackage

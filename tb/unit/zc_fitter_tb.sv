// Plane fitter unit testbench

`timescale 1ns / 1ps

module zc_fitter_tb;

    parameter LANES = 32;

    localparam MASK24 = 32'h00ff_ffff;

    typedef struct {
        bit         raw;
        int         planes;
        bit [1:0]   width;
        bit [295:0] coef;
        bit [127:0] index;
        bit [255:0] residual;
    } fit_t;

    typedef struct {
        bit [1535:0] data;
        bit [12:0]   tile;
        bit          forced_raw;
        bit          has_line;
        bit [775:0]  line;
    } job_t;

    // Clock and reset
    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = ~clk;

    longint cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Device under test
    logic          load_valid = 1'b0;
    wire           load_ready;
    logic [255:0]  load_data = '0;
    logic [2:0]    load_beat = '0;
    logic [12:0]   load_tile = '0;
    logic          load_raw = 1'b0;
    wire           out_valid;
    logic          out_ready = 1'b0;
    wire  [12:0]   out_tile;
    wire           out_raw;
    wire  [1:0]    out_planes;
    wire  [1:0]    out_width;
    wire  [295:0]  out_coef;
    wire  [127:0]  out_index;
    wire  [255:0]  out_residual;
    wire  [1535:0] out_data;

    zc_fitter #(
        .LANES (LANES)
    ) dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .load_valid   (load_valid),
        .load_ready   (load_ready),
        .load_data    (load_data),
        .load_beat    (load_beat),
        .load_tile    (load_tile),
        .load_raw     (load_raw),
        .out_valid    (out_valid),
        .out_ready    (out_ready),
        .out_tile     (out_tile),
        .out_raw      (out_raw),
        .out_planes   (out_planes),
        .out_width    (out_width),
        .out_coef     (out_coef),
        .out_index    (out_index),
        .out_residual (out_residual),
        .out_data     (out_data)
    );

    // Random numbers
    bit [31:0] seed = 32'h1234_5678;

    function automatic bit [31:0] random32();
        seed ^= seed << 13;
        seed ^= seed >> 17;
        seed ^= seed << 5;
        return seed;
    endfunction

    function automatic int below(int limit);
        return int'(random32() % limit);
    endfunction

    // Reference fit
    function automatic int sample_of(bit [1535:0] data, int index);
        return int'(data[24*index+:24]);
    endfunction

    function automatic int class_of(int difference);
        int value;
        value = difference & MASK24;
        if (value >= 32'h0080_0000) begin
            value = value - 32'h0100_0000;
        end
        if (value == 0) return 0;
        if (value >= -2 && value <= 1) return 1;
        if (value >= -8 && value <= 7) return 2;
        return 3;
    endfunction

    function automatic fit_t fit_model(bit [1535:0] data);
        fit_t result;
        int   kept_class [64];
        int   anchor;
        int   xa;
        int   ya;
        int   za;
        int   dzdx;
        int   dzdy;
        int   z0;
        int   predicted;
        int   found;
        int   widest;
        bit   done;

        result.raw = 1'b1;
        result.planes = 0;
        result.width = 2'd0;
        result.coef = '0;
        result.index = '0;
        result.residual = '0;
        for (int i = 0; i < 64; i++) kept_class[i] = 3;

        done = 1'b0;
        for (int plane = 0; plane < 4 && !done; plane++) begin
            anchor = 0;
            while (kept_class[anchor] != 3) anchor++;
            xa = anchor % 8;
            ya = anchor / 8;
            za = sample_of(data, anchor);
            dzdx = (xa < 7) ? sample_of(data, anchor + 1) - za : za - sample_of(data, anchor - 1);
            dzdy = (ya < 7) ? sample_of(data, anchor + 8) - za : za - sample_of(data, anchor - 8);
            z0 = (za - dzdx * xa - dzdy * ya) & MASK24;
            result.coef[74*plane+:24] = z0[23:0];
            result.coef[74*plane+24+:25] = dzdx[24:0];
            result.coef[74*plane+49+:25] = dzdy[24:0];

            for (int i = 0; i < 64; i++) begin
                predicted = z0 + dzdx * (i % 8) + dzdy * (i / 8);
                found = class_of(sample_of(data, i) - predicted);
                if (found < kept_class[i]) begin
                    kept_class[i] = found;
                    result.index[2*i+:2] = plane[1:0];
                    result.residual[4*i+:4] = 4'((sample_of(data, i) - predicted) & 15);
                end
            end

            done = 1'b1;
            for (int i = 0; i < 64; i++) if (kept_class[i] == 3) done = 1'b0;
            result.planes = plane + 1;
        end

        if (done) begin
            result.raw = 1'b0;
            widest = 0;
            for (int i = 0; i < 64; i++) if (kept_class[i] > widest) widest = kept_class[i];
            result.width = widest[1:0];
        end
        return result;
    endfunction

    // Tile makers
    function automatic bit [1535:0] make_tile(int planes, int layout, int noise, int span);
        int          z0 [4];
        int          dzdx [4];
        int          dzdy [4];
        int          region;
        int          cut [3];
        int          value;
        int          slope;
        bit [1535:0] data;

        for (int k = 0; k < 4; k++) begin
            z0[k] = int'(random32() & MASK24);
            dzdx[k] = below(2 * span + 1) - span;
            dzdy[k] = below(2 * span + 1) - span;
        end
        for (int k = 0; k < 3; k++) cut[k] = 1 + below(7);
        slope = below(3);

        for (int i = 0; i < 64; i++) begin
            int x;
            int y;
            x = i % 8;
            y = i / 8;
            case (layout)
                0: region = int'(x >= cut[0]) + int'(x >= cut[1]) + int'(x >= cut[2]);
                1: region = int'(y >= cut[0]) + int'(y >= cut[1]) + int'(y >= cut[2]);
                2: region = int'(x + slope * y >= cut[0] + 4) + int'(x + slope * y >= cut[1] + 9)
                          + int'(x + slope * y >= cut[2] + 14);
                3: region = int'(x == 7) + int'(y == 7) + int'(x == 7 && y == 7);
                4: region = below(4);
                default: region = int'(x >= 4) + 2 * int'(y >= 4);
            endcase
            region = region % planes;
            value = z0[region] + dzdx[region] * x + dzdy[region] * y;
            if (noise > 0 && below(100) < noise) begin
                value = value + below(16) - 8;
            end else if (noise < 0 && below(100) < -noise) begin
                value = value + below(4) - 2;
            end
            data[24*i+:24] = value[23:0];
        end
        return data;
    endfunction

    function automatic bit [1535:0] random_tile();
        bit [1535:0] data;
        for (int i = 0; i < 48; i++) data[32*i+:32] = random32();
        return data;
    endfunction

    // Stream of a compressed result
    function automatic bit [775:0] stream_of(bit [1:0] planes_code, bit [1:0] width_code,
                                             bit [295:0] coef, bit [127:0] index,
                                             bit [255:0] residual);
        bit [775:0] line;
        int         count;
        int         width;
        int         index_start;
        int         residual_start;
        int         length;

        count = int'(planes_code) + 1;
        width = 2 * width_code;
        line = '0;
        line[1:0] = planes_code;
        line[3:2] = width_code;
        for (int k = 0; k < count; k++) line[4+74*k+:74] = coef[74*k+:74];
        index_start = 4 + 74 * count;
        residual_start = (count > 1) ? index_start + 128 : index_start;
        if (count > 1) begin
            for (int i = 0; i < 64; i++) line[index_start+2*i+:2] = index[2*i+:2];
        end
        for (int i = 0; i < 64; i++) begin
            for (int b = 0; b < width; b++) line[residual_start+width*i+b] = residual[4*i+b];
        end
        length = residual_start + 64 * width;
        line[775:772] = 4'((length + 255) / 256);
        line[771:770] = planes_code;
        line[769:768] = width_code;
        return line;
    endfunction

    // Job queues
    job_t sent [$];
    job_t pending [$];
    job_t expected [$];

    int gap_percent = 0;
    int stall_percent = 0;
    int passed = 0;
    int failed = 0;
    int received = 0;

    longint handshake_cycle [$];

    task automatic push_job(bit [1535:0] data, bit forced_raw, bit has_line, bit [775:0] line);
        job_t job;
        job.data = data;
        job.tile = 13'(random32());
        job.forced_raw = forced_raw;
        job.has_line = has_line;
        job.line = line;
        pending.push_back(job);
    endtask

    // Load driver
    job_t current_job;
    bit   driving = 1'b0;
    int   beat = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            if (load_valid && load_ready) begin
                if (beat == 5) begin
                    driving = 1'b0;
                    beat = 0;
                end else begin
                    beat = beat + 1;
                end
            end
            if (!driving && pending.size() > 0) begin
                current_job = pending.pop_front();
                expected.push_back(current_job);
                driving = 1'b1;
                beat = 0;
            end
            if (driving && (below(100) >= gap_percent || (load_valid && !load_ready))) begin
                load_valid <= 1'b1;
                load_data  <= current_job.data[256*beat+:256];
                load_beat  <= 3'(beat);
                load_tile  <= (beat == 0) ? current_job.tile : 13'(random32());
                load_raw   <= (beat == 0) ? current_job.forced_raw : 1'(random32());
            end else begin
                load_valid <= 1'b0;
                load_data  <= 256'(random32());
                load_beat  <= 3'(random32());
            end
        end
    end

    // Output pressure
    always @(posedge clk) begin
        out_ready <= rst_n && (below(100) >= stall_percent);
    end

    // Hold check
    logic          held = 1'b0;
    logic [2233:0] held_payload;

    wire  [2233:0] payload = {out_tile, out_raw, out_planes, out_width, out_coef, out_index,
                              out_residual, out_data};

    always @(posedge clk) begin
        if (held) begin
            if (!out_valid || payload !== held_payload) begin
                $display("FAIL cycle %0d: output changed while it waited", cycle);
                failed++;
            end
        end
        held <= out_valid && !out_ready;
        held_payload <= payload;
    end

    // Output check
    always @(posedge clk) begin
        if (out_valid && out_ready) begin
            check_output();
        end
    end

    task automatic check_output();
        job_t       job;
        fit_t       model;
        bit         bad;
        bit [775:0] line;

        handshake_cycle.push_back(cycle);
        received++;
        if (expected.size() == 0) begin
            $display("FAIL cycle %0d: output with no tile loaded", cycle);
            failed++;
            return;
        end
        job = expected.pop_front();
        model = fit_model(job.data);
        if (job.forced_raw) model.raw = 1'b1;

        bad = 1'b0;
        if (out_tile !== job.tile) bad = 1'b1;
        if (out_data !== job.data) bad = 1'b1;
        if (out_raw !== model.raw) bad = 1'b1;
        if (!model.raw) begin
            if (out_planes !== 2'(model.planes - 1)) bad = 1'b1;
            if (out_width !== model.width) bad = 1'b1;
            if (out_coef !== model.coef) bad = 1'b1;
            if (out_index !== model.index) bad = 1'b1;
            if (out_residual !== model.residual) bad = 1'b1;
        end
        if (job.has_line && !job.forced_raw) begin
            line = out_raw ? '0 : stream_of(out_planes, out_width, out_coef, out_index, out_residual);
            if (line !== job.line) bad = 1'b1;
        end

        if (bad) begin
            failed++;
            if (failed <= 10) begin
                $display("FAIL cycle %0d tile %0d: raw %0d/%0d planes %0d/%0d width %0d/%0d coef %0d index %0d residual %0d data %0d",
                         cycle, job.tile, out_raw, model.raw, out_planes + 1, model.planes,
                         out_width, model.width, out_coef == model.coef, out_index == model.index,
                         out_residual == model.residual, out_data == job.data);
            end
        end else begin
            passed++;
        end
    endtask

    // Wait for the queues to drain
    task automatic drain(string name);
        longint limit;
        limit = cycle + 200000;
        while ((pending.size() > 0 || expected.size() > 0 || driving) && cycle < limit) begin
            @(posedge clk);
        end
        if (cycle >= limit) begin
            $display("FAIL %s: timed out with %0d tiles outstanding", name,
                     pending.size() + expected.size());
            failed++;
            pending.delete();
            expected.delete();
        end
        $display("%-28s done at cycle %0d, %0d passed, %0d failed so far", name, cycle, passed, failed);
    endtask

    // Case files
    bit [1535:0] case_tiles [256];
    bit [775:0]  case_expect [256];
    string       cases_dir;

    task automatic run_case_set(string name, int gaps, int stalls);
        int handle;
        handle = $fopen({cases_dir, "/", name, ".tiles.hex"}, "r");
        if (handle == 0) begin
            $display("%-28s skipped, no case files", {"cases ", name});
            return;
        end
        $fclose(handle);
        $readmemh({cases_dir, "/", name, ".tiles.hex"}, case_tiles);
        $readmemh({cases_dir, "/", name, ".expect.hex"}, case_expect);
        gap_percent = gaps;
        stall_percent = stalls;
        for (int t = 0; t < 256; t++) push_job(case_tiles[t], 1'b0, 1'b1, case_expect[t]);
        drain({"cases ", name});
    endtask

    // Sustained rate of tiles with a given plane count
    task automatic measure_rate(int planes, int count, output real rate);
        bit [1535:0] data;
        fit_t        model;
        int          first;
        int          last;
        int          made;

        gap_percent = 0;
        stall_percent = 0;
        handshake_cycle.delete();
        made = 0;
        while (made < count) begin
            data = make_tile(planes, below(3), 0, 300);
            model = fit_model(data);
            if (!model.raw && model.planes == planes) begin
                push_job(data, 1'b0, 1'b0, '0);
                made++;
            end
        end
        drain($sformatf("rate, %0d planes", planes));
        // Take an even number of intervals, the two slots finish in turn
        first = 16;
        last = first + 2 * ((count - 1 - first) / 2);
        rate = real'(handshake_cycle[last] - handshake_cycle[first]) / real'(last - first);
    endtask

    // Test sequence
    real rate [1:4];

    initial begin
        bit [1535:0] data;
        int          value;

        if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
        if ($value$plusargs("seed=%d", value)) seed = value;
        $display("fitter testbench, LANES = %0d", LANES);

        repeat (4) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(posedge clk);

        // Directed tiles
        push_job('0, 1'b0, 1'b0, '0);
        push_job({64{24'hffffff}}, 1'b0, 1'b0, '0);
        for (int shape = 0; shape < 6; shape++) begin
            for (int i = 0; i < 64; i++) begin
                case (shape)
                    0: value = 'hfffff0 + 'h001357 * (i % 8) + 'h7ff001 * (i / 8);
                    1: value = (i % 8 == 7) ? 'h800000 + i : 'h000100 * i;
                    2: value = (i / 8 == 7) ? 'h0fffff - 3 * i : 'h000010 * i;
                    3: value = (i == 63) ? 'h123456 : 'h000002 * i;
                    4: value = (i % 8) * 'h001000 + ((i % 3 == 0) ? 7 : 0) - ((i % 5 == 0) ? 8 : 0);
                    default: value = ((i + i / 8) % 2 == 1) ? 'h00ffff : 0;
                endcase
                data[24*i+:24] = value[23:0];
            end
            push_job(data, 1'b0, 1'b0, '0);
        end
        push_job(random_tile(), 1'b0, 1'b0, '0);
        push_job(make_tile(2, 0, 0, 50), 1'b1, 1'b0, '0);
        for (int p = 1; p <= 4; p++) begin
            for (int layout = 0; layout < 6; layout++) begin
                push_job(make_tile(p, layout, 0, 1000), 1'b0, 1'b0, '0);
                push_job(make_tile(p, layout, 10, 8000000), 1'b0, 1'b0, '0);
                push_job(make_tile(p, layout, -20, 3), 1'b0, 1'b0, '0);
            end
        end
        drain("directed");

        // Reference cases
        run_case_set("edge", 0, 0);
        run_case_set("mixed", 30, 30);
        run_case_set("workload", 0, 60);

        // Random tiles with gaps and back-pressure
        for (int round = 0; round < 8; round++) begin
            gap_percent = (round % 4) * 15;
            stall_percent = (round / 2) * 20;
            for (int t = 0; t < 400; t++) begin
                case (below(8))
                    0: push_job(random_tile(), 1'b0, 1'b0, '0);
                    1: push_job(make_tile(1 + below(4), below(6), 0, 1 << below(24)), 1'b1, 1'b0, '0);
                    2: push_job(make_tile(1 + below(4), below(6), -30, 4), 1'b0, 1'b0, '0);
                    default: push_job(make_tile(1 + below(4), below(6), below(40) - 20, 1 << below(24)),
                                      1'b0, 1'b0, '0);
                endcase
            end
            drain($sformatf("random, gaps %0d%% stalls %0d%%", gap_percent, stall_percent));
        end

        // Sustained rates
        for (int p = 1; p <= 4; p++) begin
            measure_rate(p, 96, rate[p]);
        end
        for (int p = 1; p <= 4; p++) begin
            $display("sustained rate, %0d planes: %0.2f cycles per tile", p, rate[p]);
        end
        if (LANES == 32 && rate[2] > 6.0) begin
            $display("FAIL two-plane rate %0.2f cycles per tile, above 6", rate[2]);
            failed++;
        end

        $display("fitter: %0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "fitter testbench failed");
        $finish;
    end

endmodule

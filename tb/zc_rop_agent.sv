// ROP partner model

module zc_rop_agent
    import zc_bench_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         checks_on,
    input  logic [2:0]   slice,

    output logic         ev_valid,
    input  logic         ev_ready,
    output logic [255:0] ev_data,
    output logic [12:0]  ev_tile,
    output logic         ev_cfg,
    output logic         ev_last,

    output logic         fill_req_valid,
    input  logic         fill_req_ready,
    output logic [12:0]  fill_req_tile,
    output logic         fill_req_kind,
    output logic [3:0]   fill_req_tag,

    input  logic         fill_valid,
    output logic         fill_ready,
    input  logic [255:0] fill_data,
    input  logic         fill_kind,
    input  logic [3:0]   fill_tag,
    input  logic         fill_last
);

    localparam int FILL_TIMEOUT = 4000;

    eviction_item_t eviction;
    bit     eviction_busy;
    int     eviction_beat;
    int     eviction_wait;

    bit     beat_shown;

    fill_item_t request;
    bit     request_busy;
    bit     request_shown;
    int     request_wait;

    int     fill_beat;
    bit     fill_started;
    bit     fill_timeout_seen;

    logic         last_fill_valid;
    logic         last_fill_ready;
    logic [255:0] last_fill_data;
    logic         last_fill_kind;
    logic [3:0]   last_fill_tag;
    logic         last_fill_last;
    logic         last_checks_on;

    initial begin
        eviction = '0;
        eviction_busy = 1'b0;
        eviction_beat = 0;
        eviction_wait = 0;
        request = '0;
        beat_shown = 1'b0;
        request_busy = 1'b0;
        request_shown = 1'b0;
        request_wait = 0;
        fill_beat = 0;
        fill_started = 1'b0;
        fill_timeout_seen = 1'b0;
        ev_valid = 1'b0;
        ev_data = '0;
        ev_tile = '0;
        ev_cfg = 1'b0;
        ev_last = 1'b0;
        fill_req_valid = 1'b0;
        fill_req_tile = '0;
        fill_req_kind = 1'b0;
        fill_req_tag = '0;
        fill_ready = 1'b0;
        last_fill_valid = 1'b0;
        last_fill_ready = 1'b0;
        last_fill_data = '0;
        last_fill_kind = 1'b0;
        last_fill_tag = '0;
        last_fill_last = 1'b0;
        last_checks_on = 1'b0;
    end

    function automatic logic [255:0] junk();
        logic [255:0] value;
        for (int i = 0; i < 8; i++) begin
            value[32*i +: 32] = $urandom;
        end
        return value;
    endfunction

    // Drive one eviction beat
    task automatic present_beat();
        ev_valid <= 1'b1;
        if (eviction.packet) begin
            ev_data <= eviction.word;
            ev_tile <= 13'($urandom);
            ev_cfg <= 1'b1;
            ev_last <= 1'b1;
        end else begin
            ev_data <= eviction.data[256*eviction_beat +: 256];
            ev_tile <= (eviction_beat == 0) ? eviction.tile : 13'($urandom);
            ev_cfg <= 1'b0;
            ev_last <= (eviction_beat == 5);
        end
    endtask

    task automatic idle_eviction();
        ev_valid <= 1'b0;
        ev_data <= junk();
        ev_tile <= 13'($urandom);
        ev_cfg <= 1'($urandom);
        ev_last <= 1'($urandom);
    endtask

    always @(posedge clk) begin
        int s;
        s = int'(slice);

        if (!rst_n) begin
            eviction_busy = 1'b0;
            eviction_beat = 0;
            eviction_wait = 0;
            beat_shown = 1'b0;
            request_busy = 1'b0;
            request_shown = 1'b0;
            request_wait = 0;
            fill_beat = 0;
            fill_started = 1'b0;
            ev_valid <= 1'b0;
            fill_req_valid <= 1'b0;
            fill_ready <= 1'b0;
        end else begin

            // Fix the fill's candidates when its first beat shows
            if (fill_valid && !fill_started) begin
                fill_started = 1'b1;
                if (fill_expected[s].size() > 0) begin
                    fill_frozen[fill_expected[s][0].id] = 1'b1;
                    if (fill_expected[s][0].timed) begin
                        int latency;
                        latency = int'(cycle - last_response_cycle[s]);
                        fills_timed++;
                        if (fill_ready && latency > fill_latency_ready) begin
                            fill_latency_ready = latency;
                        end
                        if (!fill_ready && latency > fill_latency_stalled) begin
                            fill_latency_stalled = latency;
                        end
                    end
                end
            end

            // Take a fill request, ahead of a packet in the same cycle
            if (fill_req_valid && fill_req_ready) begin
                trace_line($sformatf("slice %0d fill request tile %0d kind %0d tag %0d", s, request.tile, request.kind, request.tag));
                open_fill(s, request);
                request_busy = 1'b0;
                request_shown = 1'b0;
            end

            // Take an eviction beat or packet
            if (ev_valid && ev_ready) begin
                beat_shown = 1'b0;
                if (eviction.packet) begin
                    trace_line($sformatf("slice %0d packet base %07h compress %0d", s, eviction.word[27:0], eviction.word[32]));
                    apply_packet(s, eviction.word);
                    eviction_busy = 1'b0;
                end else begin
                    if (eviction_beat == 0) begin
                        trace_line($sformatf("slice %0d eviction tile %0d, %0d sectors", s, eviction.tile,
                                             compress_enable[s] ? eviction.code[775:772] : 0));
                        void'(open_record(s, int'(eviction.tile), eviction.data, eviction.code, eviction.measured));
                        first_beat_cycle[s] = cycle;
                    end
                    if (eviction_beat == 5) begin
                        last_beat_cycle[s] = cycle;
                        eviction_busy = 1'b0;
                    end else begin
                        eviction_beat++;
                        eviction_wait = (eviction_gap_max[s] > 0) ? $urandom_range(0, eviction_gap_max[s]) : 0;
                    end
                end
            end

            // Start the next eviction item
            if (!eviction_busy && eviction_queue[s].size() > 0) begin
                eviction = eviction_queue[s].pop_front();
                eviction_busy = 1'b1;
                eviction_beat = 0;
                eviction_wait = eviction.gap;
            end

            // Drive the eviction port, never a first beat beside a request for the same tile
            if (eviction_busy && !beat_shown) begin
                if (eviction_wait > 0) begin
                    eviction_wait--;
                end else if (eviction.packet || eviction_beat != 0 || !(request_shown && request.tile == eviction.tile)) begin
                    beat_shown = 1'b1;
                    present_beat();
                end
            end
            if (!beat_shown) begin
                idle_eviction();
            end

            // Start the next fill request
            if (!request_busy && fill_queue[s].size() > 0) begin
                request = fill_queue[s].pop_front();
                request_busy = 1'b1;
                request_wait = request.gap;
            end

            // Drive the fill request port, never beside a first beat of the same tile
            if (request_busy && !request_shown) begin
                if (request_wait > 0) begin
                    request_wait--;
                end else if (!(beat_shown && !eviction.packet && eviction_beat == 0 && eviction.tile == request.tile)) begin
                    request_shown = 1'b1;
                    fill_req_valid <= 1'b1;
                    fill_req_tile <= request.tile;
                    fill_req_kind <= request.kind;
                    fill_req_tag <= request.tag;
                end
            end
            if (!request_shown) begin
                fill_req_valid <= 1'b0;
                fill_req_tile <= 13'($urandom);
                fill_req_kind <= 1'($urandom);
                fill_req_tag <= 4'($urandom);
            end

            // Take a fill beat
            if (fill_valid && fill_ready) begin
                if (fill_expected[s].size() == 0) begin
                    fail($sformatf("slice %0d fill beat with no fill outstanding", s));
                end else begin
                    fill_expect_t front;
                    front = fill_expected[s][0];
                    check_fill_beat(s, fill_beat, fill_data);
                    if (fill_kind !== front.kind || fill_tag !== front.tag) begin
                        fail($sformatf("slice %0d fill of tile %0d beat %0d kind/tag %0d/%0d, expected %0d/%0d",
                                       s, front.tile, fill_beat, fill_kind, fill_tag, front.kind, front.tag));
                    end
                    if (fill_last !== (fill_beat == 5)) begin
                        fail($sformatf("slice %0d fill of tile %0d beat %0d last flag %0d", s, front.tile, fill_beat, fill_last));
                    end
                    if (fill_beat == 5) begin
                        trace_line($sformatf("slice %0d fill of tile %0d returned", s, front.tile));
                        close_fill(s);
                        fills_checked++;
                        if (front.measured) begin
                            decode_done[s].push_back(cycle);
                        end
                        fill_beat = 0;
                        fill_started = 1'b0;
                    end else begin
                        fill_beat++;
                    end
                end
            end

            // Drive the fill ready, held low while evictions wait if the run asks for it
            if (fill_ready_hold[s] || (fill_ready_after_evictions[s] && (eviction_busy || eviction_queue[s].size() > 0))) begin
                fill_ready <= 1'b0;
            end else begin
                fill_ready <= ($urandom_range(1, 100) <= fill_ready_percent[s]);
            end

            // Check fill timeouts
            if (fill_expected[s].size() > 0 && cycle - fill_expected[s][0].accepted > FILL_TIMEOUT && !fill_timeout_seen) begin
                fail($sformatf("slice %0d fill of tile %0d timed out", s, fill_expected[s][0].tile));
                fill_timeout_seen = 1'b1;
            end
        end

        // Check fill output holds while stalled
        if (checks_on && last_checks_on && last_fill_valid && !last_fill_ready) begin
            if (!fill_valid) begin
                fail($sformatf("slice %0d rop_fill_valid dropped without a transfer", s));
            end else if (fill_data !== last_fill_data || fill_kind !== last_fill_kind || fill_tag !== last_fill_tag
                         || fill_last !== last_fill_last) begin
                fail($sformatf("slice %0d rop_fill payload changed while stalled", s));
            end
        end
        last_fill_valid <= fill_valid;
        last_fill_ready <= fill_ready;
        last_fill_data <= fill_data;
        last_fill_kind <= fill_kind;
        last_fill_tag <= fill_tag;
        last_fill_last <= fill_last;
        last_checks_on <= checks_on;
    end

endmodule

// Switch unit testbench

`timescale 1ns / 1ps

module zc_switch_tb;

    localparam int IDLE      = 0;
    localparam int RANDOM    = 1;
    localparam int WRITE_HOT = 2;
    localparam int READ_HOT  = 3;
    localparam int RESP_HOT  = 4;
    localparam int PROBE     = 5;

    logic clk = 1'b0;
    logic rst_n;
    logic [1:0] interleave;

    logic [7:0]    slice_wr_valid;
    wire  [7:0]    slice_wr_ready;
    logic [1023:0] slice_wr_data;
    logic [223:0]  slice_wr_addr;
    logic [7:0]    slice_wr_last;
    wire  [63:0]   slice_wr_done;
    logic [7:0]    slice_rd_valid;
    wire  [7:0]    slice_rd_ready;
    logic [223:0]  slice_rd_addr;
    logic [31:0]   slice_rd_tag;
    wire  [7:0]    slice_rsp_valid;
    logic [7:0]    slice_rsp_ready;
    wire  [1023:0] slice_rsp_data;
    wire  [31:0]   slice_rsp_tag;
    wire  [7:0]    slice_rsp_last;

    wire  [7:0]    l2_wr_valid;
    logic [7:0]    l2_wr_ready;
    wire  [1023:0] l2_wr_data;
    wire  [223:0]  l2_wr_addr;
    wire  [7:0]    l2_wr_last;
    wire  [7:0]    l2_rd_valid;
    logic [7:0]    l2_rd_ready;
    wire  [223:0]  l2_rd_addr;
    wire  [55:0]   l2_rd_tag;
    logic [7:0]    l2_rsp_valid;
    wire  [7:0]    l2_rsp_ready;
    logic [1023:0] l2_rsp_data;
    logic [55:0]   l2_rsp_tag;
    logic [7:0]    l2_rsp_last;

    zc_switch u_dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .interleave      (interleave),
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
        .l2_wr_valid     (l2_wr_valid),
        .l2_wr_ready     (l2_wr_ready),
        .l2_wr_data      (l2_wr_data),
        .l2_wr_addr      (l2_wr_addr),
        .l2_wr_last      (l2_wr_last),
        .l2_rd_valid     (l2_rd_valid),
        .l2_rd_ready     (l2_rd_ready),
        .l2_rd_addr      (l2_rd_addr),
        .l2_rd_tag       (l2_rd_tag),
        .l2_rsp_valid    (l2_rsp_valid),
        .l2_rsp_ready    (l2_rsp_ready),
        .l2_rsp_data     (l2_rsp_data),
        .l2_rsp_tag      (l2_rsp_tag),
        .l2_rsp_last     (l2_rsp_last)
    );

    always #1 clk = ~clk;

    // traffic records
    typedef struct {
        logic [27:0]  addr;
        logic [127:0] low;
        logic [127:0] high;
        int           start;
    } write_record;

    typedef struct {
        logic [27:0] addr;
        logic [3:0]  tag;
        int          start;
    } read_record;

    typedef struct {
        logic [2:0]  slice;
        logic [3:0]  tag;
        logic [27:0] addr;
    } pending_record;

    write_record   write_queue[8][8][$];
    read_record    read_queue[8][8][$];
    pending_record pending[8][$];
    logic [3:0]    response_order[8][8][$];
    int            done_queue[8][8][$];

    // control from the sequencer
    int mode;
    int write_percent;
    int read_percent;
    int gap_percent;
    int l2_ready_percent;
    int l2_response_percent;
    int slice_ready_percent;
    int hot_port;
    int hot_slice;
    int probe_slice;
    int probe_port;
    bit probe_go;

    // results
    int cycle;
    int errors;
    int passed;
    int failed;
    int write_latency[8][8];
    int read_latency[8][8];
    int response_latency[8][8];
    int done_latency[8][8];
    int wait_max_write;
    int wait_max_read;
    int wait_max_response;
    int share[8];
    longint writes_done;
    longint reads_done;
    longint accepted_count[8][8];
    longint done_count[8][8];

    // slice state
    int           write_state[8];
    write_record  write_current[8];
    int           write_target[8];
    int           write_sequence[8];
    bit           read_active[8];
    read_record   read_current[8];
    int           read_target[8];
    bit           tag_busy[8][16];
    logic [27:0]  tag_addr[8][16];
    int           tag_start[8][16];
    bit           tag_seen[8][16];
    bit           slice_second[8];
    logic [3:0]   slice_second_tag[8];

    // port state
    bit           reset_seen;
    bit           reset_seen_twice;
    bit           port_second[8];
    int           port_source[8];
    bit           port_seen[8];
    bit           read_seen[8];
    int           response_state[8];
    pending_record response_current[8];

    // stability of held outputs
    bit            hold_write[8];
    logic [156:0]  hold_write_payload[8];
    bit            hold_read[8];
    logic [34:0]   hold_read_payload[8];
    bit            hold_response[8];
    logic [132:0]  hold_response_payload[8];

    function automatic logic [2:0] route(logic [1:0] setting, logic [27:0] addr);
        case (setting)
            2'd0:    return addr[2:0];
            2'd1:    return addr[5:3];
            2'd2:    return addr[2:0] ^ addr[5:3];
            default: return addr[2:0] ^ addr[5:3] ^ addr[8:6] ^ addr[11:9];
        endcase
    endfunction

    function automatic logic [27:0] address_for(int port);
        logic [27:0] addr;
        logic [2:0]  target;

        addr   = 28'($urandom);
        target = 3'(port);
        case (interleave)
            2'd0:    addr[2:0] = target;
            2'd1:    addr[5:3] = target;
            2'd2:    addr[2:0] = target ^ addr[5:3];
            default: addr[2:0] = target ^ addr[5:3] ^ addr[8:6] ^ addr[11:9];
        endcase
        return addr;
    endfunction

    function automatic logic [127:0] response_data(logic [27:0] addr, bit beat);
        logic [31:0] word;

        word = {beat, 3'd5, addr} ^ 32'h9e3779b9;
        return {word, ~word, word * 32'd2654435761, {4'(beat), addr}};
    endfunction

    function automatic bit chance(int percent);
        return ($urandom % 100) < percent;
    endfunction

    function automatic int pick_port(int slice);
        if (mode == WRITE_HOT || mode == READ_HOT)
            return hot_port;
        return $urandom % 8;
    endfunction

    task automatic fail(string message);
        errors = errors + 1;
        if (errors <= 20)
            $display("  error at cycle %0d: %s", cycle, message);
    endtask

    // check held outputs and reset values
    task automatic check_outputs();
        // a reset may drop a held transfer
        if (!rst_n) begin
            hold_write    = '{default: 0};
            hold_read     = '{default: 0};
            hold_response = '{default: 0};
        end

        for (int port = 0; port < 8; port++) begin
            if (hold_write[port] && !(l2_wr_valid[port] &&
                {l2_wr_last[port], l2_wr_addr[port*28 +: 28], l2_wr_data[port*128 +: 128]} == hold_write_payload[port]))
                fail($sformatf("l2 write %0d changed while held", port));
            if (hold_read[port] && !(l2_rd_valid[port] &&
                {l2_rd_tag[port*7 +: 7], l2_rd_addr[port*28 +: 28]} == hold_read_payload[port]))
                fail($sformatf("l2 read %0d changed while held", port));
            hold_write[port]         = rst_n && l2_wr_valid[port] && !l2_wr_ready[port];
            hold_write_payload[port] = {l2_wr_last[port], l2_wr_addr[port*28 +: 28], l2_wr_data[port*128 +: 128]};
            hold_read[port]          = rst_n && l2_rd_valid[port] && !l2_rd_ready[port];
            hold_read_payload[port]  = {l2_rd_tag[port*7 +: 7], l2_rd_addr[port*28 +: 28]};
        end

        for (int slice = 0; slice < 8; slice++) begin
            if (hold_response[slice] && !(slice_rsp_valid[slice] &&
                {slice_rsp_last[slice], slice_rsp_tag[slice*4 +: 4], slice_rsp_data[slice*128 +: 128]} == hold_response_payload[slice]))
                fail($sformatf("slice %0d response changed while held", slice));
            hold_response[slice]         = rst_n && slice_rsp_valid[slice] && !slice_rsp_ready[slice];
            hold_response_payload[slice] = {slice_rsp_last[slice], slice_rsp_tag[slice*4 +: 4], slice_rsp_data[slice*128 +: 128]};
        end

        // Each stage registers the reset, so readies are low from one edge
        // into reset and valids from two.
        if (!rst_n && reset_seen_twice && (l2_wr_valid != 0 || l2_rd_valid != 0 || slice_rsp_valid != 0 || slice_wr_done != 0))
            fail("valid output high in reset");
        if (!rst_n && reset_seen && (slice_wr_ready != 0 || slice_rd_ready != 0 || l2_rsp_ready != 0))
            fail("ready output high in reset");
        reset_seen_twice = reset_seen && !rst_n;
        reset_seen = !rst_n;
    endtask

    // L2 side: writes
    task automatic observe_port_writes();
        for (int port = 0; port < 8; port++) begin
            logic [127:0] data;
            logic [27:0]  addr;
            int           source;

            data = l2_wr_data[port*128 +: 128];
            addr = l2_wr_addr[port*28 +: 28];

            if (l2_wr_valid[port] && !port_second[port] && !port_seen[port]) begin
                source = int'(data[127:120]);
                port_seen[port] = 1;
                if (source < 8 && write_queue[source][port].size() != 0)
                    write_latency[source][port] = cycle - write_queue[source][port][0].start;
            end

            if (l2_wr_valid[port] && l2_wr_ready[port]) begin
                port_seen[port] = 0;
                if (!port_second[port]) begin
                    source = int'(data[127:120]);
                    if (l2_wr_last[port])
                        fail($sformatf("port %0d write began with its last beat", port));
                    else if (source >= 8 || write_queue[source][port].size() == 0)
                        fail($sformatf("port %0d unexpected write from %0d", port, source));
                    else if (write_queue[source][port][0].addr != addr ||
                             write_queue[source][port][0].low != data)
                        fail($sformatf("port %0d write from slice %0d out of order or corrupt", port, source));
                    else begin
                        if (route(interleave, addr) != 3'(port))
                            fail($sformatf("port %0d got address %07h", port, addr));
                        port_second[port] = 1;
                        port_source[port] = source;
                    end
                end else begin
                    source = port_source[port];
                    if (!l2_wr_last[port])
                        fail($sformatf("port %0d write beats split", port));
                    else if (write_queue[source][port][0].addr != addr ||
                             write_queue[source][port][0].high != data)
                        fail($sformatf("port %0d second beat from slice %0d corrupt or interleaved", port, source));
                    else begin
                        if (cycle - write_queue[source][port][0].start > wait_max_write)
                            wait_max_write = cycle - write_queue[source][port][0].start;
                        void'(write_queue[source][port].pop_front());
                        accepted_count[source][port]++;
                        done_queue[source][port].push_back(cycle);
                        writes_done++;
                        if (mode == WRITE_HOT && port == hot_port)
                            share[source]++;
                    end
                    port_second[port] = 0;
                end
            end
        end
    endtask

    // L2 side: reads
    task automatic observe_port_reads();
        for (int port = 0; port < 8; port++) begin
            logic [6:0]  tag;
            logic [27:0] addr;
            int          source;

            tag    = l2_rd_tag[port*7 +: 7];
            addr   = l2_rd_addr[port*28 +: 28];
            source = int'(tag[6:4]);

            if (l2_rd_valid[port] && !read_seen[port]) begin
                read_seen[port] = 1;
                if (read_queue[source][port].size() != 0)
                    read_latency[source][port] = cycle - read_queue[source][port][0].start;
            end

            if (l2_rd_valid[port] && l2_rd_ready[port]) begin
                read_seen[port] = 0;
                if (read_queue[source][port].size() == 0)
                    fail($sformatf("port %0d unexpected read from %0d", port, source));
                else if (read_queue[source][port][0].addr != addr || read_queue[source][port][0].tag != tag[3:0])
                    fail($sformatf("port %0d read from slice %0d out of order or corrupt", port, source));
                else begin
                    if (route(interleave, addr) != 3'(port))
                        fail($sformatf("port %0d got read address %07h", port, addr));
                    if (cycle - read_queue[source][port][0].start > wait_max_read)
                        wait_max_read = cycle - read_queue[source][port][0].start;
                    void'(read_queue[source][port].pop_front());
                    pending[port].push_back('{slice: tag[6:4], tag: tag[3:0], addr: addr});
                    if (mode == READ_HOT && port == hot_port)
                        share[source]++;
                end
            end
        end
    endtask

    // L2 side: responses, any order, beats back to back
    task automatic drive_port_responses();
        for (int port = 0; port < 8; port++) begin
            bit fire;

            fire = l2_rsp_valid[port] && l2_rsp_ready[port];
            if (fire && response_state[port] == 1) begin
                response_order[port][response_current[port].slice].push_back(response_current[port].tag);
                tag_start[response_current[port].slice][response_current[port].tag] = cycle;
            end

            if (fire)
                response_state[port] = response_state[port] == 1 ? 2 : 0;

            // partners drop everything in reset
            if (!rst_n) begin
                pending[port].delete();
                response_state[port] = 0;
            end

            if (response_state[port] == 0 && pending[port].size() != 0 && chance(l2_response_percent)) begin
                int index;

                index = (mode == RANDOM) ? int'($urandom % pending[port].size()) : 0;
                response_current[port] = pending[port][index];
                pending[port].delete(index);
                response_state[port] = 1;
            end

            if (response_state[port] == 1 || (response_state[port] == 2 && !chance(gap_percent))) begin
                bit beat;

                beat = response_state[port] == 2;
                l2_rsp_valid[port]             <= 1'b1;
                l2_rsp_last[port]              <= beat;
                l2_rsp_tag[port*7 +: 7]        <= {response_current[port].slice, response_current[port].tag};
                l2_rsp_data[port*128 +: 128]   <= response_data(response_current[port].addr, beat);
            end else if (!rst_n || !(l2_rsp_valid[port] && !l2_rsp_ready[port])) begin
                l2_rsp_valid[port]             <= 1'b0;
                l2_rsp_data[port*128 +: 128]   <= 128'($urandom);
            end

            l2_wr_ready[port] <= chance(l2_ready_percent);
            l2_rd_ready[port] <= chance(l2_ready_percent);
        end
    endtask

    // slice side: completions and responses
    task automatic observe_slices();
        for (int slice = 0; slice < 8; slice++) begin
            for (int port = 0; port < 8; port++) begin
                if (slice_wr_done[slice*8 + port]) begin
                    done_count[slice][port]++;
                    if (done_queue[slice][port].size() == 0)
                        fail($sformatf("slice %0d done from port %0d errors_at_start the write was accepted", slice, port));
                    else
                        done_latency[slice][port] = cycle - done_queue[slice][port].pop_front();
                end
            end

            if (slice_rsp_valid[slice]) begin
                logic [3:0] tag;

                tag = slice_rsp_tag[slice*4 +: 4];
                if (!slice_rsp_last[slice] && !slice_second[slice] && tag_busy[slice][tag] && !tag_seen[slice][tag]) begin
                    tag_seen[slice][tag] = 1;
                    response_latency[route(interleave, tag_addr[slice][tag])][slice] = cycle - tag_start[slice][tag];
                end
            end

            if (slice_rsp_valid[slice] && slice_rsp_ready[slice]) begin
                logic [3:0]   tag;
                logic [127:0] data;
                int           port;

                tag  = slice_rsp_tag[slice*4 +: 4];
                data = slice_rsp_data[slice*128 +: 128];
                port = int'(route(interleave, tag_addr[slice][tag]));

                if (!tag_busy[slice][tag])
                    fail($sformatf("slice %0d response with idle tag %0d", slice, tag));
                else if (!slice_second[slice]) begin
                    if (slice_rsp_last[slice])
                        fail($sformatf("slice %0d response began with its last beat", slice));
                    else if (response_order[port][slice].size() == 0 || response_order[port][slice][0] != tag)
                        fail($sformatf("slice %0d response from port %0d out of order", slice, port));
                    else if (data != response_data(tag_addr[slice][tag], 0))
                        fail($sformatf("slice %0d response tag %0d low half corrupt", slice, tag));
                    else begin
                        void'(response_order[port][slice].pop_front());
                        slice_second[slice]     = 1;
                        slice_second_tag[slice] = tag;
                    end
                end else begin
                    if (!slice_rsp_last[slice] || tag != slice_second_tag[slice])
                        fail($sformatf("slice %0d response beats split", slice));
                    else if (data != response_data(tag_addr[slice][tag], 1))
                        fail($sformatf("slice %0d response tag %0d high half corrupt", slice, tag));
                    else begin
                        if (cycle - tag_start[slice][tag] > wait_max_response)
                            wait_max_response = cycle - tag_start[slice][tag];
                        if (mode == RESP_HOT && slice == hot_slice)
                            share[port]++;
                        tag_busy[slice][tag] = 0;
                        tag_seen[slice][tag] = 0;
                        reads_done++;
                    end
                    slice_second[slice] = 0;
                end
            end

            slice_rsp_ready[slice] <= rst_n && chance(slice_ready_percent);
        end
    endtask

    // slice side: writes
    task automatic drive_slice_writes();
        for (int slice = 0; slice < 8; slice++) begin
            bit fire;
            bit start;

            fire = slice_wr_valid[slice] && slice_wr_ready[slice];
            if (fire && write_state[slice] == 1) begin
                write_current[slice].start = cycle;
                write_queue[slice][write_target[slice]].push_back(write_current[slice]);
                write_state[slice] = 2;
            end else if (fire && write_state[slice] == 3) begin
                write_state[slice] = 0;
            end

            if (!rst_n)
                write_state[slice] = 0;

            if (write_state[slice] == 2 && !chance(gap_percent))
                write_state[slice] = 3;

            start = 0;
            if (mode == PROBE)
                start = probe_go && slice == probe_slice;
            else if (mode == RANDOM || mode == WRITE_HOT)
                start = chance(write_percent);

            if (write_state[slice] == 0 && start && rst_n) begin
                write_target[slice]       = (mode == PROBE) ? probe_port : pick_port(slice);
                write_sequence[slice]     = write_sequence[slice] + 1;
                write_current[slice].addr = address_for(write_target[slice]);
                write_current[slice].low  = {8'(slice), 24'(write_sequence[slice]), 32'($urandom), 32'($urandom), 32'($urandom)};
                write_current[slice].high = {8'(slice), 24'(write_sequence[slice]), 32'($urandom), 32'($urandom), 32'($urandom)};
                write_state[slice]        = 1;
            end

            if (write_state[slice] == 1 || write_state[slice] == 3) begin
                slice_wr_valid[slice]            <= 1'b1;
                slice_wr_last[slice]             <= write_state[slice] == 3;
                slice_wr_addr[slice*28 +: 28]    <= write_current[slice].addr;
                slice_wr_data[slice*128 +: 128]  <= write_state[slice] == 3 ? write_current[slice].high : write_current[slice].low;
            end else begin
                slice_wr_valid[slice]            <= 1'b0;
                slice_wr_addr[slice*28 +: 28]    <= 28'($urandom);
            end
        end
    endtask

    // slice side: reads
    task automatic drive_slice_reads();
        for (int slice = 0; slice < 8; slice++) begin
            bit start;
            int tag;

            if (slice_rd_valid[slice] && slice_rd_ready[slice]) begin
                read_current[slice].start = cycle;
                read_queue[slice][read_target[slice]].push_back(read_current[slice]);
                read_active[slice] = 0;
            end

            if (!rst_n)
                read_active[slice] = 0;

            start = 0;
            if (mode == PROBE)
                start = probe_go && slice == probe_slice;
            else if (mode == RANDOM || mode == READ_HOT)
                start = chance(read_percent);
            else if (mode == RESP_HOT)
                start = slice == hot_slice;

            tag = -1;
            if (!read_active[slice] && start && rst_n) begin
                int first;

                first = (mode == RESP_HOT) ? 0 : int'($urandom % 16);
                for (int step = 0; step < 16; step++)
                    if (tag < 0 && !tag_busy[slice][(first + step) % 16])
                        tag = (first + step) % 16;
            end

            if (tag >= 0) begin
                read_target[slice]       = (mode == PROBE) ? probe_port : (mode == RESP_HOT) ? tag % 8 : pick_port(slice);
                read_current[slice].addr = address_for(read_target[slice]);
                read_current[slice].tag  = 4'(tag);
                tag_busy[slice][tag]     = 1;
                tag_addr[slice][tag]     = read_current[slice].addr;
                read_active[slice]       = 1;
            end

            if (read_active[slice]) begin
                slice_rd_valid[slice]         <= 1'b1;
                slice_rd_addr[slice*28 +: 28] <= read_current[slice].addr;
                slice_rd_tag[slice*4 +: 4]    <= read_current[slice].tag;
            end else begin
                slice_rd_valid[slice]         <= 1'b0;
            end
        end
    endtask

    always @(posedge clk) begin
        cycle = cycle + 1;
        check_outputs();
        observe_port_writes();
        observe_port_reads();
        observe_slices();
        drive_port_responses();
        drive_slice_writes();
        drive_slice_reads();
    end

    // sequencer helpers
    task automatic clear_state();
        for (int slice = 0; slice < 8; slice++) begin
            for (int port = 0; port < 8; port++) begin
                write_queue[slice][port].delete();
                read_queue[slice][port].delete();
                response_order[port][slice].delete();
                done_queue[slice][port].delete();
                accepted_count[slice][port] = 0;
                done_count[slice][port]     = 0;
            end
            for (int tag = 0; tag < 16; tag++) begin
                tag_busy[slice][tag] = 0;
                tag_seen[slice][tag] = 0;
            end
            write_state[slice]  = 0;
            read_active[slice]  = 0;
            slice_second[slice] = 0;
        end
        for (int port = 0; port < 8; port++) begin
            pending[port].delete();
            port_second[port]    = 0;
            port_seen[port]      = 0;
            read_seen[port]      = 0;
            response_state[port] = 0;
        end
    endtask

    task automatic apply_reset(logic [1:0] setting);
        @(negedge clk);
        mode  = IDLE;
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        clear_state();
        interleave = setting;
        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);
    endtask

    function automatic bit drained();
        for (int slice = 0; slice < 8; slice++) begin
            if (write_state[slice] != 0 || read_active[slice] || slice_second[slice])
                return 0;
            for (int tag = 0; tag < 16; tag++)
                if (tag_busy[slice][tag])
                    return 0;
            for (int port = 0; port < 8; port++)
                if (write_queue[slice][port].size() != 0 || read_queue[slice][port].size() != 0 ||
                    done_count[slice][port] != accepted_count[slice][port])
                    return 0;
        end
        for (int port = 0; port < 8; port++)
            if (pending[port].size() != 0 || response_state[port] != 0)
                return 0;
        return 1;
    endfunction

    task automatic drain(string name);
        int waited;

        mode   = IDLE;
        waited = 0;
        while (!drained() && waited < 5000) begin
            @(negedge clk);
            waited++;
        end
        if (!drained())
            fail($sformatf("%s did not drain", name));
    endtask

    task automatic finish_test(string name, int errors_before);
        if (errors == errors_before) begin
            passed++;
            $display("[switch] %-40s pass", name);
        end else begin
            failed++;
            $display("[switch] %-40s FAIL (%0d errors)", name, errors - errors_before);
        end
    endtask

    task automatic set_traffic(int writes, int reads, int gaps, int l2_ready, int l2_response, int slice_ready);
        write_percent       = writes;
        read_percent        = reads;
        gap_percent         = gaps;
        l2_ready_percent    = l2_ready;
        l2_response_percent = l2_response;
        slice_ready_percent = slice_ready;
    endtask

    task automatic run_random(logic [1:0] setting, int cycles);
        int     errors_at_start;
        longint writes_before;
        longint reads_before;

        errors_at_start = errors;
        apply_reset(setting);
        writes_before     = writes_done;
        reads_before      = reads_done;
        wait_max_write    = 0;
        wait_max_read     = 0;
        wait_max_response = 0;
        set_traffic(40, 30, 30, 70, 40, 75);
        mode = RANDOM;
        repeat (cycles) @(negedge clk);
        drain("random traffic");
        $display("[switch] interleave %0d: %0d writes, %0d reads, longest wait %0d/%0d/%0d cycles (write/read/response)",
                 setting, writes_done - writes_before, reads_done - reads_before,
                 wait_max_write, wait_max_read, wait_max_response);
        if (wait_max_write > 1000 || wait_max_read > 1000 || wait_max_response > 1000)
            fail("a transfer waited over 1000 cycles");
        if (writes_done - writes_before < 500 || reads_done - reads_before < 500)
            fail("too little traffic");
        finish_test($sformatf("random traffic, interleave %0d", setting), errors_at_start);
    endtask

    task automatic check_share(string name, int low_limit, int high_limit);
        int lowest;
        int highest;
        string counts;

        lowest  = share[0];
        highest = share[0];
        counts  = "";
        for (int index = 0; index < 8; index++) begin
            if (share[index] < lowest)
                lowest = share[index];
            if (share[index] > highest)
                highest = share[index];
            counts = {counts, $sformatf(" %0d", share[index])};
        end
        $display("[switch] %s shares:%s", name, counts);
        if (lowest < low_limit || highest - lowest > high_limit)
            fail($sformatf("%s unfair: lowest %0d, spread %0d", name, lowest, highest - lowest));
    endtask

    task automatic run_hotspot(int kind, int target, int cycles, int spread);
        int    errors_at_start;
        string name;

        errors_at_start = errors;
        name   = kind == WRITE_HOT ? $sformatf("write fairness at port %0d", target) :
                 kind == READ_HOT  ? $sformatf("read fairness at port %0d", target) :
                                     $sformatf("response fairness at slice %0d", target);
        apply_reset(2'd1);
        hot_port  = target;
        hot_slice = target;
        set_traffic(100, 100, 0, 100, 100, 100);
        mode = kind;
        repeat (100) @(negedge clk);
        for (int index = 0; index < 8; index++)
            share[index] = 0;
        repeat (cycles) @(negedge clk);
        mode = IDLE;
        check_share(name, cycles / 64, spread);
        drain(name);
        finish_test(name, errors_at_start);
    endtask

    task automatic print_table(string name, int values[8][8], string rows, string columns);
        string line;

        $display("[switch] %s (rows %s, columns %s):", name, rows, columns);
        for (int row = 0; row < 8; row++) begin
            line = $sformatf("    %0d:", row);
            for (int column = 0; column < 8; column++)
                line = {line, $sformatf(" %2d", values[row][column])};
            $display("%s", line);
        end
    endtask

    task automatic run_probe();
        int errors_at_start;
        int worst;

        errors_at_start = errors;
        apply_reset(2'd0);
        set_traffic(0, 0, 0, 100, 100, 100);
        mode = PROBE;
        for (int slice = 0; slice < 8; slice++) begin
            for (int port = 0; port < 8; port++) begin
                write_latency[slice][port]    = 99;
                read_latency[slice][port]     = 99;
                response_latency[port][slice] = 99;
                done_latency[slice][port]     = 99;
                probe_slice = slice;
                probe_port  = port;
                probe_go    = 1;
                @(negedge clk);
                probe_go = 0;
                repeat (30) @(negedge clk);
                if (!drained())
                    fail($sformatf("probe %0d to %0d did not finish", slice, port));
            end
        end
        mode = IDLE;

        print_table("write latency, slice pin to l2 pin", write_latency, "slice", "port");
        print_table("read latency, slice pin to l2 pin", read_latency, "slice", "port");
        print_table("response latency, l2 pin to slice pin", response_latency, "port", "slice");
        print_table("completion latency, l2 accept to done", done_latency, "slice", "port");

        worst = 0;
        for (int slice = 0; slice < 8; slice++)
            for (int port = 0; port < 8; port++)
                if (write_latency[slice][port] > worst)
                    worst = write_latency[slice][port];
        $display("[switch] worst uncontended write latency %0d cycles (limit 5)", worst);
        if (worst > 5)
            fail("write latency over 5 cycles");
        finish_test("uncontended latency", errors_at_start);
    endtask

    initial begin
        int seed;

        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        $display("[switch] seed %0d", seed);

        cycle          = 0;
        errors         = 0;
        passed         = 0;
        failed         = 0;
        mode           = IDLE;
        probe_go       = 0;
        rst_n          = 1'b0;
        interleave     = 2'd0;
        slice_wr_valid = '0;
        slice_wr_last  = '0;
        slice_wr_data  = '0;
        slice_wr_addr  = '0;
        slice_rd_valid = '0;
        slice_rd_addr  = '0;
        slice_rd_tag   = '0;
        slice_rsp_ready = '0;
        l2_wr_ready    = '0;
        l2_rd_ready    = '0;
        l2_rsp_valid   = '0;
        l2_rsp_data    = '0;
        l2_rsp_tag     = '0;
        l2_rsp_last    = '0;
        writes_done    = 0;
        reads_done     = 0;
        set_traffic(0, 0, 0, 100, 100, 100);

        run_probe();
        for (int setting = 0; setting < 4; setting++)
            run_random(2'(setting), 4000);
        run_hotspot(WRITE_HOT, 6, 1600, 1);
        run_hotspot(WRITE_HOT, 1, 1600, 1);
        run_hotspot(READ_HOT, 3, 1600, 8);
        run_hotspot(RESP_HOT, 0, 1600, 4);
        run_hotspot(RESP_HOT, 7, 1600, 4);

        begin
            int errors_at_start;

            errors_at_start = errors;
            set_traffic(40, 30, 30, 70, 40, 75);
            mode = RANDOM;
            repeat (500) @(negedge clk);
            apply_reset(2'd3);
            repeat (10) @(negedge clk);
            if (!drained())
                fail("state left after a reset in traffic");
            run_random(2'd3, 1000);
            finish_test("reset in traffic", errors_at_start);
        end

        $display("switch: %0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "switch testbench failed");
        $finish;
    end

endmodule

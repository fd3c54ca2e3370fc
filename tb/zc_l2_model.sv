// Switch and L2 model for the slice testbench

module zc_l2_model
    import zc_bench_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         checks_on,
    input  logic [2:0]   slice,

    input  logic         sw_wr_valid,
    output logic         sw_wr_ready,
    input  logic [127:0] sw_wr_data,
    input  logic [27:0]  sw_wr_addr,
    input  logic         sw_wr_last,
    output logic [7:0]   sw_wr_done,

    input  logic         sw_rd_valid,
    output logic         sw_rd_ready,
    input  logic [27:0]  sw_rd_addr,
    input  logic [3:0]   sw_rd_tag,

    output wire          sw_rsp_valid,
    input  logic         sw_rsp_ready,
    output logic [127:0] sw_rsp_data,
    output logic [3:0]   sw_rsp_tag,
    output logic         sw_rsp_last
);

    typedef struct packed {
        address_t address;
        sector_t  data;
        longint   due;
    } write_entry_t;

    typedef struct packed {
        address_t   address;
        logic [3:0] tag;
        longint     due;
    } read_entry_t;

    typedef struct packed {
        sector_t    data;
        logic [3:0] tag;
        longint     due;
    } response_t;

    write_entry_t write_port [8][$];
    longint       done_due [8][$];
    read_entry_t  read_port [8][$];
    response_t    responses [$];

    bit           write_half;
    logic [127:0] write_low;
    address_t     write_address;

    logic      response_valid;
    bit        response_busy;
    bit        response_shown;
    int        response_beat;
    int        response_wait;
    response_t response;
    bit        tag_outstanding [16];

    logic         last_wr_valid;
    logic         last_wr_ready;
    logic [127:0] last_wr_data;
    logic [27:0]  last_wr_addr;
    logic         last_wr_last;
    logic         last_rd_valid;
    logic         last_rd_ready;
    logic [27:0]  last_rd_addr;
    logic [3:0]   last_rd_tag;
    logic         last_checks_on;

    // Drive no response while the reset is low
    assign sw_rsp_valid = response_valid & rst_n;

    initial begin
        write_half = 1'b0;
        write_low = '0;
        write_address = '0;
        response_busy = 1'b0;
        response_shown = 1'b0;
        response_beat = 0;
        response_wait = 0;
        response = '0;
        foreach (tag_outstanding[i]) begin
            tag_outstanding[i] = 1'b0;
        end
        sw_wr_ready = 1'b0;
        sw_wr_done = '0;
        sw_rd_ready = 1'b0;
        response_valid = 1'b0;
        sw_rsp_data = '0;
        sw_rsp_tag = '0;
        sw_rsp_last = 1'b0;
        last_wr_valid = 1'b0;
        last_wr_ready = 1'b0;
        last_wr_data = '0;
        last_wr_addr = '0;
        last_wr_last = 1'b0;
        last_rd_valid = 1'b0;
        last_rd_ready = 1'b0;
        last_rd_addr = '0;
        last_rd_tag = '0;
        last_checks_on = 1'b0;
    end

    function automatic longint later(int low, int high);
        return cycle + longint'((high > low) ? $urandom_range(low, high) : low);
    endfunction

    // Send one response beat
    task automatic present_response();
        response_valid <= 1'b1;
        sw_rsp_data <= (response_beat == 0) ? response.data[127:0] : response.data[255:128];
        sw_rsp_tag <= response.tag;
        sw_rsp_last <= (response_beat == 1);
    endtask

    always @(posedge clk) begin
        logic [7:0] done;
        int pending;

        if (!rst_n) begin

            // Keep whole writes, drop partial transfers and reads
            for (int p = 0; p < 8; p++) begin
                while (write_port[p].size() > 0) begin
                    write_entry_t entry;
                    entry = write_port[p].pop_front();
                    l2_memory[entry.address] = entry.data;
                end
                done_due[p].delete();
                read_port[p].delete();
            end
            responses.delete();
            write_half = 1'b0;
            response_busy = 1'b0;
            response_shown = 1'b0;
            foreach (tag_outstanding[i]) begin
                tag_outstanding[i] = 1'b0;
            end
            sw_wr_ready <= 1'b0;
            sw_wr_done <= '0;
            sw_rd_ready <= 1'b0;
            response_valid <= 1'b0;
            l2_pending = 0;
        end else begin

            // Watch for the first write beat offered
            if (first_write_armed && sw_wr_valid) begin
                first_write_valid_cycle = cycle;
                first_write_armed = 1'b0;
            end

            // Take a write beat
            if (sw_wr_valid && sw_wr_ready) begin
                if (!write_half) begin
                    if (sw_wr_last) begin
                        fail($sformatf("sector write to %07h starts with sw_wr_last high", sw_wr_addr));
                    end
                    write_half = 1'b1;
                    write_low = sw_wr_data;
                    write_address = sw_wr_addr;
                end else begin
                    write_entry_t entry;
                    if (!sw_wr_last) begin
                        fail($sformatf("sector write to %07h second beat without sw_wr_last", sw_wr_addr));
                    end
                    if (sw_wr_addr != write_address) begin
                        fail($sformatf("sector write beats with addresses %07h and %07h", write_address, sw_wr_addr));
                    end
                    trace_line($sformatf("write %07h", write_address));
                    check_write(write_address, {sw_wr_data, write_low});
                    entry.address = write_address;
                    entry.data = {sw_wr_data, write_low};
                    entry.due = later(l2_write_min, l2_write_max);
                    if (interleave_port(write_address, interleave_setting) == l2_write_hold_port
                        && entry.due < l2_write_hold_until) begin
                        entry.due = l2_write_hold_until;
                    end
                    write_port[interleave_port(write_address, interleave_setting)].push_back(entry);
                    write_half = 1'b0;
                end
            end

            // Apply writes at their ports, then report them done
            for (int p = 0; p < 8; p++) begin
                if (write_port[p].size() > 0 && write_port[p][0].due <= cycle) begin
                    write_entry_t entry;
                    entry = write_port[p].pop_front();
                    l2_memory[entry.address] = entry.data;
                    done_due[p].push_back(later(l2_done_min, l2_done_max));
                    trace_line($sformatf("write %07h reaches port %0d", entry.address, p));
                end
            end
            done = '0;
            for (int p = 0; p < 8; p++) begin
                if (done_due[p].size() > 0 && done_due[p][0] <= cycle) begin
                    void'(done_due[p].pop_front());
                    done[p] = 1'b1;
                    trace_line($sformatf("done on port %0d", p));
                end
            end
            sw_wr_done <= done;

            // Take a read
            if (sw_rd_valid && sw_rd_ready) begin
                read_entry_t entry;
                trace_line($sformatf("read %07h tag %0d", sw_rd_addr, sw_rd_tag));
                void'(check_read(sw_rd_addr));
                if (tag_outstanding[sw_rd_tag]) begin
                    fail($sformatf("sector read with tag %0d already outstanding", sw_rd_tag));
                end
                tag_outstanding[sw_rd_tag] = 1'b1;
                entry.address = sw_rd_addr;
                entry.tag = sw_rd_tag;
                entry.due = later(l2_read_min, l2_read_max);
                if (interleave_port(sw_rd_addr, interleave_setting) == l2_hold_port && entry.due < l2_hold_until) begin
                    entry.due = l2_hold_until;
                end
                read_port[interleave_port(sw_rd_addr, interleave_setting)].push_back(entry);
            end

            // Read the L2 when a read reaches its port
            for (int p = 0; p < 8; p++) begin
                if (read_port[p].size() > 0 && read_port[p][0].due <= cycle) begin
                    read_entry_t entry;
                    response_t ready_response;
                    entry = read_port[p].pop_front();
                    ready_response.data = l2_read(entry.address);
                    ready_response.tag = entry.tag;
                    ready_response.due = later(l2_response_min, l2_response_max);
                    responses.push_back(ready_response);
                end
            end

            // Finish a response beat
            if (sw_rsp_valid && sw_rsp_ready) begin
                response_shown = 1'b0;
                if (response_beat == 0) begin
                    response_beat = 1;
                    response_wait = ($urandom_range(1, 100) <= l2_gap_percent) ? $urandom_range(1, 3) : 0;
                    if (l2_second_beat_wait > 0) begin
                        response_wait = l2_second_beat_wait;
                    end
                end else begin
                    trace_line($sformatf("response tag %0d done", response.tag));
                    tag_outstanding[response.tag] = 1'b0;
                    last_response_cycle[slice] = cycle;
                    response_busy = 1'b0;
                end
            end

            // Pick the next response, in any order unless told otherwise
            if (!response_busy && responses.size() > 0) begin
                int choice;
                int due_count;
                choice = -1;
                due_count = 0;
                foreach (responses[i]) begin
                    if (responses[i].due <= cycle && !(l2_in_order && i > 0)) begin
                        due_count++;
                        if ($urandom_range(1, due_count) == 1) begin
                            choice = i;
                        end
                    end
                end
                if (choice >= 0) begin
                    response = responses[choice];
                    responses.delete(choice);
                    response_busy = 1'b1;
                    response_beat = 0;
                    response_wait = 0;
                end
            end

            // Drive the response port
            if (response_busy && !response_shown) begin
                if (response_wait > 0) begin
                    response_wait--;
                end else begin
                    response_shown = 1'b1;
                    present_response();
                end
            end
            if (!response_shown) begin
                response_valid <= 1'b0;
                sw_rsp_data <= {4{32'($urandom)}};
                sw_rsp_tag <= 4'($urandom);
                sw_rsp_last <= 1'($urandom);
            end

            // Drive the readies
            if (cycle + 1 < l2_write_stall_until) begin
                sw_wr_ready <= 1'b0;
            end else begin
                sw_wr_ready <= ($urandom_range(1, 100) <= l2_write_ready_percent);
            end
            sw_rd_ready <= ($urandom_range(1, 100) <= l2_read_ready_percent);

            // Count work still held here
            pending = responses.size() + (response_busy ? 1 : 0) + (write_half ? 1 : 0);
            for (int p = 0; p < 8; p++) begin
                pending += write_port[p].size() + done_due[p].size() + read_port[p].size();
            end
            l2_pending = pending;
        end

        // Check switch requests hold while stalled
        if (checks_on && last_checks_on) begin
            if (last_wr_valid && !last_wr_ready) begin
                if (!sw_wr_valid) begin
                    fail("sw_wr_valid dropped without a transfer");
                end else if (sw_wr_data !== last_wr_data || sw_wr_addr !== last_wr_addr || sw_wr_last !== last_wr_last) begin
                    fail("sw_wr payload changed while stalled");
                end
            end
            if (last_rd_valid && !last_rd_ready) begin
                if (!sw_rd_valid) begin
                    fail("sw_rd_valid dropped without a transfer");
                end else if (sw_rd_addr !== last_rd_addr || sw_rd_tag !== last_rd_tag) begin
                    fail("sw_rd payload changed while stalled");
                end
            end
        end
        last_wr_valid <= sw_wr_valid;
        last_wr_ready <= sw_wr_ready;
        last_wr_data <= sw_wr_data;
        last_wr_addr <= sw_wr_addr;
        last_wr_last <= sw_wr_last;
        last_rd_valid <= sw_rd_valid;
        last_rd_ready <= sw_rd_ready;
        last_rd_addr <= sw_rd_addr;
        last_rd_tag <= sw_rd_tag;
        last_checks_on <= checks_on;
    end

endmodule

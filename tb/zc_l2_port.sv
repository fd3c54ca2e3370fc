// L2 port model for the top testbench

module zc_l2_port
    import zc_bench_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         checks_on,
    input  logic [2:0]   port,

    input  logic         wr_valid,
    output logic         wr_ready,
    input  logic [127:0] wr_data,
    input  logic [27:0]  wr_addr,
    input  logic         wr_last,

    input  logic         rd_valid,
    output logic         rd_ready,
    input  logic [27:0]  rd_addr,
    input  logic [6:0]   rd_tag,

    output wire          rsp_valid,
    input  logic         rsp_ready,
    output logic [127:0] rsp_data,
    output logic [6:0]   rsp_tag,
    output logic         rsp_last
);

    typedef struct packed {
        sector_t    data;
        logic [6:0] tag;
        longint     due;
    } response_t;

    response_t responses [$];

    bit           write_half;
    logic [127:0] write_low;
    address_t     write_address;
    longint       write_held_until;

    logic      response_valid;
    bit        response_busy;
    bit        response_shown;
    int        response_beat;
    int        response_wait;
    response_t response;

    logic         last_wr_valid;
    logic         last_wr_ready;
    logic [127:0] last_wr_data;
    logic [27:0]  last_wr_addr;
    logic         last_wr_last;
    logic         last_rd_valid;
    logic         last_rd_ready;
    logic [27:0]  last_rd_addr;
    logic [6:0]   last_rd_tag;
    logic         last_checks_on;

    // Drive no response while the reset is low
    assign rsp_valid = response_valid & rst_n;

    initial begin
        write_half = 1'b0;
        write_low = '0;
        write_address = '0;
        write_held_until = 0;
        response_busy = 1'b0;
        response_shown = 1'b0;
        response_beat = 0;
        response_wait = 0;
        response = '0;
        wr_ready = 1'b0;
        rd_ready = 1'b0;
        response_valid = 1'b0;
        rsp_data = '0;
        rsp_tag = '0;
        rsp_last = 1'b0;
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

    task automatic present_response();
        response_valid <= 1'b1;
        rsp_data <= (response_beat == 0) ? response.data[127:0] : response.data[255:128];
        rsp_tag <= response.tag;
        rsp_last <= (response_beat == 1);
    endtask

    always @(posedge clk) begin
        int p;
        int pending;
        p = int'(port);

        // The L2 must drive no response while the core is in reset
        if (!rst_n && rsp_valid) begin
            fail($sformatf("L2 port %0d model drove a response in reset", p));
        end

        if (!rst_n) begin
            responses.delete();
            write_half = 1'b0;
            response_busy = 1'b0;
            response_shown = 1'b0;
            wr_ready <= 1'b0;
            rd_ready <= 1'b0;
            response_valid <= 1'b0;
            port_pending[p] = 0;
        end else begin

            // Watch for the first write beat offered
            if (first_write_armed && wr_valid) begin
                first_write_valid_cycle = cycle;
                first_write_armed = 1'b0;
            end

            // Take a write beat, applying the write with its second beat
            if (wr_valid && wr_ready) begin
                if (interleave_port(wr_addr, interleave_core) != p) begin
                    fail($sformatf("write to %07h reached L2 port %0d, interleave %0d selects port %0d",
                                   wr_addr, p, interleave_core, interleave_port(wr_addr, interleave_core)));
                end
                if (!write_half) begin
                    if (wr_last) begin
                        fail($sformatf("L2 port %0d write to %07h starts with wr_last high", p, wr_addr));
                    end
                    write_half = 1'b1;
                    write_low = wr_data;
                    write_address = wr_addr;
                    write_held_until = cycle + longint'(port_write_hold);
                end else begin
                    if (!wr_last) begin
                        fail($sformatf("L2 port %0d write beats of two writes interleaved (%07h then %07h)", p, write_address, wr_addr));
                    end
                    if (wr_addr != write_address) begin
                        fail($sformatf("L2 port %0d write beats with addresses %07h and %07h", p, write_address, wr_addr));
                    end
                    trace_line($sformatf("port %0d write %07h", p, write_address));
                    check_write(write_address, {wr_data, write_low});
                    l2_memory[write_address] = {wr_data, write_low};
                    write_half = 1'b0;
                end
            end

            // Take a read and read the L2 at once
            if (rd_valid && rd_ready) begin
                response_t entry;
                int owner;
                trace_line($sformatf("port %0d read %07h tag %02h", p, rd_addr, rd_tag));
                if (interleave_port(rd_addr, interleave_core) != p) begin
                    fail($sformatf("read of %07h reached L2 port %0d, interleave %0d selects port %0d",
                                   rd_addr, p, interleave_core, interleave_port(rd_addr, interleave_core)));
                end
                owner = check_read(rd_addr);
                if (owner >= 0 && int'(rd_tag[6:4]) != owner) begin
                    fail($sformatf("read of %07h carries slice %0d in its tag, owner is slice %0d", rd_addr, rd_tag[6:4], owner));
                end
                if (top_tag_outstanding[rd_tag]) begin
                    fail($sformatf("read tag %02h already outstanding", rd_tag));
                end
                top_tag_outstanding[rd_tag] = 1'b1;
                entry.data = l2_read(rd_addr);
                entry.tag = rd_tag;
                entry.due = cycle + longint'($urandom_range(port_response_min, port_response_max));
                responses.push_back(entry);
            end

            // Finish a response beat
            if (rsp_valid && rsp_ready) begin
                response_shown = 1'b0;
                if (response_beat == 0) begin
                    response_beat = 1;
                    response_wait = ($urandom_range(1, 100) <= port_gap_percent) ? $urandom_range(1, 3) : 0;
                end else begin
                    top_tag_outstanding[response.tag] = 1'b0;
                    response_busy = 1'b0;
                end
            end

            // Pick the next response in any order
            if (!response_busy && responses.size() > 0) begin
                int choice;
                int due_count;
                choice = -1;
                due_count = 0;
                foreach (responses[i]) begin
                    if (responses[i].due <= cycle) begin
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

            // Drive the response channel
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
                rsp_data <= {4{32'($urandom)}};
                rsp_tag <= 7'($urandom);
                rsp_last <= 1'($urandom);
            end

            // Drive the readies, holding a write's second beat back when asked
            if (cycle + 1 < port_write_stall_until[p] || write_half && cycle + 1 < write_held_until) begin
                wr_ready <= 1'b0;
            end else begin
                wr_ready <= ($urandom_range(1, 100) <= port_write_ready_percent[p]);
            end
            if (cycle + 1 < port_read_stall_until[p]) begin
                rd_ready <= 1'b0;
            end else begin
                rd_ready <= ($urandom_range(1, 100) <= port_read_ready_percent[p]);
            end

            pending = responses.size() + (response_busy ? 1 : 0) + (write_half ? 1 : 0);
            port_pending[p] = pending;
        end

        // Check requests hold while stalled
        if (checks_on && last_checks_on) begin
            if (last_wr_valid && !last_wr_ready) begin
                if (!wr_valid) begin
                    fail($sformatf("l2p%0d_wr_valid dropped without a transfer", p));
                end else if (wr_data !== last_wr_data || wr_addr !== last_wr_addr || wr_last !== last_wr_last) begin
                    fail($sformatf("l2p%0d_wr payload changed while stalled", p));
                end
            end
            if (last_rd_valid && !last_rd_ready) begin
                if (!rd_valid) begin
                    fail($sformatf("l2p%0d_rd_valid dropped without a transfer", p));
                end else if (rd_addr !== last_rd_addr || rd_tag !== last_rd_tag) begin
                    fail($sformatf("l2p%0d_rd payload changed while stalled", p));
                end
            end
        end
        last_wr_valid <= wr_valid;
        last_wr_ready <= wr_ready;
        last_wr_data <= wr_data;
        last_wr_addr <= wr_addr;
        last_wr_last <= wr_last;
        last_rd_valid <= rd_valid;
        last_rd_ready <= rd_ready;
        last_rd_addr <= rd_addr;
        last_rd_tag <= rd_tag;
        last_checks_on <= checks_on;
    end

endmodule

// Eviction input and configuration

module zc_ev_input (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         sweep_busy,

    input  wire         rop_ev_valid,
    output wire         rop_ev_ready,
    input  wire [255:0] rop_ev_data,
    input  wire [12:0]  rop_ev_tile,
    input  wire         rop_ev_cfg,
    input  wire         rop_ev_last,

    output wire         beat_valid,
    input  wire         beat_ready,
    output wire [255:0] beat_data,
    output wire [2:0]   beat_index,
    output wire [12:0]  beat_tile,

    input  wire         evq_empty,
    input  wire         fill_lookups_pending,
    output reg  [27:0]  cfg_base,
    output reg          cfg_compress,
    output wire         sweep_start,
    output reg          fill_hold,

    input  wire [12:0]  probe_tile,
    output wire         probe_hit
);

    // Two pin entries, loaded straight from the port
    reg [255:0] entry_data [0:1];
    reg [12:0]  entry_tile [0:1];
    reg [2:0]   entry_beat [0:1];
    reg [1:0]   entry_valid;
    reg [1:0]   entry_packet;
    reg         write_pointer;
    reg         read_pointer;
    reg [2:0]   beat_count;
    reg         ready_q;

    // Close the port in reset and during a sweep
    assign rop_ev_ready = ready_q & rst_n & ~sweep_busy;

    wire accept = rop_ev_valid & rop_ev_ready;
    wire accept_packet = accept & rop_ev_cfg & rop_ev_last;

    // Head of the pair
    wire head_valid = entry_valid[read_pointer];
    wire head_packet = entry_packet[read_pointer];

    assign beat_valid = head_valid & ~head_packet;
    assign beat_data = entry_data[read_pointer];
    assign beat_index = entry_beat[read_pointer];
    assign beat_tile = entry_tile[read_pointer];

    // Apply a packet once the queue and the fill lookups ahead of it are done
    wire apply = head_valid & head_packet & evq_empty & ~fill_lookups_pending;
    wire pop = (beat_valid & beat_ready) | apply;

    // A new base retires the surface, so the sweep starts with the packet
    wire [27:0] new_base = beat_data[27:0];

    assign sweep_start = apply & (new_base != cfg_base);

    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_base <= 28'd0;
            cfg_compress <= 1'b1;
        end else if (apply) begin
            cfg_base <= new_base;
            cfg_compress <= beat_data[32];
        end
    end

    // Load the pin entries
    always @(posedge clk) begin
        if (accept) begin
            entry_data[write_pointer] <= rop_ev_data;
            entry_tile[write_pointer] <= rop_ev_tile;
            entry_beat[write_pointer] <= beat_count;
        end
    end

    // Track occupancy and framing
    wire [1:0] valid_after_pop = entry_valid & ~({1'b0, pop & ~read_pointer} | {pop & read_pointer, 1'b0});
    wire [1:0] write_mask = {accept & write_pointer, accept & ~write_pointer};
    wire [1:0] valid_next = valid_after_pop | write_mask;
    wire [1:0] packet_next = (entry_packet & valid_after_pop) | (write_mask & {2{rop_ev_cfg & rop_ev_last}});

    always @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= 2'b00;
            entry_packet <= 2'b00;
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            beat_count <= 3'd0;
            ready_q <= 1'b0;
            fill_hold <= 1'b0;
        end else begin
            entry_valid <= valid_next;
            entry_packet <= packet_next;
            if (accept) begin
                write_pointer <= ~write_pointer;
            end
            if (pop) begin
                read_pointer <= ~read_pointer;
            end
            if (accept & ~accept_packet) begin
                beat_count <= (beat_count == 3'd5) ? 3'd0 : beat_count + 3'd1;
            end

            // Close the port while a packet is held or both entries are full
            ready_q <= ~(&valid_next) & ~(|packet_next);
            fill_hold <= |packet_next;
        end
    end

    // Probe first beats still at the pins
    wire hit_0 = entry_valid[0] & ~entry_packet[0] & (entry_beat[0] == 3'd0) & (entry_tile[0] == probe_tile);
    wire hit_1 = entry_valid[1] & ~entry_packet[1] & (entry_beat[1] == 3'd0) & (entry_tile[1] == probe_tile);

    assign probe_hit = hit_0 | hit_1;

endmodule

// Eviction staging and tile loader

module zc_ev_staging (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         beat_valid,
    output wire         beat_ready,
    input  wire [255:0] beat_data,
    input  wire [2:0]   beat_index,
    input  wire [12:0]  beat_tile,

    input  wire         evq_full,
    output wire         evq_push,
    output wire [12:0]  evq_push_tile,

    input  wire         cfg_compress,

    output wire         load_valid,
    input  wire         load_ready,
    output wire [255:0] load_data,
    output wire [2:0]   load_beat,
    output wire [12:0]  load_tile,
    output wire         load_raw
);

    localparam SLOTS = 20;
    localparam LAST_BASE = 6'd57;

    // Slot bookkeeping
    reg [4:0]  slots_used;
    reg [4:0]  complete_tiles;
    reg [4:0]  write_slot;
    reg [5:0]  write_base;
    reg [12:0] slot_tile [0:SLOTS-1];

    // Writer
    wire slot_free = (slots_used != SLOTS[4:0]) & ~evq_full;
    assign beat_ready = (beat_index != 3'd0) | slot_free;

    wire write = beat_valid & beat_ready;
    wire write_first = write & (beat_index == 3'd0);
    wire write_last = write & (beat_index == 3'd5);
    wire write_parity = beat_index[0];
    wire [5:0] write_address = write_base + {4'd0, beat_index[2:1]};

    assign evq_push = write_first;
    assign evq_push_tile = beat_tile;

    always @(posedge clk) begin
        if (write_first) begin
            slot_tile[write_slot] <= beat_tile;
        end
    end

    // Loader pointers
    reg [4:0]  read_slot;
    reg [5:0]  read_base;
    reg [2:0]  read_beat;
    reg [4:0]  deliver_slot;
    reg [2:0]  deliver_beat;
    reg        read_pending;
    reg        read_pending_parity;
    reg [1:0]  capture_valid;

    wire deliver = load_valid & load_ready;
    wire deliver_last = deliver & (deliver_beat == 3'd5);

    // Issue a read while the result has a capture register to land in
    wire [1:0] items = {1'b0, read_pending} + {1'b0, capture_valid[0]} + {1'b0, capture_valid[1]};
    wire room = (items == 2'd0) | (items == 2'd1) | ((items == 2'd2) & deliver);
    wire tile_ready = (read_slot == deliver_slot) ? (complete_tiles != 5'd0) : (complete_tiles > 5'd1);
    wire parity_busy = write & (write_parity == read_beat[0]);
    wire read = tile_ready & room & ~parity_busy;
    wire read_last = read & (read_beat == 3'd5);
    wire [5:0] read_address = read_base + {4'd0, read_beat[2:1]};

    always @(posedge clk) begin
        if (!rst_n) begin
            slots_used <= 5'd0;
            complete_tiles <= 5'd0;
            write_slot <= 5'd0;
            write_base <= 6'd0;
            read_slot <= 5'd0;
            read_base <= 6'd0;
            read_beat <= 3'd0;
            deliver_slot <= 5'd0;
            deliver_beat <= 3'd0;
            read_pending <= 1'b0;
            read_pending_parity <= 1'b0;
            capture_valid <= 2'b00;
        end else begin
            slots_used <= slots_used + {4'd0, write_first} - {4'd0, deliver_last};
            complete_tiles <= complete_tiles + {4'd0, write_last} - {4'd0, deliver_last};

            // Advance the writer by slot
            if (write_last) begin
                write_slot <= (write_slot == SLOTS[4:0] - 5'd1) ? 5'd0 : write_slot + 5'd1;
                write_base <= (write_base == LAST_BASE) ? 6'd0 : write_base + 6'd3;
            end

            // Advance the read pointer
            if (read) begin
                read_beat <= read_last ? 3'd0 : read_beat + 3'd1;
            end
            if (read_last) begin
                read_slot <= (read_slot == SLOTS[4:0] - 5'd1) ? 5'd0 : read_slot + 5'd1;
                read_base <= (read_base == LAST_BASE) ? 6'd0 : read_base + 6'd3;
            end
            read_pending <= read;
            read_pending_parity <= read_beat[0];

            // Track which capture register holds a beat
            capture_valid[0] <= (capture_valid[0] & ~(deliver & ~deliver_beat[0])) | (read_pending & ~read_pending_parity);
            capture_valid[1] <= (capture_valid[1] & ~(deliver & deliver_beat[0])) | (read_pending & read_pending_parity);

            // Advance the deliver pointer
            if (deliver) begin
                deliver_beat <= deliver_last ? 3'd0 : deliver_beat + 3'd1;
            end
            if (deliver_last) begin
                deliver_slot <= (deliver_slot == SLOTS[4:0] - 5'd1) ? 5'd0 : deliver_slot + 5'd1;
            end
        end
    end

    // Even beats in bank 0, odd beats in bank 1
    wire [255:0] ram_rdata_0;
    wire [255:0] ram_rdata_1;
    wire write_0 = write & ~write_parity;
    wire write_1 = write & write_parity;
    wire read_0 = read & ~read_beat[0];
    wire read_1 = read & read_beat[0];

    zc_sram_64x256 u_stage_0 (
        .clk   (clk),
        .ce    (write_0 | read_0),
        .we    (write_0),
        .addr  (write_0 ? write_address : read_address),
        .wdata (beat_data),
        .rdata (ram_rdata_0)
    );

    zc_sram_64x256 u_stage_1 (
        .clk   (clk),
        .ce    (write_1 | read_1),
        .we    (write_1),
        .addr  (write_1 ? write_address : read_address),
        .wdata (beat_data),
        .rdata (ram_rdata_1)
    );

    // Capture the SRAM outputs on gated clocks
    // The capture registers double as the loader's two-beat buffer, so they
    // load only in the cycle after their SRAM was read.
    wire capture_clock_0;
    wire capture_clock_1;
    reg [255:0] capture_0;
    reg [255:0] capture_1;

    zc_clock_gate u_capture_gate_0 (
        .clk         (clk),
        .enable      (read_pending & ~read_pending_parity),
        .test_enable (scan_en),
        .gated_clk   (capture_clock_0)
    );

    zc_clock_gate u_capture_gate_1 (
        .clk         (clk),
        .enable      (read_pending & read_pending_parity),
        .test_enable (scan_en),
        .gated_clk   (capture_clock_1)
    );

    always @(posedge capture_clock_0) begin
        capture_0 <= ram_rdata_0;
    end

    always @(posedge capture_clock_1) begin
        capture_1 <= ram_rdata_1;
    end

    // Present the oldest beat
    assign load_valid = capture_valid[deliver_beat[0]];
    assign load_data = deliver_beat[0] ? capture_1 : capture_0;
    assign load_beat = deliver_beat;
    assign load_tile = slot_tile[deliver_slot];
    assign load_raw = ~cfg_compress;

endmodule

// Fill staging and output

module zc_fill_staging (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         tile_start,
    input  wire         tile_kind,
    input  wire [3:0]   tile_tag,
    output wire         space_ok,
    output reg          tile_sent,

    input  wire         beat_valid,
    input  wire [255:0] beat_data,

    output reg          rop_fill_valid,
    input  wire         rop_fill_ready,
    output reg  [255:0] rop_fill_data,
    output reg          rop_fill_kind,
    output reg  [3:0]   rop_fill_tag,
    output reg          rop_fill_last
);

    // Kind and tag of each tile started, oldest first
    reg [4:0] meta [0:15];
    reg [4:0] meta_write;
    reg [4:0] meta_read;
    reg [2:0] enter_beat;

    wire [4:0] tiles_held = meta_write - meta_read;

    assign space_ok = tiles_held < 5'd16;

    always @(posedge clk) begin
        if (tile_start) begin
            meta[meta_write[3:0]] <= {tile_kind, tile_tag};
        end
    end

    wire [4:0] enter_meta = meta[meta_read[3:0]];
    wire       enter_last = enter_beat == 3'd5;

    // Output queue, the head drives the port
    reg         skid_valid;
    reg [255:0] skid_data;
    reg         skid_kind;
    reg [3:0]   skid_tag;
    reg         skid_last;

    wire [1:0] out_count = {1'b0, rop_fill_valid} + {1'b0, skid_valid};
    wire       out_room = out_count <= 2'd1;
    wire       pop = rop_fill_valid & rop_fill_ready;

    // Staging SRAM pointers
    reg  [6:0] write_pointer;
    reg  [6:0] read_pointer;
    reg  [1:0] read_pending;
    reg  [1:0] held_valid;
    reg        move_side;
    reg  [2:0] region;

    reg  [255:0] held_data_0;
    reg  [255:0] held_data_1;
    wire [255:0] sram_data_0;
    wire [255:0] sram_data_1;

    wire staged = write_pointer != read_pointer;

    // Bypass when nothing is queued ahead of the beat
    wire bypass = beat_valid & ~staged & (read_pending == 2'b00) &
                  (held_valid == 2'b00) & out_room;
    wire write = beat_valid & ~bypass;

    // A write takes the SRAM it needs, a read of the same SRAM waits a cycle
    wire read = staged & (region <= 3'd3) &
                ~(write & (write_pointer[0] == read_pointer[0]));

    wire move = held_valid[move_side] & out_room;
    wire enter = bypass | move;

    wire [255:0] enter_data = bypass    ? beat_data :
                              move_side ? held_data_1 : held_data_0;

    // SRAM ports
    wire write_0 = write & ~write_pointer[0];
    wire write_1 = write &  write_pointer[0];
    wire read_0  = read  & ~read_pointer[0];
    wire read_1  = read  &  read_pointer[0];

    zc_sram_64x256 u_sram_0 (
        .clk   (clk),
        .ce    (write_0 | read_0),
        .we    (write_0),
        .addr  (write_0 ? write_pointer[6:1] : read_pointer[6:1]),
        .wdata (beat_data),
        .rdata (sram_data_0)
    );

    zc_sram_64x256 u_sram_1 (
        .clk   (clk),
        .ce    (write_1 | read_1),
        .we    (write_1),
        .addr  (write_1 ? write_pointer[6:1] : read_pointer[6:1]),
        .wdata (beat_data),
        .rdata (sram_data_1)
    );

    // SRAM output registers
    always @(posedge clk) begin
        if (read_pending[0]) begin
            held_data_0 <= sram_data_0;
        end
        if (read_pending[1]) begin
            held_data_1 <= sram_data_1;
        end
    end

    // Pointers and occupancy
    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 7'd0;
            read_pointer  <= 7'd0;
            read_pending  <= 2'b00;
            held_valid    <= 2'b00;
            move_side     <= 1'b0;
            region        <= 3'd0;
            meta_write    <= 5'd0;
            meta_read     <= 5'd0;
            enter_beat    <= 3'd0;
            tile_sent     <= 1'b0;
        end else begin
            tile_sent <= enter & enter_last;
            if (write) begin
                write_pointer <= write_pointer + 7'd1;
            end
            if (read) begin
                read_pointer <= read_pointer + 7'd1;
            end
            read_pending <= {read_1, read_0};
            held_valid[0] <= read_pending[0] | (held_valid[0] & ~(move & ~move_side));
            held_valid[1] <= read_pending[1] | (held_valid[1] & ~(move &  move_side));
            if (move) begin
                move_side <= ~move_side;
            end
            region <= region + {2'b00, read} + {2'b00, bypass} - {2'b00, pop};
            if (tile_start) begin
                meta_write <= meta_write + 5'd1;
            end
            if (enter) begin
                enter_beat <= enter_last ? 3'd0 : enter_beat + 3'd1;
                if (enter_last) begin
                    meta_read <= meta_read + 5'd1;
                end
            end
        end
    end

    // Output queue update, the only logic on the ready pin
    always @(posedge clk) begin
        if (!rst_n) begin
            rop_fill_valid <= 1'b0;
            skid_valid     <= 1'b0;
        end else if (~rop_fill_valid | (pop & ~skid_valid)) begin
            rop_fill_valid <= enter;
        end else if (pop) begin
            skid_valid <= 1'b0;
        end else if (~skid_valid) begin
            skid_valid <= enter;
        end

        if (~rop_fill_valid | (pop & ~skid_valid)) begin
            rop_fill_data <= enter_data;
            rop_fill_kind <= enter_meta[4];
            rop_fill_tag  <= enter_meta[3:0];
            rop_fill_last <= enter_last;
        end else if (pop) begin
            rop_fill_data <= skid_data;
            rop_fill_kind <= skid_kind;
            rop_fill_tag  <= skid_tag;
            rop_fill_last <= skid_last;
        end

        if (~skid_valid) begin
            skid_data <= enter_data;
            skid_kind <= enter_meta[4];
            skid_tag  <= enter_meta[3:0];
            skid_last <= enter_last;
        end
    end

endmodule

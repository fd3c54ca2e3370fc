// Compressed stream gather

module zc_fill_gather (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         head_valid,
    input  wire [3:0]   head_first,
    input  wire [3:0]   head_code,
    input  wire         head_kind,
    input  wire [3:0]   head_tag,
    output wire         head_pop,

    input  wire [15:0]  full,
    input  wire         sector_done,
    input  wire [3:0]   sector_done_tag,
    output wire [3:0]   read_entry,
    input  wire [255:0] read_data,
    input  wire         raw_busy,
    input  wire         raw_read_valid,
    input  wire [3:0]   raw_read_entry,
    output wire [2:0]   entries_freed,

    output wire         tile_ready,
    output reg          tile_raw,
    output reg  [3:0]   tile_first,
    output reg          tile_kind,
    output reg  [3:0]   tile_tag,
    output wire [683:0] stream,
    input  wire         tile_take
);

    genvar s;

    // Descriptor of the oldest reserved request
    reg       loaded;
    reg [1:0] sectors;
    reg [2:0] gathered;

    always @(posedge clk) begin
        if (!rst_n) begin
            loaded <= 1'b0;
        end else if (tile_take) begin
            loaded <= 1'b0;
        end else if (head_valid) begin
            loaded <= 1'b1;
        end
        if (~loaded) begin
            tile_raw   <= head_code == 4'd0;
            tile_first <= head_first;
            tile_kind  <= head_kind;
            tile_tag   <= head_tag;
            sectors    <= head_code[1:0];
        end
    end

    assign head_pop = tile_take;

    // Full flags of the tile's entries, with the sector completing now
    wire [15:0] full_soon = full | ({15'd0, sector_done} << sector_done_tag);
    reg  [5:0]  window;
    integer j;

    always @(*) begin
        for (j = 0; j < 6; j = j + 1) begin
            window[j] = full_soon[tile_first + j[3:0]];
        end
    end

    // Pick one full sector not yet copied
    // The pick is registered and read the next cycle, which a raw tile in the decoder would need.
    wire [2:0] needed = (sectors == 2'd1) ? 3'b001 :
                        (sectors == 2'd2) ? 3'b011 : 3'b111;
    wire [2:0] candidate = window[2:0] & ~gathered & needed &
                           {3{loaded & ~tile_raw & ~raw_busy}};
    wire [1:0] pick = candidate[0] ? 2'd0 :
                      candidate[1] ? 2'd1 : 2'd2;

    reg       copy;
    reg [1:0] copy_sector;
    reg [3:0] copy_entry;

    always @(posedge clk) begin
        if (!rst_n) begin
            copy <= 1'b0;
        end else begin
            copy <= |candidate;
        end
        copy_sector <= pick;
        copy_entry  <= tile_first + {2'b00, pick};
    end

    assign read_entry = copy ? copy_entry : raw_read_entry;

    always @(posedge clk) begin
        if (!rst_n || tile_take) begin
            gathered <= 3'b000;
        end else if (|candidate) begin
            gathered <= gathered | (3'b001 << pick);
        end
    end

    // Stream sectors, each on its own clock gate
    generate
        for (s = 0; s < 3; s = s + 1) begin : g_sector
            localparam [1:0] INDEX = s;
            localparam integer WIDTH = (s == 2) ? 172 : 256;
            wire              clk_sector;
            reg [WIDTH-1:0]   sector_data;

            zc_clock_gate u_gate (
                .clk         (clk),
                .enable      (copy & (copy_sector == INDEX)),
                .test_enable (scan_en),
                .gated_clk   (clk_sector)
            );

            always @(posedge clk_sector) begin
                sector_data <= read_data[WIDTH-1:0];
            end

            assign stream[256*s+WIDTH-1:256*s] = sector_data;
        end
    endgenerate

    // Tile ready for the decoder
    // The raw check is registered to keep the entry decode off the take path.
    reg raw_complete;

    always @(posedge clk) begin
        if (!rst_n) begin
            raw_complete <= 1'b0;
        end else begin
            raw_complete <= loaded & (&window);
        end
    end

    wire complete = tile_raw ? raw_complete : (((gathered | ~needed) == 3'b111) & ~copy);

    assign tile_ready = loaded & complete;

    assign entries_freed = ((tile_take & ~tile_raw) ? {1'b0, sectors} : 3'd0) +
                           {2'd0, raw_read_valid};

endmodule

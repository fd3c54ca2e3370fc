// Sector packer

module zc_packer (
    input  wire          clk,
    input  wire          rst_n,

    input  wire          out_valid,
    output wire          out_ready,
    input  wire [12:0]   out_tile,
    input  wire          out_raw,
    input  wire [1:0]    out_planes,
    input  wire [1:0]    out_width,
    input  wire [295:0]  out_coef,
    input  wire [127:0]  out_index,
    input  wire [255:0]  out_residual,
    input  wire [1535:0] out_data,

    input  wire [27:0]   cfg_base,
    input  wire [2:0]    slice_id,

    output wire [12:0]   rdq_probe_tile,
    input  wire          rdq_probe_hit,

    output reg           sw_wr_valid,
    input  wire          sw_wr_ready,
    output reg  [127:0]  sw_wr_data,
    output reg  [27:0]   sw_wr_addr,
    output reg           sw_wr_last,
    output reg           sw_wr_tile_last,

    output wire          pack_valid,
    output wire [1:0]    pack_code
);

    // Compact the residuals to the tile width
    reg [255:0] residual_field;
    integer i;

    always @* begin
        residual_field = 256'd0;
        case (out_width)
            2'd1: begin
                for (i = 0; i < 64; i = i + 1) begin
                    residual_field[2*i +: 2] = out_residual[4*i +: 2];
                end
            end
            2'd2: residual_field = out_residual;
            default: residual_field = 256'd0;
        endcase
    end

    // Join indices and residuals, both placed behind the planes
    wire multiple_planes = (out_planes != 2'd0);
    wire [383:0] tail_field = multiple_planes ? {residual_field, out_index} : {128'd0, residual_field};

    // Clear coefficients of planes not in use
    wire [295:0] coef_mask = {{74{out_planes == 2'd3}}, {74{out_planes >= 2'd2}}, {74{out_planes != 2'd0}}, {74{1'b1}}};
    wire [295:0] coef_field = out_coef & coef_mask;

    // Sector count from the plane count and residual width
    reg [1:0] sector_count;

    always @* begin
        case ({out_planes, out_width})
            4'b00_00: sector_count = 2'd1;
            4'b00_01: sector_count = 2'd1;
            4'b00_10: sector_count = 2'd2;
            4'b01_00: sector_count = 2'd2;
            4'b01_01: sector_count = 2'd2;
            4'b01_10: sector_count = 2'd3;
            4'b10_00: sector_count = 2'd2;
            4'b10_01: sector_count = 2'd2;
            4'b10_10: sector_count = 2'd3;
            4'b11_00: sector_count = 2'd2;
            4'b11_01: sector_count = 2'd3;
            4'b11_10: sector_count = 2'd3;
            default: sector_count = 2'd3;
        endcase
    end

    // First network stage
    reg          stage_valid;
    reg          stage_raw;
    reg          stage_clear;
    reg [12:0]   stage_tile;
    reg [1:0]    stage_planes;
    reg [1:0]    stage_width;
    reg [1:0]    stage_sectors;
    reg [295:0]  stage_coef;
    reg [383:0]  stage_tail;
    reg [27:0]   stage_address;

    // Buffer and beat counters
    reg [1535:0] buffer;
    reg          buffer_valid;
    reg [3:0]    buffer_beat;
    reg [3:0]    buffer_last_beat;
    reg [27:0]   buffer_address;

    // Output skid entry
    reg          skid_valid;
    reg [127:0]  skid_data;
    reg [27:0]   skid_address;
    reg          skid_last;
    reg          skid_tile_last;

    wire pop = sw_wr_valid & sw_wr_ready;
    wire push = buffer_valid & ~skid_valid;
    wire push_last = push & (buffer_beat == buffer_last_beat);

    // Move a tile into the buffer after its probe has cleared
    wire load = stage_valid & stage_clear & (~buffer_valid | push_last);
    wire load_raw = load & stage_raw;
    wire load_compressed = load & ~stage_raw;

    // A raw tile stays at the fitter output until the buffer takes it, so the
    // stage holds only its tile number and must not take the same output twice.
    wire take = out_valid & (~stage_valid | load_compressed);

    assign out_ready = (take & ~out_raw) | load_raw;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
            stage_clear <= 1'b0;
        end else begin
            if (take) begin
                stage_valid <= 1'b1;
            end else if (load) begin
                stage_valid <= 1'b0;
            end
            if (take) begin
                stage_clear <= 1'b0;
            end else if (stage_valid & ~rdq_probe_hit) begin
                stage_clear <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (take) begin
            stage_raw <= out_raw;
            stage_tile <= out_tile;
            stage_planes <= out_planes;
            stage_width <= out_width;
            stage_sectors <= sector_count;
            stage_coef <= coef_field;
            stage_tail <= tail_field;
        end
    end

    assign rdq_probe_tile = stage_tile;

    // Tile's first sector, ready one cycle after the take
    wire [15:0] global_tile = {stage_tile, slice_id};
    wire [18:0] tile_offset = {1'b0, global_tile, 2'b00} + {2'b00, global_tile, 1'b0};

    always @(posedge clk) begin
        stage_address <= cfg_base + {9'd0, tile_offset};
    end

    // Second network stage, planes at bit 4 and the tail behind them
    reg [767:0] tail_placed;

    always @* begin
        case (stage_planes)
            2'd0: tail_placed = {306'd0, stage_tail, 78'd0};
            2'd1: tail_placed = {232'd0, stage_tail, 152'd0};
            2'd2: tail_placed = {158'd0, stage_tail, 226'd0};
            default: tail_placed = {84'd0, stage_tail, 300'd0};
        endcase
    end

    wire [767:0] stream = tail_placed | {468'd0, stage_coef, stage_width, stage_planes};

    // Load the buffer
    always @(posedge clk) begin
        if (load_compressed) begin
            buffer[767:0] <= stream;
        end else if (load_raw) begin
            buffer[767:0] <= out_data[767:0];
        end
        if (load_raw) begin
            buffer[1535:768] <= out_data[1535:768];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            buffer_valid <= 1'b0;
            buffer_beat <= 4'd0;
            buffer_last_beat <= 4'd0;
        end else begin
            if (load) begin
                buffer_valid <= 1'b1;
                buffer_beat <= 4'd0;
                buffer_last_beat <= stage_raw ? 4'd11 : {1'b0, stage_sectors - 2'd1, 1'b1};
            end else if (push_last) begin
                buffer_valid <= 1'b0;
            end else if (push) begin
                buffer_beat <= buffer_beat + 4'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (load) begin
            buffer_address <= stage_address;
        end else if (push & buffer_beat[0]) begin
            buffer_address <= buffer_address + 28'd1;
        end
    end

    assign pack_valid = load;
    assign pack_code = stage_raw ? 2'd0 : stage_sectors;

    // Pick the next beat from the buffer
    reg [127:0] push_data;

    always @* begin
        push_data = buffer[127:0];
        for (i = 1; i < 12; i = i + 1) begin
            if (buffer_beat == i[3:0]) begin
                push_data = buffer[128*i +: 128];
            end
        end
    end

    // Output register with one skid entry behind it
    always @(posedge clk) begin
        if (!rst_n) begin
            sw_wr_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (push & sw_wr_valid & ~pop) begin
                skid_valid <= 1'b1;
            end else if (pop) begin
                skid_valid <= 1'b0;
            end
            if (push | (pop & skid_valid)) begin
                sw_wr_valid <= 1'b1;
            end else if (pop) begin
                sw_wr_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (pop & skid_valid) begin
            sw_wr_data <= skid_data;
            sw_wr_addr <= skid_address;
            sw_wr_last <= skid_last;
            sw_wr_tile_last <= skid_tile_last;
        end else if (push & (~sw_wr_valid | pop)) begin
            sw_wr_data <= push_data;
            sw_wr_addr <= buffer_address;
            sw_wr_last <= buffer_beat[0];
            sw_wr_tile_last <= push_last;
        end
        if (push & sw_wr_valid & ~pop) begin
            skid_data <= push_data;
            skid_address <= buffer_address;
            skid_last <= buffer_beat[0];
            skid_tile_last <= push_last;
        end
    end

endmodule

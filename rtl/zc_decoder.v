// Tile decoder

module zc_decoder (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         tile_ready,
    input  wire         tile_raw,
    input  wire [3:0]   tile_first,
    input  wire [683:0] stream,
    input  wire         space_ok,
    output wire         tile_take,

    output wire         raw_busy,
    output wire         raw_read_valid,
    output wire [3:0]   raw_read_entry,
    input  wire [255:0] read_data,

    output reg          beat_valid,
    output reg  [255:0] beat_data
);

    genvar j;

    // Unpack stage, held for the six beats of a tile
    reg       tile_valid;
    reg [2:0] beat;
    reg       raw;
    reg [3:0] first;

    wire last_beat = beat == 3'd5;

    assign tile_take = tile_ready & space_ok & (~tile_valid | last_beat);

    always @(posedge clk) begin
        if (!rst_n) begin
            tile_valid <= 1'b0;
        end else if (tile_take) begin
            tile_valid <= 1'b1;
        end else if (last_beat) begin
            tile_valid <= 1'b0;
        end
        if (tile_take) begin
            beat  <= 3'd0;
            raw   <= tile_raw;
            first <= tile_first;
        end else if (tile_valid) begin
            beat <= beat + 3'd1;
        end
    end

    wire [479:0] unpacked_coef;
    wire [127:0] unpacked_index;
    wire [255:0] unpacked_residual;

    zc_decoder_unpack u_unpack (
        .stream   (stream),
        .coef     (unpacked_coef),
        .index    (unpacked_index),
        .residual (unpacked_residual)
    );

    wire clk_unpacked;

    zc_clock_gate u_gate_unpacked (
        .clk         (clk),
        .enable      (tile_take & ~tile_raw),
        .test_enable (scan_en),
        .gated_clk   (clk_unpacked)
    );

    // Samples 0 to 10 go straight to the first beat, so they are not held
    reg [479:0] coef;
    reg [127:22] index;
    reg [255:44] residual;

    always @(posedge clk_unpacked) begin
        coef     <= unpacked_coef;
        index    <= unpacked_index[127:22];
        residual <= unpacked_residual[255:44];
    end

    // Select each unit's sample for the next beat
    // Registering the selection keeps the beat decode out of the adder tree.
    wire [2:0] beat_next = beat + 3'd1;

    reg [43:0]  unit_z0;
    reg [43:0]  unit_x_high;
    reg [131:0] unit_x_low;
    reg [43:0]  unit_y_high;
    reg [131:0] unit_y_low;
    reg [43:0]  unit_residual;

    generate
        for (j = 0; j < 11; j = j + 1) begin : g_select
            localparam [5:0] S0 = j;
            localparam [5:0] S1 = 11 + j;
            localparam [5:0] S2 = 22 + j;
            localparam [5:0] S3 = 32 + j;
            localparam [5:0] S4 = 43 + j;
            localparam [5:0] S5 = (54 + j > 63) ? 63 : 54 + j;

            reg [5:0] sample;
            reg [1:0] next_index;
            reg [3:0] next_residual;
            wire [3:0] plane = 4'b0001 << next_index;
            wire [2:0] x_low = {sample[1:0] == 2'd3, sample[1:0] == 2'd2, sample[1:0] == 2'd1};
            wire [2:0] y_low = {sample[4:3] == 2'd3, sample[4:3] == 2'd2, sample[4:3] == 2'd1};

            always @(*) begin
                if (tile_take) begin
                    sample        = S0;
                    next_index    = unpacked_index[2*S0 +: 2];
                    next_residual = unpacked_residual[4*S0 +: 4];
                end else begin
                    case (beat_next)
                        3'd1: begin
                            sample        = S1;
                            next_index    = index[2*S1 +: 2];
                            next_residual = residual[4*S1 +: 4];
                        end
                        3'd2: begin
                            sample        = S2;
                            next_index    = index[2*S2 +: 2];
                            next_residual = residual[4*S2 +: 4];
                        end
                        3'd3: begin
                            sample        = S3;
                            next_index    = index[2*S3 +: 2];
                            next_residual = residual[4*S3 +: 4];
                        end
                        3'd4: begin
                            sample        = S4;
                            next_index    = index[2*S4 +: 2];
                            next_residual = residual[4*S4 +: 4];
                        end
                        default: begin
                            sample        = S5;
                            next_index    = index[2*S5 +: 2];
                            next_residual = residual[4*S5 +: 4];
                        end
                    endcase
                end
            end

            // Decode the selects here so each flop drives one 24-bit term
            always @(posedge clk) begin
                unit_z0[4*j +: 4]       <= plane;
                unit_x_high[4*j +: 4]   <= plane & {4{sample[2]}};
                unit_x_low[12*j +: 12]  <= {plane & {4{x_low[2]}}, plane & {4{x_low[1]}}, plane & {4{x_low[0]}}};
                unit_y_high[4*j +: 4]   <= plane & {4{sample[5]}};
                unit_y_low[12*j +: 12]  <= {plane & {4{y_low[2]}}, plane & {4{y_low[1]}}, plane & {4{y_low[0]}}};
                unit_residual[4*j +: 4] <= next_residual;
            end
        end
    endgenerate

    // Predict stage, eleven samples a beat in carry-save form
    reg         predict_valid;
    reg [2:0]   predict_beat;
    reg         predict_raw;
    reg [3:0]   predict_entry;
    reg [263:0] predict_sum;
    reg [263:0] predict_carry;

    wire [263:0] sample_sum;
    wire [263:0] sample_carry;

    generate
        for (j = 0; j < 11; j = j + 1) begin : g_unit
            zc_decoder_sample u_sample (
                .coef     (coef),
                .select_z0     (unit_z0[4*j +: 4]),
                .select_x_high (unit_x_high[4*j +: 4]),
                .select_x_low  (unit_x_low[12*j +: 12]),
                .select_y_high (unit_y_high[4*j +: 4]),
                .select_y_low  (unit_y_low[12*j +: 12]),
                .residual      (unit_residual[4*j +: 4]),
                .sum      (sample_sum[24*j+23:24*j]),
                .carry    (sample_carry[24*j+23:24*j])
            );
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            predict_valid <= 1'b0;
        end else begin
            predict_valid <= tile_valid;
        end
        predict_beat  <= beat;
        predict_raw   <= raw;
        predict_entry <= first + {1'b0, beat};
        predict_sum   <= sample_sum;
        predict_carry <= sample_carry;
    end

    // Raw beats come straight from the sector buffer
    assign raw_busy       = tile_valid & raw;
    assign raw_read_valid = predict_valid & predict_raw;
    assign raw_read_entry = predict_entry;

    // Add stage
    wire [263:0] depth;

    generate
        for (j = 0; j < 11; j = j + 1) begin : g_add
            assign depth[24*j+23:24*j] = predict_sum[24*j+23:24*j] +
                                         predict_carry[24*j+23:24*j];
        end
    endgenerate

    // Keep the sample that straddles into the next beat
    reg [15:0] straddle;

    always @(posedge clk) begin
        if (predict_valid & ~predict_raw) begin
            straddle <= depth[263:248];
        end
    end

    // Place the samples in the beat
    reg [255:0] assembled;

    always @(*) begin
        case (predict_beat)
            3'd0, 3'd3: assembled = depth[255:0];
            3'd1, 3'd4: assembled = {depth[247:0], straddle[15:8]};
            default:    assembled = {depth[239:0], straddle};
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= predict_valid;
        end
        beat_data <= predict_raw ? read_data : assembled;
    end

endmodule

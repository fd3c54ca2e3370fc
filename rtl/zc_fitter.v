// Plane fitter

module zc_fitter #(
    parameter LANES = 32
) (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire          load_valid,
    output wire          load_ready,
    input  wire [255:0]  load_data,
    input  wire [2:0]    load_beat,
    input  wire [12:0]   load_tile,
    input  wire          load_raw,
    output reg           out_valid,
    input  wire          out_ready,
    output reg  [12:0]   out_tile,
    output reg           out_raw,
    output reg  [1:0]    out_planes,
    output reg  [1:0]    out_width,
    output reg  [295:0]  out_coef,
    output reg  [127:0]  out_index,
    output reg  [255:0]  out_residual,
    output wire [1535:0] out_data
);

    localparam HALVES = 64 / LANES;
    localparam PERIOD = (HALVES + 4 > 2 * HALVES) ? HALVES + 4 : 2 * HALVES;
    localparam OFFSET = PERIOD / 2;

    localparam [31:0] LAST   = PERIOD - 1;
    localparam [31:0] SECOND = OFFSET;
    localparam [31:0] BEFORE = OFFSET - 1;
    localparam [31:0] WRAP   = PERIOD - OFFSET;
    localparam [31:0] ISSUED = HALVES + 2;

    localparam [3:0] PHASE_LAST   = LAST[3:0];
    localparam [3:0] PHASE_SECOND = SECOND[3:0];
    localparam [3:0] PHASE_BEFORE = BEFORE[3:0];
    localparam [3:0] PHASE_WRAP   = WRAP[3:0];
    localparam [3:0] ISSUE_END    = ISSUED[3:0];

    localparam FREE    = 2'd0;
    localparam LOADING = 2'd1;
    localparam READY   = 2'd2;
    localparam BUSY    = 2'd3;

    // Loop phase
    // Slot 0 anchors at phase 0 and slot 1 at OFFSET, so the issue windows
    // of the two slots never overlap and one set of lanes serves both.
    reg [3:0] phase;

    always @(posedge clk) begin
        if (!rst_n) begin
            phase <= 4'd0;
        end else if (phase == PHASE_LAST) begin
            phase <= 4'd0;
        end else begin
            phase <= phase + 4'd1;
        end
    end

    wire [3:0] slot_phase0 = phase;
    wire [3:0] slot_phase1 = (phase >= PHASE_SECOND) ? phase - PHASE_SECOND : phase + PHASE_WRAP;
    wire [7:0] slot_phase  = {slot_phase1, slot_phase0};

    // Register bookkeeping
    reg  [7:0]  state;
    reg  [51:0] tile_id;
    reg  [3:0]  tile_raw;

    // Loader target
    reg         load_slot;
    reg  [1:0]  load_side;

    wire [1:0] load_target = {load_slot, load_side[load_slot]};
    wire [1:0] target_state = state[2*load_target+:2];

    assign load_ready = (target_state == FREE) || (target_state == LOADING);

    wire load_take = load_valid && load_ready;

    // Tile registers
    wire [6143:0] tiles;

    genvar reg_index;
    generate
        for (reg_index = 0; reg_index < 4; reg_index = reg_index + 1) begin : g_tile
            zc_tile_register u_tile (
                .clk       (clk),
                .scan_en   (scan_en),
                .load      (load_take && (load_target == reg_index)),
                .load_beat (load_beat),
                .load_data (load_data),
                .tile      (tiles[1536*reg_index+:1536])
            );
        end
    endgenerate

    // Slot state
    reg  [1:0] active;
    reg  [1:0] current;
    reg  [1:0] live;
    reg  [1:0] raw_active;
    reg  [5:0] planes;
    reg        turn;

    reg  [3:0] out_pick;

    wire       out_free = !out_valid || out_ready;

    wire [1:0]   all_covered;
    wire [3:0]   slot_width;
    wire [127:0] coverage_next;
    wire [255:0] slot_index;
    wire [511:0] slot_residual;
    wire [591:0] slot_coef;

    wire [1:0] anchor_now;
    wire [1:0] next_ready;
    wire [1:0] next_raw;
    wire [1:0] finished;
    wire [1:0] handoff;
    wire [1:0] start;
    wire [1:0] fresh;
    wire [1:0] again;
    wire [1:0] last_update;

    wire [143:0] next_samples;

    genvar slot;
    generate
        for (slot = 0; slot < 2; slot = slot + 1) begin : g_slot
            localparam [0:0] SLOT = slot;

            wire [3:0] sp     = slot_phase[4*slot+:4];
            wire [1:0] next_q = {SLOT, !current[slot]};

            assign next_samples[72*slot+:72] = {tiles[1536*next_q+192+:24], tiles[1536*next_q+:48]};

            assign anchor_now[slot] = (sp == 4'd0);
            assign next_ready[slot] = (state[2*next_q+:2] == READY);
            assign next_raw[slot]   = tile_raw[next_q];

            // Finish on full coverage, four planes or a forced raw tile
            assign finished[slot] = active[slot] && !live[slot]
                && (raw_active[slot] || all_covered[slot] || (planes[3*slot+:3] == 3'd4));
            assign handoff[slot] = finished[slot] && (turn == SLOT) && out_free;

            // Start the next tile as the last one leaves
            assign start[slot] = (!active[slot] || handoff[slot]) && next_ready[slot]
                && (anchor_now[slot] || next_raw[slot]);
            assign fresh[slot] = start[slot] && !next_raw[slot];
            assign again[slot] = anchor_now[slot] && active[slot] && !finished[slot];

            always @(posedge clk) begin
                if (!rst_n) begin
                    active[slot]      <= 1'b0;
                    current[slot]     <= 1'b1;
                    live[slot]        <= 1'b0;
                    raw_active[slot]  <= 1'b0;
                    planes[3*slot+:3] <= 3'd0;
                end else begin
                    if (start[slot]) begin
                        active[slot]      <= 1'b1;
                        current[slot]     <= !current[slot];
                        raw_active[slot]  <= next_raw[slot];
                        planes[3*slot+:3] <= fresh[slot] ? 3'd1 : 3'd0;
                    end else begin
                        if (handoff[slot]) begin
                            active[slot] <= 1'b0;
                        end
                        if (again[slot]) begin
                            planes[3*slot+:3] <= planes[3*slot+:3] + 3'd1;
                        end
                    end
                    if (fresh[slot] || again[slot]) begin
                        live[slot] <= 1'b1;
                    end else if (last_update[slot]) begin
                        live[slot] <= 1'b0;
                    end
                end
            end
        end
    endgenerate

    // Anchor step
    reg  [63:0] anchor_coverage;
    reg         coef_valid;

    // Copy the coverage of the slot that anchors next, to keep a mux off
    // the anchor loop.
    always @(posedge clk) begin
        if (phase == PHASE_LAST) begin
            anchor_coverage <= coverage_next[63:0];
        end else if (phase == PHASE_BEFORE) begin
            anchor_coverage <= coverage_next[127:64];
        end
    end

    // Decode the next cycle's steps
    wire [3:0] phase_next    = (phase == PHASE_LAST) ? 4'd0 : phase + 4'd1;
    wire [3:0] coming_phase0 = phase_next;
    wire [3:0] coming_phase1 = (phase_next >= PHASE_SECOND) ? phase_next - PHASE_SECOND
                                                            : phase_next + PHASE_WRAP;
    wire       coming_issue0 = (coming_phase0 >= 4'd2) && (coming_phase0 < ISSUE_END);
    wire       coming_issue1 = (coming_phase1 >= 4'd2) && (coming_phase1 < ISSUE_END);
    wire [3:0] coming_count  = (coming_issue1 ? coming_phase1 : coming_phase0) - 4'd2;

    // Register one-hot picks of tile register and half, so that the wide
    // AND-OR selects start from flops. A slot's current register only
    // changes when it starts a tile, and then no pick of it is used.
    wire       coming_slot = coming_issue1;
    wire [1:0] coming_q    = {coming_slot, current[coming_slot]};
    wire       anchor_slot = (phase_next == PHASE_SECOND);
    wire [1:0] anchor_q    = {anchor_slot, current[anchor_slot]};

    reg                 anchor_second;
    reg  [3:0]          anchor_pick;
    reg                 issue_window;
    reg                 issue_slot;
    reg  [HALVES-1:0]   issue_half;
    reg  [4*HALVES-1:0] lane_pick;

    always @(posedge clk) begin : decode_steps
        integer part;
        integer pick;

        if (!rst_n) begin
            issue_window <= 1'b0;
        end else begin
            issue_window <= coming_issue0 || coming_issue1;
        end
        anchor_second <= anchor_slot;
        anchor_pick   <= 4'b0001 << anchor_q;
        issue_slot    <= coming_slot;
        for (part = 0; part < HALVES; part = part + 1) begin
            issue_half[part] <= (coming_count == part[3:0]);
            for (pick = 0; pick < 4; pick = pick + 1) begin
                lane_pick[HALVES*pick+part] <= (coming_issue0 || coming_issue1)
                    && (coming_q == pick[1:0]) && (coming_count == part[3:0]);
            end
        end
    end

    reg [1535:0] anchor_tile;

    always @* begin : pick_anchor
        integer pick;

        anchor_tile = 1536'd0;
        for (pick = 0; pick < 4; pick = pick + 1) begin
            anchor_tile = anchor_tile | ({1536{anchor_pick[pick]}} & tiles[1536*pick+:1536]);
        end
    end

    wire [71:0] fresh_samples = anchor_second ? next_samples[143:72] : next_samples[71:0];

    wire [23:0] anchor_z;
    wire [23:0] plus_x;
    wire [23:0] minus_x;
    wire [23:0] plus_y;
    wire [23:0] minus_y;
    wire [2:0]  anchor_x;
    wire [2:0]  anchor_y;

    zc_anchor_select u_anchor (
        .clk           (clk),
        .fresh         (fresh[anchor_second]),
        .coverage      (anchor_coverage),
        .tile          (anchor_tile),
        .fresh_samples (fresh_samples),
        .anchor_z      (anchor_z),
        .plus_x        (plus_x),
        .minus_x       (minus_x),
        .plus_y        (plus_y),
        .minus_y       (minus_y),
        .anchor_x      (anchor_x),
        .anchor_y      (anchor_y)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            coef_valid <= 1'b0;
        end else begin
            coef_valid <= |(fresh | again);
        end
    end

    // Coefficient step
    wire [23:0]  z0_sum;
    wire [23:0]  z0_carry;
    wire [23:0]  z0;
    wire [24:0]  dzdx;
    wire [24:0]  dzdy;
    wire [191:0] x_multiples;
    wire [191:0] y_multiples;

    zc_plane_coef u_coef (
        .clk          (clk),
        .scan_en      (scan_en),
        .load         (coef_valid),
        .anchor_z     (anchor_z),
        .plus_x       (plus_x),
        .minus_x      (minus_x),
        .plus_y       (plus_y),
        .minus_y      (minus_y),
        .anchor_x     (anchor_x),
        .anchor_y     (anchor_y),
        .z0_sum       (z0_sum),
        .z0_carry     (z0_carry),
        .z0           (z0),
        .dzdx         (dzdx),
        .dzdy         (dzdy),
        .x_multiples  (x_multiples),
        .y_multiples  (y_multiples)
    );

    // Issue
    wire       issue_valid  = issue_window && live[issue_slot];
    wire [2:0] issue_planes = planes[3*issue_slot+:3];

    // Store the coefficients in the first issue cycle
    wire [1:0] store;

    assign store[0] = issue_valid && !issue_slot && issue_half[0];
    assign store[1] = issue_valid && issue_slot && issue_half[0];

    // Lane pipeline control
    reg              classify_valid;
    reg              classify_slot;
    reg [HALVES-1:0] classify_half;
    reg [1:0]        classify_plane;
    reg              classify_first;
    reg              update_valid;
    reg              update_slot;
    reg [HALVES-1:0] update_half;
    reg [1:0]        update_plane;
    reg              update_first;

    always @(posedge clk) begin
        if (!rst_n) begin
            classify_valid <= 1'b0;
            update_valid   <= 1'b0;
        end else begin
            classify_valid <= issue_valid;
            update_valid   <= classify_valid;
        end
        classify_slot  <= issue_slot;
        classify_half  <= issue_half;
        classify_plane <= issue_planes[1:0] - 2'd1;
        classify_first <= (issue_planes == 3'd1);
        update_slot    <= classify_slot;
        update_half    <= classify_half;
        update_plane   <= classify_plane;
        update_first   <= classify_first;
    end

    assign last_update[0] = update_valid && !update_slot && update_half[HALVES-1];
    assign last_update[1] = update_valid && update_slot && update_half[HALVES-1];

    // Lanes
    wire [2*LANES-1:0] lane_class;
    wire [4*LANES-1:0] lane_residual;

    genvar lane;
    genvar option;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire [4*HALVES*24-1:0] samples;

            for (option = 0; option < 4 * HALVES; option = option + 1) begin : g_option
                assign samples[24*option+:24] =
                    tiles[1536*(option/HALVES)+24*(lane+LANES*(option%HALVES))+:24];
            end

            zc_lane #(
                .LANE  (lane),
                .LANES (LANES)
            ) u_lane (
                .clk            (clk),
                .z0_sum         (z0_sum),
                .z0_carry       (z0_carry),
                .x_term         (x_multiples[24*(lane%8)+:24]),
                .y_multiples    (y_multiples),
                .half           (issue_half),
                .samples        (samples),
                .sample_select  (lane_pick),
                .residual_class (lane_class[2*lane+:2]),
                .residual       (lane_residual[4*lane+:4])
            );
        end
    endgenerate

    // Sample state of both slots
    generate
        for (slot = 0; slot < 2; slot = slot + 1) begin : g_state
            zc_fitter_slot #(
                .LANES (LANES)
            ) u_state (
                .clk           (clk),
                .scan_en       (scan_en),
                .update        (update_valid && (update_slot == (slot == 1))),
                .update_half   (update_half),
                .update_plane  (update_plane),
                .update_first  (update_first),
                .lane_class    (lane_class),
                .lane_residual (lane_residual),
                .store         (store[slot]),
                .store_plane   (issue_planes[1:0] - 2'd1),
                .store_coef    ({dzdy, dzdx, z0}),
                .coverage_next (coverage_next[64*slot+:64]),
                .all_covered   (all_covered[slot]),
                .width         (slot_width[2*slot+:2]),
                .index         (slot_index[128*slot+:128]),
                .residual      (slot_residual[256*slot+:256]),
                .coef          (slot_coef[296*slot+:296])
            );
        end
    endgenerate

    // Hand the finished tile to the output in load order
    wire       handoff_slot = handoff[1];
    wire [1:0] handoff_q    = {handoff_slot, current[handoff_slot]};
    wire [2:0] handoff_planes = planes[3*handoff_slot+:3];

    reg [295:0] handoff_coef;

    always @* begin : mask_planes
        integer plane;

        for (plane = 0; plane < 4; plane = plane + 1) begin
            handoff_coef[74*plane+:74] = (plane < handoff_planes)
                ? slot_coef[296*handoff_slot+74*plane+:74] : 74'd0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            turn      <= 1'b0;
        end else if (|handoff) begin
            out_valid <= 1'b1;
            turn      <= !turn;
        end else if (out_ready) begin
            out_valid <= 1'b0;
        end
    end

    // Gate the output payload, it loads once a tile
    wire out_clk;

    zc_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (|handoff),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk) begin
        out_pick     <= 4'b0001 << handoff_q;
        out_tile     <= tile_id[13*handoff_q+:13];
        out_raw      <= raw_active[handoff_slot] || !all_covered[handoff_slot];
        out_planes   <= handoff_planes[1:0] - 2'd1;
        out_width    <= slot_width[2*handoff_slot+:2];
        out_coef     <= handoff_coef;
        out_index    <= slot_index[128*handoff_slot+:128];
        out_residual <= slot_residual[256*handoff_slot+:256];
    end

    reg [1535:0] out_tile_data;

    always @* begin : pick_out
        integer pick;

        out_tile_data = 1536'd0;
        for (pick = 0; pick < 4; pick = pick + 1) begin
            out_tile_data = out_tile_data | ({1536{out_pick[pick]}} & tiles[1536*pick+:1536]);
        end
    end

    assign out_data = out_tile_data;

    // Register states and loader pointers
    always @(posedge clk) begin : track_registers
        integer q;

        if (!rst_n) begin
            state     <= {4{FREE}};
            load_slot <= 1'b0;
            load_side <= 2'b00;
        end else begin
            for (q = 0; q < 4; q = q + 1) begin
                if (load_take && (load_target == q[1:0]) && (load_beat == 3'd0)) begin
                    state[2*q+:2] <= LOADING;
                end
                if (load_take && (load_target == q[1:0]) && (load_beat == 3'd5)) begin
                    state[2*q+:2] <= READY;
                end
                if (start[q/2] && (current[q/2] != q[0])) begin
                    state[2*q+:2] <= BUSY;
                end
                if (out_valid && out_ready && out_pick[q]) begin
                    state[2*q+:2] <= FREE;
                end
            end
            if (load_take && (load_beat == 3'd5)) begin
                load_slot            <= !load_slot;
                load_side[load_slot] <= !load_side[load_slot];
            end
        end
    end

    // Write each tile number through a constant select. Synthesis reads a
    // variable part-select write as a shift by a negative offset, and the
    // simulator takes such a shift as unknown bits, so the mutant run of that
    // reading would load junk numbers.
    always @(posedge clk) begin : capture_numbers
        integer q;

        for (q = 0; q < 4; q = q + 1) begin
            if (load_take && (load_beat == 3'd0) && (load_target == q[1:0])) begin
                tile_id[13*q+:13] <= load_tile;
                tile_raw[q]       <= load_raw;
            end
        end
    end

endmodule

// Fitter slot sample state

module zc_fitter_slot #(
    parameter LANES = 32
) (
    input  wire                 clk,
    input  wire                 scan_en,
    input  wire                 update,
    input  wire [64/LANES-1:0]  update_half,
    input  wire [1:0]           update_plane,
    input  wire                 update_first,
    input  wire [2*LANES-1:0]   lane_class,
    input  wire [4*LANES-1:0]   lane_residual,
    input  wire                 store,
    input  wire [1:0]           store_plane,
    input  wire [73:0]          store_coef,
    output reg  [63:0]          coverage_next,
    output reg                  all_covered,
    output wire [1:0]           width,
    output reg  [127:0]         index,
    output reg  [255:0]         residual,
    output wire [295:0]         coef
);

    reg [127:0] kept_class;
    reg [127:0] class_next;
    reg [63:0]  write;

    // Compare with the kept class, a tie keeps the earlier plane
    always @* begin : compare
        integer sample;

        for (sample = 0; sample < 64; sample = sample + 1) begin
            write[sample] = update & update_half[sample/LANES]
                & (update_first | (lane_class[2*(sample%LANES)+:2] < kept_class[2*sample+:2]));
        end
    end

    // Keep class, plane and residual
    always @* begin : keep
        integer sample;

        for (sample = 0; sample < 64; sample = sample + 1) begin
            if (write[sample]) begin
                class_next[2*sample+:2] = lane_class[2*(sample%LANES)+:2];
            end else begin
                class_next[2*sample+:2] = kept_class[2*sample+:2];
            end
            coverage_next[sample] = (class_next[2*sample+:2] != 2'd3);
        end
    end

    always @(posedge clk) begin : hold
        integer sample;

        kept_class       <= class_next;
        all_covered <= &coverage_next;
        for (sample = 0; sample < 64; sample = sample + 1) begin
            if (write[sample]) begin
                index[2*sample+:2]    <= update_plane;
                residual[4*sample+:4] <= lane_residual[4*(sample%LANES)+:4];
            end
        end
    end

    // Store the plane coefficients
    genvar plane;
    generate
        for (plane = 0; plane < 4; plane = plane + 1) begin : g_plane
            wire        plane_clk;
            reg  [73:0] value;

            zc_clock_gate u_gate (
                .clk         (clk),
                .enable      (store && (store_plane == plane)),
                .test_enable (scan_en),
                .gated_clk   (plane_clk)
            );

            always @(posedge plane_clk) begin
                value <= store_coef;
            end

            assign coef[74*plane+:74] = value;
        end
    endgenerate

    // Take the widest residual class
    reg any_two;
    reg any_one;

    always @* begin : widest
        integer sample;

        any_two = 1'b0;
        any_one = 1'b0;
        for (sample = 0; sample < 64; sample = sample + 1) begin
            any_two = any_two | (kept_class[2*sample+:2] == 2'd2);
            any_one = any_one | (kept_class[2*sample+:2] == 2'd1);
        end
    end

    assign width = any_two ? 2'd2 : (any_one ? 2'd1 : 2'd0);

endmodule

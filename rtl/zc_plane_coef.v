// Plane coefficients

module zc_plane_coef (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         load,
    input  wire [23:0]  anchor_z,
    input  wire [23:0]  plus_x,
    input  wire [23:0]  minus_x,
    input  wire [23:0]  plus_y,
    input  wire [23:0]  minus_y,
    input  wire [2:0]   anchor_x,
    input  wire [2:0]   anchor_y,
    output reg  [23:0]  z0_sum,
    output reg  [23:0]  z0_carry,
    output wire [23:0]  z0,
    output reg  [24:0]  dzdx,
    output reg  [24:0]  dzdy,
    output wire [191:0] x_multiples,
    output wire [191:0] y_multiples
);

    // Carry-save step, carry in bit 0 left free
    function [47:0] compress;
        input [23:0] first;
        input [23:0] second;
        input [23:0] third;
        begin
            compress[23:0]  = first ^ second ^ third;
            compress[47:24] = {(first[22:0] & second[22:0]) | (first[22:0] & third[22:0])
                               | (second[22:0] & third[22:0]), 1'b0};
        end
    endfunction

    // Form anchor products by shift and add
    // Every sum is taken straight from the samples, so no carry chain waits
    // for another. A subtracted term enters inverted, and its +1 rides in the
    // free bit 0 of a carry vector.
    wire [23:0] add_x0 = {24{anchor_x[0]}} & minus_x;
    wire [23:0] add_x1 = {24{anchor_x[1]}} & {minus_x[22:0], 1'b0};
    wire [23:0] add_x2 = {24{anchor_x[2]}} & {minus_x[21:0], 2'b0};
    wire [23:0] add_y0 = {24{anchor_y[0]}} & minus_y;
    wire [23:0] add_y1 = {24{anchor_y[1]}} & {minus_y[22:0], 1'b0};
    wire [23:0] add_y2 = {24{anchor_y[2]}} & {minus_y[21:0], 2'b0};
    wire [23:0] sub_x0 = {24{anchor_x[0]}} & ~plus_x;
    wire [23:0] sub_x1 = {24{anchor_x[1]}} & ~{plus_x[22:0], 1'b0};
    wire [23:0] sub_x2 = {24{anchor_x[2]}} & ~{plus_x[21:0], 2'b0};
    wire [23:0] sub_y0 = {24{anchor_y[0]}} & ~plus_y;
    wire [23:0] sub_y1 = {24{anchor_y[1]}} & ~{plus_y[22:0], 1'b0};
    wire [23:0] sub_y2 = {24{anchor_y[2]}} & ~{plus_y[21:0], 2'b0};

    // Reduce the thirteen terms of z0 = za - dzdx * xa - dzdy * ya to two
    wire [47:0] level1_a = compress(anchor_z, add_x0, add_x1);
    wire [47:0] level1_b = compress(add_x2, add_y0, add_y1);
    wire [47:0] level1_c = compress(add_y2, sub_x0, sub_x1);
    wire [47:0] level1_d = compress(sub_x2, sub_y0, sub_y1);

    wire [23:0] carry1_a = level1_a[47:24] | {23'd0, anchor_x[0]};
    wire [23:0] carry1_b = level1_b[47:24] | {23'd0, anchor_x[1]};
    wire [23:0] carry1_c = level1_c[47:24] | {23'd0, anchor_x[2]};
    wire [23:0] carry1_d = level1_d[47:24] | {23'd0, anchor_y[0]};

    wire [47:0] level2_a = compress(level1_a[23:0], carry1_a, level1_b[23:0]);
    wire [47:0] level2_b = compress(carry1_b, level1_c[23:0], carry1_c);
    wire [47:0] level2_c = compress(level1_d[23:0], carry1_d, sub_y2);

    wire [23:0] carry2_a = level2_a[47:24] | {23'd0, anchor_y[1]};
    wire [23:0] carry2_b = level2_b[47:24] | {23'd0, anchor_y[2]};

    wire [47:0] level3_a = compress(level2_a[23:0], carry2_a, level2_b[23:0]);
    wire [47:0] level3_b = compress(carry2_b, level2_c[23:0], level2_c[47:24]);
    wire [47:0] level4   = compress(level3_a[23:0], level3_a[47:24], level3_b[23:0]);
    wire [47:0] level5   = compress(level4[23:0], level4[47:24], level3_b[47:24]);

    // Keep z0 in carry-save form, the lanes add it in their own sum
    wire [23:0] next_z0_sum   = level5[23:0];
    wire [23:0] next_z0_carry = level5[47:24];

    // Take exact differences
    wire [24:0] next_dzdx = {1'b0, plus_x} - {1'b0, minus_x};
    wire [24:0] next_dzdy = {1'b0, plus_y} - {1'b0, minus_y};

    // Form odd multiples for the lanes, 3, 5 and 7 times plus less minus
    function [23:0] multiple;
        input [23:0] plus;
        input [23:0] minus;
        input [1:0]  shift;
        reg   [23:0] plus_high;
        reg   [23:0] minus_high;
        reg   [47:0] first;
        reg   [47:0] second;
        begin
            plus_high  = plus << (shift + 2'd1);
            minus_high = minus << (shift + 2'd1);
            if (shift == 2'd2) begin
                first = compress(plus_high, minus, ~minus_high);
                second = compress(first[23:0], first[47:24] | 24'd1, ~plus);
            end else begin
                first = compress(plus_high, plus, ~minus_high);
                second = compress(first[23:0], first[47:24] | 24'd1, ~minus);
            end
            multiple = second[23:0] + (second[47:24] | 24'd1);
        end
    endfunction

    wire [23:0] next_dzdx3 = multiple(plus_x, minus_x, 2'd0);
    wire [23:0] next_dzdx5 = multiple(plus_x, minus_x, 2'd1);
    wire [23:0] next_dzdx7 = multiple(plus_x, minus_x, 2'd2);
    wire [23:0] next_dzdy3 = multiple(plus_y, minus_y, 2'd0);
    wire [23:0] next_dzdy5 = multiple(plus_y, minus_y, 2'd1);
    wire [23:0] next_dzdy7 = multiple(plus_y, minus_y, 2'd2);

    // Register on a gated clock, once a plane
    wire coef_clk;

    zc_clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (coef_clk)
    );

    reg [23:0] dzdx3;
    reg [23:0] dzdx5;
    reg [23:0] dzdx7;
    reg [23:0] dzdy3;
    reg [23:0] dzdy5;
    reg [23:0] dzdy7;

    always @(posedge coef_clk) begin
        z0_sum   <= next_z0_sum;
        z0_carry <= next_z0_carry;
        dzdx  <= next_dzdx;
        dzdy  <= next_dzdy;
        dzdx3 <= next_dzdx3;
        dzdx5 <= next_dzdx5;
        dzdx7 <= next_dzdx7;
        dzdy3 <= next_dzdy3;
        dzdy5 <= next_dzdy5;
        dzdy7 <= next_dzdy7;
    end

    // Resolve z0 for the plane store
    assign z0 = z0_sum + z0_carry;

    // Spread multiples 0 to 7 by shifting
    assign x_multiples = {dzdx7, dzdx3[22:0], 1'b0, dzdx5, dzdx[21:0], 2'b0,
                          dzdx3, dzdx[22:0], 1'b0, dzdx[23:0], 24'd0};
    assign y_multiples = {dzdy7, dzdy3[22:0], 1'b0, dzdy5, dzdy[21:0], 2'b0,
                          dzdy3, dzdy[22:0], 1'b0, dzdy[23:0], 24'd0};

endmodule

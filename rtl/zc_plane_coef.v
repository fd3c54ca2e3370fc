// Plane coefficients

module zc_plane_coef (
    input  wire         clk,
    input  wire         load,
    input  wire [23:0]  anchor_z,
    input  wire [23:0]  horizontal_z,
    input  wire [23:0]  vertical_z,
    input  wire [2:0]   anchor_x,
    input  wire [2:0]   anchor_y,
    output reg  [23:0]  z0,
    output reg  [24:0]  dzdx,
    output reg  [24:0]  dzdy,
    output wire [191:0] x_multiples,
    output wire [191:0] y_multiples
);

    // Orient the differences
    // At x = 7 or y = 7 the neighbour lies behind the anchor, so the operands
    // swap. Every sum below is then taken straight from the samples and no
    // carry chain waits for another.
    wire [23:0] plus_x  = (anchor_x == 3'd7) ? anchor_z : horizontal_z;
    wire [23:0] minus_x = (anchor_x == 3'd7) ? horizontal_z : anchor_z;
    wire [23:0] plus_y  = (anchor_y == 3'd7) ? anchor_z : vertical_z;
    wire [23:0] minus_y = (anchor_y == 3'd7) ? vertical_z : anchor_z;

    // Form anchor products by shift and add
    wire [23:0] add_x0 = {24{anchor_x[0]}} & minus_x;
    wire [23:0] add_x1 = {24{anchor_x[1]}} & {minus_x[22:0], 1'b0};
    wire [23:0] add_x2 = {24{anchor_x[2]}} & {minus_x[21:0], 2'b0};
    wire [23:0] add_y0 = {24{anchor_y[0]}} & minus_y;
    wire [23:0] add_y1 = {24{anchor_y[1]}} & {minus_y[22:0], 1'b0};
    wire [23:0] add_y2 = {24{anchor_y[2]}} & {minus_y[21:0], 2'b0};
    wire [23:0] sub_x0 = {24{anchor_x[0]}} & plus_x;
    wire [23:0] sub_x1 = {24{anchor_x[1]}} & {plus_x[22:0], 1'b0};
    wire [23:0] sub_x2 = {24{anchor_x[2]}} & {plus_x[21:0], 2'b0};
    wire [23:0] sub_y0 = {24{anchor_y[0]}} & plus_y;
    wire [23:0] sub_y1 = {24{anchor_y[1]}} & {plus_y[22:0], 1'b0};
    wire [23:0] sub_y2 = {24{anchor_y[2]}} & {plus_y[21:0], 2'b0};

    // Sum z0 = za - dzdx * xa - dzdy * ya
    wire [23:0] next_z0 = anchor_z
        + add_x0 + add_x1 + add_x2 + add_y0 + add_y1 + add_y2
        - sub_x0 - sub_x1 - sub_x2 - sub_y0 - sub_y1 - sub_y2;

    // Take exact differences
    wire [24:0] next_dzdx = {1'b0, plus_x} - {1'b0, minus_x};
    wire [24:0] next_dzdy = {1'b0, plus_y} - {1'b0, minus_y};

    // Form odd multiples for the lanes
    wire [23:0] next_dzdx3 = {plus_x[22:0], 1'b0} + plus_x - {minus_x[22:0], 1'b0} - minus_x;
    wire [23:0] next_dzdx5 = {plus_x[21:0], 2'b0} + plus_x - {minus_x[21:0], 2'b0} - minus_x;
    wire [23:0] next_dzdx7 = {plus_x[20:0], 3'b0} + minus_x - {minus_x[20:0], 3'b0} - plus_x;
    wire [23:0] next_dzdy3 = {plus_y[22:0], 1'b0} + plus_y - {minus_y[22:0], 1'b0} - minus_y;
    wire [23:0] next_dzdy5 = {plus_y[21:0], 2'b0} + plus_y - {minus_y[21:0], 2'b0} - minus_y;
    wire [23:0] next_dzdy7 = {plus_y[20:0], 3'b0} + minus_y - {minus_y[20:0], 3'b0} - plus_y;

    reg [23:0] dzdx3;
    reg [23:0] dzdx5;
    reg [23:0] dzdx7;
    reg [23:0] dzdy3;
    reg [23:0] dzdy5;
    reg [23:0] dzdy7;

    always @(posedge clk) begin
        if (load) begin
            z0    <= next_z0;
            dzdx  <= next_dzdx;
            dzdy  <= next_dzdy;
            dzdx3 <= next_dzdx3;
            dzdx5 <= next_dzdx5;
            dzdx7 <= next_dzdx7;
            dzdy3 <= next_dzdy3;
            dzdy5 <= next_dzdy5;
            dzdy7 <= next_dzdy7;
        end
    end

    // Spread multiples 0 to 7 by shifting
    assign x_multiples = {dzdx7, dzdx3[22:0], 1'b0, dzdx5, dzdx[21:0], 2'b0,
                          dzdx3, dzdx[22:0], 1'b0, dzdx[23:0], 24'd0};
    assign y_multiples = {dzdy7, dzdy3[22:0], 1'b0, dzdy5, dzdy[21:0], 2'b0,
                          dzdy3, dzdy[22:0], 1'b0, dzdy[23:0], 24'd0};

endmodule

// Anchor and neighbour select

module zc_anchor_select (
    input  wire          clk,
    input  wire          fresh,
    input  wire [63:0]   coverage,
    input  wire [1535:0] tile,
    input  wire [71:0]   fresh_samples,
    output reg  [23:0]   anchor_z,
    output reg  [23:0]   plus_x,
    output reg  [23:0]   minus_x,
    output reg  [23:0]   plus_y,
    output reg  [23:0]   minus_y,
    output reg  [2:0]    anchor_x,
    output reg  [2:0]    anchor_y
);

    // The search runs per row in parallel and the row is chosen last, so the
    // path from coverage to the anchor flops is one 8-bit priority plus two
    // 8-way AND-OR levels.
    wire [63:0] uncovered = ~coverage;

    reg  [7:0]  row_open;
    reg  [7:0]  row_first;
    reg  [63:0] column_first;

    // Find the first open sample of every row
    always @* begin : find_columns
        integer   row;
        integer   column;
        reg [7:0] seen;

        for (row = 0; row < 8; row = row + 1) begin
            seen = 8'd0;
            for (column = 1; column < 8; column = column + 1) begin
                seen[column] = seen[column-1] | uncovered[8*row+column-1];
            end
            for (column = 0; column < 8; column = column + 1) begin
                column_first[8*row+column] = uncovered[8*row+column] & ~seen[column];
            end
            row_open[row] = |uncovered[8*row+:8];
        end
    end

    // Find the first open row
    always @* begin : find_row
        integer row;
        reg     seen_row;

        seen_row = 1'b0;
        for (row = 0; row < 8; row = row + 1) begin
            row_first[row] = row_open[row] & ~seen_row;
            seen_row = seen_row | row_open[row];
        end
    end

    // Select anchor and neighbours within every row
    reg [191:0] row_anchor;
    reg [191:0] row_horizontal;
    reg [191:0] row_vertical;

    always @* begin : select_rows
        integer row;
        integer column;
        integer across;
        integer below;

        row_anchor     = 192'd0;
        row_horizontal = 192'd0;
        row_vertical   = 192'd0;
        for (row = 0; row < 8; row = row + 1) begin
            below = (row == 7) ? 6 : row + 1;
            for (column = 0; column < 8; column = column + 1) begin
                across = (column == 7) ? 6 : column + 1;
                row_anchor[24*row+:24] = row_anchor[24*row+:24]
                    | ({24{column_first[8*row+column]}} & tile[24*(8*row+column)+:24]);
                row_horizontal[24*row+:24] = row_horizontal[24*row+:24]
                    | ({24{column_first[8*row+column]}} & tile[24*(8*row+across)+:24]);
                row_vertical[24*row+:24] = row_vertical[24*row+:24]
                    | ({24{column_first[8*row+column]}} & tile[24*(8*below+column)+:24]);
            end
        end
    end

    // Select the row
    reg [23:0] next_anchor;
    reg [23:0] next_horizontal;
    reg [23:0] next_vertical;
    reg [2:0]  next_x;
    reg [2:0]  next_y;

    always @* begin : select_anchor
        integer row;
        integer column;

        next_anchor     = 24'd0;
        next_horizontal = 24'd0;
        next_vertical   = 24'd0;
        next_x          = 3'd0;
        next_y          = 3'd0;
        for (row = 0; row < 8; row = row + 1) begin
            next_anchor     = next_anchor     | ({24{row_first[row]}} & row_anchor[24*row+:24]);
            next_horizontal = next_horizontal | ({24{row_first[row]}} & row_horizontal[24*row+:24]);
            next_vertical   = next_vertical   | ({24{row_first[row]}} & row_vertical[24*row+:24]);
            next_y          = next_y          | ({3{row_first[row]}} & row[2:0]);
            for (column = 0; column < 8; column = column + 1) begin
                next_x = next_x | ({3{row_first[row] & column_first[8*row+column]}} & column[2:0]);
            end
        end
    end

    // Orient the differences
    // At x = 7 or y = 7 the neighbour lies behind the anchor, so dzdx and
    // dzdy are always a plus sample less a minus sample. The edge flags settle
    // long before the samples, so the swap costs one mux level at most.
    reg edge_x;

    always @* begin : find_edge
        integer row;

        edge_x = 1'b0;
        for (row = 0; row < 8; row = row + 1) begin
            edge_x = edge_x | (row_first[row] & column_first[8*row+7]);
        end
    end

    wire edge_y = row_first[7];

    // Register, or take samples 0, 1 and 8 of a new tile
    // The flops load in every cycle to keep an enable mux off the loop.
    always @(posedge clk) begin
        if (fresh) begin
            anchor_z <= fresh_samples[23:0];
            plus_x   <= fresh_samples[47:24];
            minus_x  <= fresh_samples[23:0];
            plus_y   <= fresh_samples[71:48];
            minus_y  <= fresh_samples[23:0];
            anchor_x <= 3'd0;
            anchor_y <= 3'd0;
        end else begin
            anchor_z <= next_anchor;
            plus_x   <= edge_x ? next_anchor : next_horizontal;
            minus_x  <= edge_x ? next_horizontal : next_anchor;
            plus_y   <= edge_y ? next_anchor : next_vertical;
            minus_y  <= edge_y ? next_vertical : next_anchor;
            anchor_x <= next_x;
            anchor_y <= next_y;
        end
    end

endmodule

// Evaluation lane

module zc_lane #(
    parameter LANE  = 0,
    parameter LANES = 32
) (
    input  wire                         clk,
    input  wire [23:0]                  z0,
    input  wire [23:0]                  x_term,
    input  wire [191:0]                 y_multiples,
    input  wire [64/LANES-1:0]          half,
    input  wire [4*(64/LANES)*24-1:0]   samples,
    input  wire [4*(64/LANES)-1:0]      sample_select,
    output reg  [1:0]                   residual_class,
    output reg  [3:0]                   residual
);

    localparam HALVES = 64 / LANES;
    localparam ROW    = LANE / 8;
    localparam STEP   = LANES / 8;

    // Pick the row term of the issued half
    reg [23:0] y_term;

    always @* begin : pick_row
        integer part;

        y_term = 24'd0;
        for (part = 0; part < HALVES; part = part + 1) begin
            y_term = y_term | ({24{half[part]}} & y_multiples[24*(ROW+STEP*part)+:24]);
        end
    end

    // Predict
    reg [23:0] predicted;

    always @(posedge clk) begin
        predicted <= z0 + x_term + y_term;
    end

    // Pick the sample of the register and half in flight
    reg [23:0] sample;

    always @* begin : pick_sample
        integer part;

        sample = 24'd0;
        for (part = 0; part < 4 * HALVES; part = part + 1) begin
            sample = sample | ({24{sample_select[part]}} & samples[24*part+:24]);
        end
    end

    // Take the residual and classify it
    wire [23:0] difference = sample - predicted;
    wire        fits2      = (difference[23:1] == {23{difference[23]}});
    wire        fits4      = (difference[23:3] == {21{difference[23]}});

    always @(posedge clk) begin
        residual <= difference[3:0];
        if (difference == 24'd0) begin
            residual_class <= 2'd0;
        end else if (fits2) begin
            residual_class <= 2'd1;
        end else if (fits4) begin
            residual_class <= 2'd2;
        end else begin
            residual_class <= 2'd3;
        end
    end

endmodule

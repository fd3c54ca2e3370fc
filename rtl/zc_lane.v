// Evaluation lane

module zc_lane #(
    parameter LANE  = 0,
    parameter LANES = 32
) (
    input  wire                         clk,
    input  wire [23:0]                  z0_sum,
    input  wire [23:0]                  z0_carry,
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

    // Pick the row term of the issued half
    reg [23:0] y_term;

    always @* begin : pick_row
        integer part;

        y_term = 24'd0;
        for (part = 0; part < HALVES; part = part + 1) begin
            y_term = y_term | ({24{half[part]}} & y_multiples[24*(ROW+STEP*part)+:24]);
        end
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

    // Predict and take the residual in one sum
    // The four subtracted terms enter inverted. Their +1s ride in the free
    // bit 0 of the three carry vectors and in the adder's carry in. The
    // sample, which arrives last, enters the last step.
    wire [47:0] first  = compress(~z0_sum, ~z0_carry, ~x_term);
    wire [47:0] second = compress(first[23:0], first[47:24] | 24'd1, ~y_term);
    wire [47:0] third  = compress(second[23:0], second[47:24] | 24'd1, sample);

    reg [23:0] difference;

    always @(posedge clk) begin
        difference <= third[23:0] + (third[47:24] | 24'd1) + 24'd1;
    end

    // Classify
    wire fits2 = (difference[23:1] == {23{difference[23]}});
    wire fits4 = (difference[23:3] == {21{difference[23]}});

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

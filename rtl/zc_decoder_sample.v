// Sample predictor, carry-save

module zc_decoder_sample (
    input  wire [479:0] coef,
    input  wire [3:0]   select_z0,
    input  wire [3:0]   select_x_high,
    input  wire [11:0]  select_x_low,
    input  wire [3:0]   select_y_high,
    input  wire [11:0]  select_y_low,
    input  wire [3:0]   residual,
    output wire [23:0]  sum,
    output wire [23:0]  carry
);

    integer k;

    // Select the kept plane and the gradient multiples
    // x = 4 * high + low with low from 1 to 3, and the triple gradient is precomputed.
    // Each select bit is plane k times one multiple, bit 4m+k for multiple m+1 of x_low and y_low.
    reg [23:0] term_z0;
    reg [23:0] term_x_high;
    reg [23:0] term_x_low;
    reg [23:0] term_y_high;
    reg [23:0] term_y_low;

    always @(*) begin
        term_z0     = 24'd0;
        term_x_high = 24'd0;
        term_x_low  = 24'd0;
        term_y_high = 24'd0;
        term_y_low  = 24'd0;
        for (k = 0; k < 4; k = k + 1) begin
            term_z0     = term_z0 | ({24{select_z0[k]}} & coef[120*k +: 24]);
            term_x_high = term_x_high | ({24{select_x_high[k]}} & {coef[120*k+24 +: 22], 2'b00});
            term_x_low  = term_x_low |
                          ({24{select_x_low[k]}} & coef[120*k+24 +: 24]) |
                          ({24{select_x_low[4+k]}} & {coef[120*k+24 +: 23], 1'b0}) |
                          ({24{select_x_low[8+k]}} & coef[120*k+72 +: 24]);
            term_y_high = term_y_high | ({24{select_y_high[k]}} & {coef[120*k+48 +: 22], 2'b00});
            term_y_low  = term_y_low |
                          ({24{select_y_low[k]}} & coef[120*k+48 +: 24]) |
                          ({24{select_y_low[4+k]}} & {coef[120*k+48 +: 23], 1'b0}) |
                          ({24{select_y_low[8+k]}} & coef[120*k+96 +: 24]);
        end
    end

    wire [23:0] term_residual = {{20{residual[3]}}, residual};

    // Reduce six terms to two, modulo 2^24
    wire [23:0] sum_a, carry_a, sum_b, carry_b, sum_c, carry_c;

    zc_decoder_csa u_csa_a (.a(term_z0), .b(term_x_high), .c(term_x_low), .sum(sum_a), .carry(carry_a));
    zc_decoder_csa u_csa_b (.a(term_y_high), .b(term_y_low), .c(term_residual), .sum(sum_b), .carry(carry_b));
    zc_decoder_csa u_csa_c (.a(sum_a), .b(carry_a), .c(sum_b), .sum(sum_c), .carry(carry_c));
    zc_decoder_csa u_csa_d (.a(sum_c), .b(carry_c), .c(carry_b), .sum(sum), .carry(carry));

endmodule

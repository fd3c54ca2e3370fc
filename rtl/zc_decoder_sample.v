// Sample predictor, carry-save

module zc_decoder_sample (
    input  wire [287:0] coef,
    input  wire [1:0]   index,
    input  wire [2:0]   x,
    input  wire [2:0]   y,
    input  wire [3:0]   residual,
    output wire [23:0]  sum,
    output wire [23:0]  carry
);

    // Select the kept plane
    reg [71:0] plane;
    always @(*) begin
        case (index)
            2'd0:    plane = coef[71:0];
            2'd1:    plane = coef[143:72];
            2'd2:    plane = coef[215:144];
            default: plane = coef[287:216];
        endcase
    end

    wire [23:0] z0   = plane[23:0];
    wire [23:0] dzdx = plane[47:24];
    wire [23:0] dzdy = plane[71:48];

    // Partial products of the gradients
    wire [23:0] term0 = z0;
    wire [23:0] term1 = dzdx & {24{x[0]}};
    wire [23:0] term2 = {dzdx[22:0], 1'b0} & {24{x[1]}};
    wire [23:0] term3 = {dzdx[21:0], 2'b00} & {24{x[2]}};
    wire [23:0] term4 = dzdy & {24{y[0]}};
    wire [23:0] term5 = {dzdy[22:0], 1'b0} & {24{y[1]}};
    wire [23:0] term6 = {dzdy[21:0], 2'b00} & {24{y[2]}};
    wire [23:0] term7 = {{20{residual[3]}}, residual};

    // Reduce eight terms to two, modulo 2^24
    wire [23:0] sum_a, carry_a, sum_b, carry_b;
    wire [23:0] sum_c, carry_c, sum_d, carry_d;
    wire [23:0] sum_e, carry_e;

    zc_decoder_csa u_csa_a (.a(term0), .b(term1), .c(term2), .sum(sum_a), .carry(carry_a));
    zc_decoder_csa u_csa_b (.a(term3), .b(term4), .c(term5), .sum(sum_b), .carry(carry_b));
    zc_decoder_csa u_csa_c (.a(sum_a), .b(carry_a), .c(sum_b), .sum(sum_c), .carry(carry_c));
    zc_decoder_csa u_csa_d (.a(carry_b), .b(term6), .c(term7), .sum(sum_d), .carry(carry_d));
    zc_decoder_csa u_csa_e (.a(sum_c), .b(carry_c), .c(sum_d), .sum(sum_e), .carry(carry_e));
    zc_decoder_csa u_csa_f (.a(sum_e), .b(carry_e), .c(carry_d), .sum(sum), .carry(carry));

endmodule

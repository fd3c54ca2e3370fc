// 24-bit carry-save adder

module zc_decoder_csa (
    input  wire [23:0] a,
    input  wire [23:0] b,
    input  wire [23:0] c,
    output wire [23:0] sum,
    output wire [23:0] carry
);

    wire [22:0] majority = (a[22:0] & b[22:0]) | (a[22:0] & c[22:0]) |
                           (b[22:0] & c[22:0]);

    // Carry moves up one bit, the top one drops modulo 2^24
    assign sum   = a ^ b ^ c;
    assign carry = {majority, 1'b0};

endmodule

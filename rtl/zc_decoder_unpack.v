// Compressed stream unpack

module zc_decoder_unpack (
    // The gradient sign bits of plane 0 drop out modulo 2^24
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [683:0] stream,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [479:0] coef,
    output reg  [127:0] index,
    output reg  [255:0] residual
);

    genvar k;
    integer i;

    // Plane coefficients and triple gradients, modulo 2^24
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_plane
            wire [23:0] z0   = stream[74*k+27:74*k+4];
            wire [23:0] dzdx = stream[74*k+51:74*k+28];
            wire [23:0] dzdy = stream[74*k+76:74*k+53];

            assign coef[120*k+23:120*k]     = z0;
            assign coef[120*k+47:120*k+24]  = dzdx;
            assign coef[120*k+71:120*k+48]  = dzdy;
            assign coef[120*k+95:120*k+72]  = dzdx + {dzdx[22:0], 1'b0};
            assign coef[120*k+119:120*k+96] = dzdy + {dzdy[22:0], 1'b0};
        end
    endgenerate

    wire [1:0] planes_less_one = stream[1:0];
    wire [1:0] width_code      = stream[3:2];

    // Plane indices follow the last plane
    always @(*) begin
        case (planes_less_one)
            2'd0:    index = 128'd0;
            2'd1:    index = stream[152+127:152];
            2'd2:    index = stream[226+127:226];
            default: index = stream[300+127:300];
        endcase
    end

    // Residual field start
    reg [255:0] field;
    always @(*) begin
        case (planes_less_one)
            2'd0:    field = stream[78+255:78];
            2'd1:    field = stream[280+255:280];
            2'd2:    field = stream[354+255:354];
            default: field = stream[428+255:428];
        endcase
    end

    // Widen residuals to four signed bits
    always @(*) begin
        for (i = 0; i < 64; i = i + 1) begin
            case (width_code)
                2'd1:    residual[4*i +: 4] = {{2{field[2*i+1]}}, field[2*i +: 2]};
                2'd2:    residual[4*i +: 4] = field[4*i +: 4];
                default: residual[4*i +: 4] = 4'd0;
            endcase
        end
    end

endmodule

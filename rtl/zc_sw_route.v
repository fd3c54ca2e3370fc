// Switch port select

module zc_sw_route (
    input  wire [1:0]  interleave,
    input  wire [11:0] addr,
    output reg  [2:0]  port
);

    always @(*) begin
        case (interleave)
            2'd0:    port = addr[2:0];
            2'd1:    port = addr[5:3];
            2'd2:    port = addr[2:0] ^ addr[5:3];
            default: port = addr[2:0] ^ addr[5:3] ^ addr[8:6] ^ addr[11:9];
        endcase
    end

endmodule

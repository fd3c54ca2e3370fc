// Switch transport link

module zc_sw_link #(
    parameter WIDTH  = 8,
    parameter STAGES = 1
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WIDTH-1:0] in_data,
    output wire             out_valid,
    input  wire             out_ready,
    output wire [WIDTH-1:0] out_data
);

    generate
        if (STAGES == 0) begin : direct
            assign out_valid = in_valid;
            assign out_data  = in_data;
            assign in_ready  = out_ready;
        end else if (STAGES == 1) begin : landing
            zc_sw_pipe #(.WIDTH(WIDTH)) u_landing (
                .clk       (clk),
                .rst_n     (rst_n),
                .in_valid  (in_valid),
                .in_ready  (in_ready),
                .in_data   (in_data),
                .out_valid (out_valid),
                .out_ready (out_ready),
                .out_data  (out_data)
            );
        end else begin : transport
            wire             middle_valid;
            wire             middle_ready;
            wire [WIDTH-1:0] middle_data;

            // registered ready cuts the ready path at the midpoint
            zc_sw_skid #(.WIDTH(WIDTH)) u_transport (
                .clk       (clk),
                .rst_n     (rst_n),
                .in_valid  (in_valid),
                .in_ready  (in_ready),
                .in_data   (in_data),
                .out_valid (middle_valid),
                .out_ready (middle_ready),
                .out_data  (middle_data)
            );

            zc_sw_pipe #(.WIDTH(WIDTH)) u_landing (
                .clk       (clk),
                .rst_n     (rst_n),
                .in_valid  (middle_valid),
                .in_ready  (middle_ready),
                .in_data   (middle_data),
                .out_valid (out_valid),
                .out_ready (out_ready),
                .out_data  (out_data)
            );
        end
    endgenerate

endmodule

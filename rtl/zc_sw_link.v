// Switch transport link

module zc_sw_link #(
    parameter WIDTH  = 8,
    parameter STAGES = 1
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             test_enable,
    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WIDTH-1:0] in_data,
    output wire             out_valid,
    input  wire             out_ready,
    output wire [WIDTH-1:0] out_data
);

    wire             middle_valid;
    wire             middle_ready;
    wire [WIDTH-1:0] middle_data;

    generate
        // transport FIFO, registered ready toward the source
        if (STAGES >= 2) begin : transport
            zc_sw_fifo #(.WIDTH(WIDTH)) u_transport (
                .clk         (clk),
                .rst_n       (rst_n),
                .test_enable (test_enable),
                .in_valid    (in_valid),
                .in_ready    (in_ready),
                .in_data     (in_data),
                .out_valid   (middle_valid),
                .out_ready   (middle_ready),
                .out_data    (middle_data)
            );
        end else begin : no_transport
            assign middle_valid = in_valid;
            assign middle_data  = in_data;
            assign in_ready     = middle_ready;
        end

        // landing register next to the far arbiter
        if (STAGES == 1 || STAGES == 3) begin : landing
            zc_sw_pipe #(.WIDTH(WIDTH)) u_landing (
                .clk         (clk),
                .rst_n       (rst_n),
                .test_enable (test_enable),
                .in_valid    (middle_valid),
                .in_ready    (middle_ready),
                .in_data     (middle_data),
                .out_valid   (out_valid),
                .out_ready   (out_ready),
                .out_data    (out_data)
            );
        end else begin : no_landing
            assign out_valid    = middle_valid;
            assign out_data     = middle_data;
            assign middle_ready = out_ready;
        end
    endgenerate

endmodule

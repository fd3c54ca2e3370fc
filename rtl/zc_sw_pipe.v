// Switch pipeline register

module zc_sw_pipe #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             test_enable,
    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WIDTH-1:0] in_data,
    output reg              out_valid,
    input  wire             out_ready,
    output reg  [WIDTH-1:0] out_data
);

    wire data_clk;

    assign in_ready = !out_valid || out_ready;

    always @(posedge clk) begin
        if (!rst_n)
            out_valid <= 1'b0;
        else if (in_ready)
            out_valid <= in_valid;
    end

    zc_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (in_ready && in_valid),
        .test_enable (test_enable),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk)
        out_data <= in_data;

endmodule

// Switch pipeline register

module zc_sw_pipe #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WIDTH-1:0] in_data,
    output reg              out_valid,
    input  wire             out_ready,
    output reg  [WIDTH-1:0] out_data
);

    assign in_ready = !out_valid || out_ready;

    always @(posedge clk) begin
        if (!rst_n)
            out_valid <= 1'b0;
        else if (in_ready)
            out_valid <= in_valid;
    end

    always @(posedge clk) begin
        if (in_ready && in_valid)
            out_data <= in_data;
    end

endmodule

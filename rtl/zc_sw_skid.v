// Switch skid buffer

module zc_sw_skid #(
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

    reg             spare_valid;
    reg [WIDTH-1:0] spare_data;

    wire out_free = !out_valid || out_ready;

    assign in_ready = !spare_valid;

    // track occupancy
    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid   <= 1'b0;
            spare_valid <= 1'b0;
        end else if (out_free) begin
            out_valid   <= spare_valid || in_valid;
            spare_valid <= 1'b0;
        end else if (in_valid && !spare_valid) begin
            spare_valid <= 1'b1;
        end
    end

    // move payload
    always @(posedge clk) begin
        if (out_free && spare_valid)
            out_data <= spare_data;
        else if (out_free && in_valid)
            out_data <= in_data;

        if (!out_free && in_valid && !spare_valid)
            spare_data <= in_data;
    end

endmodule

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

    wire [STAGES:0]         valid;
    wire [STAGES:0]         ready;
    wire [(STAGES+1)*WIDTH-1:0] data;

    assign valid[0]          = in_valid;
    assign in_ready          = ready[0];
    assign data[0 +: WIDTH]  = in_data;

    // Chain of 2-entry FIFOs, each placed one stretch of spine further. Every
    // ready and valid between stages comes from a register.
    genvar index;
    generate
        for (index = 0; index < STAGES; index = index + 1) begin : stage
            zc_sw_fifo #(.WIDTH(WIDTH)) u_fifo (
                .clk         (clk),
                .rst_n       (rst_n),
                .test_enable (test_enable),
                .in_valid    (valid[index]),
                .in_ready    (ready[index]),
                .in_data     (data[index*WIDTH +: WIDTH]),
                .out_valid   (valid[index+1]),
                .out_ready   (ready[index+1]),
                .out_data    (data[(index+1)*WIDTH +: WIDTH])
            );
        end
    endgenerate

    assign out_valid        = valid[STAGES];
    assign ready[STAGES]    = out_ready;
    assign out_data         = data[STAGES*WIDTH +: WIDTH];

endmodule

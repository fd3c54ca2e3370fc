// Switch output merge

module zc_sw_merge #(
    parameter COUNT = 8,
    parameter WIDTH = 8
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire [COUNT-1:0]       in_valid,
    output wire [COUNT-1:0]       in_ready,
    input  wire [COUNT-1:0]       in_last,
    input  wire [COUNT*WIDTH-1:0] in_data,
    output wire                   out_valid,
    input  wire                   out_ready,
    output reg  [WIDTH-1:0]       out_data
);

    wire [COUNT-1:0] grant;

    zc_sw_arbiter #(.COUNT(COUNT)) u_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (in_valid),
        .last    (in_last),
        .ready   (out_ready),
        .grant   (grant)
    );

    assign out_valid = |grant;
    assign in_ready  = grant & {COUNT{out_ready}};

    // one-hot select
    integer index;
    always @(*) begin
        out_data = {WIDTH{1'b0}};
        for (index = 0; index < COUNT; index = index + 1)
            out_data = out_data | (in_data[index*WIDTH +: WIDTH] & {WIDTH{grant[index]}});
    end

endmodule

// Switch round-robin arbiter

module zc_sw_arbiter #(
    parameter COUNT = 8
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [COUNT-1:0] request,
    input  wire [COUNT-1:0] last,
    input  wire             ready,
    output wire [COUNT-1:0] grant
);

    reg [COUNT-1:0] pointer;
    reg [COUNT-1:0] owner;
    reg             locked;

    // pick the first request at or after the pointer
    wire [2*COUNT-1:0] double_request = {request, request};
    wire [2*COUNT-1:0] double_grant   = double_request & ~(double_request - {{COUNT{1'b0}}, pointer});
    wire [COUNT-1:0]   free_grant     = double_grant[COUNT-1:0] | double_grant[2*COUNT-1:COUNT];

    // hold the owner between the two beats
    assign grant = locked ? (owner & request) : free_grant;

    wire fire       = ready && (|grant);
    wire grant_last = |(grant & last);

    always @(posedge clk) begin
        if (!rst_n) begin
            pointer <= {{(COUNT-1){1'b0}}, 1'b1};
            owner  <= {COUNT{1'b0}};
            locked <= 1'b0;
        end else if (fire && grant_last) begin
            pointer <= {grant[COUNT-2:0], grant[COUNT-1]};
            locked <= 1'b0;
        end else if (fire) begin
            owner  <= grant;
            locked <= 1'b1;
        end
    end

endmodule

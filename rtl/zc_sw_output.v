// Switch 2-entry output buffer

module zc_sw_output #(
    parameter WIDTH      = 8,
    parameter GATE_GROUP = 0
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

    // The head register drives the outputs directly, and the spare register
    // catches a transfer while the head waits, so both sides see registers.
    reg             head_valid;
    reg             spare_valid;
    reg [WIDTH-1:0] head_data;
    reg [WIDTH-1:0] spare_data;

    // Take the reset through a register of its own, placed with this stage,
    // so that the switch's one reset net never joins the stage's logic.
    reg local_reset_n;

    always @(posedge clk)
        local_reset_n <= rst_n;

    wire push      = in_valid && in_ready;
    wire head_free = !head_valid || out_ready;

    assign in_ready  = !spare_valid && local_reset_n;
    assign out_valid = head_valid;
    assign out_data  = head_data;

    // track occupancy
    always @(posedge clk) begin
        if (!local_reset_n) begin
            head_valid  <= 1'b0;
            spare_valid <= 1'b0;
        end else if (head_free) begin
            head_valid  <= spare_valid || push;
            spare_valid <= 1'b0;
        end else if (push) begin
            spare_valid <= 1'b1;
        end
    end

    // Load the registers through their own gates. A buffer that drives a port
    // has a gate for each GATE_GROUP bits, each driving its registers
    // directly, because its enables follow the port's ready and a single gate
    // sits two or three levels ahead of its registers in the tree.
    wire head_load  = head_free && (spare_valid || push);
    wire spare_load = push && !head_free;

    genvar group;

    if (GATE_GROUP == 0) begin : gated
        wire head_clk;
        wire spare_clk;

        zc_clock_gate u_head_gate (
            .clk         (clk),
            .enable      (head_load),
            .test_enable (test_enable),
            .gated_clk   (head_clk)
        );

        zc_clock_gate u_spare_gate (
            .clk         (clk),
            .enable      (spare_load),
            .test_enable (test_enable),
            .gated_clk   (spare_clk)
        );

        always @(posedge head_clk)
            head_data <= spare_valid ? spare_data : in_data;

        always @(posedge spare_clk)
            spare_data <= in_data;
    end else begin : grouped
        localparam GATES = (WIDTH + GATE_GROUP - 1) / GATE_GROUP;

        for (group = 0; group < GATES; group = group + 1) begin : data_group
            localparam LOW  = group * GATE_GROUP;
            localparam BITS = (WIDTH - LOW < GATE_GROUP) ? WIDTH - LOW : GATE_GROUP;

            wire head_clk;
            wire spare_clk;

            zc_clock_gate u_head_gate (
                .clk         (clk),
                .enable      (head_load),
                .test_enable (test_enable),
                .gated_clk   (head_clk)
            );

            zc_clock_gate u_spare_gate (
                .clk         (clk),
                .enable      (spare_load),
                .test_enable (test_enable),
                .gated_clk   (spare_clk)
            );

            always @(posedge head_clk)
                head_data[LOW +: BITS] <= spare_valid ? spare_data[LOW +: BITS] : in_data[LOW +: BITS];

            always @(posedge spare_clk)
                spare_data[LOW +: BITS] <= in_data[LOW +: BITS];
        end
    end

endmodule

// Switch 2-entry FIFO

module zc_sw_fifo #(
    parameter WIDTH      = 8,
    parameter GROUP      = 16,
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

    localparam GROUPS = (WIDTH + GROUP - 1) / GROUP;

    reg [1:0]        occupied;
    reg              write_slot;
    reg              read_slot;
    reg [GROUPS-1:0] read_select;
    reg [WIDTH-1:0]  slot_zero;
    reg [WIDTH-1:0]  slot_one;

    // Take the reset through a register of its own, placed with this stage,
    // so that the switch's one reset net never joins the stage's logic.
    reg local_reset_n;

    always @(posedge clk)
        local_reset_n <= rst_n;

    wire push = in_valid && in_ready;
    wire pop  = out_valid && out_ready;

    assign in_ready  = !occupied[write_slot] && local_reset_n;
    assign out_valid = occupied[read_slot];

    // Steer each group of output bits from a copy of the read slot of its
    // own, so that no register drives the whole width.
    genvar group;

    for (group = 0; group < GROUPS; group = group + 1) begin : output_group
        localparam LOW  = group * GROUP;
        localparam BITS = (WIDTH - LOW < GROUP) ? WIDTH - LOW : GROUP;

        assign out_data[LOW +: BITS] = read_select[group] ? slot_one[LOW +: BITS] : slot_zero[LOW +: BITS];
    end

    // advance the slot pointers
    always @(posedge clk) begin
        if (!local_reset_n) begin
            occupied    <= 2'b00;
            write_slot  <= 1'b0;
            read_slot   <= 1'b0;
            read_select <= {GROUPS{1'b0}};
        end else begin
            if (push)
                write_slot <= !write_slot;
            if (pop) begin
                read_slot   <= !read_slot;
                read_select <= ~read_select;
            end
            occupied <= (occupied | ({1'b0, push} << write_slot)) & ~({1'b0, pop} << read_slot);
        end
    end

    // Gate each slot on its own push. The gate enables depend on the input
    // side only, so a late out_ready never reaches a gate. A FIFO whose input
    // comes from a port has a gate for each GATE_GROUP bits of a slot, each
    // driving its registers directly, because a single gate for a slot sits
    // two or three levels ahead of its registers in the tree and takes the
    // port's enable that much earlier than the port budget allows.
    if (GATE_GROUP == 0) begin : gated
        wire slot_zero_clk;
        wire slot_one_clk;

        zc_clock_gate u_slot_zero_gate (
            .clk         (clk),
            .enable      (push && !write_slot),
            .test_enable (test_enable),
            .gated_clk   (slot_zero_clk)
        );

        zc_clock_gate u_slot_one_gate (
            .clk         (clk),
            .enable      (push && write_slot),
            .test_enable (test_enable),
            .gated_clk   (slot_one_clk)
        );

        always @(posedge slot_zero_clk)
            slot_zero <= in_data;

        always @(posedge slot_one_clk)
            slot_one <= in_data;
    end else begin : grouped
        localparam GATES = (WIDTH + GATE_GROUP - 1) / GATE_GROUP;

        for (group = 0; group < GATES; group = group + 1) begin : slot_group
            localparam LOW  = group * GATE_GROUP;
            localparam BITS = (WIDTH - LOW < GATE_GROUP) ? WIDTH - LOW : GATE_GROUP;

            wire slot_zero_clk;
            wire slot_one_clk;

            zc_clock_gate u_slot_zero_gate (
                .clk         (clk),
                .enable      (push && !write_slot),
                .test_enable (test_enable),
                .gated_clk   (slot_zero_clk)
            );

            zc_clock_gate u_slot_one_gate (
                .clk         (clk),
                .enable      (push && write_slot),
                .test_enable (test_enable),
                .gated_clk   (slot_one_clk)
            );

            always @(posedge slot_zero_clk)
                slot_zero[LOW +: BITS] <= in_data[LOW +: BITS];

            always @(posedge slot_one_clk)
                slot_one[LOW +: BITS] <= in_data[LOW +: BITS];
        end
    end

endmodule

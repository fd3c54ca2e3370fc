// Switch write completions

module zc_sw_done #(
    parameter [7:0] WEST_STAGES = 8'b11_11_10_01,
    parameter [7:0] EAST_STAGES = 8'b01_10_10_11
) (
    input  wire           clk,
    input  wire           rst_n,
    input  wire [7:0]     accept,
    input  wire [8*3-1:0] accept_slice,
    output wire [8*8-1:0] slice_done
);

    reg [63:0] launch;

    genvar port;
    genvar side;
    genvar slice;
    genvar index;

    // pulse at the port
    // Each group of registers takes the reset through a register of its own.
    for (port = 0; port < 8; port = port + 1) begin : source
        reg local_reset_n;

        always @(posedge clk)
            local_reset_n <= rst_n;

        always @(posedge clk) begin
            if (!local_reset_n)
                launch[port*8 +: 8] <= 8'd0;
            else
                launch[port*8 +: 8] <= {8{accept[port]}} & (8'd1 << accept_slice[port*3 +: 3]);
        end
    end

    // carry to the slice
    // The pulses pass as many registers as the slice's response link has
    // stages, placed with them, and the last one stands next to the slice.
    for (side = 0; side < 2; side = side + 1) begin : spine
        for (slice = 0; slice < 8; slice = slice + 1) begin : lane
            localparam [7:0] TABLE  = side ? EAST_STAGES : WEST_STAGES;
            localparam       STAGES = TABLE[2*(slice%4) +: 2];

            wire [4*(STAGES+1)-1:0] carry;

            assign carry[3:0] = {launch[(side*4 + 3)*8 + slice],
                                 launch[(side*4 + 2)*8 + slice],
                                 launch[(side*4 + 1)*8 + slice],
                                 launch[(side*4 + 0)*8 + slice]};

            for (index = 0; index < STAGES; index = index + 1) begin : stage
                reg [3:0] pulse;
                reg       local_reset_n;

                always @(posedge clk)
                    local_reset_n <= rst_n;

                always @(posedge clk) begin
                    if (!local_reset_n)
                        pulse <= 4'd0;
                    else
                        pulse <= carry[index*4 +: 4];
                end

                assign carry[(index+1)*4 +: 4] = pulse;
            end

            assign slice_done[slice*8 + side*4 +: 4] = carry[STAGES*4 +: 4];
        end
    end

endmodule

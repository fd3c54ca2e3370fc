// Switch write completions

module zc_sw_done #(
    parameter [7:0] WEST_STAGES = 8'b11_10_01_01,
    parameter [7:0] EAST_STAGES = 8'b00_01_10_10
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

    // pulse at the port
    for (port = 0; port < 8; port = port + 1) begin : source
        always @(posedge clk) begin
            if (!rst_n)
                launch[port*8 +: 8] <= 8'd0;
            else
                launch[port*8 +: 8] <= {8{accept[port]}} & (8'd1 << accept_slice[port*3 +: 3]);
        end
    end

    // carry to the slice
    for (side = 0; side < 2; side = side + 1) begin : spine
        for (slice = 0; slice < 8; slice = slice + 1) begin : lane
            localparam [7:0] TABLE  = side ? EAST_STAGES : WEST_STAGES;
            localparam       STAGES = TABLE[2*(slice%4) +: 2];

            wire [3:0] pulse = {launch[(side*4 + 3)*8 + slice],
                                launch[(side*4 + 2)*8 + slice],
                                launch[(side*4 + 1)*8 + slice],
                                launch[(side*4 + 0)*8 + slice]};
            wire [3:0] carried;
            reg  [3:0] arrival;

            if (STAGES >= 2) begin : transport
                reg [3:0] middle;

                always @(posedge clk) begin
                    if (!rst_n)
                        middle <= 4'd0;
                    else
                        middle <= pulse;
                end

                assign carried = middle;
            end else begin : direct
                assign carried = pulse;
            end

            always @(posedge clk) begin
                if (!rst_n)
                    arrival <= 4'd0;
                else
                    arrival <= carried;
            end

            assign slice_done[slice*8 + side*4 +: 4] = arrival;
        end
    end

endmodule

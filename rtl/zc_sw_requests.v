// Switch request network

module zc_sw_requests #(
    parameter       WIDTH       = 156,
    parameter [7:0] WEST_STAGES = 8'b11_10_10_01,
    parameter [7:0] EAST_STAGES = 8'b01_10_11_11
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               test_enable,

    input  wire [7:0]         slice_valid,
    output wire [7:0]         slice_ready,
    input  wire [7:0]         slice_last,
    input  wire [8*3-1:0]     slice_port,
    input  wire [8*WIDTH-1:0] slice_data,

    output wire [7:0]         port_valid,
    input  wire [7:0]         port_ready,
    output wire [7:0]         port_last,
    output wire [8*3-1:0]     port_slice,
    output wire [8*WIDTH-1:0] port_data
);

    localparam HEAD_WIDTH  = WIDTH + 4;
    localparam LINK_WIDTH  = WIDTH + 5;
    localparam MERGE_WIDTH = WIDTH + 4;

    wire [7:0]                head_valid;
    wire [7:0]                head_ready;
    wire [8*HEAD_WIDTH-1:0]   head_data;

    wire [15:0]               link_in_valid;
    wire [15:0]               link_in_ready;
    wire [15:0]               link_valid;
    wire [15:0]               link_ready;
    wire [16*LINK_WIDTH-1:0]  link_data;

    wire [63:0]               accept;

    genvar slice;
    genvar side;
    genvar port;
    genvar source;

    // slice-side registers
    for (slice = 0; slice < 8; slice = slice + 1) begin : ingress
        wire [HEAD_WIDTH-1:0] head = head_data[slice*HEAD_WIDTH +: HEAD_WIDTH];
        wire                  east = head[WIDTH+3];

        zc_sw_fifo #(.WIDTH(HEAD_WIDTH)) u_ingress (
            .clk         (clk),
            .rst_n       (rst_n),
            .test_enable (test_enable),
            .in_valid    (slice_valid[slice]),
            .in_ready    (slice_ready[slice]),
            .in_data     ({slice_port[slice*3 +: 3], slice_last[slice], slice_data[slice*WIDTH +: WIDTH]}),
            .out_valid   (head_valid[slice]),
            .out_ready   (head_ready[slice]),
            .out_data    (head_data[slice*HEAD_WIDTH +: HEAD_WIDTH])
        );

        // split by spine end
        assign link_in_valid[slice]     = head_valid[slice] && !east;
        assign link_in_valid[8 + slice] = head_valid[slice] && east;
        assign head_ready[slice]        = east ? link_in_ready[8 + slice] : link_in_ready[slice];
    end

    // links along the spine
    for (side = 0; side < 2; side = side + 1) begin : spine
        for (slice = 0; slice < 8; slice = slice + 1) begin : lane
            localparam [7:0] TABLE  = side ? EAST_STAGES : WEST_STAGES;
            localparam       STAGES = TABLE[2*(slice%4) +: 2];
            localparam       LINK   = side*8 + slice;

            wire [HEAD_WIDTH-1:0] head = head_data[slice*HEAD_WIDTH +: HEAD_WIDTH];

            // Decode the port within the side ahead of the link, so that the
            // far arbiter's requests come straight from the link's register.
            wire [3:0] port_select = 4'd1 << head[WIDTH+2:WIDTH+1];

            zc_sw_link #(.WIDTH(LINK_WIDTH), .STAGES(STAGES)) u_link (
                .clk         (clk),
                .rst_n       (rst_n),
                .test_enable (test_enable),
                .in_valid    (link_in_valid[LINK]),
                .in_ready    (link_in_ready[LINK]),
                .in_data     ({port_select, head[WIDTH:0]}),
                .out_valid   (link_valid[LINK]),
                .out_ready   (link_ready[LINK]),
                .out_data    (link_data[LINK*LINK_WIDTH +: LINK_WIDTH])
            );

            assign link_ready[LINK] = accept[(side*4 + 0)*8 + slice]
                                    | accept[(side*4 + 1)*8 + slice]
                                    | accept[(side*4 + 2)*8 + slice]
                                    | accept[(side*4 + 3)*8 + slice];
        end
    end

    // port-side arbitration and registers
    for (port = 0; port < 8; port = port + 1) begin : egress
        localparam       SIDE  = port / 4;
        localparam [1:0] LOCAL = port % 4;

        wire [7:0]               request;
        wire [7:0]               request_last;
        wire [8*MERGE_WIDTH-1:0] request_data;
        wire                     merge_valid;
        wire                     merge_ready;
        wire [MERGE_WIDTH-1:0]   merge_data;
        wire [MERGE_WIDTH-1:0]   output_data;

        for (source = 0; source < 8; source = source + 1) begin : input_select
            localparam [2:0] SOURCE = source;

            wire [LINK_WIDTH-1:0] entry = link_data[(SIDE*8 + source)*LINK_WIDTH +: LINK_WIDTH];

            assign request[source]      = link_valid[SIDE*8 + source] && entry[WIDTH + 1 + LOCAL];
            assign request_last[source] = entry[WIDTH];
            assign request_data[source*MERGE_WIDTH +: MERGE_WIDTH] = {SOURCE, entry[WIDTH:0]};
        end

        zc_sw_merge #(.COUNT(8), .WIDTH(MERGE_WIDTH)) u_merge (
            .clk         (clk),
            .rst_n       (rst_n),
            .in_valid    (request),
            .in_ready    (accept[port*8 +: 8]),
            .in_last     (request_last),
            .in_data     (request_data),
            .out_valid   (merge_valid),
            .out_ready   (merge_ready),
            .out_data    (merge_data)
        );

        // The port's outputs come straight from a register.
        zc_sw_output #(.WIDTH(MERGE_WIDTH), .GATE_GROUP(16)) u_egress (
            .clk         (clk),
            .rst_n       (rst_n),
            .test_enable (test_enable),
            .in_valid    (merge_valid),
            .in_ready    (merge_ready),
            .in_data     (merge_data),
            .out_valid   (port_valid[port]),
            .out_ready   (port_ready[port]),
            .out_data    (output_data)
        );

        assign port_slice[port*3 +: 3]         = output_data[WIDTH+3:WIDTH+1];
        assign port_last[port]                 = output_data[WIDTH];
        assign port_data[port*WIDTH +: WIDTH]  = output_data[WIDTH-1:0];
    end

endmodule

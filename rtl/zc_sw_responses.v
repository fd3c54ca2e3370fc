// Switch response network

module zc_sw_responses #(
    parameter       WIDTH       = 132,
    parameter [7:0] WEST_STAGES = 8'b11_11_10_01,
    parameter [7:0] EAST_STAGES = 8'b01_10_10_11
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               test_enable,

    input  wire [7:0]         port_valid,
    output wire [7:0]         port_ready,
    input  wire [7:0]         port_last,
    input  wire [8*3-1:0]     port_slice,
    input  wire [8*WIDTH-1:0] port_data,

    output wire [7:0]         slice_valid,
    input  wire [7:0]         slice_ready,
    output wire [7:0]         slice_last,
    output wire [8*WIDTH-1:0] slice_data
);

    localparam HEAD_WIDTH = WIDTH + 9;
    localparam LINK_WIDTH = WIDTH + 1;

    wire [7:0]               head_valid;
    wire [7:0]               head_ready;
    wire [8*HEAD_WIDTH-1:0]  head_data;

    wire [15:0]              link_valid;
    wire [15:0]              link_ready;
    wire [16*LINK_WIDTH-1:0] link_data;

    wire [63:0]              accept;

    genvar port;
    genvar side;
    genvar slice;
    genvar source;

    // port-side registers
    for (port = 0; port < 8; port = port + 1) begin : ingress
        localparam SIDE  = port / 4;
        localparam LOCAL = port % 4;

        // Decode the slice on entry, so that the merges' requests come
        // straight from the FIFO's register.
        wire [7:0] slice_select = 8'd1 << port_slice[port*3 +: 3];

        zc_sw_fifo #(.WIDTH(HEAD_WIDTH), .GATE_GROUP(16)) u_ingress (
            .clk         (clk),
            .rst_n       (rst_n),
            .test_enable (test_enable),
            .in_valid    (port_valid[port]),
            .in_ready    (port_ready[port]),
            .in_data     ({slice_select, port_last[port], port_data[port*WIDTH +: WIDTH]}),
            .out_valid   (head_valid[port]),
            .out_ready   (head_ready[port]),
            .out_data    (head_data[port*HEAD_WIDTH +: HEAD_WIDTH])
        );

        assign head_ready[port] = |{accept[(SIDE*8 + 7)*4 + LOCAL],
                                    accept[(SIDE*8 + 6)*4 + LOCAL],
                                    accept[(SIDE*8 + 5)*4 + LOCAL],
                                    accept[(SIDE*8 + 4)*4 + LOCAL],
                                    accept[(SIDE*8 + 3)*4 + LOCAL],
                                    accept[(SIDE*8 + 2)*4 + LOCAL],
                                    accept[(SIDE*8 + 1)*4 + LOCAL],
                                    accept[(SIDE*8 + 0)*4 + LOCAL]};
    end

    // per-slice arbitration at each spine end
    for (side = 0; side < 2; side = side + 1) begin : spine
        for (slice = 0; slice < 8; slice = slice + 1) begin : lane
            localparam [7:0] TABLE  = side ? EAST_STAGES : WEST_STAGES;
            localparam       STAGES = TABLE[2*(slice%4) +: 2];
            localparam       LINK   = side*8 + slice;

            wire [3:0]              request;
            wire [3:0]              request_last;
            wire [4*LINK_WIDTH-1:0] request_data;
            wire                    merge_valid;
            wire                    merge_ready;
            wire [LINK_WIDTH-1:0]   merge_data;

            for (source = 0; source < 4; source = source + 1) begin : input_select
                wire [HEAD_WIDTH-1:0] entry = head_data[(side*4 + source)*HEAD_WIDTH +: HEAD_WIDTH];

                assign request[source]      = head_valid[side*4 + source] && entry[WIDTH + 1 + slice];
                assign request_last[source] = entry[WIDTH];
                assign request_data[source*LINK_WIDTH +: LINK_WIDTH] = entry[WIDTH:0];
            end

            zc_sw_merge #(.COUNT(4), .WIDTH(LINK_WIDTH)) u_merge (
                .clk         (clk),
                .rst_n       (rst_n),
                .in_valid    (request),
                .in_ready    (accept[LINK*4 +: 4]),
                .in_last     (request_last),
                .in_data     (request_data),
                .out_valid   (merge_valid),
                .out_ready   (merge_ready),
                .out_data    (merge_data)
            );

            zc_sw_link #(.WIDTH(LINK_WIDTH), .STAGES(STAGES)) u_link (
                .clk         (clk),
                .rst_n       (rst_n),
                .test_enable (test_enable),
                .in_valid    (merge_valid),
                .in_ready    (merge_ready),
                .in_data     (merge_data),
                .out_valid   (link_valid[LINK]),
                .out_ready   (link_ready[LINK]),
                .out_data    (link_data[LINK*LINK_WIDTH +: LINK_WIDTH])
            );
        end
    end

    // slice-side merge and output buffer
    // The last stage of each link stands next to the slice's pins, and the
    // merge loads a buffer whose head register drives them, so the slice sees
    // its response inputs early in the cycle.
    for (slice = 0; slice < 8; slice = slice + 1) begin : egress
        wire [1:0]            request      = {link_valid[8 + slice], link_valid[slice]};
        wire [LINK_WIDTH-1:0] west         = link_data[slice*LINK_WIDTH +: LINK_WIDTH];
        wire [LINK_WIDTH-1:0] east         = link_data[(8 + slice)*LINK_WIDTH +: LINK_WIDTH];
        wire [1:0]            request_last = {east[WIDTH], west[WIDTH]};
        wire [1:0]            grant_ready;
        wire                  merge_valid;
        wire                  merge_ready;
        wire [LINK_WIDTH-1:0] merge_data;
        wire [LINK_WIDTH-1:0] output_data;

        zc_sw_merge #(.COUNT(2), .WIDTH(LINK_WIDTH)) u_merge (
            .clk         (clk),
            .rst_n       (rst_n),
            .in_valid    (request),
            .in_ready    (grant_ready),
            .in_last     (request_last),
            .in_data     ({east, west}),
            .out_valid   (merge_valid),
            .out_ready   (merge_ready),
            .out_data    (merge_data)
        );

        assign link_ready[slice]     = grant_ready[0];
        assign link_ready[8 + slice] = grant_ready[1];

        zc_sw_output #(.WIDTH(LINK_WIDTH)) u_egress (
            .clk         (clk),
            .rst_n       (rst_n),
            .test_enable (test_enable),
            .in_valid    (merge_valid),
            .in_ready    (merge_ready),
            .in_data     (merge_data),
            .out_valid   (slice_valid[slice]),
            .out_ready   (slice_ready[slice]),
            .out_data    (output_data)
        );

        assign slice_last[slice]                = output_data[WIDTH];
        assign slice_data[slice*WIDTH +: WIDTH] = output_data[WIDTH-1:0];
    end

endmodule

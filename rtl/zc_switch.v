// Sector switch

module zc_switch (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_en,
    input  wire [1:0]         interleave,

    input  wire [7:0]         slice_wr_valid,
    output wire [7:0]         slice_wr_ready,
    input  wire [8*128-1:0]   slice_wr_data,
    input  wire [8*28-1:0]    slice_wr_addr,
    input  wire [7:0]         slice_wr_last,
    output wire [8*8-1:0]     slice_wr_done,
    input  wire [7:0]         slice_rd_valid,
    output wire [7:0]         slice_rd_ready,
    input  wire [8*28-1:0]    slice_rd_addr,
    input  wire [8*4-1:0]     slice_rd_tag,
    output wire [7:0]         slice_rsp_valid,
    input  wire [7:0]         slice_rsp_ready,
    output wire [8*128-1:0]   slice_rsp_data,
    output wire [8*4-1:0]     slice_rsp_tag,
    output wire [7:0]         slice_rsp_last,

    output wire [7:0]         l2_wr_valid,
    input  wire [7:0]         l2_wr_ready,
    output wire [8*128-1:0]   l2_wr_data,
    output wire [8*28-1:0]    l2_wr_addr,
    output wire [7:0]         l2_wr_last,
    output wire [7:0]         l2_rd_valid,
    input  wire [7:0]         l2_rd_ready,
    output wire [8*28-1:0]    l2_rd_addr,
    output wire [8*7-1:0]     l2_rd_tag,
    input  wire [7:0]         l2_rsp_valid,
    output wire [7:0]         l2_rsp_ready,
    input  wire [8*128-1:0]   l2_rsp_data,
    input  wire [8*7-1:0]     l2_rsp_tag,
    input  wire [7:0]         l2_rsp_last
);

    // Link stages per slice column, two bits each, column 3 first. Each stage
    // is a 2-entry FIFO, and the last one stands next to the far arbiter or,
    // for responses, next to the slice. The counts follow the floorplan, at
    // most about 300 um of spine between two stages.
    localparam [7:0] REQUEST_WEST  = 8'b11_10_10_01;
    localparam [7:0] REQUEST_EAST  = 8'b01_10_11_11;
    localparam [7:0] RESPONSE_WEST = 8'b11_11_10_01;
    localparam [7:0] RESPONSE_EAST = 8'b01_10_10_11;

    wire [8*3-1:0]   write_port;
    wire [8*3-1:0]   read_port;
    wire [8*156-1:0] write_in;
    wire [8*32-1:0]  read_in;
    wire [7:0]       write_ready;
    wire [7:0]       read_ready;
    wire [7:0]       response_ready;

    wire [8*3-1:0]   write_slice;
    wire [8*156-1:0] write_out;
    wire [8*3-1:0]   read_slice;
    wire [8*32-1:0]  read_out;
    wire [7:0]       read_last_unused;
    wire [8*3-1:0]   response_slice;
    wire [8*132-1:0] response_in;
    wire [8*132-1:0] response_out;

    genvar index;

    // route and pack slice requests
    for (index = 0; index < 8; index = index + 1) begin : slice_side
        zc_sw_route u_write_route (
            .interleave (interleave),
            .addr       (slice_wr_addr[index*28 +: 12]),
            .port       (write_port[index*3 +: 3])
        );

        zc_sw_route u_read_route (
            .interleave (interleave),
            .addr       (slice_rd_addr[index*28 +: 12]),
            .port       (read_port[index*3 +: 3])
        );

        assign write_in[index*156 +: 156] = {slice_wr_addr[index*28 +: 28], slice_wr_data[index*128 +: 128]};
        assign read_in[index*32 +: 32]    = {slice_rd_tag[index*4 +: 4], slice_rd_addr[index*28 +: 28]};

        assign slice_rsp_tag[index*4 +: 4]    = response_out[index*132 + 128 +: 4];
        assign slice_rsp_data[index*128 +: 128] = response_out[index*132 +: 128];
    end

    // unpack port traffic
    for (index = 0; index < 8; index = index + 1) begin : port_side
        assign l2_wr_addr[index*28 +: 28]  = write_out[index*156 + 128 +: 28];
        assign l2_wr_data[index*128 +: 128] = write_out[index*156 +: 128];
        assign l2_rd_addr[index*28 +: 28]  = read_out[index*32 +: 28];
        assign l2_rd_tag[index*7 +: 7]     = {read_slice[index*3 +: 3], read_out[index*32 + 28 +: 4]};
        assign response_slice[index*3 +: 3]  = l2_rsp_tag[index*7 + 4 +: 3];
        assign response_in[index*132 +: 132] = {l2_rsp_tag[index*7 +: 4], l2_rsp_data[index*128 +: 128]};
    end

    // Each FIFO keeps its ready low while its own copy of the reset is low.
    assign slice_wr_ready = write_ready;
    assign slice_rd_ready = read_ready;
    assign l2_rsp_ready   = response_ready;

    zc_sw_requests #(
        .WIDTH       (156),
        .WEST_STAGES (REQUEST_WEST),
        .EAST_STAGES (REQUEST_EAST)
    ) u_write (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (scan_en),
        .slice_valid (slice_wr_valid),
        .slice_ready (write_ready),
        .slice_last  (slice_wr_last),
        .slice_port  (write_port),
        .slice_data  (write_in),
        .port_valid  (l2_wr_valid),
        .port_ready  (l2_wr_ready),
        .port_last   (l2_wr_last),
        .port_slice  (write_slice),
        .port_data   (write_out)
    );

    zc_sw_requests #(
        .WIDTH       (32),
        .WEST_STAGES (REQUEST_WEST),
        .EAST_STAGES (REQUEST_EAST)
    ) u_read (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (scan_en),
        .slice_valid (slice_rd_valid),
        .slice_ready (read_ready),
        .slice_last  (8'hff),
        .slice_port  (read_port),
        .slice_data  (read_in),
        .port_valid  (l2_rd_valid),
        .port_ready  (l2_rd_ready),
        .port_last   (read_last_unused),
        .port_slice  (read_slice),
        .port_data   (read_out)
    );

    zc_sw_responses #(
        .WIDTH       (132),
        .WEST_STAGES (RESPONSE_WEST),
        .EAST_STAGES (RESPONSE_EAST)
    ) u_response (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (scan_en),
        .port_valid  (l2_rsp_valid),
        .port_ready  (response_ready),
        .port_last   (l2_rsp_last),
        .port_slice  (response_slice),
        .port_data   (response_in),
        .slice_valid (slice_rsp_valid),
        .slice_ready (slice_rsp_ready),
        .slice_last  (slice_rsp_last),
        .slice_data  (response_out)
    );

    zc_sw_done #(
        .WEST_STAGES (RESPONSE_WEST),
        .EAST_STAGES (RESPONSE_EAST)
    ) u_done (
        .clk          (clk),
        .rst_n        (rst_n),
        .accept       (l2_wr_valid & l2_wr_ready & l2_wr_last),
        .accept_slice (write_slice),
        .slice_done   (slice_wr_done)
    );

endmodule

// Fill sector buffer

module zc_sector_buffer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         sweep_busy,

    input  wire         sw_rsp_valid,
    output wire         sw_rsp_ready,
    input  wire [127:0] sw_rsp_data,
    input  wire [3:0]   sw_rsp_tag,
    input  wire         sw_rsp_last,

    input  wire [15:0]  reserve_mask,
    output reg  [15:0]  full,
    output wire         sector_done,
    output wire [3:0]   sector_done_tag,

    input  wire [3:0]   read_entry,
    output wire [255:0] read_data
);

    genvar e;

    // Every response has its entry reserved, so the port is always ready
    assign sw_rsp_ready = rst_n & ~sweep_busy;

    // Pin registers
    reg         pin_valid;
    reg [127:0] pin_data;
    reg [3:0]   pin_tag;
    reg         pin_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            pin_valid <= 1'b0;
        end else begin
            pin_valid <= sw_rsp_valid & sw_rsp_ready;
        end
        pin_data <= sw_rsp_data;
        pin_tag  <= sw_rsp_tag;
        pin_last <= sw_rsp_last;
    end

    assign sector_done     = pin_valid & pin_last;
    assign sector_done_tag = pin_tag;

    // Entry halves, each on its own clock gate
    wire [255:0] entry_data [0:15];

    generate
        for (e = 0; e < 16; e = e + 1) begin : g_entry
            localparam [3:0] INDEX = e;
            wire write_low  = pin_valid & ~pin_last & (pin_tag == INDEX);
            wire write_high = pin_valid &  pin_last & (pin_tag == INDEX);
            wire clk_low;
            wire clk_high;
            reg [127:0] low_half;
            reg [127:0] high_half;

            zc_clock_gate u_gate_low (
                .clk         (clk),
                .enable      (write_low),
                .test_enable (scan_en),
                .gated_clk   (clk_low)
            );

            zc_clock_gate u_gate_high (
                .clk         (clk),
                .enable      (write_high),
                .test_enable (scan_en),
                .gated_clk   (clk_high)
            );

            always @(posedge clk_low) begin
                low_half <= pin_data;
            end

            always @(posedge clk_high) begin
                high_half <= pin_data;
            end

            assign entry_data[e] = {high_half, low_half};
        end
    endgenerate

    // Full flags, cleared when the entry is reserved
    always @(posedge clk) begin
        if (!rst_n) begin
            full <= 16'h0000;
        end else begin
            full <= (full & ~reserve_mask) |
                    ({15'd0, sector_done} << pin_tag);
        end
    end

    assign read_data = entry_data[read_entry];

endmodule

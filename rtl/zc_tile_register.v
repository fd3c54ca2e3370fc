// Tile register

module zc_tile_register (
    input  wire          clk,
    input  wire          scan_en,
    input  wire          load,
    input  wire [2:0]    load_beat,
    input  wire [255:0]  load_data,
    output wire [1535:0] tile
);

    genvar word;
    generate
        for (word = 0; word < 6; word = word + 1) begin : g_word
            wire         word_clk;
            reg  [255:0] value;

            // Gate each load word, the flops need no enable
            zc_clock_gate u_gate (
                .clk         (clk),
                .enable      (load && (load_beat == word)),
                .test_enable (scan_en),
                .gated_clk   (word_clk)
            );

            always @(posedge word_clk) begin
                value <= load_data;
            end

            assign tile[256*word+255:256*word] = value;
        end
    endgenerate

endmodule

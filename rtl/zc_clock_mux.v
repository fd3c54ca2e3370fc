// Clock mux

module zc_clock_mux (
    input  wire clk_func,
    input  wire clk_scan,
    input  wire scan_mode,
    output wire clk_out
);

    wire scan_mode_n;

    // Invert the select
    INVx1_ASAP7_75t_R u_select_inv (
        .A (scan_mode),
        .Y (scan_mode_n)
    );

    // Select the clock
    // The kit has no mux cell, so an AND-OR cell selects the clock. Each
    // clock then passes one cell, and the constraints can name its pins.
    AO22x2_ASAP7_75t_R u_mux (
        .A1 (clk_func),
        .A2 (scan_mode_n),
        .B1 (clk_scan),
        .B2 (scan_mode),
        .Y  (clk_out)
    );

endmodule

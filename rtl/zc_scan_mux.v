// Scan bypass mux

module zc_scan_mux (
    input  wire func,
    input  wire scan,
    input  wire scan_mode,
    output wire out
);

    wire scan_mode_n;

    // Invert the select
    INVx1_ASAP7_75t_R u_select_inv (
        .A (scan_mode),
        .Y (scan_mode_n)
    );

    // Select the signal
    // Built from kit cells, so that synthesis cannot add a consensus term
    // through which the scan input would still reach the output with
    // scan_mode held at 0.
    AO22x2_ASAP7_75t_R u_mux (
        .A1 (func),
        .A2 (scan_mode_n),
        .B1 (scan),
        .B2 (scan_mode),
        .Y  (out)
    );

endmodule

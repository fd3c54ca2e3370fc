// Reset synchronizer

module zc_reset_sync (
    input  wire clk,
    input  wire scan_mode,
    input  wire reset_in_n,
    output wire reset_n
);

    wire synced;

    // Synchronize both edges
    zc_sync u_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (reset_in_n),
        .q     (synced)
    );

    // Take the pin in scan mode
    // The raw reset reaches only the first stage, so assertion and release
    // both wait for two edges of clk and every load sees a clocked reset.
    zc_scan_mux u_bypass (
        .func      (synced),
        .scan      (reset_in_n),
        .scan_mode (scan_mode),
        .out       (reset_n)
    );

endmodule

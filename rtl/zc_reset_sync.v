// Reset synchronizer

module zc_reset_sync (
    input  wire clk,
    input  wire scan_mode,
    input  wire reset_in_n,
    output wire reset_n
);

    wire released;

    // Synchronize the release
    zc_sync u_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (reset_in_n),
        .q     (released)
    );

    // Assert without a clock edge
    // ASAP7 scan flops have no asynchronous clear, so this gate asserts the
    // reset and every flop stays on a scan chain. Release waits for two edges
    // of clk. In scan mode the pin drives the reset directly.
    assign reset_n = scan_mode ? reset_in_n : released & reset_in_n;

endmodule

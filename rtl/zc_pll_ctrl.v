// PLL control

module zc_pll_ctrl (
    input  wire        ref_clk,
    input  wire        ref_rst_n,
    input  wire        core_clk,
    input  wire        core_rst_n,

    input  wire        pll_lock,
    output reg  [15:0] ctrl_word,

    input  wire        ctrl_write,
    input  wire [15:0] ctrl_wdata,
    input  wire [1:0]  interleave_ref,
    output reg  [1:0]  interleave,

    output wire        lock,
    output wire        core_in_reset,
    output wire        lock_fell_running
);

    localparam [15:0] CTRL_DEFAULT = 16'h248D;

    reg        core_reset_flag;
    wire       core_reset_ref;
    reg        lock_last;
    reg        core_ran_1;
    reg        core_ran_2;
    wire [1:0] interleave_synced;
    reg  [1:0] interleave_last;

    // Flag the core reset for the reference domain
    always @(posedge core_clk) begin
        core_reset_flag <= ~core_rst_n;
    end

    // Synchronize lock and core state
    // These synchronizers ignore the reference reset, because the control
    // word must know during that reset whether the core is held too.
    zc_sync u_lock_sync (
        .clk   (ref_clk),
        .rst_n (1'b1),
        .d     (pll_lock),
        .q     (lock)
    );

    zc_sync u_core_reset_sync (
        .clk   (ref_clk),
        .rst_n (1'b1),
        .d     (core_reset_flag),
        .q     (core_reset_ref)
    );

    // Count an unlocked PLL as a core reset, because the core flag stops
    // changing when the PLL gives no clock.
    assign core_in_reset = core_reset_ref | ~lock;

    // Hold the control word
    // A reference reset alone keeps the word, so the PLL inputs stay stable
    // while the core runs.
    always @(posedge ref_clk) begin
        if (!ref_rst_n && core_in_reset) begin
            ctrl_word <= CTRL_DEFAULT;
        end else if (ctrl_write) begin
            ctrl_word <= ctrl_wdata;
        end
    end

    // Detect lock loss while the core runs
    // The core flag can reach this domain one cycle ahead of the lock, so the
    // test looks two cycles back.
    always @(posedge ref_clk) begin
        lock_last <= lock;
        core_ran_1 <= ~core_reset_ref;
        core_ran_2 <= core_ran_1;
    end

    assign lock_fell_running = lock_last & ~lock & core_ran_2;

    // Synchronize the interleave setting
    zc_sync #(
        .WIDTH (2)
    ) u_interleave_sync (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     (interleave_ref),
        .q     (interleave_synced)
    );

    // Load the core copy during core reset
    // Only a value seen on two edges is taken, so that bits crossing on
    // different edges never give a mixed setting.
    always @(posedge core_clk) begin
        interleave_last <= interleave_synced;
        if (!core_rst_n && interleave_synced == interleave_last) begin
            interleave <= interleave_synced;
        end
    end

endmodule

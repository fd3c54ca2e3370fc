// PLL behavioural model

`timescale 1ns/1ps

module zc_pll (
    input  wire        ref_clk,
    input  wire [15:0] ctrl,
    output reg         clk_out,
    output reg         lock
);

    localparam integer LOCK_CYCLES = 64;

    real         ref_edge_ns;
    real         ref_period_ns;
    real         half_period_ns;
    real         next_edge_ns;
    reg  [15:0]  ctrl_sampled;
    integer      stable_cycles;
    integer      multiplier;
    integer      divider;

    initial begin
        clk_out = 1'b0;
        lock = 1'b0;
        ref_edge_ns = -1.0;
        ref_period_ns = 0.0;
        half_period_ns = 0.0;
        next_edge_ns = 0.0;
        ctrl_sampled = 16'h0000;
        stable_cycles = 0;
    end

    // Measure the reference and sample the control word
    always @(posedge ref_clk) begin
        if (ref_edge_ns >= 0.0) begin
            ref_period_ns = $realtime - ref_edge_ns;
        end
        ref_edge_ns = $realtime;

        // Count the cycle in which the word changed, because the sample sees a
        // change only at the edge after it.
        if (ctrl !== ctrl_sampled) begin
            ctrl_sampled = ctrl;
            stable_cycles = 1;
        end else if (stable_cycles < LOCK_CYCLES) begin
            stable_cycles = stable_cycles + 1;
        end

        // Hold the lock counter while the bench forces a loss
        if (zc_pll_env::force_unlock) begin
            stable_cycles = 0;
        end

        multiplier = {22'd0, ctrl_sampled[9:0]};
        divider = {26'd0, ctrl_sampled[15:10]} + 1;
        if ((^ctrl_sampled === 1'bx) || multiplier == 0 || ref_period_ns <= 0.0) begin
            half_period_ns = 0.0;
        end else begin
            half_period_ns = ref_period_ns * divider / multiplier / 2.0;
        end

        lock <= half_period_ns > 0.0 && stable_cycles >= LOCK_CYCLES;
    end

    // Generate the output clock
    // Edges are placed on an exact grid and rounded one by one, so the mean
    // period stays exact at the 1 ps time precision.
    always begin
        if (half_period_ns > 0.0) begin
            next_edge_ns = next_edge_ns + half_period_ns;
            if (next_edge_ns <= $realtime) begin
                next_edge_ns = $realtime + half_period_ns;
            end
            #(next_edge_ns - $realtime) clk_out = ~clk_out;
        end else begin
            clk_out = 1'b0;
            @(posedge ref_clk);
            next_edge_ns = $realtime;
        end
    end

endmodule

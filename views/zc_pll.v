// PLL black box

(* blackbox *)
module zc_pll (
    input  wire        ref_clk,
    input  wire [15:0] ctrl,
    output wire        clk_out,
    output wire        lock
);

endmodule

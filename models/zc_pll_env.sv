// PLL model bench hooks

`timescale 1ns/1ps

package zc_pll_env;

    bit force_unlock;

endpackage

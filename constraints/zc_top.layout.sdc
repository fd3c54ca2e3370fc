# Top layout constraints: the functional constraints, which sign-off reads, and margins for the layout
# stages. These stages time the functional mode alone, and the margins stand in for the shift mode's
# hold at some outputs. Sign-off, flat timing and the project's checks read the functional constraints
# without them; the final stage's report includes them.

source constraints/zc_top.func.sdc

if {![info exists ::core_outside] || ![info exists ::ref_outside]} {
    error "margins: the functional constraints' port references (core_outside, ref_outside) are missing"
}

# Outputs of reference-domain registers: in the shift mode these registers get scan_clk some 550 ps
# ahead of the mean arrival of all scan registers, which the port budgets count from, and their outputs
# missed hold by up to 487.6 ps at SS and 375.3 ps at FF (run so04): the PLL control responses, its
# ready, and scan_out[0], since the scan stitch ends chain 0 with the reference-domain flops. The
# functional mode has 5.3 ns of setup slack at the control outputs and bounds the scan outputs to 2 ns,
# so these outputs are given 600 ps of hold delay against the reference clock.
set_output_delay {*}$::ref_outside -min -600 [get_ports {pll_ctrl_rsp_* pll_ctrl_ready}]
set_output_delay {*}$::ref_outside -min -600 -add_delay [get_ports {scan_out[0]}]

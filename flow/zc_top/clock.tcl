# Top clock tree settings

# Tree cells, all SLVT, as in the slice
set clock(buffers)     {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL
    BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock(root_buffer) BUFx24_ASAP7_75t_SL

# Trunk and branches
# The trunk, the slice branches and the partner clock branches are placed by the stage itself, because
# the tree builder moved u_core_clock_mux to the middle of the die and reached the registers only after
# 760 to 860 ps.
set clock(trunk_buffer)  BUFx24_ASAP7_75t_SL
set clock(branch_buffer) BUFx16f_ASAP7_75t_SL
set clock(pad_buffer)    BUFx4_ASAP7_75t_SL
set clock(trunk_step)    140
set clock(branch_step)   140

# The trunk and branches route at the default width. A wider rule must use one of the widths that M6
# and M7 allow (0.032, 0.16, 0.288 um and up), and along the spine M6 crosses an M7 strap pair every
# 10.8 um, under which the rails' via stacks leave M6 pads 0.27 um apart, so a 0.16 um wire cannot pass
# (run rt20: the trunk kept its 43 to 56 ps a 140 um step, with more capacitance). Buffers 70 um apart
# made the trunk slower, since a BUFx24 step costs about 25 ps before any wire (run rt21, stopped).

# Offsets (um) of the mux from the PLL's clock pin and of the trunk from the west slice column
set clock(mux_offset)    5.5
set clock(west_offset)   3.0

# Mean insertion of the slice from its clock pin to its registers at SS, so that each slice pin is
# reached this much ahead of the top's registers (r04 through its timing view, 229.6 ps)
set clock(slice_insertion) 230

# The branches are padded on placement wires, which time the routed tree wrongly: on run rt22 the
# top's registers came 29.0 ps later on average than the estimate at the end of the tree stage, the
# slice pins 31.2 to 34.0 ps earlier and the partner outputs 7.5 to 14.4 ps earlier (SS, extracted
# wires against the placement estimate of the same tree). The pads aim on the estimate corrected by
# these offsets, so that the routed registers meet the slices' registers; with the uncorrected
# estimate the registers of rt22 came 70 ps after the slices' own.
set clock(routed_registers) 29.0
set clock(routed_slices)    -32.0
set clock(routed_partners)  -10.0

# The partner outputs' window runs from 42 ps ahead of to 25 ps behind the slice pin. They aim 10 ps
# ahead of it, near the window's middle, now that the estimate is corrected for the routed wires
# (runs rt12 and rt13 found the outputs 10 to 20 ps later after routing than on placement wires,
# which the uncorrected aim of 20 ps made up for).
set clock(partner_lead) 10

# Rounds of delay padding on the branches, and the remainder that no pad is added for (ps)
set clock(pad_rounds)    4
set clock(pad_tolerance) 10

# The platform's clock wire estimate is 51 ohm/um, but the register trees route on M5 at 19 ohm/um.
# Clock nets above the leaves route on M6 and M7.
set clock(wire_layer)  M5
set clock(layers)      M6-M7

# Register clock pins within 30 ps of the mean arrival, as for the slice
set clock(max_skew)    30
set clock(max_slew)    60
set clock(sink_cluster_size)     24
set clock(sink_cluster_diameter) 50
set clock(ndr) half

# Hold repair keeps 5 ps in hand. The slice keeps 10 for flat timing across both levels, which the
# top's own paths do not need, and 10 here took 21,000 hold buffers, mostly on scan paths.
set clock(hold_margin)  5
set clock(corners)      {SS FF}
set clock(setup_margin) 10
set clock(hold_cells)   {HB*_L HB*_R}

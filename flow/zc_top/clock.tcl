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

# The trunk's nets take wide wires on M6 and M7. A width must be one of the layer's width table
# (0.032, 0.16, 0.288 um and up): at twice the default (0.064 um) the router drew every trunk wire at
# the default width, about 13 ohm/um, and each 140 um step took 43 to 60 ps at SS (run rt19). At
# 0.16 um the wire has a fifth of that resistance. The branches and pads keep the default width, since
# their pads are chosen on placement wires of the default width, with twice the spacing.
set clock(trunk_ndr)     clock_trunk_wide
set clock(trunk_width)   {M6 0.16 M7 0.16}
set clock(trunk_spacing) {M6 0.072 M7 0.072}
set clock(branch_ndr)    clock_spaced

# Offsets (um) of the mux from the PLL's clock pin and of the trunk from the west slice column
set clock(mux_offset)    5.5
set clock(west_offset)   3.0

# Mean insertion of the slice from its clock pin to its registers at SS, so that each slice pin is
# reached this much ahead of the top's registers
set clock(slice_insertion) 205

# The partner outputs' window runs from 42 ps ahead of to 25 ps behind the slice pin. They aim 20 ps
# ahead of it, since the routed wires make them 10 to 20 ps later than the placement wires that the
# branches are padded on (run rt12 at 8 ps: three outputs 4 to 7 ps late; run rt13 at 20: all in).
set clock(partner_lead) 20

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

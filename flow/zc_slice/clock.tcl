# Slice clock tree settings

# Tree cells, all SLVT, the strongest at the root. LVT cells gave 300 ps of insertion at SS, SLVT 250.
set clock(buffers)     {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL
    BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock(root_buffer) BUFx16f_ASAP7_75t_SL

# The platform's clock wire estimate is 51 ohm/um, but the tree routes on M5 at 19 ohm/um.
set clock(wire_layer)  M5
set clock(layers)      M4-M6

# The top budgets 200 ps from the slice's clock pin to its registers.
set clock(max_latency) 200

# Port registers must lie within 30 ps of the mean arrival.
set clock(max_skew)    30

# Clock pin slew and leaf clusters. The latest registers sit behind the fitter's word clock gates,
# whose subtrees ran three stages of some 45 ps at SS with a slew aim of 60 ps (latest register
# 229.5 ps); an aim of 50 ps drives those leaves harder and brings the latest register to 218 ps.
set clock(max_slew)    50
set clock(sink_cluster_size)     24
set clock(sink_cluster_diameter) 50

# Double width and spacing on the upper levels of the tree
set clock(ndr) half

# The tree builder puts SRAM clock pins on a macro tree of their own, ahead of the registers. Their
# pins are taken off the clock before the tree and joined to the register tree after it.
set clock(sram_pins) {fakeram7_64x256/clk fakeram_256x64/clk}
set clock(sram_leaf_buffer) BUFx12f_ASAP7_75t_SL

# After the tree each chain is stitched again by leaf, visiting the leaves in bands this high (um)
set clock(restitch_band) 12

# Hold repair keeps 10 ps in hand, since flat timing across both levels reads hold up to 6 ps worse
# than the slice alone.
set clock(hold_margin) 10

# Corners of the session, slow first: setup at SS, hold at both
set clock(corners) {SS FF}

# Setup repair after the tree keeps 10 ps in hand for the routed wires.
set clock(setup_margin) 10

# Delay cells for hold repair
set clock(hold_cells) {HB*_L HB*_R}
